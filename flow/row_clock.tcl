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
read_db $results/place/layout.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_tree_buffer]

proc pin_x {instance pin} {
  lassign [[[$::block findInst $instance] findITerm $pin] getAvgXY] found x y
  return [microns $x]
}

proc row_y {row} {
  return [expr {$row * $::row_height}]
}

# one buffer of the tree, driven from net input, and the net that it drives
# The buffer takes the net's name with a suffix, since the netlist cannot
# hold a cell and a net of one name.
proc add_clock_buffer {name x row input} {
  set inst [odb::dbInst_create $::block $::buffer_master ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_inst -name ${name}_buffer -location [list $x [row_y $row]]
  lappend ::tree_buffers ${name}_buffer
  return $output
}

# branch points from the block clock pins
set sinks {}
foreach name $row_blocks {
  dict set sinks $name [pin_x $name core_clk]
}
set root_x [dict get $sinks u_center]
set pairs {{u_tile_0 u_tile_1} {u_tile_2 u_tile_3} {u_tile_4 u_tile_5} {u_tile_6 u_tile_7}}
set pair_x {}
foreach pair $pairs {
  lassign $pair first second
  lappend pair_x [expr {([dict get $sinks $first] + [dict get $sinks $second]) / 2}]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] \
  [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
set trunk_step [expr {($root_x - [lindex $half_x 0] + [lindex $half_x 1] - $root_x) / 2 / $trunk_segments}]
set half_step [expr {([lindex $half_x 0] - [lindex $pair_x 0]) / $half_segments}]
set leaf_span [expr {[dict get $sinks u_tile_1] - [lindex $pair_x 0]}]

# The center's branch folds under the center. Its trunk legs alternate
# east and west, and it keeps every leg of a tile's branch. A tile's half
# and pair taps drive two arms each, the center's one, so the center's legs
# after those taps are longer by center_leg_extension to load them alike.
# The leaf offset closes the fold, and every tile's leaf sits as far short
# of its pin as the center's.
set center_half [expr {$root_x + $trunk_step}]
set center_pair_trunk [expr {$center_half - $half_step - $center_leg_extension}]
set center_pair [expr {$center_pair_trunk + $half_step}]
set center_leaf [expr {$center_pair - $leaf_span - $center_leg_extension}]
set leaf_offset [expr {($root_x - $center_leaf) / 2}]
if {$leaf_offset < 0 || $leaf_offset > $leaf_span} {
  error [format "the center's branch does not fold: leaf offset %.2f um" $leaf_offset]
}
set center_leaf [expr {$center_leaf + $leaf_offset}]

# root under the center's clock pin, beside the core_clk port
set core_clk [[$block findBTerm core_clk] getNet]
set tree_buffers {}
set root [add_clock_buffer clock_root $root_x $trunk_row $core_clk]
set trunk_nets [list $root]

# tiles, one half at a time
foreach side {west east} half [list [lindex $half_x 0] [lindex $half_x 1]] \
    side_pairs [list [lrange $pairs 0 1] [lrange $pairs 2 3]] \
    side_pair_x [list [lrange $pair_x 0 1] [lrange $pair_x 2 3]] {
  set net $root
  for {set segment 1} {$segment < $trunk_segments} {incr segment} {
    set x [expr {$root_x + ($half - $root_x) * $segment / $trunk_segments}]
    set net [add_clock_buffer clock_${side}_trunk_$segment $x $trunk_row $net]
    lappend trunk_nets $net
  }
  set half_net [add_clock_buffer clock_${side}_half $half $trunk_row $net]
  lappend trunk_nets $half_net
  foreach pair $side_pairs x_pair $side_pair_x {
    set net $half_net
    set pair_name [join [lmap tile $pair {string range $tile 7 end}] ""]
    for {set segment 1} {$segment < $half_segments} {incr segment} {
      set x [expr {$half + ($x_pair - $half) * $segment / $half_segments}]
      set net [add_clock_buffer clock_pair_${pair_name}_trunk_$segment $x $trunk_row $net]
      lappend trunk_nets $net
    }
    set pair_net [add_clock_buffer clock_pair_$pair_name $x_pair $trunk_row $net]
    lappend trunk_nets $pair_net
    foreach tile $pair {
      set pin [dict get $sinks $tile]
      set x [expr {$pin > $x_pair ? $pin - $leaf_offset : $pin + $leaf_offset}]
      set leaf [add_clock_buffer clock_leaf_$tile $x $leaf_row $pair_net]
      set iterm [[$block findInst $tile] findITerm core_clk]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}

# center, folded
set net $root
set legs {}
for {set segment 1} {$segment < $trunk_segments} {incr segment} {
  lappend legs clock_center_trunk_$segment [expr {$segment % 2 ? $root_x + $trunk_step : $root_x}]
}
lappend legs clock_center_half $center_half clock_center_pair_trunk_1 $center_pair_trunk \
  clock_center_pair $center_pair
foreach {name x} $legs row $center_fold_rows {
  set net [add_clock_buffer $name $x $row $net]
  lappend trunk_nets $net
}
set leaf [add_clock_buffer clock_leaf_u_center $center_leaf $leaf_row $net]
set iterm [[$block findInst u_center] findITerm core_clk]
$iterm disconnect
$iterm connect $leaf

# noc_clk keeps a single buffer at its port
set noc_clk [[$block findBTerm noc_clk] getNet]
set noc_loads [$noc_clk getITerms]
set noc_buffer [add_clock_buffer clock_noc [pin_x u_center noc_clk] $leaf_row $noc_clk]
foreach iterm $noc_loads {
  $iterm disconnect
  $iterm connect $noc_buffer
}

global_connect
detailed_placement
foreach name $tree_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# double spacing on the trunk, the center's folded legs included
create_ndr -name clock_trunk {*}$trunk_rule
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage clock
source $::env(FLOW_DIR)/row_skew.tcl
save_stage clock
