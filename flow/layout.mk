# Layout stages of each level, run by the router of tools/pnr.mk. Each stage
# reads the last one's database and writes its own .odb, .def, .v and
# .settings (routing layers) under build/LEVEL/.
OPENROAD ?= openroad
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SRAM_LEFS := $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram7_64x256.lef
FLOW_LIBRARY := flow/common/checks.tcl flow/common/report.tcl flow/common/scan.tcl flow/common/spares.tcl

SLICE := build/gcu_slice
SLICE_SDC := constraints/gcu_slice.func.sdc
SLICE_SETUP := flow/gcu_slice/setup.tcl flow/gcu_slice/stages.tcl $(FLOW_LIBRARY)
SLICE_VIEWS := $(SLICE)/gcu_slice.lef $(foreach corner,slow typical fast,$(SLICE)/gcu_slice_$(corner).lib)

.PHONY: floorplan-slice place-slice clock-slice route-slice final-slice gds-slice abstract-slice signoff-slice \
  pictures-slice check-floorplan-slice check-floorplan-cases check-floorplan-top

floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb
clock-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/5_3_fill.odb
final-slice: $(SLICE)/6_final.odb
gds-slice: $(SLICE)/6_final.gds
abstract-slice: $(SLICE_VIEWS)
signoff-slice: $(SLICE)/signoff.log
pictures-slice: runs/gcu_slice_place.png runs/gcu_slice_route.png

SIGNOFF_BUILD += gds-slice abstract-slice

CI_TARGETS += place-slice check-floorplan-slice check-floorplan-cases

# The early sign-off check reads the placed slice.
SLICE_EARLY_INPUT := $(SLICE)/3_place.def

# STAGES
$(SLICE)/2_floorplan.odb: flow/gcu_slice/floorplan.tcl $(SLICE_SETUP) $(SLICE_NETLIST) $(SLICE_SDC)
	@mkdir -p $(@D)
	$(STAMP) --log $(SLICE)/2_floorplan.log $@ $^ -- env NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) \
	  RESULTS_DIR=$(SLICE) $(PNR_RUN) flow/gcu_slice/floorplan.tcl
$(call stage_settings,$(SLICE)/2_floorplan.odb,NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) RESULTS_DIR=$(SLICE))

$(SLICE)/3_place.odb: flow/gcu_slice/place.tcl $(SLICE_SETUP) $(SLICE)/2_floorplan.odb $(SLICE_SDC)
	$(STAMP) --log $(SLICE)/3_place.log $@ $^ -- env INPUT_DB=$(SLICE)/2_floorplan.odb SDC_FILE=$(SLICE_SDC) \
	  RESULTS_DIR=$(SLICE) $(PNR_RUN) flow/gcu_slice/place.tcl
$(call stage_settings,$(SLICE)/3_place.odb,INPUT_DB=$(SLICE)/2_floorplan.odb SDC_FILE=$(SLICE_SDC) RESULTS_DIR=$(SLICE))

$(SLICE)/4_cts.odb: flow/gcu_slice/clock.tcl $(SLICE_SETUP) $(SLICE)/3_place.odb $(SLICE_SDC)
	$(STAMP) --log $(SLICE)/4_cts.log $@ $^ -- env INPUT_DB=$(SLICE)/3_place.odb SDC_FILE=$(SLICE_SDC) \
	  RESULTS_DIR=$(SLICE) $(PNR_RUN) flow/gcu_slice/clock.tcl
$(call stage_settings,$(SLICE)/4_cts.odb,INPUT_DB=$(SLICE)/3_place.odb SDC_FILE=$(SLICE_SDC) RESULTS_DIR=$(SLICE))

# One session writes the global route, the detailed route and the filled
# database (5_1_grt, 5_2_route, 5_3_fill).
$(SLICE)/5_3_fill.odb: flow/gcu_slice/route.tcl $(SLICE_SETUP) $(SLICE)/4_cts.odb $(SLICE_SDC)
	$(STAMP) --log $(SLICE)/5_route.log $@ $^ -- env INPUT_DB=$(SLICE)/4_cts.odb SDC_FILE=$(SLICE_SDC) \
	  RESULTS_DIR=$(SLICE) $(PNR_RUN) flow/gcu_slice/route.tcl
$(call stage_settings,$(SLICE)/5_3_fill.odb,INPUT_DB=$(SLICE)/4_cts.odb SDC_FILE=$(SLICE_SDC) RESULTS_DIR=$(SLICE))

$(SLICE)/6_final.odb: flow/gcu_slice/final.tcl $(SLICE_SETUP) $(SLICE)/5_3_fill.odb $(SLICE_SDC)
	$(STAMP) --log $(SLICE)/6_final.log $@ $^ -- env INPUT_DB=$(SLICE)/5_3_fill.odb SDC_FILE=$(SLICE_SDC) \
	  RESULTS_DIR=$(SLICE) $(PNR_RUN) flow/gcu_slice/final.tcl
$(call stage_settings,$(SLICE)/6_final.odb,INPUT_DB=$(SLICE)/5_3_fill.odb SDC_FILE=$(SLICE_SDC) RESULTS_DIR=$(SLICE))

$(SLICE)/%.def $(SLICE)/%.settings: $(SLICE)/%.odb ;
$(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb ;

# GDS
# The SRAMs have no layout in the kit and stay empty cells. The pin shapes
# (datatype 251 in the platform's layer map) are copied to the drawn metal
# (datatype 0) for the top's wires.
PYTHON_EXE ?= python3
KIT_GDS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KIT_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(SLICE)/6_final.gds: scripts/merge_gds.py $(SLICE)/6_final.def $(CELL_LEFS) $(SRAM_LEFS) $(KIT_GDS) $(KIT_LAYERS)
	$(STAMP) --log $(SLICE)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py --def $(SLICE)/6_final.def \
	  --top gcu_slice --layer-map $(KIT_LAYERS) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --allow-empty fakeram7_ --pin-datatype 251 --drawn-datatype 0 -o $@

# VIEWS FOR THE TOP
# Views are written from the routed slice and a copy of the constraints
# without set_driving_cell, whose cell would otherwise be counted into every
# arc, one corner a session.
$(SLICE)/abstract.sdc: $(SLICE_SDC)
	grep -v '^set_driving_cell' $< > $@

$(SLICE)/gcu_slice_%.lib: flow/gcu_slice/abstract.tcl $(SLICE_SETUP) $(SLICE)/6_final.odb $(SLICE)/6_final.spef \
    $(SLICE)/abstract.sdc
	$(STAMP) --log $(SLICE)/abstract_$*.log $@ $^ -- env INPUT_DB=$(SLICE)/6_final.odb SPEF_FILE=$(SLICE)/6_final.spef \
	  SDC_FILE=$(SLICE)/abstract.sdc CORNER=$* RESULTS_DIR=$(SLICE) $(PNR_RUN) flow/gcu_slice/abstract.tcl
$(foreach corner,slow typical fast,$(call stage_settings,$(SLICE)/gcu_slice_$(corner).lib, \
  INPUT_DB=$(SLICE)/6_final.odb SPEF_FILE=$(SLICE)/6_final.spef SDC_FILE=$(SLICE)/abstract.sdc CORNER=$(corner) \
  RESULTS_DIR=$(SLICE)))

$(SLICE)/gcu_slice.lef: $(SLICE)/gcu_slice_slow.lib ;

# CHECKS
check-floorplan-slice: $(SLICE)/3_place.def $(SLICE)/3_place.settings
	$(PYTHON) checks/floorplan_check.py gcu_slice $^ $(CELL_LEFS) $(SRAM_LEFS)

check-floorplan-top: build/gcu_top/3_place.def build/gcu_top/3_place.settings $(SLICE)/gcu_slice.lef
	$(PYTHON) checks/floorplan_check.py gcu_top $(wordlist 1,2,$^) $(CELL_LEFS) $(SLICE)/gcu_slice.lef

# The spare targets on the routed layouts, against their whole cell area.
.PHONY: check-spares-routed
check-spares-routed: $(SLICE)/6_final.def $(SLICE)/6_final.settings build/gcu_top/6_final.def build/gcu_top/6_final.settings \
    $(SLICE)/gcu_slice.lef
	$(PYTHON) checks/floorplan_check.py --spares-only gcu_slice $(SLICE)/6_final.def $(SLICE)/6_final.settings \
	  $(CELL_LEFS) $(SRAM_LEFS)
	$(PYTHON) checks/floorplan_check.py --spares-only gcu_top build/gcu_top/6_final.def build/gcu_top/6_final.settings \
	  $(CELL_LEFS) $(SLICE)/gcu_slice.lef

# Revision B0 takes some spares into its logic, so only the ones still tied
# off count as spares there.
.PHONY: check-spares-routed-b0
check-spares-routed-b0: build/b0/gcu_slice/6_final.def build/b0/gcu_slice/6_final.settings build/b0/gcu_top/6_final.def \
    build/b0/gcu_top/6_final.settings build/b0/gcu_slice/gcu_slice.lef
	$(PYTHON) checks/floorplan_check.py --unused-spares gcu_slice build/b0/gcu_slice/6_final.def \
	  build/b0/gcu_slice/6_final.settings $(CELL_LEFS) $(SRAM_LEFS)
	$(PYTHON) checks/floorplan_check.py --unused-spares gcu_top build/b0/gcu_top/6_final.def \
	  build/b0/gcu_top/6_final.settings $(CELL_LEFS) build/b0/gcu_slice/gcu_slice.lef

# Each case edits the placed slice's DEF or its settings, as the case's
# name ends in .def.sed or .settings.sed, and must fail the check on the
# rule named in its first line.
check-floorplan-cases: $(SLICE)/3_place.def $(SLICE)/3_place.settings
	@mkdir -p $(SLICE)/cases
	@for case in tests/cases/floorplan_*.sed; do \
	  name=$$(basename $$case .sed); stem=$${name%.*}; kind=$${name##*.}; \
	  rule=$$(sed -n '1s/^# fails: //p' $$case); \
	  cp $(SLICE)/3_place.def $(SLICE)/cases/$$stem.def; cp $(SLICE)/3_place.settings $(SLICE)/cases/$$stem.settings; \
	  sed -f $$case $(SLICE)/3_place.$$kind > $(SLICE)/cases/$$stem.$$kind; \
	  if $(PYTHON) checks/floorplan_check.py gcu_slice $(SLICE)/cases/$$stem.def $(SLICE)/cases/$$stem.settings \
	      $(CELL_LEFS) $(SRAM_LEFS) > $(SLICE)/cases/$$stem.log; then \
	    echo "$$stem: the check passed a bad input"; exit 1; \
	  elif ! grep -q "^FAIL  $$rule:" $(SLICE)/cases/$$stem.log; then \
	    echo "$$stem: the check failed, but not on $$rule"; exit 1; \
	  else echo "$$stem: fails on $$rule, as it must"; fi; \
	done

# PICTURES
# flow/pictures.mk draws the placed and routed pictures of every level.

# SIGN-OFF
# The whole check of the slice, on the final DEF and GDS, against the
# figures recorded in runs/signoff.csv.
$(SLICE)/signoff.log: $(SLICE_CONFIG) runs/signoff.csv $(SLICE_NETLIST) $(SLICE)/6_final.def $(SLICE)/6_final.gds \
    constraints/gcu_slice.func.sdc constraints/gcu_slice.shift.sdc $(SLICE_RTL) $(BENCH_FILES) $(BENCH_DATA) $(MODEL_FILES)
	$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_slice.toml

# SPEED GRADE
# The routed checks of the 833 ps grade, whose levels flow/fast.mk builds
# under build/fast. FAST_ROUTED names another folder of routed levels, such
# as build/b0, to try the rules on.
FAST_ROUTED ?= build/fast
FAST_CHECKS ?= build/checks/fast

.PHONY: check-vt-routed-fast check-spares-routed-fast report-hold-cells-fast report-area-fast report-area-cases \
  checks-fast-all

check-vt-routed-fast: $(FAST_ROUTED)/gcu_slice/6_final.v $(FAST_ROUTED)/gcu_top/6_final.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(FAST_ROUTED)/gcu_slice/6_final.v --name slice_fast
	$(PYTHON) scripts/vt_share.py $(FAST_ROUTED)/gcu_top/6_final.v --name top_fast
	$(PYTHON) scripts/vt_share.py $(FAST_ROUTED)/gcu_top/6_final.v $(FAST_ROUTED)/gcu_slice/6_final.v --top gcu_top \
	  --name block_fast

# The grade keeps every spare for its own later metal changes, so all of
# them count, as in A0.
check-spares-routed-fast: $(FAST_ROUTED)/gcu_slice/6_final.def $(FAST_ROUTED)/gcu_slice/6_final.settings \
    $(FAST_ROUTED)/gcu_top/6_final.def $(FAST_ROUTED)/gcu_top/6_final.settings $(FAST_ROUTED)/gcu_slice/gcu_slice.lef
	$(PYTHON) checks/floorplan_check.py --spares-only gcu_slice $(FAST_ROUTED)/gcu_slice/6_final.def \
	  $(FAST_ROUTED)/gcu_slice/6_final.settings $(CELL_LEFS) $(SRAM_LEFS)
	$(PYTHON) checks/floorplan_check.py --spares-only gcu_top $(FAST_ROUTED)/gcu_top/6_final.def \
	  $(FAST_ROUTED)/gcu_top/6_final.settings $(CELL_LEFS) $(FAST_ROUTED)/gcu_slice/gcu_slice.lef

# The listing is kept only when the count succeeds.
report-hold-cells-fast: $(FAST_ROUTED)/gcu_top/6_final.def scripts/hold_cells.py
	@mkdir -p $(FAST_CHECKS)
	$(PYTHON) scripts/hold_cells.py $< > $(FAST_CHECKS)/hold_cells.txt.run
	@mv $(FAST_CHECKS)/hold_cells.txt.run $(FAST_CHECKS)/hold_cells.txt
	@cat $(FAST_CHECKS)/hold_cells.txt

# AREA GROWTH OF THE GRADE
# Each level's routed cell area against release 1.1's routed A0, with the
# slice's growth bounded by 52% of its fixed core and the spares held at 2%
# of cell area. A0's layouts are read, never made: a missing one fails.
AREA_REFERENCE := build

report-area-fast: $(FAST_ROUTED)/gcu_slice/6_final.def $(FAST_ROUTED)/gcu_top/6_final.def \
    $(FAST_ROUTED)/gcu_slice/gcu_slice.lef scripts/area_growth.py
	$(PYTHON) scripts/area_growth.py gcu_slice $(AREA_REFERENCE)/gcu_slice/6_final.def $(FAST_ROUTED)/gcu_slice/6_final.def \
	  $(CELL_LEFS) $(SRAM_LEFS)
	$(PYTHON) scripts/area_growth.py gcu_top $(AREA_REFERENCE)/gcu_top/6_final.def $(FAST_ROUTED)/gcu_top/6_final.def \
	  $(CELL_LEFS) $(FAST_ROUTED)/gcu_slice/gcu_slice.lef

# Each case is a small slice DEF, read as both reference and grade, that
# must fail on the fault named in its first line.
CI_TARGETS += report-area-cases

report-area-cases: scripts/area_growth.py
	@mkdir -p $(FAST_CHECKS)/cases
	@for case in tests/cases/area_*.def; do \
	  name=$$(basename $$case .def); fault=$$(sed -n '1s/^# fails: //p' $$case); \
	  [ -n "$$fault" ] || { echo "$$name: the case names no failure in its first line"; exit 1; }; \
	  if $(PYTHON) scripts/area_growth.py gcu_slice $$case $$case $(CELL_LEFS) $(SRAM_LEFS) \
	      > $(FAST_CHECKS)/cases/$$name.log 2>&1; then \
	    echo "$$name: the area report passed a bad layout"; exit 1; \
	  elif ! grep '^AREA FAIL' $(FAST_CHECKS)/cases/$$name.log | grep -qF "$$fault"; then \
	    echo "$$name: the area report failed, but not on '$$fault'"; cat $(FAST_CHECKS)/cases/$$name.log; exit 1; \
	  else echo "$$name: fails on '$$fault', as it must"; fi; \
	done

# ALL CHECKS OF THE GRADE
# After make signoff-fast: flat timing reads both sign-off runs, and every
# other check the grade's routed levels and synthesis. The hand-off views
# are made by handoff-fast.
checks-fast-all: report-area-fast check-vt-routed-fast check-spares-routed-fast report-hold-cells-fast \
  check-clock-latency-fast check-flat-timing-fast eq-slice-fast eq-top-fast checks-fast check-idle-power-fast

-include flow/gcu_top/top.mk
