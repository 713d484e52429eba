set signal_layers M2-M7
set clock_layers M4-M7
set block_top_layer M7

# blocks from west to east
set row_blocks {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_center u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set row_rows 320
set port_buffer BUFx4_ASAP7_75t_L
set port_buffer_reach 5.0

# ports that reach several blocks enter beside the center's own pin
set shared_ports {core_clk noc_clk core_rst_n noc_rst_n scan_en}
