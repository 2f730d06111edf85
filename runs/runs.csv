run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,route_overflow,drc,area_um2,record
slice_place_no_port_buffers,gcu_slice,3_place,63.0,0.0,-8.8,,,6372,gcu_slice_place.rst
slice_place,gcu_slice,3_place,54.4,0.0,-1.4,,,6416,gcu_slice_place.rst
slice_place_gather_region,gcu_slice,3_place,71.9,0.0,0.6,,,6416,gcu_slice_place.rst
top_place_standin_slew_repair,gcu_top,3_place,-60.5,-124.1,-8.1,,,,gcu_top_place.rst
top_place_standin,gcu_top,3_place,19.4,0.0,-8.1,,,,gcu_top_place.rst
top_place,gcu_top,3_place,47.7,0.0,-10.9,,,124591,gcu_top_place.rst
slice_place_gather_recheck,gcu_slice,3_place,41.0,0.0,-3.6,,,6425,gcu_slice_gather_recheck.rst
