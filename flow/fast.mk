# SPEED GRADE
# The 833 ps grade is revision B0's RTL built natively under build/fast/, by the same stage scripts
# as A0, in the released outline. Only the settings below differ from A0's:
# - OUTLINE_RECORD: the die, core, slice places and pins of release 1.1, which the floorplans take
#   in place of their own estimates;
# - GATHER_ENDS, GATHER_ENDPOINTS: the gather loop ends at every register of the gather as well as
#   the bank pins, since B0's terms are now inside it, and its count of endpoints is checked;
# - GATHER_MARGIN, GATHER_RESERVE: the margin that the loop keeps for the grade's own later metal
#   changes, in synthesis and in repair (doc/plan.rst, "The 1.2 GHz grade");
# - SRAM_POWER_W: 1.7 mW an SRAM in the flow's drop estimate;
# - STREAM_LEAD: the bound on the vertex input registers' lead over the mean port register at the
#   tree stage, since the port skew limit falls to 41.7 ps with the period and their gates' move up
#   the tree gave 45.4 ps at sign-off. The tree stage read that lead as 24.8 ps, 20 ps short of the
#   routed figure, so 12 ps there aims at about 32 ps routed.
FAST := build/fast
FAST_SLICE := $(FAST)/gcu_slice
FAST_TOP := $(FAST)/gcu_top
FAST_SLICE_SDC := constraints/gcu_slice_fast.func.sdc
FAST_TOP_SDC := constraints/gcu_top_fast.func.sdc
FAST_SLICE_RTL := $(call json_list,designs/gcu_slice_fast.json,d["files"])
FAST_TOP_RTL := $(call json_list,designs/gcu_top_fast.json,d["files"])
FAST_SLICE_NETLIST := $(FAST_SLICE)/synth.v
FAST_TOP_NETLIST := $(FAST_TOP)/synth.v
FAST_SLICE_VIEW := $(FAST_SLICE)/gcu_slice_slow.lib
FAST_SLICE_VIEWS := $(FAST_SLICE)/gcu_slice.lef $(foreach corner,slow typical fast,$(FAST_SLICE)/gcu_slice_$(corner).lib)
FAST_SLICE_CONFIG := signoff/gcu_slice_fast.toml signoff/gcu_slice_fast.limits.toml designs/gcu_slice_fast.json signoff/pending
FAST_TOP_CONFIG := signoff/gcu_top_fast.toml signoff/gcu_top_fast.limits.toml designs/gcu_top_fast.json signoff/pending

FAST_GATHER := GATHER_ENDS=registers GATHER_SYNTH_ENDPOINTS=160 GATHER_ENDPOINTS=159 GATHER_MARGIN=40 GATHER_RESERVE=40
FAST_SLICE_ENV := $(FAST_GATHER) OUTLINE_RECORD=flow/outline/gcu_slice.txt SRAM_POWER_W=0.0017 \
  SDC_FILE=$(FAST_SLICE_SDC) RESULTS_DIR=$(FAST_SLICE)
FAST_TOP_ENV := OUTLINE_RECORD=flow/outline/gcu_top.txt STREAM_LEAD=12 SLICE_LEF=$(FAST_SLICE)/gcu_slice.lef \
  SLICE_LIB_SLOW=$(FAST_SLICE)/gcu_slice_slow.lib SLICE_LIB_FAST=$(FAST_SLICE)/gcu_slice_fast.lib \
  SDC_FILE=$(FAST_TOP_SDC) RESULTS_DIR=$(FAST_TOP)
FAST_TOP_SLICE_VIEWS := $(FAST_SLICE)/gcu_slice.lef $(FAST_SLICE)/gcu_slice_slow.lib $(FAST_SLICE)/gcu_slice_fast.lib

.PHONY: synth-slice-fast synth-top-fast place-slice-fast route-slice-fast final-slice-fast gds-slice-fast \
  abstract-slice-fast place-top-fast cts-top-fast route-top-fast final-top-fast gds-top-fast signoff-fast \
  early-slice-fast early-top-fast design-fast check-floorplan-fast check-outline-fast check-outline-cases \
  check-outline-cases-slice check-outline-cases-top

synth-slice-fast: $(FAST_SLICE_NETLIST)
synth-top-fast: $(FAST_TOP_NETLIST)
place-slice-fast: $(FAST_SLICE)/3_place.odb
route-slice-fast: $(FAST_SLICE)/5_3_fill.odb
final-slice-fast: $(FAST_SLICE)/6_final.odb
gds-slice-fast: $(FAST_SLICE)/6_final.gds
abstract-slice-fast: $(FAST_SLICE_VIEWS)
place-top-fast: $(FAST_TOP)/3_place.odb
cts-top-fast: $(FAST_TOP)/4_cts.odb
route-top-fast: $(FAST_TOP)/5_3_fill.odb
final-top-fast: $(FAST_TOP)/6_final.odb
gds-top-fast: $(FAST_TOP)/6_final.gds

# SYNTHESIS
$(FAST_SLICE_NETLIST): tools/synth.tcl $(FAST_SLICE_SDC) $(FAST_SLICE_RTL)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- env $(FAST_GATHER) \
	  $(SYNTH) tools/synth.tcl gcu_slice $@ $(FAST_SLICE_SDC) $(@D)/synthesis -- $(FAST_SLICE_RTL)
$(call stage_settings,$(FAST_SLICE_NETLIST),$(FAST_GATHER))

$(FAST_TOP_NETLIST): tools/synth.tcl $(FAST_TOP_SDC) $(FAST_TOP_RTL) $(FAST_SLICE_VIEW)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- \
	  $(SYNTH) tools/synth.tcl gcu_top $@ $(FAST_TOP_SDC) $(@D)/synthesis $(FAST_SLICE_VIEW) -- $(FAST_TOP_RTL)

$(FAST_SLICE)/synthesis/libraries.txt: $(FAST_SLICE_NETLIST) ;
$(FAST_TOP)/synthesis/libraries.txt: $(FAST_TOP_NETLIST) ;

# SLICE STAGES
$(FAST_SLICE)/2_floorplan.odb: flow/gcu_slice/floorplan.tcl $(SLICE_SETUP) $(FAST_SLICE_NETLIST) $(FAST_SLICE_SDC) \
    flow/outline/gcu_slice.txt
	$(STAMP) --log $(FAST_SLICE)/2_floorplan.log $@ $^ -- env NETLIST=$(FAST_SLICE_NETLIST) $(FAST_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/floorplan.tcl
$(call stage_settings,$(FAST_SLICE)/2_floorplan.odb,NETLIST=$(FAST_SLICE_NETLIST) $(FAST_SLICE_ENV))

$(FAST_SLICE)/3_place.odb: flow/gcu_slice/place.tcl $(SLICE_SETUP) $(FAST_SLICE)/2_floorplan.odb $(FAST_SLICE_SDC)
	$(STAMP) --log $(FAST_SLICE)/3_place.log $@ $^ -- env INPUT_DB=$(FAST_SLICE)/2_floorplan.odb $(FAST_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/place.tcl
$(call stage_settings,$(FAST_SLICE)/3_place.odb,INPUT_DB=$(FAST_SLICE)/2_floorplan.odb $(FAST_SLICE_ENV))

$(FAST_SLICE)/4_cts.odb: flow/gcu_slice/clock.tcl $(SLICE_SETUP) $(FAST_SLICE)/3_place.odb $(FAST_SLICE_SDC)
	$(STAMP) --log $(FAST_SLICE)/4_cts.log $@ $^ -- env INPUT_DB=$(FAST_SLICE)/3_place.odb $(FAST_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/clock.tcl
$(call stage_settings,$(FAST_SLICE)/4_cts.odb,INPUT_DB=$(FAST_SLICE)/3_place.odb $(FAST_SLICE_ENV))

$(FAST_SLICE)/5_3_fill.odb: flow/gcu_slice/route.tcl $(SLICE_SETUP) $(FAST_SLICE)/4_cts.odb $(FAST_SLICE_SDC)
	$(STAMP) --log $(FAST_SLICE)/5_route.log $@ $^ -- env INPUT_DB=$(FAST_SLICE)/4_cts.odb $(FAST_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/route.tcl
$(call stage_settings,$(FAST_SLICE)/5_3_fill.odb,INPUT_DB=$(FAST_SLICE)/4_cts.odb $(FAST_SLICE_ENV))

$(FAST_SLICE)/6_final.odb: flow/gcu_slice/final.tcl $(SLICE_SETUP) $(FAST_SLICE)/5_3_fill.odb $(FAST_SLICE_SDC)
	$(STAMP) --log $(FAST_SLICE)/6_final.log $@ $^ -- env INPUT_DB=$(FAST_SLICE)/5_3_fill.odb $(FAST_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/final.tcl
$(call stage_settings,$(FAST_SLICE)/6_final.odb,INPUT_DB=$(FAST_SLICE)/5_3_fill.odb $(FAST_SLICE_ENV))

$(FAST_SLICE)/%.def $(FAST_SLICE)/%.settings $(FAST_SLICE)/%.v: $(FAST_SLICE)/%.odb ;
$(FAST_SLICE)/6_final.spef: $(FAST_SLICE)/6_final.odb ;

$(FAST_SLICE)/6_final.gds: scripts/merge_gds.py $(FAST_SLICE)/6_final.def $(CELL_LEFS) $(SRAM_LEFS) $(KIT_GDS) $(KIT_LAYERS)
	$(STAMP) --log $(FAST_SLICE)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py --def $(FAST_SLICE)/6_final.def \
	  --top gcu_slice --layer-map $(KIT_LAYERS) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --allow-empty fakeram7_ --pin-datatype 251 --drawn-datatype 0 -o $@

# Each corner's view in a session of its own, from the constraints without set_driving_cell.
$(FAST_SLICE)/abstract.sdc: $(FAST_SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(FAST_SLICE)/gcu_slice_%.lib: flow/gcu_slice/abstract.tcl $(SLICE_SETUP) $(FAST_SLICE)/6_final.odb \
    $(FAST_SLICE)/6_final.spef $(FAST_SLICE)/abstract.sdc
	$(STAMP) --log $(FAST_SLICE)/abstract_$*.log $@ $^ -- env INPUT_DB=$(FAST_SLICE)/6_final.odb \
	  SPEF_FILE=$(FAST_SLICE)/6_final.spef SDC_FILE=$(FAST_SLICE)/abstract.sdc CORNER=$* RESULTS_DIR=$(FAST_SLICE) \
	  $(PNR_RUN) flow/gcu_slice/abstract.tcl
$(foreach corner,slow typical fast,$(call stage_settings,$(FAST_SLICE)/gcu_slice_$(corner).lib, \
  INPUT_DB=$(FAST_SLICE)/6_final.odb SPEF_FILE=$(FAST_SLICE)/6_final.spef SDC_FILE=$(FAST_SLICE)/abstract.sdc CORNER=$(corner) \
  RESULTS_DIR=$(FAST_SLICE)))

$(FAST_SLICE)/gcu_slice.lef: $(FAST_SLICE)/gcu_slice_slow.lib ;

# TOP STAGES
$(FAST_TOP)/2_floorplan.odb: flow/gcu_top/floorplan.tcl $(TOP_SETUP) $(FAST_TOP_NETLIST) $(FAST_TOP_SDC) \
    $(FAST_TOP_SLICE_VIEWS) flow/outline/gcu_top.txt
	@mkdir -p $(@D)
	$(STAMP) --log $(FAST_TOP)/2_floorplan.log $@ $^ -- env NETLIST=$(FAST_TOP_NETLIST) $(FAST_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/floorplan.tcl
$(call stage_settings,$(FAST_TOP)/2_floorplan.odb,NETLIST=$(FAST_TOP_NETLIST) $(FAST_TOP_ENV))

$(FAST_TOP)/3_place.odb: flow/gcu_top/place.tcl $(TOP_SETUP) $(FAST_TOP)/2_floorplan.odb $(FAST_TOP_SDC) \
    $(FAST_TOP_SLICE_VIEWS)
	$(STAMP) --log $(FAST_TOP)/3_place.log $@ $^ -- env INPUT_DB=$(FAST_TOP)/2_floorplan.odb $(FAST_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/place.tcl
$(call stage_settings,$(FAST_TOP)/3_place.odb,INPUT_DB=$(FAST_TOP)/2_floorplan.odb $(FAST_TOP_ENV))

$(FAST_TOP)/4_cts.odb: flow/gcu_top/clock.tcl flow/gcu_top/tree_build.tcl $(TOP_SETUP) $(FAST_TOP)/3_place.odb $(FAST_TOP_SDC) $(FAST_TOP_SLICE_VIEWS)
	$(STAMP) --log $(FAST_TOP)/4_cts.log $@ $^ -- env INPUT_DB=$(FAST_TOP)/3_place.odb $(FAST_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/clock.tcl
$(call stage_settings,$(FAST_TOP)/4_cts.odb,INPUT_DB=$(FAST_TOP)/3_place.odb $(FAST_TOP_ENV))

$(FAST_TOP)/5_3_fill.odb: flow/gcu_top/route.tcl $(TOP_SETUP) $(FAST_TOP)/4_cts.odb $(FAST_TOP_SDC) $(FAST_TOP_SLICE_VIEWS)
	$(STAMP) --log $(FAST_TOP)/5_route.log $@ $^ -- env INPUT_DB=$(FAST_TOP)/4_cts.odb $(FAST_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/route.tcl
$(call stage_settings,$(FAST_TOP)/5_3_fill.odb,INPUT_DB=$(FAST_TOP)/4_cts.odb $(FAST_TOP_ENV))

$(FAST_TOP)/6_final.odb: flow/gcu_top/final.tcl $(TOP_SETUP) $(FAST_TOP)/5_3_fill.odb $(FAST_TOP_SDC) $(FAST_TOP_SLICE_VIEWS)
	$(STAMP) --log $(FAST_TOP)/6_final.log $@ $^ -- env INPUT_DB=$(FAST_TOP)/5_3_fill.odb $(FAST_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/final.tcl
$(call stage_settings,$(FAST_TOP)/6_final.odb,INPUT_DB=$(FAST_TOP)/5_3_fill.odb $(FAST_TOP_ENV))

$(FAST_TOP)/%.def $(FAST_TOP)/%.settings $(FAST_TOP)/%.v: $(FAST_TOP)/%.odb ;
$(FAST_TOP)/6_final.spef: $(FAST_TOP)/6_final.odb ;

$(FAST_TOP)/6_final.gds: scripts/merge_gds.py $(FAST_TOP)/6_final.def $(CELL_LEFS) $(FAST_SLICE)/gcu_slice.lef $(KIT_GDS) \
    $(KIT_LAYERS) $(FAST_SLICE)/6_final.gds
	$(STAMP) --log $(FAST_TOP)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py --def $(FAST_TOP)/6_final.def \
	  --top gcu_top --layer-map $(KIT_LAYERS) $(addprefix --lef ,$(abspath $(CELL_LEFS) $(FAST_SLICE)/gcu_slice.lef)) \
	  $(addprefix --gds ,$(KIT_GDS)) --gds $(FAST_SLICE)/6_final.gds --allow-empty fakeram7_ --pin-datatype 251 \
	  --drawn-datatype 0 -o $@

# OUTLINE
# The placed grade against release 1.1's outline record: die, core, macro places and every pin
# shape. The records are written by scripts/outline_record.py from release 1.1's placed DEFs.
check-outline-fast: $(FAST_SLICE)/3_place.def $(FAST_TOP)/3_place.def scripts/outline_record.py
	$(PYTHON) scripts/outline_record.py $(FAST_SLICE)/3_place.def --compare flow/outline/gcu_slice.txt
	$(PYTHON) scripts/outline_record.py $(FAST_TOP)/3_place.def --compare flow/outline/gcu_top.txt

# Each case edits A0's placed DEF, which has release 1.1's outline, and must fail the comparison on
# the kind named in its first line. The slice's cases run in CI, which places A0's slice only.
outline_cases = $(foreach level,$(1),$(wildcard tests/cases/outline_$(level)_*.def.sed))

check-outline-cases: check-outline-cases-slice check-outline-cases-top
check-outline-cases-slice: build/gcu_slice/3_place.def scripts/outline_record.py
	@$(call outline_case_runs,gcu_slice)
check-outline-cases-top: build/gcu_top/3_place.def scripts/outline_record.py
	@$(call outline_case_runs,gcu_top)

define outline_case_runs
mkdir -p $(FAST)/cases; \
for case in $(call outline_cases,$(1)); do \
  name=$$(basename $$case .def.sed); kind=$$(sed -n '1s/^# fails: //p' $$case); \
  sed -f $$case build/$(1)/3_place.def > $(FAST)/cases/$$name.def; \
  if $(PYTHON) scripts/outline_record.py $(FAST)/cases/$$name.def --compare flow/outline/$(1).txt \
      > $(FAST)/cases/$$name.log; then echo "$$name: the outline check passed a bad input"; exit 1; \
  elif ! grep -q "^FAIL  outline $$kind:" $(FAST)/cases/$$name.log; then \
    echo "$$name: the outline check failed, but not on $$kind"; cat $(FAST)/cases/$$name.log; exit 1; \
  else echo "$$name: fails on $$kind, as it must"; fi; \
done; \
[ -n "$(call outline_cases,$(1))" ] || { echo "no outline cases for $(1)"; exit 1; }
endef

check-floorplan-fast: $(FAST_SLICE)/3_place.def $(FAST_SLICE)/3_place.settings $(FAST_TOP)/3_place.def \
    $(FAST_TOP)/3_place.settings $(FAST_SLICE)/gcu_slice.lef
	$(PYTHON) checks/floorplan_check.py gcu_slice $(FAST_SLICE)/3_place.def $(FAST_SLICE)/3_place.settings \
	  $(CELL_LEFS) $(SRAM_LEFS)
	$(PYTHON) checks/floorplan_check.py gcu_top $(FAST_TOP)/3_place.def $(FAST_TOP)/3_place.settings \
	  $(CELL_LEFS) $(FAST_SLICE)/gcu_slice.lef

# EARLY CHECKS AND CI
early-slice-fast: $(FAST_SLICE)/early.log
early-top-fast: $(FAST_TOP)/early.log
design-fast: $(FAST)/design.log

$(FAST_SLICE)/early.log: $(FAST_SLICE)/3_place.def constraints/gcu_slice_fast.func.sdc constraints/gcu_slice_fast.shift.sdc \
    $(FAST_SLICE_CONFIG)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_slice_fast.toml --early $<

$(FAST_TOP)/early.log: $(FAST_TOP_NETLIST) constraints/gcu_top_fast.func.sdc constraints/gcu_top_fast.shift.sdc \
    $(FAST_TOP_CONFIG) $(FAST_SLICE_VIEWS)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_top_fast.toml --early $<

$(FAST)/design.log: $(FAST_TOP_RTL) $(B0_BENCH_FILES) $(FAST_SLICE_CONFIG) $(FAST_TOP_CONFIG)
	@mkdir -p $(@D)
	@$(STAMP) --log $@ $@ $^ -- sh -c 'signoff run signoff/gcu_slice_fast.toml --only lock,design --out $(FAST)/so_ci_slice \
	  && signoff run signoff/gcu_top_fast.toml --only lock,design --out $(FAST)/so_ci_top'

CI_TARGETS += check-outline-cases-slice early-slice-fast early-top-fast design-fast

# SIGN-OFF
# The grade's own build, then both levels, the slice first, as for A0, and then the project's own
# checks, the outline and the hand-off views. The area report reads A0's layouts, so those are built
# first.
signoff-fast: $(SIGNOFF_BUILD) gds-slice-fast abstract-slice-fast gds-top-fast
	$(SIGNOFF_RUN) signoff/gcu_slice_fast.toml $(SIGNOFF_ARGS)
	$(call signoff_top,signoff/gcu_top_fast.toml $(SIGNOFF_ARGS))
	$(MAKE) checks-fast-all check-floorplan-fast check-outline-fast handoff-fast

# PICTURES
# flow/pictures.mk draws the grade's placed and routed pictures (pictures-fast).
