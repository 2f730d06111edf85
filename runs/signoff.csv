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
gcu_top,bench_cycles,5975
gcu_top,bench_idle_return_triangles_per_cycle,4
gcu_top,bench_latency_cycles,20
gcu_top,bench_recovered_triangles_per_cycle,4
gcu_top,bench_strip_triangles_per_cycle,4
gcu_top,bench_triangles_per_cycle,4
gcu_top,bench_window_end_ns,4427.4
gcu_top,bench_window_start_ns,3107.2
gcu_top,cell_area_um2,11494.1
gcu_top,core_area_um2,159435
gcu_top,die_area_um2,159826
gcu_top,excepted_endpoints,16
gcu_top,exceptions,6
gcu_top,hold_slack_ns,0.006002
gcu_top,max_delays_ns,0.943
gcu_top,period_ns,0.943
gcu_top,power_mw,239.012
gcu_top,setup_slack_ns,0.073907
gcu_top,synth_cells,38412
gcu_top,timed_endpoints,90792
gcu_top,wire_length_um,927706
