source $::env(FLOW_DIR)/pin_rules.tcl

# every east tx pin sits at the height of the west rx pin of the same signal,
# so that links cross the channels as straight wires
set signals {}
foreach name [ports_matching {west_rx_*}] {
  lappend signals [string range $name [string length west_rx_] end]
}
place_side west $link_layers [concat \
  [lmap signal $signals {string cat west_rx_ $signal}] \
  [lmap signal $signals {string cat west_tx_ $signal}]]
place_side east $link_layers [concat \
  [lmap signal $signals {string cat east_tx_ $signal}] \
  [lmap signal $signals {string cat east_rx_ $signal}]]

place_side north $port_layers [ports_matching $north_pins]
place_side south $port_layers [ports_matching [concat {*}$south_pins]] $south_pin_pitch
