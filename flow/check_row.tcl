source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/row.tcl

read_libraries
foreach lef [split $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $results/place/layout.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# outline and blocks in one line
set die [$block getDieArea]
set height [microns [$die dy]]
verdict [expr {abs($height - $row_rows * $row_height) < 0.001}] outline_height \
  [format "%.3f um, %.3f um wanted" $height [expr {$row_rows * $row_height}]]
set edge $end_margin
set gaps {}
set misplaced {}
foreach name $row_blocks {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend misplaced "$name missing"
    continue
  }
  set box [$inst getBBox]
  lappend gaps [format "%.3f" [expr {[microns [$box xMin]] - $edge}]]
  set edge [microns [$box xMax]]
  if {[$inst getOrient] ne "R0" || abs([microns [$box yMin]] - $south_margin) > 0.001
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced "$name ([$inst getOrient], y [microns [$box yMin]], [$inst getPlacementStatus])"
  }
}
set west_end [lindex $gaps 0]
set channels [lrange $gaps 1 end]
set east_end [format "%.3f" [expr {[microns [$die xMax]] - $edge}]]
verdict [expr {[llength $misplaced] == 0}] blocks "fixed, R0, on the south margin [lrange $misplaced 0 3]"
set wrong [lsearch -all -inline -not -exact $channels [format "%.3f" $channel_width]]
verdict [expr {[llength $wrong] == 0}] channels "[llength $channels] channels of $channel_width um, others: $wrong"
verdict [expr {abs($west_end) < 0.001 && abs($east_end - $end_margin) < 0.001}] end_margins \
  "west [format %.3f [expr {$west_end + $end_margin}]] um, east $east_end um"

# no cells in the channels
set top [expr {$row_rows * $row_height - $north_margin}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [microns [$box yMin]]
  set high [microns [$box yMax]]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  if {$high <= $south_margin + 0.001 || $low >= $top - 0.001} {
    continue
  }
  if {$right <= $end_margin + 0.001 || $left >= [microns [$die xMax]] - $end_margin - 0.001} {
    continue
  }
  lappend intruders [$inst getName]
}
verdict [expr {[llength $intruders] == 0}] keepouts "[llength $intruders] cells in a channel or over a block [lrange $intruders 0 3]"

# rails against the blocks
# A block's rows start with R0, which puts VSS on its bottom edge and VDD on
# its top edge, so the margin rows against them must be MX. No row may reach
# into a block's outline, where its rails would meet the obstruction.
set wrong_rows {}
set touching {}
set block_boxes [lmap name $row_blocks {[$block findInst $name] getBBox}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMax] == round($south_margin * $dbu) || [$box yMin] == round($top * $dbu))
      && [$row getOrient] ne "MX"} {
    lappend wrong_rows "[$row getName] ([$row getOrient])"
  }
  foreach block_box $block_boxes {
    if {[$box xMax] >= [$block_box xMin] && [$box xMin] <= [$block_box xMax]
        && [$box yMax] > [$block_box yMin] && [$box yMin] < [$block_box yMax]} {
      lappend touching [$row getName]
      break
    }
  }
}
verdict [expr {[llength $wrong_rows] == 0}] rails_at_block_edges \
  "[llength $wrong_rows] margin rows against the blocks not MX [lrange $wrong_rows 0 3]"
verdict [expr {[llength $touching] == 0}] rows_clear_of_blocks \
  "[llength $touching] rows touching a block [lrange $touching 0 3]"

# ports, their block pins and buffers
set offside {}
set shifted {}
set unbuffered {}
set worst_shift 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
    }
  }
  set side [side_of_box $pin]
  set wanted [expr {[string match north* $name] ? "north" : "south"}]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  if {$side ne $wanted || $layer ne "M5" || $x < $end_margin || $x > [microns [$die xMax]] - $end_margin} {
    lappend offside "$name ($side, $layer)"
  }
  set net [$bterm getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    lappend buffers [$iterm getInst]
  }
  set buffer [lindex $buffers 0]
  if {[lsearch -exact {core_clk noc_clk} $name] >= 0} {
    continue
  }
  if {[llength $buffers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    lappend unbuffered $name
    continue
  }
  set box [$buffer getBBox]
  set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x)}]
  if {$distance > $port_buffer_reach} {
    lappend unbuffered "$name ([format %.1f $distance] um away)"
    continue
  }
  set buffer [lindex $buffers 0]
  set inner [expr {[[$buffer findITerm A] getNet] eq $net ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
  set block_pin ""
  foreach iterm [$inner getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set block_pin $iterm
      if {[$iterm getInst] eq [$block findInst u_center]} {
        break
      }
    }
  }
  if {$block_pin eq ""} {
    continue
  }
  lassign [$block_pin getAvgXY] found pin_x pin_y
  set shift [expr {abs($x - [microns $pin_x])}]
  set worst_shift [expr {max($worst_shift, $shift)}]
  if {$shift > 1.0 && [lsearch -exact $shared_ports $name] < 0} {
    lappend shifted "$name ([format %.2f $shift] um)"
  }
}
verdict [expr {[llength $offside] == 0}] port_sides_and_layers "[llength $offside] off their edge or layer [lrange $offside 0 3]"
verdict [expr {[llength $shifted] == 0}] ports_at_block_pins \
  [format "worst %.3f um from the block pin, %d over 1 um %s" $worst_shift [llength $shifted] [lrange $shifted 0 3]]
verdict [expr {[llength $unbuffered] == 0}] port_buffers "[llength $unbuffered] ports without a buffer of their own [lrange $unbuffered 0 3]"

puts "[expr {$failures ? "FAIL" : "PASS"}] row place: $failures failed"
if {$failures} {
  exit 1
}
