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
read_db $results/clock/layout.odb
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill goes in ahead of the router, which then routes around it
filler_placement $filler_cells
global_connect

adjust_routing_layers
set congestion $results/route/congestion.rpt
close [open $congestion w]
global_route -congestion_report_file $congestion -verbose

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $results/route/drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1
check_placement

save_stage route
file copy -force $results/route/layout.def $results/final.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route/layout.spef
read_spef $results/route/layout.spef
report_stage route [list congestion $congestion drc $results/route/drc.rpt]
