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
if {[info exists detail_hold_credit]} {
  foreach {ports credit} $detail_hold_credit {
    set_input_delay -clock core_clk -min $credit [get_ports $ports -filter "direction == input"]
  }
}
repair_setup_and_hold
if {[info exists detail_hold_credit]} {
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# fill and decap go in ahead of the router, which then routes around them
filler_placement $filler_cells
global_connect
set congestion $results/detail/congestion.rpt
close [open $congestion w]
global_route -congestion_report_file $congestion

set drc $results/detail/drc.rpt
file delete $drc
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $drc -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

save_stage detail
file copy -force $results/detail/layout.def $results/final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/detail/layout.spef
read_spef $results/detail/layout.spef
report_stage detail [list congestion $congestion drc $drc]
