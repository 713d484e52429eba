# spare cell clusters for metal-only ECOs
# Sourced by the place stage after global placement, with port_band_boxes
# holding the port-register bands. Each cluster is a stack of short rows in a
# gap between two M5 pairs, because the clock buffers are moved under the
# pairs once the tree is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the cells of one cluster, widest first
set cluster_cells {}
dict for {name count} $spare_kinds {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  set kind [string tolower [lindex [split $name _] 0]]
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind $index $master]
  }
}
set tie_master [[ord::get_db] findMaster $spare_tie]
set inputs 0
foreach cell $cluster_cells {
  foreach mterm [[lindex $cell 2] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
}
set ties [expr {int(ceil(double($inputs) / $spare_tie_fanout))}]
for {set index 0} {$index < $ties} {incr index} {
  lappend cluster_cells [list tie $index $tie_master]
}
set cluster_cells [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $cluster_cells]

# gaps between the M5 pairs
set spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set spans [lsort -integer -index 0 -unique $spans]
set merged {}
foreach span $spans {
  lassign $span low high
  if {[llength $merged] && $low <= [lindex $merged end 1] + 2 * 72} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged $span
  }
}
set gaps {}
for {set index 1} {$index < [llength $merged]} {incr index} {
  lappend gaps [list [lindex $merged [expr {$index - 1}] 1] [lindex $merged $index 0]]
}
if {[llength $gaps] == 0} {
  error "no M5 pairs to place the spares between"
}

# rows, and the fixed cells already in them
set site_width 0
set rows {}
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $port_band_boxes {
  lappend blocked $box
}

proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# cells of a cluster in rows of at most the gap's width, first fit
proc pack_cluster {cells width} {
  set lines {}
  foreach cell $cells {
    set cell_width [[lindex $cell 2] getWidth]
    set placed 0
    for {set line 0} {$line < [llength $lines]} {incr line} {
      if {[lindex $lines $line 0] + $cell_width <= $width} {
        lset lines $line 0 [expr {[lindex $lines $line 0] + $cell_width}]
        lset lines $line 1 [concat [lindex $lines $line 1] [list $cell]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend lines [list $cell_width [list $cell]]
    }
  }
  return $lines
}

# a free spot near the target: the gap nearest in x, rows nearest in y,
# then gaps and rows further out
proc find_spot {target_x target_y} {
  global gaps rows row_height site_width blocked cluster_cells core
  set by_distance [lsort -real -index 0 [lmap gap $gaps {
    list [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $target_x)}] $gap
  }]]
  set first_row [expr {int(round(double($target_y - [lindex $rows 0 0]) / $row_height))}]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8} {
    foreach entry [lrange $by_distance 0 7] {
      lassign [lindex $entry 1] low high
      set low [expr {int(ceil(double($low) / $site_width)) * $site_width}]
      set lines [pack_cluster $cluster_cells [expr {$high - $low}]]
      set start [expr {$first_row + $step - [llength $lines] / 2}]
      if {$start < 2 || $start + [llength $lines] > [llength $rows] - 2} {
        continue
      }
      set free 1
      for {set line 0} {$line < [llength $lines] && $free} {incr line} {
        set y [lindex $rows [expr {$start + $line}] 0]
        set box [list $low $y [expr {$low + [lindex $lines $line 0]}] [expr {$y + $row_height}]]
        if {$low < [$core xMin] || [lindex $box 2] > [$core xMax]} {
          set free 0
        }
        foreach other $blocked {
          if {[boxes_overlap $box $other]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        return [list $low $start $lines]
      }
    }
  }
  error "no free spot for spares near [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]"
}

# clusters on a grid over the core
set columns [expr {max(1, int(round([$core dx] / ($dbu * [lindex $spare_pitch 0]))))}]
set bands [expr {max(1, int(round([$core dy] / ($dbu * [lindex $spare_pitch 1]))))}]
set cluster 0
for {set band 0} {$band < $bands} {incr band} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set target_y [expr {[$core yMin] + ($band + 0.5) * [$core dy] / $bands}]
    lassign [find_spot $target_x $target_y] low start lines

    # cells in place
    set instances {}
    for {set line 0} {$line < [llength $lines]} {incr line} {
      lassign [lindex $rows [expr {$start + $line}]] y orient
      set x $low
      foreach cell [lindex $lines $line 1] {
        lassign $cell kind index master
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set instances $kind $index $inst
        set x [expr {$x + [$master getWidth]}]
      }
      lappend blocked [list $low $y $x [expr {$y + $row_height}]]
    }

    # every input tied low, at most the tie fanout on each tie net
    set nets {}
    for {set index 0} {$index < $ties} {incr index} {
      set net [odb::dbNet_create $block spare_${cluster}_low_$index]
      $net setSigType SIGNAL
      [[dict get $instances tie $index] findITerm L] connect $net
      lappend nets $net
    }
    set loads 0
    dict for {kind members} $instances {
      if {$kind eq "tie"} {
        continue
      }
      dict for {index inst} $members {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [lindex $nets [expr {$loads / $spare_tie_fanout}]]
            incr loads
          }
        }
      }
    }

    # held out of repair and recovery once wired
    foreach net $nets {
      $net setDoNotTouch 1
    }
    dict for {kind members} $instances {
      dict for {index inst} $members {
        $inst setDoNotTouch 1
      }
    }
    incr cluster
  }
}
puts [format "spares: %d clusters of %d cells, %d tie cells each" $cluster \
  [expr {[llength $cluster_cells] - $ties}] $ties]
