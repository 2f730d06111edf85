set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stages.tcl
set_propagated_clock [all_clocks]

set dir $::env(RESULTS_DIR)

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
global_connect
check_supplies {VDD VSS}
write_stage 6_final

# EXTRACTION
# The constraints are read again on the extracted wires, and the SPEF after
# them, since a load set later is timed wrongly until it is read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/6_final.spef
read_constraints_with_tree
read_spef $dir/6_final.spef

# REPORTS
report_stage_timing 6_final slow
report_stage_timing 6_final fast
report_clock_skew
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -corner fast -path_delay min -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_gather_loop

# Hold of the shift paths, with scan_en left free as in repair.
unset_case_analysis [get_ports scan_en]
report_stage_timing 6_final_scan_free fast
