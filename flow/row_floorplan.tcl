source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/row.tcl

read_libraries
foreach lef [split $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [split $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# outline from the blocks' widths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set widths {}
foreach name $row_blocks {
  lappend widths [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
}
set row_width [expr {2 * $end_margin + [tcl::mathop::+ {*}$widths] + ([llength $row_blocks] - 1) * $channel_width}]
set die_height [expr {$row_rows * $row_height}]
puts [format "row %.3f um by %.3f um, blocks %s um wide" $row_width $die_height $widths]

initialize_floorplan -site $site \
  -die_area [list 0 0 $row_width $die_height] \
  -core_area [list 0 0 $row_width $die_height]

make_layer_tracks 0 0

# blocks in one line above the south margin
set x $end_margin
foreach name $row_blocks width $widths {
  place_macro -macro_name $name -location [list $x $south_margin] -orientation R0
  set x [expr {$x + $width + $channel_width}]
}

# rows stay in the margins, and in the end margins for the ties of the end
# links; the channels carry only the links and the M7 straps
# The end margins' rows stop one site short of the blocks, whose obstruction
# their rails would touch.
# Every row is flipped against the default, so that the rails along the
# blocks' edges carry the blocks' own nets (VSS at the bottom, VDD at the top).
set block_bottom [expr {round($south_margin * $dbu)}]
set block_top [expr {round(($die_height - $north_margin) * $dbu)}]
set right_end [expr {round(($row_width - $end_margin) * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set orient [expr {[$row getOrient] eq "R0" ? "MX" : "R0"}]
  set row_site [$row getSite]
  set row_name [$row getName]
  set site_width [$row_site getWidth]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  if {$y < $block_bottom || $y >= $block_top} {
    odb::dbRow_create $block $row_name $row_site 0 $y $orient HORIZONTAL $sites $site_width
    continue
  }
  set end_sites [expr {round($end_margin * $dbu / $site_width) - 1}]
  odb::dbRow_create $block ${row_name}_west $row_site 0 $y $orient HORIZONTAL $end_sites $site_width
  odb::dbRow_create $block ${row_name}_east $row_site [expr {$right_end + $site_width}] $y $orient \
    HORIZONTAL $end_sites $site_width
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

save_stage floorplan
