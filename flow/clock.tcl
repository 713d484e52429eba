source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

load_stage place $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
source $::env(FLOW_DIR)/port_clock.tcl
source $::env(FLOW_DIR)/clock_placement.tcl
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# repair
estimate_parasitics -placement
puts [format "before repair: setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
repair_setup_and_hold $hold_cells

estimate_parasitics -placement
report_stage clock
report_clock_skew > $results/clock/skew.rpt
report_clock_latency > $results/clock/latency.rpt
save_stage clock
