source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

set stage $::env(CENSUS_STAGE)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $results/$stage/layout.odb
set block [ord::get_db_block]

# kind of each instance, from the name that the step gave it
proc instance_kind {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match spare_* $name]} {
    return spare
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[$master isFiller]} {
    if {[string match DECAP* [$master getName]]} {
      return decap
    }
    return fill
  }
  foreach {pattern kind} {
    hold* hold_buffer
    clkbuf* clock_buffer
    port_clock* clock_buffer
    *__port* port_buffer
    input* port_buffer
    output* port_buffer
    rebuffer* repair_buffer
    split* repair_buffer
    load_slew* repair_buffer
    max_cap* repair_buffer
    max_length* repair_buffer
    wire* repair_buffer
    remap* repair_remap
    gate_clone* repair_remap
    clone* repair_remap
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match TIE* [$master getName]]} {
    return tie
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the first driver behind a chain of hold buffers: a port group or a cell kind
proc chain_source {inst} {
  set net [input_net $inst]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        regsub {_(rx|tx)_.*|\[.*} [$bterm getName] {} group
        return "port:$group"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    if {![is_hold $driver]} {
      return [instance_kind $driver]
    }
    set net [input_net $driver]
  }
  return unknown
}

# the pins at the end of a chain of hold buffers
proc chain_sinks {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  for {set step 0} {$step < 200 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sinks output_port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[is_hold $sink]} {
          lappend next [output_net $sink]
        } elseif {[[$sink getMaster] isSequential]} {
          lappend sinks "register.[[$iterm getMTerm] getName]"
        } else {
          lappend sinks [instance_kind $sink]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $sinks]
}

set dbu [$block getDbUnitsPerMicron]
set kinds [dict create]
set areas [dict create]
set hold_causes [dict create]
foreach inst [$block getInsts] {
  set kind [instance_kind $inst]
  set master [$inst getMaster]
  dict incr kinds $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind eq "hold_buffer"} {
    set cause "[chain_source $inst] -> [join [chain_sinks $inst] ,]"
    dict incr hold_causes $cause
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# spares, tie cells included, beside the functional cells
set spare_ties 0
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_* [$inst getName]]} {
    incr spare_ties
  }
}
set functional 0
set functional_area 0.0
foreach kind [dict keys $kinds] {
  if {$kind ni {spare tap fill decap}} {
    incr functional [dict get $kinds $kind]
    set functional_area [expr {$functional_area + [dict get $areas $kind]}]
  }
}

set out [open $results/$stage/census.rpt w]
puts $out "level $level"
puts $out "stage $stage"
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out ""
puts $out [format "%-16s %8s %10s %7s" kind cells area_um2 core_pct]
foreach kind [lsort [dict keys $kinds]] {
  set area [dict get $areas $kind]
  set line [format "%-16s %8d %10.1f %6.2f%%" $kind [dict get $kinds $kind] $area [expr {100.0 * $area / $core_area}]]
  if {$kind eq "spare"} {
    append line [format "  %d tie cells, beside %d functional cells of %.1f um2 (%.2f%% of their area)" \
      $spare_ties $functional $functional_area [expr {100.0 * $area / $functional_area}]]
  }
  puts $out $line
}
puts $out ""
puts $out "hold buffers by source and sink"
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $hold_causes] {
  puts $out [format "%8d  %s" $count $cause]
}
close $out
puts "census written to $results/$stage/census.rpt"
