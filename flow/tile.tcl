set signal_layers M2-M6
set clock_layers M4-M6
set block_top_layer M6

# chains by clock, scan_in and scan_out bits in order
set scan_chains {
  core_clk {0 1 2 3}
}

# south edge, west to east; the clock pin is in the middle
set south_pins {
  south_rx_*
  {core_rst_n col_id* scan_en scan_in* core_clk scan_out*}
  south_tx_*
}
set north_pins {north_rx_* north_tx_*}
set south_pin_pitch 0

# The tile's adders came out of routing up to 2.2 ps short of the repair's
# estimate, and in the row the tiles at the ends read up to 14.9 ps worse
# inside than the tile alone (two AND4x2 cells fed by the tied column
# number, in the whole run of layout-5), so repair keeps a margin from the
# clock tree on. At placement the same margin upsized the tile to 81.4% and
# left the crossbar 9.9 ps short after the ECO.
set place_setup_margin 5.0
set setup_margin 20.0

# The row ties off the west link of tile 0 and the east link of tile 7. In
# function mode the input registers of such a link then hold constants,
# which select slower arcs of the cells behind them: tile 0 read 31 ps worse
# in the row than alone after the area recovery. The ECO repairs setup once
# more with each of these links held at 0.
set tied_link_inputs {west_rx_* east_rx_*}
