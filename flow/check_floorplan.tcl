source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

set stage $::env(CHECK_STAGE)
read_libraries
read_db $results/$stage/layout.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# outline
set die [$block getDieArea]
set height [microns [$die dy]]
set width [microns [$die dx]]
set expected_height [expr {$block_rows * $row_height}]
verdict [expr {abs($height - $expected_height) < 0.001}] outline_height \
  [format "%.3f um, %.3f um wanted" $height $expected_height]
set phase [expr {fmod($width + $channel_width, $width_step)}]
verdict [expr {$phase < 0.001 || $width_step - $phase < 0.001}] outline_width \
  [format "%.3f um, with a channel a multiple of %.3f um" $width $width_step]

# utilization
set utilization [expr {100 * [core_utilization]}]
if {$stage eq "floorplan"} {
  set target [expr {100 * $block_utilization}]
  verdict [expr {abs($utilization - $target) <= 1.0}] utilization_after_scan_swap \
    [format "%.1f%%, %.0f%% +/- 1 wanted" $utilization $target]
  set plain 0
  foreach inst [$block getInsts] {
    foreach {flop twin} $scan_swap {
      if {[string match ${flop}_* [[$inst getMaster] getName]] && ![string match $scan_exclude [$inst getName]]} {
        incr plain
      }
    }
  }
  verdict [expr {$plain == 0}] scan_swap "$plain plain flops outside the synchronizers' first stages"
} else {
  verdict [expr {$utilization <= 100 * $placed_utilization_limit}] utilization_placed \
    [format "%.1f%%, at most %.0f%%" $utilization [expr {100 * $placed_utilization_limit}]]
  verdict [expr {100 * [slvt_share] <= 100 * $slvt_limit}] slvt_share \
    [format "%.1f%% of cells, at most %.0f%%" [expr {100 * [slvt_share]}] [expr {100 * $slvt_limit}]]
}

# pin sides and layers
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

if {$stage ne "floorplan"} {
  set rules {}
  foreach {side layers patterns} [list \
      west {M4 M6} {west_*} \
      east {M4 M6} {east_*} \
      north {M5} $north_pins \
      south {M5} [concat {*}$south_pins]] {
    foreach pattern $patterns {
      lappend rules $pattern $side $layers
    }
  }
  set misplaced {}
  set unplaced 0
  set corner [expr {round($pin_edge_clearance * $dbu)}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      incr unplaced
      continue
    }
    set rule ""
    foreach {pattern side layers} $rules {
      if {$pattern eq $name || [string match $pattern $name]} {
        set rule [list $side $layers]
        break
      }
    }
    set layer [[$box getTechLayer] getName]
    set actual [side_of_box $box]
    if {$rule eq "" || $actual ne [lindex $rule 0] || [lsearch -exact [lindex $rule 1] $layer] < 0} {
      lappend misplaced "$name ($actual, $layer)"
      continue
    }
    if {$actual eq "west" || $actual eq "east"} {
      set low [$box yMin]
      set high [$box yMax]
      set extent [$die yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
      set extent [$die xMax]
    }
    if {$low < $corner || $high > $extent - $corner} {
      lappend misplaced "$name (within $pin_edge_clearance um of a corner)"
    }
  }
  verdict [expr {$unplaced == 0}] pins_placed "$unplaced ports without a pin"
  verdict [expr {[llength $misplaced] == 0}] pin_sides_and_layers \
    "[llength $misplaced] off their side or layer [lrange $misplaced 0 4]"

  # link pin heights, against the tile's too
  set heights {}
  set unmatched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {west east} {west_rx_ east_tx_ west_tx_ east_rx_} {
      if {[string match $west* $name]} {
        set suffix [string range $name [string length $west] end]
        set partner [$block findBTerm $east$suffix]
        set box [pin_box $bterm]
        if {$partner eq "NULL" || $box eq ""} {
          lappend unmatched $name
          continue
        }
        set other [pin_box $partner]
        if {$other eq "" || [$box yMin] != [$other yMin] || [$box yMax] != [$other yMax]
            || [$box getTechLayer] ne [$other getTechLayer]} {
          lappend unmatched $name
        }
        dict set heights $name [list [$box yMin] [[$box getTechLayer] getName]]
      }
    }
  }
  verdict [expr {[llength $unmatched] == 0 && [dict size $heights] > 0}] link_pin_heights \
    "[dict size $heights] west pins, [llength $unmatched] without an east pin at their height [lrange $unmatched 0 4]"
  if {$level eq "tile"} {
    set table [open $results/$stage/link_pins.txt w]
    dict for {name value} $heights {
      puts $table "$name $value"
    }
    close $table
  } else {
    set reference $::env(RESULTS)/../tile/$stage/link_pins.txt
    if {![file exists $reference]} {
      verdict 0 link_pins_as_tile "the tile's table $reference is missing"
    } else {
      set differ {}
      set table [open $reference]
      while {[gets $table line] >= 0} {
        lassign $line name low layer
        if {![dict exists $heights $name] || [dict get $heights $name] ne [list $low $layer]} {
          lappend differ $name
        }
      }
      close $table
      verdict [expr {[llength $differ] == 0}] link_pins_as_tile \
        "[llength $differ] link pins off the tile's heights [lrange $differ 0 4]"
    }
  }

  if {$level eq "center"} {
    set low [$die xMax]
    set high [$die xMin]
    foreach bterm [$block getBTerms] {
      if {[string match noc_* [$bterm getName]]} {
        set box [pin_box $bterm]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
    set offset [microns [expr {($low + $high) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    verdict [expr {abs($offset) < 2.0}] noc_pins_middle \
      [format "NoC pins from %.1f to %.1f um, %.1f um off the middle" [microns $low] [microns $high] $offset]
  }

  # supply pins and routing layers
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  verdict [expr {[dict keys $supply_layers] eq {M7}}] supply_pins "on [dict keys $supply_layers]"
  set top [lindex [split $signal_layers -] 1]
  verdict [expr {$top eq $block_top_layer}] routing_layers "signals on $signal_layers, top $block_top_layer"
  set high_wires 0
  set top_level [[[[ord::get_db] getTech] findLayer $top] getRoutingLevel]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  verdict [expr {$high_wires == 0}] wires_below_top "$high_wires signal wires above $top"
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          incr high_wires
        }
      }
    }
  }
  verdict [expr {$high_wires == 0}] no_m8_m9 "M8 and M9 are left to the row"
}

# scan chains and the scan enable tree
if {$stage eq "place"} {
  set enables 0
  set widest 0
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set wanted 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
      incr wanted
    }
  }
  verdict [expr {$enables == $wanted && $widest <= $max_fanout}] scan_enable_tree \
    "$enables of $wanted SE pins, largest fanout $widest, at most $max_fanout"

  source $::env(FLOW_DIR)/scan_trace.tcl
  set seen {}
  set total 0
  set traced [trace_chains $block [concat {*}[dict values $scan_chains]]]
  foreach {clock chains} $scan_chains {
    foreach chain $chains {
      lassign [dict get $traced $chain] length clocks broken
      verdict [expr {$broken eq "" && $clocks eq [list $clock]}] scan_chain_$chain \
        "$length flops on [join $clocks {, }] $broken"
      incr total $length
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  verdict [expr {$total == $scan_flops}] scan_coverage "$total of $scan_flops scan flops on chains"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] $level $stage: $failures failed"
if {$failures} {
  exit 1
}
