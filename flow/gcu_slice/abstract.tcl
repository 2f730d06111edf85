source [file dirname [info script]]/setup.tcl

# The views come from the placed slice, with wires estimated from placement
# and an ideal clock, so every figure in them is an estimate until the
# routed slice replaces them.
set corner $::env(CORNER)
estimate_parasitics -placement
write_timing_model -corner $corner -library_name gcu_slice_$corner $::env(RESULTS_DIR)/gcu_slice_$corner.lib

# The abstract blocks every layer up to M6 over the whole slice, so the top
# routes across it on M7 only and meets its pins at the bottom edge.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/gcu_slice.lef
}
