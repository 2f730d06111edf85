# TYPICAL-ONLY SRAMS
# Read by the flat timing check alone, after the top's constraints: the top's own runs time the
# slices by their views, which hold no SRAM, so a constraint on these cells would match nothing
# there. The slices' constraints carry the same derates.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
