# Run after the trees are built and before legalization. A clock buffer's
# current runs along the M1 and M2 rails to the nearest M5 pair, and the
# drop maps of the blocks had their worst points at large clock buffers and
# at the gated banks of the reduction lanes.

set clock_block [ord::get_db_block]
set clock_db [ord::get_db]

# centres of the M5 pairs
proc m5_pair_centres {block} {
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  if {[llength $straps] < 2 || [llength $straps] % 2 != 0} {
    error "clock placement: [llength $straps] M5 strap positions, not whole pairs"
  }
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set centres {}
  foreach {first second} $straps {
    if {$second - $first > $reach} {
      error "clock placement: M5 straps at $first and $second are not one pair"
    }
    lappend centres [expr {($first + $second) / 2}]
  }
  return $centres
}

proc clock_buffer_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# large gated leaves split in two
set half_master [$clock_db findMaster $split_leaf_buffer]
if {$half_master eq "NULL"} {
  error "clock placement: no master $split_leaf_buffer"
}
set split 0
foreach inst [$clock_block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_root_buffer} {
    continue
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL"} {
    continue
  }
  if {![string match ICG* [clock_buffer_driver_master $in]]} {
    continue
  }
  set sinks {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < $split_leaf_min_loads} {
    continue
  }

  # eastern half to a new buffer
  set sinks [lsort -integer -index 0 $sinks]
  set middle [expr {[llength $sinks] / 2}]
  set west [lrange $sinks 0 [expr {$middle - 1}]]
  set east [lrange $sinks $middle end]
  set name [$inst getName]
  set twin [odb::dbInst_create $clock_block $half_master ${name}_east]
  set twin_net [odb::dbNet_create $clock_block [$out getName]_east]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $in
  [$twin findITerm Y] connect $twin_net
  foreach sink $east {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $inst swapMaster $half_master

  # each buffer over its half
  foreach buffer [list $inst $twin] half [list $west $east] {
    set sum_x 0
    set sum_y 0
    foreach sink $half {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $buffer setPlacementStatus PLACED
  }
  incr split
}
puts "clock placement: $split gated leaves split in two $split_leaf_buffer"

# large clock buffers under the middle of the nearest M5 pair
set centres [m5_pair_centres $clock_block]
set site [[lindex [$clock_block getRows] 0] getSite]
set site_width [$site getWidth]
set core_left [[$clock_block getCoreArea] xMin]
set moved 0
set distance 0
foreach inst [$clock_block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $clock_grid_buffers [$master getName]] < 0} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  set middle [expr {$x + [$master getWidth] / 2}]
  set best ""
  foreach centre $centres {
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
      set best $centre
    }
  }
  set target [expr {$best - [$master getWidth] / 2}]
  set target [expr {$core_left + round(double($target - $core_left) / $site_width) * $site_width}]
  incr distance [expr {abs($target - $x)}]
  $inst setLocation $target $y
  incr moved
}
if {$moved == 0} {
  error "clock placement: no clock buffer of $clock_grid_buffers found"
}
puts [format "clock placement: %d clock buffers moved under the M5 pairs, %.2f um on average" \
  $moved [expr {double($distance) / $moved / [$clock_block getDbUnitsPerMicron]}]]
