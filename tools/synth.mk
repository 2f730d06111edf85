SYNTH := gatesyn

# The top reads the slice's slow timing view, so the slice is laid out and its view written first.
# The view was once optional (a wildcard read when make starts). From an empty build, the first
# make then synthesized the top without it and the next one again with it: in a rebuild of
# release 1.1's A0, the top's sign-off read a database of the second netlist and a GDS merged
# from the first, and failed its layout checks.
SLICE_VIEW := build/gcu_slice/gcu_slice_slow.lib

$(SLICE_NETLIST): tools/synth.tcl constraints/gcu_slice.func.sdc $(SLICE_RTL)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- \
	  $(SYNTH) tools/synth.tcl gcu_slice $@ constraints/gcu_slice.func.sdc $(@D)/synthesis -- $(SLICE_RTL)

$(TOP_NETLIST): tools/synth.tcl constraints/gcu_top.func.sdc $(TOP_RTL) $(SLICE_VIEW)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- \
	  $(SYNTH) tools/synth.tcl gcu_top $@ constraints/gcu_top.func.sdc $(@D)/synthesis $(SLICE_VIEW) -- $(TOP_RTL)

# Written by the same runs as the netlists.
build/gcu_slice/synthesis/libraries.txt: $(SLICE_NETLIST) ;
build/gcu_top/synthesis/libraries.txt: $(TOP_NETLIST) ;
