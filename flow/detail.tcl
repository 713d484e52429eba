source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

load_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# fill and decap go in ahead of the router, which then routes around them
filler_placement $filler_cells
global_connect
global_route

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $results/detail/drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

check_placement

save_stage detail
file copy -force $results/detail/layout.def $results/final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/detail/layout.spef
read_spef $results/detail/layout.spef
report_stage detail
