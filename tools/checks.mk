# PROJECT'S OWN CHECKS
# Each check keeps its log under build/checks/ only when it passes.
CHECKS := build/checks
CHECK_THREADS := 4
POPPY ?= poppy
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: checks check-scan check-scan-slice check-scan-top check-scan-slice-placed check-scan-cases check-xprop check-xprop-rtl check-xprop-cases \
  check-idle-power check-idle-power-b0 check-idle-power-cases check-flat-timing check-flat-timing-cases check-spares-cases

checks: check-scan check-xprop check-idle-power check-flat-timing check-reset-reach

CI_TARGETS += check-scan-cases check-scan-slice-placed check-xprop-rtl check-xprop-cases check-idle-power-cases \
  check-flat-timing-cases

# CELL MODELS
# The kit's models of its regular-Vt cells, renamed for the other two flavors. Every flop output
# gets 10 ps: the clock tree is not built in a placed netlist, and a flop on a gated branch would
# otherwise take its neighbour's new value in the same time step.
CELL_MODELS := $(foreach flavor,R L SL,$(CHECKS)/cells/cells_$(flavor).v)

$(CHECKS)/cells/cells_%.v: $(wildcard $(KIT_CELL_MODELS)/*.v)
	@mkdir -p $(@D)
	cat $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v | sed \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/buf (Q\(N\?\), int_fwire_IQ/buf #(0.01) (Q\1, int_fwire_IQ/' > $@

# SCAN SHIFT
# The top's chains are stitched again after the tree, so the check reads the routed netlists. CI,
# which places the slice only, shifts through the placed slice.
SCAN_SLICE_NETLIST ?= build/gcu_slice/6_final.v
SCAN_TOP_NETLIST ?= build/gcu_top/6_final.v

# The simulator runs the netlists in four states with the kit's models, so every chain must also
# flush the unknown start state. $(1) level, $(2) folder, $(3) netlists; the log is kept only when
# the check passes.
define scan_shift
$(2)/scan.log: checks/scan_shift.py $(3) $(CELL_MODELS) $(MODEL_FILES)
	@mkdir -p $(2)
	$(PYTHON) checks/scan_shift.py bench $(1) $(3) --out $(2)/scan_shift_tb.sv
	$(POPPY) sim -nospecify $(2)/scan_shift_tb.sv $(3) $(MODEL_FILES) $(CELL_MODELS) --top scan_shift_tb \
	  --seed 1 --cache $(2)/cache --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  > $(2)/sim.log 2>&1 || { tail -n 5 $(2)/sim.log; exit 1; }
	$(PYTHON) checks/scan_shift.py judge $(1) $(3) --log $(2)/sim.log > $(2)/judge.log; \
	  status=$$$$?; cat $(2)/judge.log; [ $$$$status -eq 0 ] && cp $(2)/judge.log $$@
endef

check-scan: check-scan-slice check-scan-top
check-scan-slice: $(CHECKS)/scan_slice/scan.log
check-scan-top: $(CHECKS)/scan_top/scan.log
check-scan-slice-placed: $(CHECKS)/scan_slice_placed/scan.log

$(eval $(call scan_shift,gcu_slice,$(CHECKS)/scan_slice,$(SCAN_SLICE_NETLIST)))
$(eval $(call scan_shift,gcu_top,$(CHECKS)/scan_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)))
$(eval $(call scan_shift,gcu_slice,$(CHECKS)/scan_slice_placed,build/gcu_slice/3_place.v))

# Each case is a small slice netlist with one chain fault, named in its first line, that the
# check must report.
check-scan-cases: $(CELL_MODELS)
	@for case in tests/cases/scan_*.v; do \
	  name=$$(basename $$case .v); folder=$(CHECKS)/cases/$$name; mkdir -p $$folder; \
	  fault=$$(sed -n '1s/^\/\/ fails: //p' $$case); rm -f $$folder/scan.log; \
	  $(MAKE) --no-print-directory -s $$folder/scan.log SCAN_CASE=$$case > $$folder/make.log 2>&1; \
	  if [ -f $$folder/scan.log ]; then echo "$$name: the scan check passed a bad netlist"; exit 1; \
	  elif ! grep '^FAIL' $$folder/judge.log | grep -qF "$$fault"; then \
	    echo "$$name: the scan check failed, but not on '$$fault'"; tail -n 5 $$folder/make.log; exit 1; \
	  else echo "$$name: fails on '$$fault', as it must"; fi; \
	done

ifdef SCAN_CASE
$(eval $(call scan_shift,gcu_slice,$(CHECKS)/cases/$(basename $(notdir $(SCAN_CASE))),$(SCAN_CASE)))
endif

# FOUR-STATE RESET
# From unknown registers, through reset, an idle spell, an AXI read and one meshlet.
XPROP_FILES := $(MODEL_FILES) checks/xprop_tb.sv

# $(1) log, $(2) RTL files. Each run keeps its build cache beside its log, since the chains of
# make signoff run side by side.
define xprop
	@mkdir -p $(dir $(1))
	$(POPPY) sim $(2) $(XPROP_FILES) --top xprop_tb --seed 1 --cache $(basename $(1))_cache \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(1).run 2>&1; \
	  status=$$?; grep -i '^XPROP\|error' $(1).run | head -n 25; \
	  [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(1).run && mv $(1).run $(1)
endef

check-xprop: check-xprop-rtl $(CHECKS)/xprop/netlist.log
check-xprop-rtl: $(CHECKS)/xprop/xprop.log

$(CHECKS)/xprop/xprop.log: $(TOP_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv $(XPROP_FILES)
	$(call xprop,$@,$(TOP_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv)

# The placed netlists of both levels, with the kit's models, judged at the top's ports.
$(CHECKS)/xprop/netlist.log: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(CELL_MODELS) $(XPROP_FILES)
	$(call xprop,$@,-DNETLIST -nospecify $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(CELL_MODELS))

# Each case is a sed script on one RTL file, named in its second line, that leaves a control
# output unknown after reset; the check must name the output in its first line.
check-xprop-cases:
	@for case in tests/cases/xprop_*.sed; do \
	  name=$$(basename $$case .sed); folder=$(CHECKS)/cases/$$name; mkdir -p $$folder/rtl; \
	  fault=$$(sed -n '1s/^# fails: //p' $$case); target=$$(sed -n '2s/^# edits: //p' $$case); \
	  sed -f $$case $$target > $$folder/$$target; \
	  rm -f $$folder/xprop.log; \
	  $(MAKE) --no-print-directory -s XPROP_CASE_LOG=$$folder/xprop.log \
	    XPROP_CASE_RTL="$$(echo $(TOP_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv | sed "s|$$target|$$folder/$$target|")" xprop-case > $$folder/make.log 2>&1; \
	  if [ -f $$folder/xprop.log ]; then echo "$$name: the four-state check passed a bad design"; exit 1; \
	  elif ! grep -q "XPROP: $$fault is" $$folder/xprop.log.run; then \
	    echo "$$name: the four-state check failed, but not on $$fault"; tail -n 5 $$folder/make.log; exit 1; \
	  else echo "$$name: fails on $$fault, as it must"; fi; \
	done

.PHONY: xprop-case
xprop-case:
	$(call xprop,$(XPROP_CASE_LOG),$(XPROP_CASE_RTL))

# IDLE POWER
# Standard-cell power of the routed netlists of both levels at the typical corner, with their clock
# trees and the flow's extracted parasitics, from the activity of an idle run against that of the
# workload's measurement window. The simulator writes both VCD files, and OpenSTA reads both in
# one session.
POWER_SLICE_NETLIST ?= build/gcu_slice/6_final.v
POWER_TOP_NETLIST ?= build/gcu_top/6_final.v
POWER_SLICE_SPEF ?= build/gcu_slice/6_final.spef
POWER_TOP_SPEF ?= build/gcu_top/6_final.spef
POWER_SDC ?= constraints/gcu_top.func.sdc
POWER_PERIOD_NS ?= 0.943
POWER_BENCH ?= $(BENCH_FILES)
POWER_NETLISTS := $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST)
POWER_LIBS := $(foreach flavor,RVT LVT SLVT,\
  $(foreach group,AO_$(flavor)_TT_nldm_211120 INVBUF_$(flavor)_TT_nldm_220122 OA_$(flavor)_TT_nldm_211120 \
    SIMPLE_$(flavor)_TT_nldm_211120,$(KIT_LIBS)/asap7sc7p5t_$(group).lib.gz) \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib) \
  $(KIT_LIBS)/fakeram7_128x64.lib $(KIT_LIBS)/fakeram7_64x256.lib
POWER := $(CHECKS)/power
POWER_FILES := checks/power_window.sv $(POWER_BENCH) $(POWER_NETLISTS) $(CELL_MODELS) $(MODEL_FILES)
power_env = POWER_LIBS="$(POWER_LIBS)" TOP_NETLIST=$(POWER_TOP_NETLIST) SLICE_NETLIST=$(POWER_SLICE_NETLIST) \
  TOP_SPEF=$(1) SLICE_SPEF=$(2) SDC_FILE=$(POWER_SDC) POWER_DIR=$(3) ACTIVITY_SCOPE=power_window/bench/dut

check-idle-power: $(POWER)/idle_power.log

$(POWER)/%/run.vcd: $(POWER_FILES) $(BENCH_DATA)
	@mkdir -p $(@D)
	$(POPPY) sim -nospecify $(POWER_FILES) --top power_window --seed 1 --cache $(POWER)/cache \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +power=$* +test=workload +period_ns=$(POWER_PERIOD_NS) \
	  +dump=$@ > $(@D)/sim.log 2>&1 || { tail -n 5 $(@D)/sim.log; exit 1; }
	@! grep -q 'FAIL' $(@D)/sim.log || { grep 'FAIL' $(@D)/sim.log; rm -f $@; exit 1; }
	@grep -q '^POWER WINDOW END' $(@D)/sim.log || { echo "$(@D): the run ended before its window"; rm -f $@; exit 1; }

# The session also writes each run's power per instance, the clock pin activity and the loads of
# every clock driver for the breakdown. A failed session leaves no report behind.
$(POWER)/workload.rpt: $(POWER)/idle.rpt ;
$(POWER)/idle.rpt: $(POWER)/idle/run.vcd $(POWER)/workload/run.vcd checks/power.tcl $(POWER_SDC) \
    $(POWER_TOP_SPEF) $(POWER_SLICE_SPEF)
	@rm -f $(POWER)/idle.rpt $(POWER)/workload.rpt
	env $(call power_env,$(POWER_TOP_SPEF),$(POWER_SLICE_SPEF),$(POWER)) \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/power.tcl > $(POWER)/sta.log 2>&1 \
	  || { grep 'FAIL' $(POWER)/sta.log || tail -n 5 $(POWER)/sta.log; rm -f $(POWER)/idle.rpt $(POWER)/workload.rpt; exit 1; }

# The judge takes A0's period unless told otherwise, so A0's command stays as it was.
power_period = $(if $(filter-out 0.943,$(POWER_PERIOD_NS)), --period-ns $(POWER_PERIOD_NS))

$(POWER)/idle_power.log: $(POWER)/idle.rpt $(POWER)/workload.rpt checks/idle_power.py
	$(PYTHON) checks/idle_power.py $(wordlist 1,2,$^)$(power_period) --breakdown $(POWER)/breakdown.txt > $@.run; \
	  status=$$?; cat $@.run; [ $$status -eq 0 ] && mv $@.run $@

# B0's routed netlists and SPEF, under B0's own bench as in its sign-off.
check-idle-power-b0:
	$(MAKE) --no-print-directory check-idle-power POWER=$(CHECKS)/b0/power POWER_BENCH=build/b0/tb/gcu_tb.sv \
	  POWER_TOP_NETLIST=build/b0/gcu_top/6_final.v POWER_SLICE_NETLIST=build/b0/gcu_slice/6_final.v \
	  POWER_TOP_SPEF=build/b0/gcu_top/6_final.spef POWER_SLICE_SPEF=build/b0/gcu_slice/6_final.spef

# Each report pair must fail on the fault named in its first line. A SPEF of another design must
# be refused before anything loads.
check-idle-power-cases:
	@mkdir -p $(CHECKS)/cases/power
	@for case in tests/cases/idle_power_*.idle.rpt; do \
	  name=$$(basename $$case .idle.rpt); fault=$$(sed -n '1s/^# fails: //p' $$case); \
	  if $(PYTHON) checks/idle_power.py $$case tests/cases/$$name.workload.rpt > $(CHECKS)/cases/power/$$name.log 2>&1; then \
	    echo "$$name: the idle power check passed a bad report"; exit 1; \
	  elif ! grep -qF "$$fault" $(CHECKS)/cases/power/$$name.log; then \
	    echo "$$name: the idle power check failed, but not on '$$fault'"; cat $(CHECKS)/cases/power/$$name.log; exit 1; \
	  else echo "$$name: fails on '$$fault', as it must"; fi; \
	done
	@if env $(call power_env,tests/cases/flat_timing_wrong_design.spef,tests/cases/flat_timing_wrong_design.spef,$(CHECKS)/cases/power) \
	    sta -no_init -no_splash -threads 1 -exit checks/power.tcl > $(CHECKS)/cases/power/wrong_design.log 2>&1; then \
	  echo "idle_power_wrong_design: the idle power check passed a wrong SPEF"; exit 1; \
	elif ! grep -q 'FAIL: .*flat_timing_wrong_design.spef is the SPEF of' $(CHECKS)/cases/power/wrong_design.log; then \
	  echo "idle_power_wrong_design: the idle power check failed, but not on the SPEF"; \
	  cat $(CHECKS)/cases/power/wrong_design.log; exit 1; \
	else echo "idle_power_wrong_design: fails on the SPEF's design, as it must"; fi

# FLAT TIMING
# The routed top with each slice's routed netlist and parasitics, as the sign-off writes them for
# each level, at both corners in both modes. Until both levels have been signed off whole, the
# check fails on the missing files.
FLAT := $(CHECKS)/flat
FLAT_TOP ?= build/signoff/gcu_top
FLAT_SLICE ?= build/signoff/gcu_slice
FLAT_CONSTRAINTS ?= constraints/gcu_top
FLAT_SRAM_CONSTRAINTS ?= constraints/sram_derate.sdc
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(FLAT) SDC_FILE=$(FLAT_CONSTRAINTS).$(1).sdc \
  SRAM_SDC_FILE=$(FLAT_SRAM_CONSTRAINTS) \
  TOP_NETLIST=$(FLAT_TOP)/layout/final.v SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v \
  TOP_SPEF=$(FLAT_TOP)/parasitics/$(FLAT_SPEF_$(2)).spef SLICE_SPEF=$(FLAT_SLICE)/parasitics/$(FLAT_SPEF_$(2)).spef

# The sign-off names its parasitics after the kit's corners.
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

check-flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT)/$(mode)_$(corner).log))

$(FLAT)/%.log: checks/flat_timing.tcl $(FLAT_CONSTRAINTS).func.sdc $(FLAT_CONSTRAINTS).shift.sdc $(FLAT_SRAM_CONSTRAINTS)
	@mkdir -p $(@D)
	env $(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(PNR) -no_init -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $@.run 2>&1; \
	  status=$$?; grep '^FLAT\|^FIGURE' $@.run; [ $$status -eq 0 ] && grep -q '^FLAT TIMING PASS' $@.run && mv $@.run $@

# A SPEF written for another design, given for both levels, and constraints whose port budgets
# take no reference from at_mean_arrival must be refused before anything loads.
check-flat-timing-cases:
	@mkdir -p $(FLAT)
	@if env $(call flat_env,func,slow) TOP_SPEF=tests/cases/flat_timing_wrong_design.spef \
	    SLICE_SPEF=tests/cases/flat_timing_wrong_design.spef \
	    $(PNR) -no_init -threads 1 -exit checks/flat_timing.tcl > $(FLAT)/wrong_design.log 2>&1; then \
	  echo "flat_timing_wrong_design: the flat timing check passed a wrong SPEF"; exit 1; \
	elif ! grep -q 'FAIL: .*flat_timing_wrong_design.spef is the SPEF of' $(FLAT)/wrong_design.log; then \
	  echo "flat_timing_wrong_design: the flat timing check failed, but not on the SPEF"; \
	  cat $(FLAT)/wrong_design.log; exit 1; \
	else echo "flat_timing_wrong_design: fails on the SPEF's design, as it must"; fi
	@if env $(call flat_env,func,slow) SDC_FILE=tests/cases/flat_timing_fixed_reference.sdc \
	    $(PNR) -no_init -threads 1 -exit checks/flat_timing.tcl > $(FLAT)/fixed_reference.log 2>&1; then \
	  echo "flat_timing_fixed_reference: the flat timing check passed constraints without at_mean_arrival"; exit 1; \
	elif ! grep -q 'FAIL: .*flat_timing_fixed_reference.sdc takes no port reference' $(FLAT)/fixed_reference.log; then \
	  echo "flat_timing_fixed_reference: the flat timing check failed, but not on the reference"; \
	  cat $(FLAT)/fixed_reference.log; exit 1; \
	else echo "flat_timing_fixed_reference: fails on the port reference, as it must"; fi

# Without the SRAMs' own derate the check must fail on A0's signed-off levels, before it times them.
.PHONY: check-flat-timing-derate-case
check-flat-timing-derate-case:
	@mkdir -p $(FLAT)
	@if env $(call flat_env,func,slow) SRAM_SDC_FILE=tests/cases/flat_timing_no_sram_derate.sdc \
	    $(PNR) -no_init -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $(FLAT)/no_sram_derate.log 2>&1; then \
	  echo "flat_timing_no_sram_derate: the flat timing check passed without the SRAM derate"; exit 1; \
	elif ! grep -q 'FAIL: fakeram7_128x64 is derated x1.050 late and x0.950 early' $(FLAT)/no_sram_derate.log; then \
	  echo "flat_timing_no_sram_derate: the flat timing check failed, but not on the derate"; \
	  grep 'FLAT' $(FLAT)/no_sram_derate.log; exit 1; \
	else grep '^flat: fakeram\|FLAT TIMING FAIL' $(FLAT)/no_sram_derate.log; \
	  echo "flat_timing_no_sram_derate: fails on the SRAM derate, as it must"; fi

# CLOCK LATENCY
# The clock trees as built, on the routed database of each level with its extracted wires, at the
# slow corner. The top times its slices by the slice's slow view. The databases are no
# prerequisites, so that the check never starts a layout stage, and it fails when one is missing.
LATENCY := $(CHECKS)/latency
latency_env = LATENCY_LEVEL=$(1) INPUT_DB=$(2)/6_final.odb SPEF_FILE=$(2)/6_final.spef \
  SDC_FILE=$(or $(4),constraints/$(1).func.sdc) SLICE_LIB_SLOW=$(3)/gcu_slice_slow.lib \
  $(if $(5),LATENCY_REGISTER_RANGE="$(5)")
latency_run = $(PNR) -no_init -threads $(CHECK_THREADS) -exit checks/clock_latency.tcl

# The mean latency of the core registers of the A0 and B0 tops must lie in the design plan's
# range (*Aster-GCU design plan*, "Clock trees"). The grade's and the derivative's are reported
# only.
LATENCY_TOP_RANGE := 350 400

# $(1) level, $(2) its folder, $(3) the slice's folder, $(4) log, $(5) constraints, when not the level's own,
# $(6) bound on the core registers' mean in ps, lower first
define clock_latency
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	env $(call latency_env,$(1),$(2),$(3),$(5),$(6)) $(latency_run) > $(4).run 2>&1; \
	  status=$$?; grep '^CLOCK LATENCY\|^FIGURE\|^latency:' $(4).run; \
	  [ $$status -eq 0 ] && grep -q '^CLOCK LATENCY PASS' $(4).run && mv $(4).run $(4)
endef

.PHONY: check-clock-latency check-clock-latency-b0 check-clock-latency-cases

check-clock-latency:
	$(call clock_latency,gcu_slice,build/gcu_slice,build/gcu_slice,$(LATENCY)/gcu_slice.log)
	$(call clock_latency,gcu_top,build/gcu_top,build/gcu_slice,$(LATENCY)/gcu_top.log,,$(LATENCY_TOP_RANGE))

check-clock-latency-b0:
	$(call clock_latency,gcu_slice,build/b0/gcu_slice,build/b0/gcu_slice,$(CHECKS)/b0/latency/gcu_slice.log)
	$(call clock_latency,gcu_top,build/b0/gcu_top,build/b0/gcu_slice,$(CHECKS)/b0/latency/gcu_top.log,,$(LATENCY_TOP_RANGE))

# A SPEF of another design and a malformed bound must be refused before anything loads. The
# routed slice must fail the top's bound on its core registers and pass a bound around its own
# figure. Each sed case edits the slice's constraints and must fail on the fault named in its first
# line. All read the routed slice, which CI does not build, so the cases stay out of CI.
LATENCY_SLICE_RANGE := 150 250

check-clock-latency-cases:
	@mkdir -p $(LATENCY)/cases
	@if env $(call latency_env,gcu_slice,build/gcu_slice,build/gcu_slice,,400 350) \
	    $(latency_run) > $(LATENCY)/cases/range_malformed.log 2>&1; then \
	  echo "clock_latency_range_malformed: the clock latency check passed a bound of 400 to 350 ps"; exit 1; \
	elif ! grep -q "^CLOCK LATENCY FAIL: LATENCY_REGISTER_RANGE is '400 350', not two latencies" \
	    $(LATENCY)/cases/range_malformed.log || grep -q '^read ' $(LATENCY)/cases/range_malformed.log; then \
	  echo "clock_latency_range_malformed: the clock latency check did not refuse the bound before loading"; \
	  cat $(LATENCY)/cases/range_malformed.log; exit 1; \
	else echo "clock_latency_range_malformed: refuses the bound of 400 to 350 ps, as it must"; fi
	@if env $(call latency_env,gcu_slice,build/gcu_slice,build/gcu_slice,,$(LATENCY_TOP_RANGE)) \
	    $(latency_run) > $(LATENCY)/cases/range_outside.log 2>&1; then \
	  echo "clock_latency_range_outside: the slice passed the top's bound ($(LATENCY_TOP_RANGE) ps)"; exit 1; \
	elif ! grep -q '^CLOCK LATENCY FAIL: core_clk registers mean .* ps, outside the bound of' \
	    $(LATENCY)/cases/range_outside.log; then \
	  echo "clock_latency_range_outside: the clock latency check failed, but not on the bound"; \
	  grep '^CLOCK LATENCY' $(LATENCY)/cases/range_outside.log; exit 1; \
	else grep '^latency: core_clk registers mean' $(LATENCY)/cases/range_outside.log; \
	  echo "clock_latency_range_outside: fails on the bound, as it must"; fi
	@env $(call latency_env,gcu_slice,build/gcu_slice,build/gcu_slice,,$(LATENCY_SLICE_RANGE)) \
	    $(latency_run) > $(LATENCY)/cases/range_within.log 2>&1 \
	  && grep -q '^latency: core_clk registers mean .* within$$' $(LATENCY)/cases/range_within.log \
	  || { echo "clock_latency_range_within: the slice failed the bound ($(LATENCY_SLICE_RANGE) ps)"; \
	    grep '^CLOCK LATENCY\|^latency: core_clk registers mean' $(LATENCY)/cases/range_within.log; exit 1; }
	@grep '^latency: core_clk registers mean' $(LATENCY)/cases/range_within.log
	@echo "clock_latency_range_within: passes the bound ($(LATENCY_SLICE_RANGE) ps), as it must"
	@if env $(call latency_env,gcu_slice,build/gcu_slice,build/gcu_slice) \
	    SPEF_FILE=tests/cases/flat_timing_wrong_design.spef $(latency_run) > $(LATENCY)/cases/wrong_design.log 2>&1; then \
	  echo "clock_latency_wrong_design: the clock latency check passed a wrong SPEF"; exit 1; \
	elif ! grep -q 'FAIL: .*flat_timing_wrong_design.spef is the SPEF of' $(LATENCY)/cases/wrong_design.log; then \
	  echo "clock_latency_wrong_design: the clock latency check failed, but not on the SPEF"; \
	  cat $(LATENCY)/cases/wrong_design.log; exit 1; \
	else echo "clock_latency_wrong_design: fails on the SPEF's design, as it must"; fi
	@for case in tests/cases/clock_latency_*.sdc.sed; do \
	  name=$$(basename $$case .sdc.sed); fault=$$(sed -n '1s/^# fails: //p' $$case); \
	  sed -f $$case constraints/gcu_slice.func.sdc > $(LATENCY)/cases/$$name.sdc; \
	  if env $(call latency_env,gcu_slice,build/gcu_slice,build/gcu_slice) SDC_FILE=$(LATENCY)/cases/$$name.sdc \
	      $(latency_run) > $(LATENCY)/cases/$$name.log 2>&1; then \
	    echo "$$name: the clock latency check passed bad constraints"; exit 1; \
	  elif ! grep '^CLOCK LATENCY FAIL' $(LATENCY)/cases/$$name.log | grep -qF "$$fault"; then \
	    echo "$$name: the clock latency check failed, but not on '$$fault'"; tail -n 5 $(LATENCY)/cases/$$name.log; exit 1; \
	  else echo "$$name: fails on '$$fault', as it must"; fi; \
	done

# SPARES AND CHANNELS OF THE TOP
# The floorplan check already measures spare area, spare reach and the top's channel widths at
# both levels. These cases edit the placed top's DEF, and each must fail on the rule named in its
# first line.
check-spares-cases:
	@mkdir -p $(CHECKS)/cases/top
	@for case in tests/cases/top_*.def.sed; do \
	  name=$$(basename $$case .def.sed); rule=$$(sed -n '1s/^# fails: //p' $$case); \
	  sed -f $$case build/gcu_top/3_place.def > $(CHECKS)/cases/top/$$name.def; \
	  if $(PYTHON) checks/floorplan_check.py gcu_top $(CHECKS)/cases/top/$$name.def build/gcu_top/3_place.settings \
	      $(CELL_LEFS) $(SLICE)/gcu_slice.lef > $(CHECKS)/cases/top/$$name.log; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL  $$rule:" $(CHECKS)/cases/top/$$name.log; then \
	    echo "$$name: the check failed, but not on $$rule"; exit 1; \
	  else echo "$$name: fails on $$rule, as it must"; fi; \
	done

# REVISION B0
# The scan shift and four-state checks on B0's routed netlists and patched RTL. Flat timing takes
# FLAT_TOP=build/signoff/gcu_top_b0 FLAT_SLICE=build/signoff/gcu_slice_b0 FLAT=$(CHECKS)/b0/flat.
B0_XPROP_RTL = $(call json_list,designs/gcu_top_b0.json,d["files"])

.PHONY: checks-b0 check-scan-b0 check-xprop-b0
checks-b0: check-scan-b0 check-xprop-b0 check-reset-reach-b0
check-scan-b0: $(CHECKS)/b0/scan_slice/scan.log $(CHECKS)/b0/scan_top/scan.log
check-xprop-b0: $(CHECKS)/b0/xprop.log $(CHECKS)/b0/xprop_netlist.log

$(eval $(call scan_shift,gcu_slice,$(CHECKS)/b0/scan_slice,build/b0/gcu_slice/6_final.v))
$(eval $(call scan_shift,gcu_top,$(CHECKS)/b0/scan_top,build/b0/gcu_top/6_final.v build/b0/gcu_slice/6_final.v))

$(CHECKS)/b0/xprop.log: $(B0_XPROP_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv $(XPROP_FILES)
	$(call xprop,$@,$(B0_XPROP_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv)

$(CHECKS)/b0/xprop_netlist.log: build/b0/gcu_top/6_final.v build/b0/gcu_slice/6_final.v $(CELL_MODELS) $(XPROP_FILES)
	$(call xprop,$@,-DNETLIST -nospecify build/b0/gcu_top/6_final.v build/b0/gcu_slice/6_final.v $(CELL_MODELS))

# RESET REACH
# Where the asynchronous fall of each reset synchronizer's output reaches, in a top's synthesized
# and routed netlists. The routed netlists are no prerequisites, so the check never starts a layout
# stage, and it fails when one is missing. $(1) netlist, $(2) the slice's view, $(3) log.
RESET_REACH_RUN = sta -no_init -no_splash -threads 1 -exit checks/reset_reach.tcl

define reset_reach
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	NETLIST=$(1) SLICE_LIB=$(2) $(RESET_REACH_RUN) > $(3).run 2>&1; \
	  status=$$?; grep '^reach:\|^RESET REACH' $(3).run; \
	  [ $$status -eq 0 ] && grep -q '^RESET REACH PASS' $(3).run && mv $(3).run $(3)
endef

.PHONY: check-reset-reach check-reset-reach-synth check-reset-reach-b0 check-reset-reach-fast check-reset-reach-compact \
  check-reset-reach-cases

CI_TARGETS += check-reset-reach-synth check-reset-reach-cases

check-reset-reach-synth: $(TOP_NETLIST) $(SLICE_VIEW)
	$(call reset_reach,$(TOP_NETLIST),$(SLICE_VIEW),$(CHECKS)/reset_reach/synth.log)

check-reset-reach: check-reset-reach-synth
	$(call reset_reach,build/gcu_top/6_final.v,$(SLICE_VIEW),$(CHECKS)/reset_reach/final.log)

check-reset-reach-b0:
	$(call reset_reach,build/b0/gcu_top/synth.v,build/b0/gcu_slice/gcu_slice_slow.lib,$(CHECKS)/b0/reset_reach/synth.log)
	$(call reset_reach,build/b0/gcu_top/6_final.v,build/b0/gcu_slice/gcu_slice_slow.lib,$(CHECKS)/b0/reset_reach/final.log)

check-reset-reach-fast:
	$(call reset_reach,build/fast/gcu_top/synth.v,build/fast/gcu_slice/gcu_slice_slow.lib,$(CHECKS)/fast/reset_reach/synth.log)
	$(call reset_reach,build/fast/gcu_top/6_final.v,build/fast/gcu_slice/gcu_slice_slow.lib,$(CHECKS)/fast/reset_reach/final.log)

check-reset-reach-compact:
	$(call reset_reach,build/compact/gcu_top/synth.v,build/compact/gcu_slice/gcu_slice_slow.lib,$(CHECKS)/compact/reset_reach/synth.log)
	$(call reset_reach,build/compact/gcu_top/6_final.v,build/compact/gcu_slice/gcu_slice_slow.lib,$(CHECKS)/compact/reset_reach/final.log)

# Each case must fail on the fault named in its first line.
check-reset-reach-cases: $(SLICE_VIEW)
	@mkdir -p $(CHECKS)/cases/reset_reach
	@for case in tests/cases/reset_reach_*.v; do \
	  name=$$(basename $$case .v); fault=$$(sed -n '1s/^\/\/ fails: //p' $$case); \
	  if NETLIST=$$case SLICE_LIB=$(SLICE_VIEW) $(RESET_REACH_RUN) > $(CHECKS)/cases/reset_reach/$$name.log 2>&1; then \
	    echo "$$name: the reset reach check passed a bad netlist"; exit 1; \
	  elif ! grep -qF "$$fault" $(CHECKS)/cases/reset_reach/$$name.log; then \
	    echo "$$name: the reset reach check failed, but not on '$$fault'"; cat $(CHECKS)/cases/reset_reach/$$name.log; exit 1; \
	  else echo "$$name: fails on '$$fault', as it must"; fi; \
	done
