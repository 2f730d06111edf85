name,figure,value
gcu_slice,bench_cycles,5975
gcu_slice,bench_idle_return_triangles_per_cycle,4
gcu_slice,bench_latency_cycles,20
gcu_slice,bench_recovered_triangles_per_cycle,4
gcu_slice,bench_strip_triangles_per_cycle,4
gcu_slice,bench_triangles_per_cycle,4
gcu_slice,bench_window_end_ns,4427.4
gcu_slice,bench_window_start_ns,3107.2
gcu_slice,cell_area_um2,3637.65
gcu_slice,core_area_um2,13119.7
gcu_slice,die_area_um2,14192.8
gcu_slice,excepted_endpoints,0
gcu_slice,exceptions,2
gcu_slice,hold_slack_ns,0.012385
gcu_slice,period_ns,0.943
gcu_slice,power_mw,26.1562
gcu_slice,setup_slack_ns,0.046367
gcu_slice,synth_cells,16620
gcu_slice,timed_endpoints,23212
gcu_slice,wire_length_um,143353
gcu_slice_b0,bench_b0_forced_cycles_bank0,17
gcu_slice_b0,bench_b0_forced_cycles_bank1,16
gcu_slice_b0,bench_b0_forced_cycles_bank2,16
gcu_slice_b0,bench_b0_forced_cycles_bank3,16
gcu_slice_b0,bench_cycles,5975
gcu_slice_b0,bench_idle_return_triangles_per_cycle,4
gcu_slice_b0,bench_latency_cycles,20
gcu_slice_b0,bench_recovered_triangles_per_cycle,4
gcu_slice_b0,bench_strip_triangles_per_cycle,4
gcu_slice_b0,bench_triangles_per_cycle,4
gcu_slice_b0,bench_window_end_ns,4427.4
gcu_slice_b0,bench_window_start_ns,3107.2
gcu_slice_b0,cell_area_um2,3637.65
gcu_slice_b0,core_area_um2,13119.7
gcu_slice_b0,die_area_um2,14192.8
gcu_slice_b0,excepted_endpoints,0
gcu_slice_b0,exceptions,2
gcu_slice_b0,hold_slack_ns,0.012392
gcu_slice_b0,period_ns,0.943
gcu_slice_b0,power_mw,26.1581
gcu_slice_b0,setup_slack_ns,0.046375
gcu_slice_b0,synth_cells,16627
gcu_slice_b0,timed_endpoints,23224
gcu_slice_b0,wire_length_um,143644
gcu_slice_compact,bench_b0_forced_cycles_bank0,17
gcu_slice_compact,bench_b0_forced_cycles_bank1,16
gcu_slice_compact,bench_b0_forced_cycles_bank2,16
gcu_slice_compact,bench_b0_forced_cycles_bank3,16
gcu_slice_compact,bench_cycles,5975
gcu_slice_compact,bench_idle_return_triangles_per_cycle,4
gcu_slice_compact,bench_latency_cycles,20
gcu_slice_compact,bench_recovered_triangles_per_cycle,4
gcu_slice_compact,bench_strip_triangles_per_cycle,4
gcu_slice_compact,bench_triangles_per_cycle,4
gcu_slice_compact,bench_window_end_ns,4427.4
gcu_slice_compact,bench_window_start_ns,3107.2
gcu_slice_compact,cell_area_um2,3661.85
gcu_slice_compact,core_area_um2,9853.75
gcu_slice_compact,die_area_um2,10786.9
gcu_slice_compact,excepted_endpoints,0
gcu_slice_compact,exceptions,2
gcu_slice_compact,hold_slack_ns,0.012171
gcu_slice_compact,period_ns,0.943
gcu_slice_compact,power_mw,26.1633
gcu_slice_compact,setup_slack_ns,0.029721
gcu_slice_compact,synth_cells,16477
gcu_slice_compact,timed_endpoints,23232
gcu_slice_compact,wire_length_um,155076
gcu_slice_fast,bench_b0_forced_cycles_bank0,17
gcu_slice_fast,bench_b0_forced_cycles_bank1,16
gcu_slice_fast,bench_b0_forced_cycles_bank2,16
gcu_slice_fast,bench_b0_forced_cycles_bank3,16
gcu_slice_fast,bench_cycles,5975
gcu_slice_fast,bench_idle_return_triangles_per_cycle,4
gcu_slice_fast,bench_latency_cycles,20
gcu_slice_fast,bench_recovered_triangles_per_cycle,4
gcu_slice_fast,bench_strip_triangles_per_cycle,4
gcu_slice_fast,bench_triangles_per_cycle,4
gcu_slice_fast,bench_window_end_ns,3910.9
gcu_slice_fast,bench_window_start_ns,2744.7
gcu_slice_fast,cell_area_um2,3646.36
gcu_slice_fast,core_area_um2,13119.7
gcu_slice_fast,die_area_um2,14192.8
gcu_slice_fast,excepted_endpoints,0
gcu_slice_fast,exceptions,2
gcu_slice_fast,hold_slack_ns,0.012271
gcu_slice_fast,period_ns,0.833
gcu_slice_fast,power_mw,29.5976
gcu_slice_fast,setup_slack_ns,0.032868
gcu_slice_fast,synth_cells,16674
gcu_slice_fast,timed_endpoints,23232
gcu_slice_fast,wire_length_um,144324
gcu_top,bench_cycles,5975
gcu_top,bench_idle_return_triangles_per_cycle,4
gcu_top,bench_latency_cycles,20
gcu_top,bench_recovered_triangles_per_cycle,4
gcu_top,bench_strip_triangles_per_cycle,4
gcu_top,bench_triangles_per_cycle,4
gcu_top,bench_window_end_ns,4427.4
gcu_top,bench_window_start_ns,3107.2
gcu_top,cell_area_um2,11041
gcu_top,core_area_um2,159435
gcu_top,die_area_um2,159826
gcu_top,excepted_endpoints,16
gcu_top,exceptions,6
gcu_top,hold_slack_ns,0.015756
gcu_top,max_delays_ns,0.943
gcu_top,period_ns,0.943
gcu_top,power_mw,237.093
gcu_top,setup_slack_ns,0.086269
gcu_top,synth_cells,38458
gcu_top,timed_endpoints,90872
gcu_top,wire_length_um,936101
gcu_top_b0,bench_b0_forced_cycles_bank0,17
gcu_top_b0,bench_b0_forced_cycles_bank1,16
gcu_top_b0,bench_b0_forced_cycles_bank2,16
gcu_top_b0,bench_b0_forced_cycles_bank3,16
gcu_top_b0,bench_cycles,5975
gcu_top_b0,bench_idle_return_triangles_per_cycle,4
gcu_top_b0,bench_latency_cycles,20
gcu_top_b0,bench_recovered_triangles_per_cycle,4
gcu_top_b0,bench_strip_triangles_per_cycle,4
gcu_top_b0,bench_triangles_per_cycle,4
gcu_top_b0,bench_window_end_ns,4427.4
gcu_top_b0,bench_window_start_ns,3107.2
gcu_top_b0,cell_area_um2,11041
gcu_top_b0,core_area_um2,159435
gcu_top_b0,die_area_um2,159826
gcu_top_b0,excepted_endpoints,16
gcu_top_b0,exceptions,6
gcu_top_b0,hold_slack_ns,0.015756
gcu_top_b0,max_delays_ns,0.943
gcu_top_b0,period_ns,0.943
gcu_top_b0,power_mw,237.013
gcu_top_b0,setup_slack_ns,0.086274
gcu_top_b0,synth_cells,38091
gcu_top_b0,timed_endpoints,90876
gcu_top_b0,wire_length_um,936373
gcu_top_compact,bench_b0_forced_cycles_bank0,17
gcu_top_compact,bench_b0_forced_cycles_bank1,16
gcu_top_compact,bench_b0_forced_cycles_bank2,16
gcu_top_compact,bench_b0_forced_cycles_bank3,16
gcu_top_compact,bench_cycles,5975
gcu_top_compact,bench_idle_return_triangles_per_cycle,4
gcu_top_compact,bench_latency_cycles,20
gcu_top_compact,bench_recovered_triangles_per_cycle,4
gcu_top_compact,bench_strip_triangles_per_cycle,4
gcu_top_compact,bench_triangles_per_cycle,4
gcu_top_compact,bench_window_end_ns,4427.4
gcu_top_compact,bench_window_start_ns,3107.2
gcu_top_compact,cell_area_um2,11099.3
gcu_top_compact,core_area_um2,128356
gcu_top_compact,die_area_um2,128700
gcu_top_compact,excepted_endpoints,16
gcu_top_compact,exceptions,6
gcu_top_compact,hold_slack_ns,0.017136
gcu_top_compact,max_delays_ns,0.943
gcu_top_compact,period_ns,0.943
gcu_top_compact,power_mw,236.992
gcu_top_compact,setup_slack_ns,0.09456
gcu_top_compact,synth_cells,38142
gcu_top_compact,timed_endpoints,90880
gcu_top_compact,wire_length_um,967991
gcu_top_fast,bench_b0_forced_cycles_bank0,17
gcu_top_fast,bench_b0_forced_cycles_bank1,16
gcu_top_fast,bench_b0_forced_cycles_bank2,16
gcu_top_fast,bench_b0_forced_cycles_bank3,16
gcu_top_fast,bench_cycles,5975
gcu_top_fast,bench_idle_return_triangles_per_cycle,4
gcu_top_fast,bench_latency_cycles,20
gcu_top_fast,bench_recovered_triangles_per_cycle,4
gcu_top_fast,bench_strip_triangles_per_cycle,4
gcu_top_fast,bench_triangles_per_cycle,4
gcu_top_fast,bench_window_end_ns,3910.9
gcu_top_fast,bench_window_start_ns,2744.7
gcu_top_fast,cell_area_um2,11191.5
gcu_top_fast,core_area_um2,159435
gcu_top_fast,die_area_um2,159826
gcu_top_fast,excepted_endpoints,16
gcu_top_fast,exceptions,6
gcu_top_fast,hold_slack_ns,0.013306
gcu_top_fast,max_delays_ns,0.833
gcu_top_fast,period_ns,0.833
gcu_top_fast,power_mw,267.947
gcu_top_fast,setup_slack_ns,0.015233
gcu_top_fast,synth_cells,37365
gcu_top_fast,timed_endpoints,90880
gcu_top_fast,wire_length_um,961510
