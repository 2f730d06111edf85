# SPEED GRADE
# The project's own checks on the 833 ps grade, as on A0 and B0. This file is read before
# flow/fast.mk, so the grade's folders are written out here. FAST_ROUTED names another folder of
# routed levels, such as build/b0, to try the rules on, and FAST_CHECKS another folder for the logs.
FAST_ROUTED ?= build/fast
FAST_CHECKS ?= $(CHECKS)/fast
FAST_ROUTED_SLICE = $(FAST_ROUTED)/gcu_slice
FAST_ROUTED_TOP = $(FAST_ROUTED)/gcu_top
FAST_PERIOD_NS := $(call json_list,designs/gcu_top_fast.json,[str(c["period_ns"]) for c in d["clocks"] if c["port"] == "clk"])

.PHONY: checks-fast check-scan-fast check-xprop-fast check-idle-power-fast check-clock-latency-fast \
  check-flat-timing-fast eq-slice-fast eq-top-fast

# SCAN SHIFT AND FOUR-STATE RESET
# The grade's RTL is B0's, whose four-state run on RTL belongs to checks-b0, so only the routed
# netlists are simulated here.
checks-fast: check-scan-fast check-xprop-fast check-reset-reach-fast
check-scan-fast: $(FAST_CHECKS)/scan_slice/scan.log $(FAST_CHECKS)/scan_top/scan.log
check-xprop-fast: $(FAST_CHECKS)/xprop_netlist.log

$(eval $(call scan_shift,gcu_slice,$(FAST_CHECKS)/scan_slice,$(FAST_ROUTED_SLICE)/6_final.v))
$(eval $(call scan_shift,gcu_top,$(FAST_CHECKS)/scan_top,$(FAST_ROUTED_TOP)/6_final.v $(FAST_ROUTED_SLICE)/6_final.v))

$(FAST_CHECKS)/xprop_netlist.log: $(FAST_ROUTED_TOP)/6_final.v $(FAST_ROUTED_SLICE)/6_final.v $(CELL_MODELS) $(XPROP_FILES)
	$(call xprop,$@,-DNETLIST -nospecify $(FAST_ROUTED_TOP)/6_final.v $(FAST_ROUTED_SLICE)/6_final.v $(CELL_MODELS))

# IDLE POWER
# B0's bench drives the grade's routed netlists at the grade's period, timed by its constraints.
check-idle-power-fast:
	$(MAKE) --no-print-directory check-idle-power POWER=$(FAST_CHECKS)/power POWER_BENCH=build/b0/tb/gcu_tb.sv \
	  POWER_TOP_NETLIST=$(FAST_ROUTED_TOP)/6_final.v POWER_SLICE_NETLIST=$(FAST_ROUTED_SLICE)/6_final.v \
	  POWER_TOP_SPEF=$(FAST_ROUTED_TOP)/6_final.spef POWER_SLICE_SPEF=$(FAST_ROUTED_SLICE)/6_final.spef \
	  POWER_SDC=constraints/gcu_top_fast.func.sdc \
	  POWER_PERIOD_NS=$(or $(FAST_PERIOD_NS),$(error designs/gcu_top_fast.json gives no period for clk))

# CLOCK LATENCY
# The top is timed by the grade's own slice view.
check-clock-latency-fast:
	$(call clock_latency,gcu_slice,$(FAST_ROUTED_SLICE),$(FAST_ROUTED_SLICE),$(FAST_CHECKS)/latency/gcu_slice.log,constraints/gcu_slice_fast.func.sdc)
	$(call clock_latency,gcu_top,$(FAST_ROUTED_TOP),$(FAST_ROUTED_SLICE),$(FAST_CHECKS)/latency/gcu_top.log,constraints/gcu_top_fast.func.sdc)

# FLAT TIMING
# From the grade's two sign-off runs, with its own constraints of both modes.
check-flat-timing-fast:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=build/signoff/gcu_top_fast FLAT_SLICE=build/signoff/gcu_slice_fast \
	  FLAT=$(FAST_CHECKS)/flat FLAT_CONSTRAINTS=constraints/gcu_top_fast

# EQUIVALENCE
# The grade's synthesis read B0's RTL, so its stages guide the proof of the routed netlists against
# that RTL, as A0's guide A0's. The jobs stay in the grade's own folders whatever FAST_ROUTED says,
# since B0's folders hold B0's jobs of the same names.
FAST_EQ_SLICE_RTL := $(call json_list,designs/gcu_slice_fast.json,d["files"])
FAST_EQ_TOP_RTL := $(call json_list,designs/gcu_top_fast.json,d["files"])

eq-slice-fast: build/fast/gcu_slice/eq_final/eq.log
eq-top-fast: build/fast/gcu_top/eq_final/eq.log

$(eval $(call eq_slice_job,build/fast/gcu_slice/eq_final,build/fast/gcu_slice/6_final.v,build/fast/gcu_slice/synthesis,$(FAST_EQ_SLICE_RTL)))
$(eval $(call eq_top_job,build/fast/gcu_top/eq_final,build/fast/gcu_top/6_final.v,build/fast/gcu_top/synthesis,$(FAST_EQ_TOP_RTL)))
