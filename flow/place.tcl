source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

load_stage grid $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# port registers in a band along their edge
# Placed freely, they follow the logic into the middle of the block, and no
# short clock branch can reach them. Each band spans the pins of its side and
# is deep enough for its registers at the band density. The bands keep other
# cells out during global placement, so they are taken away after it.
source $::env(FLOW_DIR)/port_registers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row [expr {round($row_height * $dbu)}]

set sides {}
dict for {key registers} [port_registers $block] {
  dict lappend sides [lindex $key 1] {*}[dict values $registers]
}

set groups {}
set port_band_boxes {}
dict for {side registers} $sides {
  set area 0
  foreach inst $registers {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set low {}
  set high {}
  foreach inst $registers {
    set box [[dict get $port_register_pin [$inst getName]] getBBox]
    if {$side eq "west" || $side eq "east"} {
      lappend low [$box yMin]
      lappend high [$box yMax]
    } else {
      lappend low [$box xMin]
      lappend high [$box xMax]
    }
  }
  set low [expr {max(0, [tcl::mathfunc::min {*}$low] - 2 * $row)}]
  set high [tcl::mathfunc::max {*}$high]
  if {$side eq "west" || $side eq "east"} {
    set high [expr {min([$die yMax], $high + 2 * $row)}]
  } else {
    set high [expr {min([$die xMax], $high + 2 * $row)}]
  }
  set rows [expr {max(2, int(ceil(double($area) / ($high - $low) / $port_band_density / $row)))}]
  set depth [expr {$rows * $row}]
  switch $side {
    west {set box [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]}
    east {set box [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]}
    north {set box [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]}
    south {set box [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]}
  }
  set region [odb::dbRegion_create $block port_band_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  lappend port_band_boxes $box
  set group [odb::dbGroup_create $region port_band_$side]
  foreach inst $registers {
    $group addInst $inst
  }
  dict set groups $side $group
  puts [format "port band %s: %d registers, %.2f um deep" $side [llength $registers] \
    [expr {double($depth) / $dbu}]]
}

global_placement -timing_driven -routability_driven -density $place_density

# each port register beside its own pin
dict for {side group} $groups {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
    if {![dict exists $port_register_pin [$inst getName]]} {
      continue
    }
    set box [[dict get $port_register_pin [$inst getName]] getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    if {$side eq "west" || $side eq "east"} {
      set y [expr {([$box yMin] + [$box yMax] - $height) / 2}]
    } else {
      set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
    }
    $inst setLocation $x $y
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
source $::env(FLOW_DIR)/spares.tcl
global_connect
detailed_placement

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
repair_design
buffer_bare_ports $port_buffer
foreach tie $tie_ports {
  repair_tie_fanout $tie
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {[info exists place_setup_margin] ? $place_setup_margin : $setup_margin}]
detailed_placement

estimate_parasitics -placement
report_stage place
save_stage place
