source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set listing $::env(LISTING)
set database $results/$stage/layout.odb
set parasitics $::env(SPEF)

foreach input [list $database $parasitics $::env(SDC)] {
  if {![file readable $input]} {
    puts stderr "delay_cells: $input is missing"
    exit 1
  }
}

# design at one corner, timed by the mode's own constraints as sign-off reads them
set corner_name [dict get {SS slow FF fast} $corner]
read_libraries $corner_name
read_db $database
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sta_corner [sta::cmd_corner]

# delay cells are the masters that the clock stage pads hold with
proc is_delay_cell {master} {
  return [expr {[lsearch -exact $::hold_cells $master] >= 0}]
}

proc picoseconds {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# drivers whose nets carry no parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  lappend unannotated $name
}

# limits as the timer sees them, violators only
set violators [file rootname $listing].violators
set out [open $violators w]
puts $out [with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
close $out

set out [open $listing w]
puts $out "# level $level stage $stage mode $mode corner $corner"
puts $out "# database $database"
puts $out "# parasitics $parasitics"
puts $out "# sdc $::env(SDC)"
foreach lef [list $tech_lef {*}$cell_lefs] {
  puts $out "# lef $lef"
}
foreach lib [dict get $corner_libs $corner_name] {
  puts $out "# liberty $lib"
}
puts $out [format "# design setup %.2f ps hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $out "# violators slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
puts $out [join {name master x_um y_um input_slew_ps output_slew_ps load_slew_ps load_pin load_ff fanout wire_um
  driver port port_slew_ps hold_slack_ps setup_slack_ps annotated} \t]

set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_delay_cell $master]} {
    continue
  }
  set name [$inst getName]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set net [get_nets -of_objects $output]

  # driver of the input, a cell's master or a port
  set driver none
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $drivers]} {
    set driver [get_property [get_property [lindex $drivers 0] instance] ref_name]
  } elseif {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]} {
    set driver port
  }

  # loads, the worst slew among them and any port on the net
  set load_slew none
  set load_pin none
  set fanout 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    incr fanout
    set slew [get_property $pin slew_max]
    if {$load_slew eq "none" || $slew > $load_slew} {
      set load_slew $slew
      set load_pin [get_full_name $pin]
    }
  }
  set port none
  set port_slew none
  foreach port_object [get_ports -quiet -of_objects $net] {
    incr fanout
    set port [get_full_name $port_object]
    set port_slew [picoseconds [get_property $port_object slew_max]]
  }

  set wire [[$inst findITerm Y] getNet]
  set length 0
  if {[$wire getWire] ne "NULL"} {
    set length [[$wire getWire] getLength]
  }
  set location [$inst getLocation]
  puts $out [join [list $name $master \
    [format %.3f [expr {double([lindex $location 0]) / $dbu}]] \
    [format %.3f [expr {double([lindex $location 1]) / $dbu}]] \
    [picoseconds [get_property $input slew_max]] \
    [picoseconds [get_property $output slew_max]] \
    [picoseconds $load_slew] $load_pin \
    [format %.3f [expr {[$net capacitance $sta_corner max] * 1e15}]] \
    $fanout [format %.3f [expr {double($length) / $dbu}]] $driver $port $port_slew \
    [picoseconds [get_property $output slack_min]] \
    [picoseconds [get_property $output slack_max]] \
    [expr {[lsearch -exact $unannotated [get_full_name $output]] < 0}]] \t]
  incr count
}
puts $out "# delay cells $count"
close $out

# boxes of every cell, for the markers of the DRC deck
if {[info exists ::env(BOXES)]} {
  set out [open $::env(BOXES) w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    puts $out [join [list [$inst getName] [$master getName] \
      [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
      [format %.3f [expr {double([$box xMax]) / $dbu}]] [format %.3f [expr {double([$box yMax]) / $dbu}]]] \t]
  }
  close $out
}

puts "delay_cells: $count delay cells of the $level at $mode $corner written to $listing"
