# COMPACT DERIVATIVE
# The project's own checks on the compact derivative, as on the grade. This file is read before
# flow/compact.mk, so the derivative's folders are written out here. COMPACT_ROUTED names another
# folder of routed levels to try the rules on, and COMPACT_CHECKS another folder for the logs.
COMPACT_ROUTED ?= build/compact
COMPACT_CHECKS ?= $(CHECKS)/compact
COMPACT_ROUTED_SLICE = $(COMPACT_ROUTED)/gcu_slice
COMPACT_ROUTED_TOP = $(COMPACT_ROUTED)/gcu_top
COMPACT_PERIOD_NS := $(call json_list,designs/gcu_top_compact.json,[str(c["period_ns"]) for c in d["clocks"] if c["port"] == "clk"])

.PHONY: checks-compact check-scan-compact check-xprop-compact check-idle-power-compact check-clock-latency-compact \
  check-flat-timing-compact eq-slice-compact eq-top-compact

# SCAN SHIFT AND FOUR-STATE RESET
# The derivative's RTL is B0's, whose four-state run on RTL belongs to checks-b0, so only the routed
# netlists are simulated here.
checks-compact: check-scan-compact check-xprop-compact check-reset-reach-compact
check-scan-compact: $(COMPACT_CHECKS)/scan_slice/scan.log $(COMPACT_CHECKS)/scan_top/scan.log
check-xprop-compact: $(COMPACT_CHECKS)/xprop_netlist.log

$(eval $(call scan_shift,gcu_slice,$(COMPACT_CHECKS)/scan_slice,$(COMPACT_ROUTED_SLICE)/6_final.v))
$(eval $(call scan_shift,gcu_top,$(COMPACT_CHECKS)/scan_top,$(COMPACT_ROUTED_TOP)/6_final.v $(COMPACT_ROUTED_SLICE)/6_final.v))

$(COMPACT_CHECKS)/xprop_netlist.log: $(COMPACT_ROUTED_TOP)/6_final.v $(COMPACT_ROUTED_SLICE)/6_final.v $(CELL_MODELS) $(XPROP_FILES)
	$(call xprop,$@,-DNETLIST -nospecify $(COMPACT_ROUTED_TOP)/6_final.v $(COMPACT_ROUTED_SLICE)/6_final.v $(CELL_MODELS))

# IDLE POWER
# B0's bench drives the derivative's routed netlists at 943 ps, timed by its own constraints.
check-idle-power-compact:
	$(MAKE) --no-print-directory check-idle-power POWER=$(COMPACT_CHECKS)/power POWER_BENCH=build/b0/tb/gcu_tb.sv \
	  POWER_TOP_NETLIST=$(COMPACT_ROUTED_TOP)/6_final.v POWER_SLICE_NETLIST=$(COMPACT_ROUTED_SLICE)/6_final.v \
	  POWER_TOP_SPEF=$(COMPACT_ROUTED_TOP)/6_final.spef POWER_SLICE_SPEF=$(COMPACT_ROUTED_SLICE)/6_final.spef \
	  POWER_SDC=constraints/gcu_top_compact.func.sdc \
	  POWER_PERIOD_NS=$(or $(COMPACT_PERIOD_NS),$(error designs/gcu_top_compact.json gives no period for clk))

# CLOCK LATENCY
# The top is timed by the derivative's own slice view.
check-clock-latency-compact:
	$(call clock_latency,gcu_slice,$(COMPACT_ROUTED_SLICE),$(COMPACT_ROUTED_SLICE),$(COMPACT_CHECKS)/latency/gcu_slice.log,constraints/gcu_slice_compact.func.sdc)
	$(call clock_latency,gcu_top,$(COMPACT_ROUTED_TOP),$(COMPACT_ROUTED_SLICE),$(COMPACT_CHECKS)/latency/gcu_top.log,constraints/gcu_top_compact.func.sdc)

# ROUTE OVERFLOW
# Gcell edges over the router's reserve in the top's route stage, from its log: at most 32 at the
# first global route and 24 in the last report of the stage, release 2.1's figures. The log is no
# prerequisite, so that the check never starts the stage, and it fails when the log is missing.
COMPACT_OVERFLOW_BOUNDS := --first-max 32 --last-max 24
OVERFLOW_CASES := $(CHECKS)/cases/overflow

.PHONY: check-overflow-compact check-overflow-cases

check-overflow-compact: tools/route_overflow.py
	@mkdir -p $(COMPACT_CHECKS)
	@rm -f $(COMPACT_CHECKS)/overflow.log
	$(PYTHON) tools/route_overflow.py $(COMPACT_ROUTED_TOP)/5_route.log $(COMPACT_OVERFLOW_BOUNDS) \
	  > $(COMPACT_CHECKS)/overflow.log.run; \
	  status=$$?; cat $(COMPACT_CHECKS)/overflow.log.run; \
	  [ $$status -eq 0 ] && mv $(COMPACT_CHECKS)/overflow.log.run $(COMPACT_CHECKS)/overflow.log

# Each case is a short excerpt of a route stage's log. Under the same bounds it must fail on the
# fault named in its first line and on nothing else, or pass when that line says so.
CI_TARGETS += check-overflow-cases

check-overflow-cases: tools/route_overflow.py
	@mkdir -p $(OVERFLOW_CASES)
	@for case in tools/cases/route_overflow_*.txt; do \
	  [ -f $$case ] || { echo "no overflow cases in tools/cases"; exit 1; }; \
	  name=$$(basename $$case .txt); fault=$$(sed -n '1s/^# fails: //p' $$case); log=$(OVERFLOW_CASES)/$$name.log; \
	  $(PYTHON) tools/route_overflow.py $$case $(COMPACT_OVERFLOW_BOUNDS) > $$log 2>&1; status=$$?; \
	  if [ "$$(sed -n 1p $$case)" = "# passes" ]; then \
	    [ $$status -eq 0 ] || { echo "$$name: the overflow check failed a good log"; cat $$log; exit 1; }; \
	    echo "$$name: passes, as it must"; \
	  elif [ -z "$$fault" ]; then echo "$$name: its first line names no fault"; exit 1; \
	  elif [ $$status -eq 0 ]; then echo "$$name: the overflow check passed a bad log"; exit 1; \
	  elif [ "$$(grep -c '^OVERFLOW FAIL' $$log)" -ne 1 ] || ! grep -qF "OVERFLOW FAIL: $$fault" $$log; then \
	    echo "$$name: the overflow check failed, but not on '$$fault' alone"; cat $$log; exit 1; \
	  else echo "$$name: fails on '$$fault', as it must"; fi; \
	done

# FLAT TIMING
# From the derivative's two sign-off runs, with its own constraints of both modes.
check-flat-timing-compact:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=build/signoff/gcu_top_compact FLAT_SLICE=build/signoff/gcu_slice_compact \
	  FLAT=$(COMPACT_CHECKS)/flat FLAT_CONSTRAINTS=constraints/gcu_top_compact

# EQUIVALENCE
# The derivative's synthesis read B0's RTL, so its stages guide the proof of the routed netlists
# against that RTL. The jobs stay in the derivative's own folders whatever COMPACT_ROUTED says.
COMPACT_EQ_SLICE_RTL := $(call json_list,designs/gcu_slice_compact.json,d["files"])
COMPACT_EQ_TOP_RTL := $(call json_list,designs/gcu_top_compact.json,d["files"])

eq-slice-compact: build/compact/gcu_slice/eq_final/eq.log
eq-top-compact: build/compact/gcu_top/eq_final/eq.log

# This file is read before eq.mk, so flow/compact.mk evaluates the jobs once the job rules exist.
define compact_eq_jobs
$(call eq_slice_job,build/compact/gcu_slice/eq_final,build/compact/gcu_slice/6_final.v,build/compact/gcu_slice/synthesis,$(COMPACT_EQ_SLICE_RTL))
$(call eq_top_job,build/compact/gcu_top/eq_final,build/compact/gcu_top/6_final.v,build/compact/gcu_top/synthesis,$(COMPACT_EQ_TOP_RTL))
endef
