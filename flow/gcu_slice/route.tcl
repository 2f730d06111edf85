set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stages.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dir $::env(RESULTS_DIR)

# GLOBAL ROUTE
# M2 is the lowest signal layer and M6 the top (setup.tcl), so the router
# draws no M1 wire and B0 can reach every spare pin from M2. At the
# platform's adjustment of 0.25, one gcell edge at the pending SRAM's
# corner stayed over after repair, and 0.15 leaves none.
set_global_routing_layer_adjustment M2-M6 0.15

# The compact slice's pending SRAM data wires crowd M5 beside its pin edge,
# one track over on a few gcell edges at the first global route. No cell
# pin lies on M5, so the compact slice keeps less of it back there
# (ROUTE_M5_ADJUSTMENT).
if {[info exists ::env(ROUTE_M5_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M5 $::env(ROUTE_M5_ADJUSTMENT)
}
global_route -congestion_report_file $dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Shift paths are repaired with the rest, as after the tree.
read_constraints_with_tree
unset_case_analysis [get_ports scan_en]
report_stage_timing 5_1_grt_first slow
report_stage_timing 5_1_grt_first fast

# REPAIR ON GLOBAL ROUTES
# The same hold margin as after the tree.
reserve_gather_loop
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $dir/5_1_congestion.rpt

estimate_parasitics -global_routing
release_gather_loop
read_constraints_with_tree
unset_case_analysis [get_ports scan_en]
report_stage_timing 5_1_grt slow
report_stage_timing 5_1_grt fast
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_gather_loop
write_stage 5_1_grt

# DETAILED ROUTE
detailed_route -output_drc $dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold moved by up to 5 ps between the global and the detailed routes, at
# the fast corner, so it is repaired again on extracted parasitics.
repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M6]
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
# Filler cells only, of each flavor, since a gap takes the flavor of its
# neighbours. Decaps added after routing can break spacing to the wires
# above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies {VDD VSS}
write_stage 5_3_fill
