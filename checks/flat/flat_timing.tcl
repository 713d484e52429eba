source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/row.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set run_dir [file dirname $report]
set run ${mode}_[string tolower $corner]

# kit at one corner
read_libraries [dict get {SS slow FF fast} $corner]

# netlists, with the hierarchy kept for the block clock pins
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CENTER_NETLIST)
read_verilog $::env(ROW_NETLIST)
link_design -hier switch_row

foreach block $row_blocks {
  if {[llength [get_cells -quiet $block/*]] == 0} {
    error "$block has no cells after the link"
  }
}

# The row's constraints take each port budget from a block's clock pin, which
# is a pin of a module here and cannot be a reference. The driver of its net
# in the row, the leaf buffer beside the pin, stands in for it. The wire from
# that buffer to the block's first clock buffers, a few ps, is listed in the
# report.
proc net_driver {pins} {
  set drivers {}
  foreach pin [get_pins $pins] {
    if {![get_property $pin is_hierarchical]} {
      lappend drivers $pin
      continue
    }
    set found [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output && is_hierarchical == 0"]
    if {[llength $found] != 1} {
      error "no single driver on the net of [get_full_name $pin]"
    }
    lappend drivers {*}$found
  }
  return $drivers
}

# OpenSTA credits no common clock path to an input or output delay taken from
# a -reference_pin, so a port path carried the row tree's derates both late at
# launch and early at capture (about 40 ps at SS). Each budget is taken
# instead from a generated clock of the same edge at that driver. Both sides
# of a port path then share the tree up to it, and its pessimism is removed as
# on any path between two registers.
proc reference_clock {pin master} {
  set driver [get_full_name $pin]
  set name ${master}_at_[string map {/ _ [ _ ] _} $driver]
  if {[llength [get_clocks -quiet $name]] == 0} {
    create_generated_clock -name $name -source [get_ports $master] -master_clock [get_clocks $master] \
      -divide_by 1 $pin
    foreach check {setup hold} {
      set_clock_uncertainty -$check [dict get $::clock_uncertainty $master $check] [get_clocks $name]
    }
  }
  return $name
}

set sdc_text [read_file $::env(SDC)]
if {[regsub -all {\[get_pins } $sdc_text {[net_driver } sdc_text] == 0} {
  error "$::env(SDC) names no block clock pin"
}
if {[regsub -all -- {-clock (\w+) -reference_pin (\$\w+)} $sdc_text {-clock [reference_clock \2 \1]} sdc_text] == 0} {
  error "$::env(SDC) takes no budget from a reference pin"
}
set clock_uncertainty {}
foreach {line check value clock} [regexp -all -inline -line \
    {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\w+)\]$} $sdc_text] {
  dict set clock_uncertainty $clock $check $value
}
set flat_sdc $run_dir/row_$run.sdc
set out [open $flat_sdc w]
puts -nonewline $out $sdc_text
close $out
read_sdc $flat_sdc

# The crossings between core_clk and noc_clk lie inside the center, so the
# row's constraints, written for its views, lack their bounds. They are taken
# from the center's own constraints of the same mode.
set crossings [regexp -all -inline -line {^set_(?:max_delay|false_path)\s.*-from \[get_clocks .*$} \
  [read_file $::env(CENTER_SDC)]]
if {[llength $crossings] == 0} {
  error "$::env(CENTER_SDC) bounds no crossing"
}
foreach line $crossings {
  regsub -all {\[get_clocks (\w+)\]} $line {[get_clocks {\1 \1_at_*}]} line
  eval $line
}

set_timing_derate -late $derate_late
set_timing_derate -early $derate_early
set_propagated_clock [all_clocks]

# Each level's parasitics must be older than the netlist written from its
# database. A newer file means that the flow wrote the layout again meanwhile,
# so the two no longer match.
proc check_inputs {} {
  foreach level {ROW TILE CENTER} {
    set netlist $::env(${level}_NETLIST)
    set spef $::env(${level}_SPEF)
    if {[file mtime $spef] > [file mtime $netlist]} {
      error "$spef is newer than $netlist, the layout was written again"
    }
  }
}
check_inputs

# parasitics, the row's own wires and each block's
read_spef $::env(ROW_SPEF)
foreach block $row_blocks {
  if {[string match u_tile_* $block]} {
    read_spef -path $block $::env(TILE_SPEF)
  } else {
    read_spef -path $block $::env(CENTER_SPEF)
  }
}

# Drivers of nets without loads (unused adder and gate outputs) have no
# parasitics and no timing, so only drivers with loads are counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
  error "no count in the annotation report"
}
set out [open $run_dir/${run}_unannotated.rpt w]
puts $out $annotation
set unannotated_loaded 0
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr unannotated_loaded
    puts $out "with loads: $name"
  }
}
close $out

# summary
set fields [list level row mode $mode corner $corner]
lappend fields setup_wns_ps [format %.1f [sta::worst_slack -max]]
lappend fields setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
lappend fields hold_wns_ps [format %.1f [sta::worst_slack -min]]
lappend fields hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
lappend fields unannotated_drivers $unannotated
lappend fields unannotated_drivers_with_loads $unannotated_loaded

check_setup -verbose -unconstrained_endpoints > $run_dir/${run}_unconstrained.rpt
set unconstrained_text [read_file $run_dir/${run}_unconstrained.rpt]
set unconstrained 0
if {[string trim $unconstrained_text] ne ""
    && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text match unconstrained]} {
  error "no count in the unconstrained endpoint report"
}
lappend fields unconstrained_endpoints $unconstrained

# path groups: inside each block, each way across each channel, and the row's
# ports
set groups {}
foreach block $row_blocks {
  lappend groups inside_$block [list -from [get_cells $block/*] -to [get_cells $block/*]]
}
foreach west [lrange $row_blocks 0 end-1] east [lrange $row_blocks 1 end] {
  lappend groups ${west}_to_$east [list -from [get_cells $west/*] -to [get_cells $east/*]]
  lappend groups ${east}_to_$west [list -from [get_cells $east/*] -to [get_cells $west/*]]
}
lappend groups from_ports [list -from [all_inputs]]
lappend groups to_ports [list -to [all_outputs]]

set worst {}
foreach {group filter} $groups {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay {*}$filter \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set best ""
    foreach end $ends {
      if {$best eq "" || [get_property $end slack] < [get_property $best slack]} {
        set best $end
      }
    }
    if {$best eq ""} {
      lappend fields ${check}_${group}_ps none
      continue
    }
    set slack [get_property $best slack]
    lappend fields ${check}_${group}_ps [format %.1f $slack]
    dict set worst $group $check [list $slack \
      [get_full_name [get_property $best startpoint]] [get_full_name [get_property $best endpoint]]]
  }
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $run_dir/${run}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $run_dir/${run}_hold_paths.rpt

# the worst path from the ports and to them, each way
set port_paths $run_dir/${run}_port_paths.rpt
file delete $port_paths
foreach delay {max min} {
  foreach through [list "-from [list [all_inputs]]" "-to [list [all_outputs]]"] {
    report_checks -path_delay $delay {*}$through -fields {slew cap fanout} \
      -format full_clock_expanded >> $port_paths
  }
}

# Clock arrivals are taken without the derates, as the row's skew report does,
# because the hold budgets of the links carry the variation on their own.
unset_timing_derate

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_clock_pin {pin_name} {
  set instance [get_cells -of_objects [get_pins $pin_name]]
  return [get_pins -of_objects $instance -filter "is_register_clock == 1"]
}

set arrivals {}
foreach clock {core_clk noc_clk} {
  foreach pin [all_registers -clock [get_clocks "$clock ${clock}_at_*"] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict lappend arrivals [lindex [split $name /] 0]/$clock [rise_arrival $pin]
  }
}

set insertion {}
foreach block $row_blocks {
  foreach clock {core_clk noc_clk} {
    if {![dict exists $arrivals $block/$clock]} {
      continue
    }
    set values [dict get $arrivals $block/$clock]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sinks [get_pins -of_objects [get_nets $block/$clock] -filter "direction == input"]
    set pin_arrival [tcl::mathfunc::min {*}[lmap sink $sinks {rise_arrival $sink}]]
    set wire [expr {$pin_arrival - [rise_arrival [net_driver [get_pins $block/$clock]]]}]
    dict set insertion $block $clock [list [llength $values] $pin_arrival $low $high $mean $wire]
    lappend fields insertion_${block}_${clock}_min_ps [format %.1f $low]
    lappend fields insertion_${block}_${clock}_max_ps [format %.1f $high]
    lappend fields insertion_${block}_${clock}_mean_ps [format %.1f $mean]
  }
}

# skew between adjacent blocks, as the difference of their mean arrivals
set largest 0
foreach west [lrange $row_blocks 0 end-1] east [lrange $row_blocks 1 end] {
  set skew [expr {[lindex [dict get $insertion $east core_clk] 4] - [lindex [dict get $insertion $west core_clk] 4]}]
  lappend fields skew_${west}_${east}_ps [format %.1f $skew]
  set largest [expr {max($largest, abs($skew))}]
}
lappend fields skew_adjacent_max_ps [format %.1f $largest]
lappend fields skew_limit_ps [format %.1f $neighbor_skew_limit]

# report
check_inputs
set out [open $report.new w]
foreach {name value} $fields {
  puts $out "$name $value"
}

puts $out ""
puts $out "worst path of each group, $mode, $corner, slack in ps with 5% OCV"
puts $out [format "%-22s %-5s %8s  %s" group check slack "startpoint -> endpoint"]
dict for {group checks} $worst {
  dict for {check path} $checks {
    lassign $path slack start end
    puts $out [format "%-22s %-5s %8.1f  %s -> %s" $group $check $slack $start $end]
  }
}

puts $out ""
puts $out "register clock arrivals from the row's clock port, $corner, without derates, in ps"
puts $out [format "%-10s %-9s %6s %8s %8s %8s %8s %8s" block clock flops pin min max mean "pin wire"]
dict for {block clocks} $insertion {
  dict for {clock values} $clocks {
    lassign $values count pin_arrival low high mean wire
    puts $out [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $block $clock $count \
      $pin_arrival $low $high $mean $wire]
  }
}

# the launch and capture registers of each channel's worst hold path
puts $out ""
puts $out "capture less launch arrival on the worst hold path of each channel, in ps"
dict for {group checks} $worst {
  if {![string match *_to_* $group] || ![dict exists $checks hold]} {
    continue
  }
  lassign [dict get $checks hold] slack start end
  set launch [rise_arrival [register_clock_pin $start]]
  set capture [rise_arrival [register_clock_pin $end]]
  puts $out [format "%-22s %8.1f  (launch %.1f, capture %.1f)" $group [expr {$capture - $launch}] $launch $capture]
}
close $out
file rename -force $report.new $report
