source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the M7 supply pins
define_pdn_grid -name block -voltage_domains CORE -pins M7
add_pdn_stripe -grid block -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -followpins
# The M5 straps are centered in the width. Their via stacks then stay clear
# of the west and east edges in every block, so the link pins find the same
# free tracks on both edges and in the tile and the center alike.
set block_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pitch [dict get $m5_strap pitch]
set pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set straps [expr {int(floor(($block_width - 2 * $m5_edge_clearance - $pair) / $pitch))}]
dict set m5_strap offset [expr {($block_width - $straps * $pitch - $pair) / 2}]

# The M7 straps are centered too, so that neither edge is left more than half
# a pitch from the nearest pair.
set pitch [dict get $m7_strap pitch]
set pair [expr {2 * [dict get $m7_strap width] + [dict get $m7_strap spacing]}]
set straps [expr {int(floor(($block_width - $pair) / $pitch))}]
dict set m7_strap offset [expr {($block_width - $straps * $pitch - $pair) / 2}]

foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid block -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
# One more M6 pair along the north edge. The regular pairs end 3.4 um below
# it, and the top rows, where the north port registers and their clock
# leaves sit, dropped the most.
set block_height [expr {double([[[ord::get_db_block] getDieArea] dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pair [expr {2 * [dict get $m6_strap width] + [dict get $m6_strap spacing]}]
add_pdn_stripe -grid block -layer M6 -width [dict get $m6_strap width] \
  -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] \
  -offset [expr {$block_height - $m6_edge_clearance - $pair}] -number_of_straps 1

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen

# the grid also makes pins of the rail and strap ends at the die edge. Each
# supply pin is made again from its M7 shapes alone.
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach bterm [$net getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
  }
}

source $::env(FLOW_DIR)/pins.tcl

save_stage grid
