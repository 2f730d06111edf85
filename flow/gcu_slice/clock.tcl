source [file dirname [info script]]/setup.tcl

# The clock tree stage comes next and is not written yet. It will build one
# tree from clk with the SRAMs' clock pins taken off before the tree and hung
# on the register tree after it, the spare flops as sinks below the root
# gate, clock wires priced on M5, then set clock_tree_built, read the
# constraints again for the port budgets, and repair setup and hold at both
# corners before writing 4_cts.
error "clock: the clock tree stage is not written yet"
