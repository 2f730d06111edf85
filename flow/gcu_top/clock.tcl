source [file dirname [info script]]/setup.tcl

# The clock tree stage comes next and is not written yet. It will build one
# tree for core_clk from the pin at the middle of the south edge, reaching
# the spine's registers and the eight slice clock pins balanced to the
# latency that the slices' views give, and a small tree for axi_clk. Spare
# flops are sinks of ungated leaves, clock wires are priced on M5, and
# scan_en gets a buffer tree. It will then set clock_tree_built, read the
# constraints again for the port budgets, and repair setup and hold at both
# corners before writing 4_cts.
error "clock: the clock tree stage is not written yet"
