# pin layers by edge
set link_layers {M4 M6}
set port_layers {M5}

proc edge_of {side} {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    west { return [list [$die xMin] [$die yMin] [$die yMax]] }
    east { return [list [$die xMax] [$die yMin] [$die yMax]] }
    south { return [list [$die yMin] [$die xMin] [$die xMax]] }
    north { return [list [$die yMax] [$die xMin] [$die xMax]] }
  }
}

# free pin tracks along a side, clear of the straps
proc free_tracks {side layer_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical_side [expr {$side eq "west" || $side eq "east"}]
  if {$vertical_side} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  lassign [edge_of $side] edge low high
  set reach [expr {[$layer getPitch] * 4}]
  set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getRoutingLevel]
          set top [[$via getTopLayer] getRoutingLevel]
          if {[$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
            continue
          }
        } elseif {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical_side} {
          if {[$box xMax] < $edge - $reach || [$box xMin] > $edge + $reach} {
            continue
          }
          lappend blocked [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
        } else {
          if {[$box yMax] < $edge - $reach || [$box yMin] > $edge + $reach} {
            continue
          }
          lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
        }
      }
    }
  }
  set clearance [expr {round($::pin_edge_clearance * [$block getDbUnitsPerMicron])}]
  set free {}
  foreach track $tracks {
    if {$track < $low + $clearance || $track > $high - $clearance} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
      lappend names $pattern
      continue
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0 && [lsearch -exact $group $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# ports in order along a side; a pitch of 0 spreads them over the whole side,
# any other keeps them at that pitch around its middle
proc place_side {side layers names {pitch 0}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [edge_of $side] edge low high
  set clearance [expr {$::pin_edge_clearance * $dbu}]
  set free {}
  foreach layer $layers {
    dict set free $layer [free_tracks $side $layer]
  }
  if {$pitch == 0} {
    set step [expr {($high - $low - 2 * $clearance) / double($count)}]
    set start [expr {$low + $clearance + $step / 2}]
  } else {
    set step [expr {$pitch * $dbu}]
    set start [expr {($low + $high) / 2.0 - $step * ($count - 1) / 2.0}]
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$start + $index * $step}]
    set tracks [dict get $free $layer]
    set best -1
    set best_distance 0
    set position 0
    foreach track $tracks {
      set distance [expr {abs($track - $target)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    if {$best < 0} {
      error "no free $layer track left on the $side side for $name"
    }
    set track [lindex $tracks $best]
    dict set free $layer [lreplace $tracks $best $best]
    if {$side eq "west" || $side eq "east"} {
      set location [list [expr {double($edge) / $dbu}] [expr {double($track) / $dbu}]]
    } else {
      set location [list [expr {double($track) / $dbu}] [expr {double($edge) / $dbu}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
