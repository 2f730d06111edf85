run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,route_overflow,drc,area_um2,record
slice_place_no_port_buffers,gcu_slice,3_place,63.0,0.0,-8.8,,,6372,gcu_slice_place.rst
slice_place,gcu_slice,3_place,54.4,0.0,-1.4,,,6416,gcu_slice_place.rst
slice_place_gather_region,gcu_slice,3_place,71.9,0.0,0.6,,,6416,gcu_slice_place.rst
top_place_standin_slew_repair,gcu_top,3_place,-60.5,-124.1,-8.1,,,,gcu_top_place.rst
top_place_standin,gcu_top,3_place,19.4,0.0,-8.1,,,,gcu_top_place.rst
top_place,gcu_top,3_place,47.7,0.0,-10.9,,,124591,gcu_top_place.rst
slice_place_gather_recheck,gcu_slice,3_place,41.0,0.0,-3.6,,,6425,gcu_slice_gather_recheck.rst
slice_place_dense_spares,gcu_slice,3_place,39.6,0.0,-3.8,,,6412,gcu_slice_route.rst
slice_signoff_sram_on_leaf,gcu_slice,signoff,49.8,0.0,7.2,1,2,,gcu_slice_route.rst
slice_grt_adjust_0.25,gcu_slice,5_1_grt,41.1,0.0,10.4,1,,,gcu_slice_route.rst
slice_grt_adjust_0.15,gcu_slice,5_1_grt,41.3,0.0,10.4,0,,,gcu_slice_route.rst
slice_route_bank_gap_trial,gcu_slice,5_2_route,25.9,0.0,10.9,0,0,,gcu_slice_route.rst
slice_cts,gcu_slice,4_cts,7.4,0.0,10.0,,,6743,gcu_slice_route.rst
slice_grt,gcu_slice,5_1_grt,18.4,0.0,10.4,0,,,gcu_slice_route.rst
slice_route,gcu_slice,5_2_route,,,,0,2,,gcu_slice_route.rst
slice_final,gcu_slice,6_final,24.3,0.0,7.3,0,2,6801,gcu_slice_route.rst
top_place_repair_settings,gcu_top,3_place,43.0,0.0,-10.9,,,124049,gcu_top_place_repair.rst
top_place_routed_views,gcu_top,3_place,60.5,0.0,-11.0,,,124021,gcu_top_place_repair.rst
top_final_missing_spef,gcu_top,6_final,-27.7,-41.2,-33.5,0,0,,gcu_top_route.rst
top_final_grt_hold,gcu_top,6_final,11.0,0.0,6.3,0,0,125625,gcu_top_route.rst
top_place_inner_clock_pins,gcu_top,3_place,41.8,0.0,-11.1,,,124038,gcu_top_route.rst
top_cts,gcu_top,4_cts,-18.4,-36.2,5.0,,,124941,gcu_top_route.rst
top_grt,gcu_top,5_1_grt,-47.0,-117.8,-21.1,0,,,gcu_top_route.rst
top_final,gcu_top,6_final,6.2,0.0,7.0,0,0,125299,gcu_top_route.rst
slice_signoff,gcu_slice,signoff,35.2,0.0,6.9,0,2,6740,gcu_slice_route.rst
slice_signoff_bank_gap_trial,gcu_slice,signoff,46.8,0.0,9.3,0,0,,gcu_slice_route.rst
top_signoff_partial,gcu_top,signoff,1.4,0.0,5.9,0,0,125299,gcu_top_route.rst
top_place_port_buffers,gcu_top,3_place,30.9,0.0,0.5,,,124076,gcu_top_route.rst
top_cts_port_buffers,gcu_top,4_cts,-22.2,-31.4,5.2,,,124788,gcu_top_route.rst
top_grt_port_buffers,gcu_top,5_1_grt,-26.0,-42.9,-18.0,0,,,gcu_top_route.rst
top_final_port_buffers,gcu_top,6_final,9.6,0.0,7.8,0,0,124987,gcu_top_route.rst
slice_spares_routed_area,gcu_slice,6_final,23.3,0.0,8.4,0,0,6852,gcu_top_hold_recovery.rst
slice_spares_routed_area_signoff,gcu_slice,signoff,27.7,0.0,9.0,0,0,,gcu_top_hold_recovery.rst
top_restitch,gcu_top,6_final,24.7,0.0,10.8,0,0,,gcu_top_hold_recovery.rst
top_r3_input_gates,gcu_top,6_final,36.7,0.0,13.1,0,0,,gcu_top_hold_recovery.rst
top_r4_axi_tree,gcu_top,6_final,37.2,0.0,13.9,0,0,,gcu_top_hold_recovery.rst
top_r4_signoff,gcu_top,signoff,34.3,0.0,13.1,0,0,,gcu_top_hold_recovery.rst
top_r5,gcu_top,6_final,42.3,0.0,14.0,0,0,124759,gcu_top_hold_recovery.rst
top_r5_signoff,gcu_top,signoff,40.1,0.0,12.9,0,0,,gcu_top_hold_recovery.rst
a0_clean_signoff_slice,gcu_slice,signoff,27.7,0.0,9.0,0,0,,a0_closure.rst
a0_clean_signoff_top,gcu_top,signoff,40.1,0.0,12.9,0,0,,a0_closure.rst
b0_slice_eco,gcu_slice,6_final,16.8,0.0,8.4,0,0,,b0_eco.rst
b0_slice_signoff,gcu_slice,signoff,21.5,0.0,9.0,0,0,,b0_eco.rst
b0_top_eco,gcu_top,6_final,42.3,0.0,14.0,0,0,,b0_eco.rst
b0_top_signoff,gcu_top,signoff,40.1,0.0,12.9,0,0,,b0_eco.rst
release_slice,gcu_slice,signoff,27.7,0.0,9.0,0,0,,release_1_0.rst
release_top,gcu_top,signoff,40.1,0.0,12.9,0,0,,release_1_0.rst
release_slice_b0,gcu_slice,signoff,21.5,0.0,9.0,0,0,,release_1_0.rst
release_top_b0,gcu_top,signoff,40.1,0.0,12.9,0,0,,release_1_0.rst
clock_1_1_slice,gcu_slice,6_final,38.4,0.0,9.9,,0,,clock_trees_1_1.rst
clock_1_1_top,gcu_top,6_final,110.6,0.0,18.0,,0,,clock_trees_1_1.rst
clock_1_1_slice_signoff,gcu_slice,signoff,46.4,0.0,12.4,,0,,clock_trees_1_1.rst
clock_1_1_top_signoff,gcu_top,signoff,86.3,0.0,15.8,,0,,clock_trees_1_1.rst
b0_1_1_slice_eco,gcu_slice,6_final,38.4,0.0,9.9,,0,,b0_eco.rst
b0_1_1_top_eco,gcu_top,6_final,110.6,0.0,18.0,,0,,b0_eco.rst
b0_1_1_slice_signoff,gcu_slice,signoff,46.4,0.0,12.4,,0,,b0_eco.rst
b0_1_1_top_signoff,gcu_top,signoff,86.3,0.0,15.8,,0,,b0_eco.rst
release_1_1_slice,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_1_1.rst
release_1_1_top,gcu_top,signoff,86.3,0.0,15.8,,0,,release_1_1.rst
release_1_1_slice_b0,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_1_1.rst
release_1_1_top_b0,gcu_top,signoff,86.3,0.0,15.8,,0,,release_1_1.rst
grade_slice_signoff,gcu_slice,signoff,32.9,0.0,12.3,,0,,grade_1_2ghz.rst
grade_top_trial,gcu_top,signoff,30.0,0.0,13.6,,,,grade_1_2ghz.rst
grade_top_signoff_1,gcu_top,signoff,30.5,0.0,15.3,,0,,grade_1_2ghz.rst
grade_top_signoff_2,gcu_top,signoff,15.2,0.0,13.3,,0,,grade_1_2ghz.rst
release_2_0_slice,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_0.rst
release_2_0_top,gcu_top,signoff,86.3,0.0,15.8,,0,,release_2_0.rst
release_2_0_slice_b0,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_0.rst
release_2_0_top_b0,gcu_top,signoff,86.3,0.0,15.8,,0,,release_2_0.rst
release_2_0_slice_fast,gcu_slice,signoff,32.9,0.0,12.3,,0,,release_2_0.rst
release_2_0_top_fast,gcu_top,signoff,15.2,0.0,13.3,,0,,release_2_0.rst
compact_slice_first,gcu_slice,6_final,25.2,0.0,9.4,1,0,6715,compact_closure.rst
compact_slice_m5,gcu_slice,6_final,24.7,0.0,11.3,0,0,6715,compact_closure.rst
compact_slice_record,gcu_slice,signoff,29.7,0.0,12.2,0,0,,compact_closure.rst
compact_top_first,gcu_top,6_final,121.8,0.0,16.7,103,0,97557,compact_closure.rst
compact_top_density,gcu_top,6_final,110.3,0.0,18.0,67,0,97455,compact_closure.rst
compact_top_centre_band,gcu_top,6_final,90.3,0.0,17.5,32,0,97638,compact_closure.rst
compact_top_record,gcu_top,signoff,94.6,0.0,17.1,32,0,,compact_closure.rst
compact_top_density_040,gcu_top,5_1_grt_first,49.8,0.0,-11.0,204,,,compact_closure.rst
compact_top_centre_band_20,gcu_top,5_1_grt_first,13.4,0.0,-12.0,163,,,compact_closure.rst
release_2_1_slice,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_1.rst
release_2_1_top,gcu_top,signoff,86.3,0.0,15.8,,0,,release_2_1.rst
release_2_1_slice_b0,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_1.rst
release_2_1_top_b0,gcu_top,signoff,86.3,0.0,15.8,,0,,release_2_1.rst
release_2_1_slice_fast,gcu_slice,signoff,32.9,0.0,12.3,,0,,release_2_1.rst
release_2_1_top_fast,gcu_top,signoff,15.2,0.0,13.3,,0,,release_2_1.rst
release_2_1_slice_compact,gcu_slice,signoff,29.7,0.0,12.2,,0,,release_2_1.rst
release_2_1_top_compact,gcu_top,signoff,94.6,0.0,17.1,,0,,release_2_1.rst
reset_mend_top_flow,gcu_top,6_final,104.7,0.0,15.5,,0,,release_2_2.rst
reset_mend_top_fast_flow,gcu_top,6_final,15.9,0.0,11.2,,0,,release_2_2.rst
reset_mend_top_compact_flow,gcu_top,6_final,122.5,0.0,17.5,113,0,,compact_closure.rst
release_2_2_slice,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_2.rst
release_2_2_top,gcu_top,signoff,95.2,0.0,14.3,,0,,release_2_2.rst
release_2_2_slice_b0,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_2.rst
release_2_2_slice_fast,gcu_slice,signoff,32.9,0.0,12.3,,0,,release_2_2.rst
release_2_2_slice_compact,gcu_slice,signoff,29.7,0.0,12.2,,0,,release_2_2.rst
release_2_2_top_compact,gcu_top,signoff,99.7,0.0,16.9,,0,,release_2_2.rst
release_2_2_top_b0,gcu_top,signoff,95.0,0.0,14.3,,0,,release_2_2.rst
release_2_2_top_fast,gcu_top,signoff,3.7,0.0,8.6,,0,,release_2_2.rst
a0_tree_latency_as_skew_trial,gcu_top,6_final,71.5,0.0,16.7,,,,clock_trees_2_3.rst
a0_index_gates_up_trial,gcu_top,6_final,107.6,0.0,17.2,,,,clock_trees_2_3.rst
a0_tree_views_trial,gcu_top,6_final,92.9,0.0,17.8,,,,clock_trees_2_3.rst
a0_tree_views_lead_bound_trial,gcu_top,6_final,108.3,0.0,16.3,,,,clock_trees_2_3.rst
compact_top_pin_edge_4um_50_trial,gcu_top,5_1_grt,77.0,0.0,-18.3,199,,,compact_closure.rst
compact_top_pin_edge_6um_40_trial,gcu_top,5_1_grt,119.0,0.0,-0.1,0,,,compact_closure.rst
compact_top_pin_edge_6um_30_trial,gcu_top,5_1_grt,65.1,0.0,1.9,4,,,compact_closure.rst
compact_top_pin_edge_6um_40_flow,gcu_top,6_final,122.1,0.0,17.4,0,0,,compact_closure.rst
release_2_3_slice,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_3.rst
release_2_3_top,gcu_top,signoff,95.1,0.0,14.1,,0,,release_2_3.rst
release_2_3_slice_b0,gcu_slice,signoff,46.4,0.0,12.4,,0,,release_2_3.rst
release_2_3_slice_fast,gcu_slice,signoff,32.9,0.0,12.3,,0,,release_2_3.rst
release_2_3_top_fast,gcu_top,signoff,3.7,0.0,8.6,,0,,release_2_3.rst
release_2_3_slice_compact,gcu_slice,signoff,29.7,0.0,12.2,,0,,release_2_3.rst
release_2_3_top_compact,gcu_top,signoff,111.8,0.0,17.0,0,0,,release_2_3.rst
release_2_3_top_b0,gcu_top,signoff,95.1,0.0,14.1,,0,,release_2_3.rst
