source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/row.tcl

set scope $::env(SCOPE)
set corner $::env(CORNER)
set delay $::env(DELAY)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_libraries [dict get {SS slow FF fast} $corner]

# netlists as the flat timing reads them
if {$scope eq "alone"} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_sdc $::env(SDC)

  # a tile takes the constants of its place in the row
  source $::env(FLOW_DIR)/$::env(LEVEL).tcl
  set constants {}
  if {[regexp {^u_tile_(\d+)$} $::env(BLOCK) match column] && [info exists row_cases]} {
    set constants [lindex $row_cases $column]
  }
  foreach {ports value} $constants {
    set_case_analysis $value [get_ports $ports]
  }
  puts "constants of $::env(BLOCK): $constants"
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set blocks [list $::env(BLOCK)]
} else {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(CENTER_NETLIST)
  read_verilog $::env(ROW_NETLIST)
  link_design -hier switch_row

  # The row's budgets are rewritten as in the flat timing run: each block
  # clock pin gives way to the leaf buffer that drives it.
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
  regsub -all {\[get_pins } $sdc_text {[net_driver } sdc_text
  regsub -all -- {-clock (\w+) -reference_pin (\$\w+)} $sdc_text {-clock [reference_clock \2 \1]} sdc_text
  set clock_uncertainty {}
  foreach {line check value clock} [regexp -all -inline -line \
      {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\w+)\]$} $sdc_text] {
    dict set clock_uncertainty $clock $check $value
  }
  set flat_sdc $out_dir/row.sdc
  set out [open $flat_sdc w]
  puts -nonewline $out $sdc_text
  close $out
  read_sdc $flat_sdc
  foreach line [regexp -all -inline -line {^set_(?:max_delay|false_path)\s.*-from \[get_clocks .*$} \
      [read_file $::env(CENTER_SDC)]] {
    regsub -all {\[get_clocks (\w+)\]} $line {[get_clocks {\1 \1_at_*}]} line
    eval $line
  }
  set_timing_derate -late $derate_late
  set_timing_derate -early $derate_early
  set_propagated_clock [all_clocks]

  # a netlist older than its database or parasitics is from an earlier layout
  foreach level {ROW TILE CENTER} {
    foreach source [list $::env(${level}_DATABASE) $::env(${level}_SPEF)] {
      if {[file mtime $source] > [file mtime $::env(${level}_NETLIST)]} {
        error "$source is newer than $::env(${level}_NETLIST)"
      }
    }
  }

  read_spef $::env(ROW_SPEF)
  foreach block $row_blocks {
    if {[string match u_tile_* $block]} {
      read_spef -path $block $::env(TILE_SPEF)
    } else {
      read_spef -path $block $::env(CENTER_SPEF)
    }
  }
  set blocks $::env(BLOCKS)
}

# The flat netlist carries the block's instance path, the block alone none.
proc block_prefix {block} {
  return [expr {$::scope eq "alone" ? "" : "$block/"}]
}

proc block_registers {block} {
  set prefix [block_prefix $block]
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {$prefix eq "" || [string first $prefix $name] == 0} {
      lappend registers $cell
    }
  }
  return $registers
}

# worst path from the block's own registers to each endpoint inside it
foreach block $blocks {
  set prefix [block_prefix $block]
  set registers [block_registers $block]
  if {[llength $registers] == 0} {
    error "$block has no registers"
  }
  set ends [find_timing_paths -path_delay $delay -from $registers -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set rows {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[get_property [get_property $end endpoint] is_port] == 1} {
      continue
    }
    if {$prefix ne ""} {
      if {[string first $prefix $endpoint] != 0} {
        continue
      }
      set endpoint [string range $endpoint [string length $prefix] end]
    }
    set startpoint [get_full_name [get_property $end startpoint]]
    if {$prefix ne ""} {
      set startpoint [string range $startpoint [string length $prefix] end]
    }
    lappend rows [list $endpoint [get_property $end slack] $startpoint]
  }
  set out [open $out_dir/$block.ends w]
  foreach row $rows {
    lassign $row endpoint slack startpoint
    puts $out [format "%s %.2f %s" $endpoint $slack $startpoint]
  }
  close $out
  puts "$block: [llength $rows] endpoints"

  # the paths to the endpoints that the selection names, expanded
  if {![info exists ::env(DETAIL_ENDPOINTS)]} {
    continue
  }
  set selection $::env(DETAIL_ENDPOINTS)/$block.selected
  set pins {}
  foreach line [split [read_file $selection] \n] {
    if {[string trim $line] ne ""} {
      lappend pins [get_pins $prefix[lindex $line 0]]
    }
  }
  if {[llength $pins] == 0} {
    error "$selection names no endpoint"
  }
  report_checks -path_delay $delay -from $registers -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 > $out_dir/$block.paths
}
