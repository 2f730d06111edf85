SYNTH := gatesyn

# The top reads the slice's slow timing view once the layout has written it; until then the slice is
# a black box whose pins are timed by the synthesis tool's guesses.
SLICE_VIEW ?= $(wildcard build/gcu_slice/gcu_slice_slow.lib)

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
