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
read_db $results/grid/layout.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The margin rows next to the blocks share their outer rail with the blocks'
# edge rows, and that rail meets the row's M7 straps only in the channels, so
# no cell is placed in them: the NoC port buffers in the top row of the south
# margin under the center dropped 4.8% of VSS there.
set die [$block getDieArea]
set row_step [expr {round($row_height * $dbu)}]
set south_top [expr {round($south_margin * $dbu)}]
set north_bottom [expr {round(($row_rows * $row_height - $north_margin) * $dbu)}]
set edge_rows [list \
  [odb::dbBlockage_create $block [$die xMin] [expr {$south_top - $row_step}] [$die xMax] $south_top] \
  [odb::dbBlockage_create $block [$die xMin] $north_bottom [$die xMax] [expr {$north_bottom + $row_step}]]]

# port buffers beside their pins
buffer_ports -buffer_cell $port_buffer

# ports under case analysis get theirs by hand
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$bterm getName]
  set loads [$net getITerms]
  if {[lsearch -exact {core_clk noc_clk} $name] >= 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net $name -buffer_name ${name}_port -net_name ${name}_buffered
}
set south_row [expr {$south_margin / 2}]
set north_row [expr {$row_rows * $row_height - $north_margin / 2}]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[string match north* [$bterm getName]] ? $north_row : $south_row}]
    place_inst -name [$inst getName] -location [list $x $y]
    set_dont_touch [$inst getName]
    incr buffered
  }
}
puts "$buffered port buffers placed beside their pins"

# end link ties
foreach tie $tie_ports {
  repair_tie_fanout $tie -separation 0.5
}
detailed_placement

# repeaters on the row's long nets; scan_en gets its own only while it is
# free of its case analysis, which the estimate of its wires must follow
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# the shared ports' buffers drive all nine blocks, and repair buffers no net
# whose driver it may not touch
set shared_buffers {}
foreach name $shared_ports {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      lappend shared_buffers [[$iterm getInst] getName]
    }
  }
}
foreach name $shared_buffers {
  unset_dont_touch $name
}
repair_design
foreach name $shared_buffers {
  set_dont_touch $name
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# the edge and tap cells of those rows stay, so the blockages go before the check
foreach blockage $edge_rows {
  odb::dbBlockage_destroy $blockage
}
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
