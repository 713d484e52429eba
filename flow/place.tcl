source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

load_stage grid
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -routability_driven -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
repair_design
foreach tie $tie_ports {
  repair_tie_fanout $tie
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
