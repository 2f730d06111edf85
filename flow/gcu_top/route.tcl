set ::clock_tree_built 1
set ::constraints_later 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)

# Shift paths are repaired with the rest (clock.tcl).
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dir $::env(RESULTS_DIR)

# GLOBAL ROUTE
# M2 is the lowest signal layer and M7 the top (setup.tcl), so the router
# draws no M1 wire and B0 can reach every spare pin from M2.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_first slow
report_stage_timing 5_1_grt_first fast

# REPAIR ON GLOBAL ROUTES
# Hold waits for the extracted wires. Repaired here, on the global routes'
# estimate, it took 8,600 buffers on 600 endpoints, most of them stream
# inputs, and cost 30 ps of setup that the next repair had to win back.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 30
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $dir/5_1_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing 5_1_grt slow
report_stage_timing 5_1_grt fast
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
write_stage 5_1_grt

# DETAILED ROUTE
detailed_route -output_drc $dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# REPAIR ON EXTRACTED WIRES
# The routed clock tree moves the leaves' arrivals by up to 30 ps against
# the estimate, which the scan links and the paths between the two clocks
# see as hold misses, so the repair runs again on extracted parasitics.
# Sign-off reads hold about 1 ps below this stage. It reads the long wires
# along the spine heavier than the flow's extraction, and put the worst path
# into a slice 24 ps below this stage's figure, so setup is repaired to
# 120 ps here to keep the top at +73.9 ps at sign-off.
repair_routed_timing -setup_margin 120 -hold_margin 14 -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
write_stage 5_2_route

# A0 keeps M1 for cell pins and rails, so no signal wire may lie on it.
set low_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
      incr low_wires
      break
    }
  }
}
puts "route: $low_wires signal nets have wire on M1"

set antennas [check_antennas -report_file $dir/5_2_antenna.rpt]
puts "route: $antennas antenna violations"
if {$low_wires || $antennas} {
  error "route: $low_wires nets on M1, $antennas antenna violations"
}

# FILL
# Filler cells only, of each flavor. Decaps added after routing can break
# spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies {VDD VSS}
write_stage 5_3_fill
