source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

set stage $::env(TRACE_STAGE)
set listing $::env(TRACE_LISTING)
set timing [expr {[info exists ::env(TRACE_TIMING)] && $::env(TRACE_TIMING)}]

# inputs
if {$stage eq "synthesis"} {
  set inputs [list $::env(NETLIST)]
} else {
  set inputs [list $results/$stage/layout.odb]
  if {$timing} {
    lappend inputs $results/$stage/layout.spef $::env(SDC)
  }
}
foreach input $inputs {
  if {![file readable $input]} {
    puts stderr "slvt_trace: $input is missing"
    exit 1
  }
}

# Kinds come from the census's own proc, so that both name a cell alike.
# The census runs when it is sourced, so only that proc is taken from it.
set census [open $::env(FLOW_DIR)/census.tcl]
set command ""
foreach line [split [read $census] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[string match "proc instance_kind *" [string trimleft $command]]} {
    eval $command
  }
  set command ""
}
close $census
if {[info procs instance_kind] eq ""} {
  puts stderr "slvt_trace: no instance_kind proc in $::env(FLOW_DIR)/census.tcl"
  exit 1
}

# design
if {$stage eq "synthesis"} {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $design
} elseif {$timing} {
  load_stage $stage $timing_corners
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    read_spef -corner $corner $results/$stage/layout.spef
  }
} else {
  read_libraries
  read_db $results/$stage/layout.odb
}
set block [ord::get_db_block]

# Worst setup slack of every cell over its pins, clock pins left out. A
# clock buffer's pins read the slack of the registers behind it, which is
# no data slack of its own.
set slacks [dict create]
if {$timing} {
  puts [format "setup %.1f ps, slow corner %.1f ps" [sta::worst_slack -max] \
    [sta::worst_slack -max -corner slow]]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[instance_kind $inst] eq "clock_buffer"} {
      dict set slacks [$inst getName] clock
      continue
    }
    set worst none
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || abs($slack) > 1e20} {
        continue
      }
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.2f $worst]
    }
    dict set slacks [$inst getName] $worst
  }
}

# one line a cell: name, master, kind, slack in ps
set out [open $listing w]
puts $out "# level $level stage $stage timing $timing"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set slack -
  if {$timing} {
    if {![dict exists $slacks $name]} {
      puts stderr "slvt_trace: $name has no timing"
      exit 1
    }
    set slack [dict get $slacks $name]
  }
  puts $out [join [list $name [[$inst getMaster] getName] [instance_kind $inst] $slack] \t]
  incr count
}
puts $out "# instances $count"
close $out
puts "slvt_trace: $count cells of $stage written to $listing"
