source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

load_stage clock $timing_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers

# repair on global routes
global_route
estimate_parasitics -global_routing
repair_setup_and_hold

set congestion $results/route/congestion.rpt
close [open $congestion w]
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_stage route [list congestion $congestion]
save_stage route
