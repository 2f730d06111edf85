set ::clock_tree_built 1
set ::constraints_later 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]

set dir $::env(RESULTS_DIR)

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
check_supplies {VDD VSS}
write_stage 6_final

# EXTRACTION
# The timer takes the parasitics only from the SPEF file. The constraints
# are read behind it, as sign-off reads them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/6_final.spef
read_spef $dir/6_final.spef
read_constraints $::env(SDC_FILE)

# REPORTS
# The slices are timed by their views, so these figures leave out the paths
# inside them.
report_stage_timing 6_final slow
report_stage_timing 6_final fast
report_clock_skew
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -corner fast -path_delay min -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Hold of the shift paths, with scan_en left free as in repair.
unset_case_analysis [get_ports scan_en]
report_stage_timing 6_final_scan_free fast
