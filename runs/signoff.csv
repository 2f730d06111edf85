name,figure,value
gcu_slice,bench_cycles,5975
gcu_slice,bench_idle_return_triangles_per_cycle,4
gcu_slice,bench_latency_cycles,20
gcu_slice,bench_recovered_triangles_per_cycle,4
gcu_slice,bench_strip_triangles_per_cycle,4
gcu_slice,bench_triangles_per_cycle,4
gcu_slice,bench_window_end_ns,4427.4
gcu_slice,bench_window_start_ns,3107.2
gcu_slice,cell_area_um2,3789.28
gcu_slice,core_area_um2,13119.7
gcu_slice,die_area_um2,14192.8
gcu_slice,excepted_endpoints,0
gcu_slice,exceptions,2
gcu_slice,hold_slack_ns,0.009001
gcu_slice,period_ns,0.943
gcu_slice,power_mw,26.4723
gcu_slice,setup_slack_ns,0.027734
gcu_slice,synth_cells,16620
gcu_slice,timed_endpoints,23212
gcu_slice,wire_length_um,148202
gcu_top,bench_cycles,5975
gcu_top,bench_idle_return_triangles_per_cycle,4
gcu_top,bench_latency_cycles,20
gcu_top,bench_recovered_triangles_per_cycle,4
gcu_top,bench_strip_triangles_per_cycle,4
gcu_top,bench_triangles_per_cycle,4
gcu_top,bench_window_end_ns,4427.4
gcu_top,bench_window_start_ns,3107.2
gcu_top,cell_area_um2,10942.5
gcu_top,core_area_um2,159435
gcu_top,die_area_um2,159826
gcu_top,excepted_endpoints,16
gcu_top,exceptions,6
gcu_top,hold_slack_ns,0.012887
gcu_top,max_delays_ns,0.943
gcu_top,period_ns,0.943
gcu_top,power_mw,239.106
gcu_top,setup_slack_ns,0.040062
gcu_top,synth_cells,38507
gcu_top,timed_endpoints,90872
gcu_top,wire_length_um,946088
