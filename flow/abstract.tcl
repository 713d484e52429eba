source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level.tcl

load_stage $::env(ABSTRACT_STAGE)
if {$::env(ABSTRACT_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
write_timing_model -library_name ${design}_ss $results/abstract/$design.lib
