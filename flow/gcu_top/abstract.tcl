foreach library {checks report} {
  source [file dirname [info script]]/../common/$library.tcl
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set pvt [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner a session, with the slice's view of the same corner, because a
# view written with several corners loaded takes the slow clock-to-output.
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach flavor {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${pvt}_nldm_$version.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${pvt}_nldm_220123.lib
}
read_liberty -corner $corner $::env(SLICE_LIB)

# DESIGN
read_db $::env(INPUT_DB)

# PARASITICS AND CONSTRAINTS
# The routed top with its built tree. As in the final stage, the timer takes
# the parasitics from the SPEF and the constraints are read behind it.
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing abstract $corner

# VIEWS
write_timing_model -corner $corner -library_name gcu_top_$corner $::env(RESULTS_DIR)/gcu_top_$corner.lib

# The abstract blocks every layer that the top uses over the whole die, so
# the chip routes across it above M7 and meets its pins at the edges.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/gcu_top.lef
}
