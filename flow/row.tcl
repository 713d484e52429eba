set signal_layers M2-M7
set clock_layers M4-M6
set block_top_layer M7
set supply_pin_layer M9

# blocks from west to east
set row_blocks {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_center u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set row_rows 320
set port_buffer_reach 5.0

# bump rows of the package, each column's two bumps on one net. A column
# has bumps only where their whole pad lies over the die.
set bump_rows {18.2 68.2}
set bump_pad 16.0

# ports that reach several blocks enter beside the center's own pin
set shared_ports {core_clk noc_clk core_rst_n noc_rst_n scan_en}

# M8 pairs in the margins, offsets at the first strap's center line. Below
# 1 um wide a pair needs 0.5 um between its straps, and below 0.5 um only
# 0.04 um. The north pair keeps the 1 um that the last 1.6 um strap over the
# blocks asks for.
set m8_south_pair {width 0.9 spacing 0.5 offset 1.595}
set m8_north_pair {width 0.3 spacing 0.1 offset 85.68}

# clock tree
set clock_tree_buffer BUFx12f_ASAP7_75t_L
set trunk_segments 5
set half_segments 2
set trunk_row 1
set leaf_row 12

# The center's folded legs lie two rows apart. Packed together, they coupled
# and made the center 17 ps late at SS.
set center_fold_rows {3 5 7 9 11 13 15}

# The center's legs behind its half and pair taps are longer than a tile's
# by this much, because its taps drive one arm where a tile's drive two. The
# value is set from the routed row's arrivals at SS and FF.
set center_leg_extension 10.0

# The kit's width table on M4 and M6 jumps from the minimum to five times it,
# so the trunk keeps the minimum width and takes double spacing.
set trunk_rule {-spacing {M4:M6 *2}}

# the link budgets allow this much between the clock pins of neighbors
set neighbor_skew_limit 20.0

# The row holds scan_en by case analysis, as its sign-off modes do. The
# blocks' views time their scan_en pins against the half-cycle input delay
# that only the blocks' own layout uses.
rename read_constraints read_block_constraints
proc read_constraints {} {
  read_block_constraints
  set_case_analysis 0 [get_ports scan_en]
}
