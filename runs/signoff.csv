name,figure,value
gcu_slice,bench_cycles,5975
gcu_slice,bench_idle_return_triangles_per_cycle,4
gcu_slice,bench_latency_cycles,20
gcu_slice,bench_recovered_triangles_per_cycle,4
gcu_slice,bench_strip_triangles_per_cycle,4
gcu_slice,bench_triangles_per_cycle,4
gcu_slice,bench_window_end_ns,4427.4
gcu_slice,bench_window_start_ns,3107.2
gcu_slice,cell_area_um2,3739.42
gcu_slice,core_area_um2,13119.7
gcu_slice,die_area_um2,14192.8
gcu_slice,excepted_endpoints,0
gcu_slice,exceptions,2
gcu_slice,hold_slack_ns,0.006938
gcu_slice,period_ns,0.943
gcu_slice,power_mw,26.3149
gcu_slice,setup_slack_ns,0.035243
gcu_slice,synth_cells,16620
gcu_slice,timed_endpoints,23160
gcu_slice,wire_length_um,148626
