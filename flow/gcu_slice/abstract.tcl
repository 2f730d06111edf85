set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stages.tcl
set_propagated_clock [all_clocks]

# The views come from the routed slice with its extracted parasitics and
# its built clock tree, one corner a session.
set corner $::env(CORNER)
read_spef $::env(SPEF_FILE)
read_constraints_with_tree
read_spef $::env(SPEF_FILE)
report_stage_timing abstract $corner
write_timing_model -corner $corner -library_name gcu_slice_$corner $::env(RESULTS_DIR)/gcu_slice_$corner.lib

# The abstract blocks every layer up to M6 over the whole slice, so the top
# routes across it on M7 only and meets its pins at the bottom edge.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/gcu_slice.lef
}
