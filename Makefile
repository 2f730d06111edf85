PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

# A stage reruns only when the content of its inputs or its command changes (scripts/stamp.py).
STAMP := $(PYTHON) scripts/stamp.py

# SOURCES
# The design files list the RTL and the bench once; make and the sign-off read the same lists.
json_list = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))
SLICE_RTL := $(call json_list,designs/gcu_slice.json,d["files"])
TOP_RTL := $(call json_list,designs/gcu_top.json,d["files"])
BENCH_FILES := $(call json_list,designs/gcu_top.json,d["bench"]["files"])
BENCH_DATA := $(sort $(wildcard tests/cases/*.hex))
MODEL_FILES := $(sort $(wildcard models/*.sv))

SLICE_CONFIG := signoff/gcu_slice.toml signoff/gcu_slice.limits.toml designs/gcu_slice.json signoff/pending
TOP_CONFIG := signoff/gcu_top.toml signoff/gcu_top.limits.toml designs/gcu_top.json signoff/pending

SLICE_NETLIST := build/gcu_slice/synth.v
TOP_NETLIST := build/gcu_top/synth.v

# Targets that CI runs; the included files add their own.
CI_TARGETS := bench synth-slice synth-top eq-slice early-slice early-top vt-share-check report-hold-cells-cases \
  check-tree-view-cases

# Targets that make signoff rebuilds before the full sign-off of each level.
SIGNOFF_BUILD :=

include flow/settings.mk
include $(sort $(wildcard tools/*.mk))
-include flow/layout.mk
-include flow/handoff.mk
-include flow/b0.mk
-include flow/b0_layout.mk
-include flow/fast.mk
-include flow/pins.mk
-include flow/compact.mk
-include flow/pictures.mk

# The early checks take the placed DEF once the layout names one.
SLICE_EARLY_INPUT ?= $(SLICE_NETLIST)
TOP_EARLY_INPUT ?= $(TOP_NETLIST)

.PHONY: all ci synth-slice synth-top bench early-slice early-top signoff signoff-a0 signoff-b0 vt-share-check check-vt-routed \
  report-hold-cells report-hold-cells-b0 report-hold-cells-cases \
  check-vt-routed-b0
.DEFAULT_GOAL := all

all: synth-slice synth-top eq-slice

ci: $(CI_TARGETS)
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

# SYNTHESIS
synth-slice: $(SLICE_NETLIST) build/gcu_slice/synth_vt.txt
synth-top: $(TOP_NETLIST) build/gcu_top/synth_vt.txt

build/%/synth_vt.txt: build/%/synth.v scripts/vt_share.py
	@$(STAMP) --log $@ $@ $^ -- $(PYTHON) scripts/vt_share.py $<

# The SLVT check must reject a netlist above the limit, and a block whose slices take it above the
# limit only when each copy is counted and fill is left out.
vt-share-check:
	@if $(PYTHON) scripts/vt_share.py tests/cases/vt_share_over_limit.v >/dev/null 2>&1; then \
	  echo "vt_share.py passed a netlist that is 40% SLVT"; exit 1; \
	else echo "vt_share.py rejects a netlist that is 40% SLVT"; fi
	@if $(PYTHON) scripts/vt_share.py tests/cases/vt_share_block_over_limit.v --top gcu_top 2>&1 >/dev/null \
	    | grep -q 'SLVT is 35.3% of cells'; then \
	  echo "vt_share.py rejects a block that is 35.3% SLVT"; \
	else echo "vt_share.py did not reject a block that is 35.3% SLVT"; exit 1; fi

# SLVT ON THE ROUTED NETLISTS
# Repair and the clock tree add cells after synthesis, so the share is counted again on the final
# netlists: each level, and the block as the top with every slice.
VT_SLICE_NETLIST ?= build/gcu_slice/6_final.v
VT_TOP_NETLIST ?= build/gcu_top/6_final.v

check-vt-routed: $(VT_SLICE_NETLIST) $(VT_TOP_NETLIST) scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(VT_SLICE_NETLIST) --name slice
	$(PYTHON) scripts/vt_share.py $(VT_TOP_NETLIST) --name top
	$(PYTHON) scripts/vt_share.py $(VT_TOP_NETLIST) $(VT_SLICE_NETLIST) --top gcu_top --name block

B0_VT_SLICE_NETLIST := build/b0/gcu_slice/6_final.v
B0_VT_TOP_NETLIST := build/b0/gcu_top/6_final.v

check-vt-routed-b0: $(B0_VT_SLICE_NETLIST) $(B0_VT_TOP_NETLIST) scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(B0_VT_SLICE_NETLIST) --name slice_b0
	$(PYTHON) scripts/vt_share.py $(B0_VT_TOP_NETLIST) --name top_b0
	$(PYTHON) scripts/vt_share.py $(B0_VT_TOP_NETLIST) $(B0_VT_SLICE_NETLIST) --top gcu_top --name block_b0

# HOLD CELLS
# The top's hold cells, counted by the register pins that each chain of them feeds. A DEF with no
# cell named holdN is no level after hold repair, and the count must refuse it. The stream inputs
# of A0 and B0 may keep at most 1,356, release 1.1's count. The DEFs are no prerequisites, so that
# the count never starts a layout stage, and it fails when one is missing. The listing is kept only
# when the count passes.
HOLD_STREAM_MAX := 1356

# $(1) DEF, $(2) listing
define hold_cells
	@rm -f $(2)
	$(PYTHON) scripts/hold_cells.py $(1) --stream-max $(HOLD_STREAM_MAX) > $(2).run; \
	  status=$$?; cat $(2).run; [ $$status -eq 0 ] && mv $(2).run $(2)
endef

report-hold-cells: scripts/hold_cells.py
	$(call hold_cells,build/gcu_top/6_final.def,build/gcu_top/hold_cells.txt)

report-hold-cells-b0: scripts/hold_cells.py
	$(call hold_cells,build/b0/gcu_top/6_final.def,build/b0/gcu_top/hold_cells.txt)

# Each stream case must fail on the fault named in its first line with the options of its
# "options" line, and pass with those of its "passes with" line.
HOLD_CASES := $(CHECKS)/cases/hold_cells

# SLICE TREE VIEW
# The top's tree builder reads a copy of the slice's views with the clock insertion delay lowered by
# the slices' lead. A view without both clock tree path groups must be refused, not copied as it is.

.PHONY: check-tree-view-cases
check-tree-view-cases: scripts/slice_tree_view.py tests/cases/slice_tree_view_no_tree_path.lib
	@mkdir -p build/checks/cases
	@if $(PYTHON) scripts/slice_tree_view.py tests/cases/slice_tree_view_no_tree_path.lib --lead 20 \
	    -o build/checks/cases/slice_tree_view_no_tree_path.lib > build/checks/cases/slice_tree_view.log 2>&1; then \
	  echo "slice_tree_view.py copied a view without clock tree paths"; exit 1; \
	elif ! grep -q 'found 0 groups and 0 tables' build/checks/cases/slice_tree_view.log; then \
	  cat build/checks/cases/slice_tree_view.log; echo "slice_tree_view.py failed, but not on the missing paths"; exit 1; \
	else echo "slice_tree_view.py refuses a view without clock tree paths"; fi

report-hold-cells-cases: scripts/hold_cells.py
	@mkdir -p $(HOLD_CASES)
	@if $(PYTHON) scripts/hold_cells.py tests/cases/hold_cells_none.def >/dev/null 2>&1; then \
	  echo "hold_cells.py counted a DEF without hold cells"; exit 1; \
	else echo "hold_cells.py refuses a DEF without hold cells"; fi
	@for case in tests/cases/hold_cells_stream_*.def; do \
	  name=$$(basename $$case .def); fault=$$(sed -n '1s/^# fails: //p' $$case); \
	  options=$$(sed -n 's/^# options: //p' $$case); passes=$$(sed -n 's/^# passes with: //p' $$case); \
	  [ -n "$$fault" ] && [ -n "$$options" ] && [ -n "$$passes" ] || { echo "$$name: no fault, options or passing options"; exit 1; }; \
	  if $(PYTHON) scripts/hold_cells.py $$case $$options > $(HOLD_CASES)/$$name.log 2>&1; then \
	    echo "$$name: the hold cell count passed $$options"; exit 1; \
	  elif ! grep -qxF "HOLD CELLS FAIL: $$fault" $(HOLD_CASES)/$$name.log; then \
	    echo "$$name: the hold cell count failed, but not on '$$fault'"; cat $(HOLD_CASES)/$$name.log; exit 1; \
	  else echo "$$name: fails on '$$fault' with $$options, as it must"; fi; \
	  $(PYTHON) scripts/hold_cells.py $$case $$passes > $(HOLD_CASES)/$$name.passes.log 2>&1 \
	    || { echo "$$name: fails with $$passes"; cat $(HOLD_CASES)/$$name.passes.log; exit 1; }; \
	  echo "$$name: passes with $$passes, as it must"; \
	done

# BENCH
# The slice is tested where it stands in the top's bench, so both levels share one set of runs.
bench: build/gcu_top/bench.log build/gcu_slice/bench.log

build/gcu_top/bench.log: $(TOP_RTL) $(BENCH_FILES) $(BENCH_DATA) $(MODEL_FILES) $(TOP_CONFIG)
	@mkdir -p $(@D)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_top.toml --only lock,design,bench,coverage,mutants -j 8

build/gcu_slice/bench.log: $(TOP_RTL) $(BENCH_FILES) $(BENCH_DATA) $(MODEL_FILES) $(SLICE_CONFIG)
	@mkdir -p $(@D)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_slice.toml --only lock,design,bench,coverage,mutants -j 8

# EARLY CHECKS
early-slice: build/gcu_slice/early.log
early-top: build/gcu_top/early.log

build/gcu_slice/early.log: $(SLICE_EARLY_INPUT) constraints/gcu_slice.func.sdc constraints/gcu_slice.shift.sdc $(SLICE_CONFIG)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_slice.toml --early $<

# The top's synthesis reads the slice's slow view, and then the sign-off times the slice by its
# views at every corner, so all of them come first.
build/gcu_top/early.log: $(TOP_EARLY_INPUT) constraints/gcu_top.func.sdc constraints/gcu_top.shift.sdc $(TOP_CONFIG) $(SLICE_VIEWS)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_top.toml --early $<

# SIGN-OFF
# Every level is rebuilt to its GDS, the slice is judged first and the top then reads its verdict.
# The project's own checks follow, since flat timing reads both runs' netlists and parasitics.
# Revision B0 is then built from A0's final databases and judged the same way. The 833 ps grade
# (flow/fast.mk) and the compact derivative (flow/compact.mk) are built from B0's patched RTL, so
# once that RTL and the shared cell models exist the three chains run side by side. Each layout
# stage runs on four threads and each sign-off run on SIGNOFF_CORES cores. A top's sign-off run
# took about 10 GB, so at most two of them run at once, each holding one of two lock files.
# SIGNOFF_ARGS passes options to every sign-off run, such as --record after a change of layout.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 5
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES)
signoff_top = mkdir -p build && { flock -n -E 75 build/signoff_top_1.lock $(SIGNOFF_RUN) $(1) \
  || { [ $$? -eq 75 ] && flock build/signoff_top_2.lock $(SIGNOFF_RUN) $(1); }; }

.PHONY: signoff-chains signoff-compact
signoff:
	$(MAKE) rtl-b0 bench-b0 $(CELL_MODELS)
	$(MAKE) -j 3 signoff-chains

signoff-chains: signoff-b0 signoff-fast signoff-compact

signoff-a0: $(SIGNOFF_BUILD)
	$(SIGNOFF_RUN) signoff/gcu_slice.toml $(SIGNOFF_ARGS)
	$(call signoff_top,signoff/gcu_top.toml $(SIGNOFF_ARGS))
	$(MAKE) checks check-floorplan-slice check-floorplan-top check-spares-routed check-spares-cases check-vt-routed check-clock-latency \
	  report-hold-cells \
	  check-flat-timing-derate-case

# Revision B0 starts from A0's final databases, so it follows A0's run.
signoff-b0: signoff-a0
	$(MAKE) layout-b0 rtl-b0 bench-b0 synth-b0
	$(SIGNOFF_RUN) signoff/gcu_slice_b0.toml $(SIGNOFF_ARGS)
	$(call signoff_top,signoff/gcu_top_b0.toml $(SIGNOFF_ARGS))
	$(MAKE) check-xor-slice check-xor-top checks-b0 eq-slice-b0 eq-top-b0 handoff check-vt-routed-b0 \
	  check-spares-routed-b0 check-idle-power-b0 check-clock-latency-b0 report-hold-cells-b0
	$(MAKE) check-flat-timing FLAT_TOP=build/signoff/gcu_top_b0 FLAT_SLICE=build/signoff/gcu_slice_b0 FLAT=build/checks/b0/flat
