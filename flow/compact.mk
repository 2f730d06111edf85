# COMPACT DERIVATIVE
# The cost-down derivative is revision B0's RTL built natively at 943 ps under build/compact/, by
# the same stage scripts as A0, in a smaller outline that its floorplans derive. Only the settings
# below differ from A0's:
# - CORE_UTILIZATION: the slice's core is sized for 68% in place of 52%, which gives the 1:2 die
#   of 146.88 x 73.44 um (*Aster-GCU design plan*, "The compact derivative");
# - WEST_ROWS: the rows west of the pending SRAM narrow from 17.28 to 16.2 um, the least that
#   keeps a tapped row, since the macro row is about 1 um wider than the smaller core;
# - GATHER_ENDS, GATHER_ENDPOINTS, GATHER_MARGIN, GATHER_RESERVE: the gather loop ends at every
#   register of the gather and the bank pins, as in the grade, since B0's terms are inside it, and
#   keeps 150 ps for the derivative's own later metal changes;
# - ROUTE_M5_ADJUSTMENT: the slice's global route keeps 5% of M5 back, not 15%, since the pending
#   SRAM's data wires left a few gcell edges beside its pin edge one track over, and no cell pin
#   lies on M5;
# - the top's spine is estimated again from the compact slice's abstract and the top's netlist;
# - PLACE_DENSITY: the top's placement density falls from 0.6 to 0.45, since the record queues
#   packed to 0.6 in the east half of the shorter spine and the global route overflowed there;
# - SPINE_CENTRE_DENSITY: during global placement the top's cells are held to 30% over the middle
#   third of the spine's height east of the die's middle, where the record lanes run;
# - PIN_EDGE_HEIGHT, PIN_EDGE_DENSITY: during global placement the top's cells are also held to 40%
#   within 6 um of both pin edges of the spine, since the band pushed the record queues against
#   the south slices' pins and the first global route overflowed there (*Closure of the compact
#   derivative*);
# - STREAM_LEAD, STREAM_LEAD_READING: the tree stage bounds the vertex input registers' lead over
#   the mean clock arrival at 40 ps against the port skew limit of 47.15 ps, read on a trial global
#   route against every register of core_clk, as sign-off reads it (*Closure of the compact
#   derivative*).
COMPACT := build/compact
COMPACT_SLICE := $(COMPACT)/gcu_slice
COMPACT_TOP := $(COMPACT)/gcu_top
COMPACT_SLICE_SDC := constraints/gcu_slice_compact.func.sdc
COMPACT_TOP_SDC := constraints/gcu_top_compact.func.sdc
COMPACT_SLICE_RTL := $(call json_list,designs/gcu_slice_compact.json,d["files"])
COMPACT_TOP_RTL := $(call json_list,designs/gcu_top_compact.json,d["files"])
COMPACT_SLICE_NETLIST := $(COMPACT_SLICE)/synth.v
COMPACT_TOP_NETLIST := $(COMPACT_TOP)/synth.v
COMPACT_SLICE_VIEW := $(COMPACT_SLICE)/gcu_slice_slow.lib
COMPACT_SLICE_VIEWS := $(COMPACT_SLICE)/gcu_slice.lef $(foreach corner,slow typical fast,$(COMPACT_SLICE)/gcu_slice_$(corner).lib)
COMPACT_SLICE_CONFIG := signoff/gcu_slice_compact.toml signoff/gcu_slice_compact.limits.toml \
  designs/gcu_slice_compact.json signoff/pending
COMPACT_TOP_CONFIG := signoff/gcu_top_compact.toml signoff/gcu_top_compact.limits.toml designs/gcu_top_compact.json \
  signoff/pending

COMPACT_GATHER := GATHER_ENDS=registers GATHER_SYNTH_ENDPOINTS=160 GATHER_ENDPOINTS=159 GATHER_MARGIN=150 \
  GATHER_RESERVE=150
COMPACT_SLICE_ENV := $(COMPACT_GATHER) CORE_UTILIZATION=0.68 WEST_ROWS=16.2 ROUTE_M5_ADJUSTMENT=0.05 \
  SDC_FILE=$(COMPACT_SLICE_SDC) RESULTS_DIR=$(COMPACT_SLICE)
COMPACT_TOP_ENV := PLACE_DENSITY=0.45 SPINE_CENTRE_DENSITY=30 PIN_EDGE_HEIGHT=6 PIN_EDGE_DENSITY=40 STREAM_LEAD=40 STREAM_LEAD_READING=signoff SLICE_LEF=$(COMPACT_SLICE)/gcu_slice.lef SLICE_LIB_SLOW=$(COMPACT_SLICE)/gcu_slice_slow.lib \
  SLICE_LIB_FAST=$(COMPACT_SLICE)/gcu_slice_fast.lib SDC_FILE=$(COMPACT_TOP_SDC) RESULTS_DIR=$(COMPACT_TOP)
COMPACT_TOP_SLICE_VIEWS := $(COMPACT_SLICE)/gcu_slice.lef $(COMPACT_SLICE)/gcu_slice_slow.lib \
  $(COMPACT_SLICE)/gcu_slice_fast.lib

.PHONY: synth-slice-compact synth-top-compact floorplan-slice-compact place-slice-compact route-slice-compact \
  final-slice-compact gds-slice-compact abstract-slice-compact spine-top-compact floorplan-top-compact \
  place-top-compact cts-top-compact route-top-compact final-top-compact gds-top-compact signoff-compact \
  early-slice-compact early-top-compact design-compact check-floorplan-compact

synth-slice-compact: $(COMPACT_SLICE_NETLIST)
synth-top-compact: $(COMPACT_TOP_NETLIST)
floorplan-slice-compact: $(COMPACT_SLICE)/2_floorplan.odb
place-slice-compact: $(COMPACT_SLICE)/3_place.odb
route-slice-compact: $(COMPACT_SLICE)/5_3_fill.odb
final-slice-compact: $(COMPACT_SLICE)/6_final.odb
gds-slice-compact: $(COMPACT_SLICE)/6_final.gds
abstract-slice-compact: $(COMPACT_SLICE_VIEWS)
spine-top-compact: $(COMPACT_TOP)/spine.tcl
floorplan-top-compact: $(COMPACT_TOP)/2_floorplan.odb
place-top-compact: $(COMPACT_TOP)/3_place.odb
cts-top-compact: $(COMPACT_TOP)/4_cts.odb
route-top-compact: $(COMPACT_TOP)/5_3_fill.odb
final-top-compact: $(COMPACT_TOP)/6_final.odb
gds-top-compact: $(COMPACT_TOP)/6_final.gds

# SYNTHESIS
$(COMPACT_SLICE_NETLIST): tools/synth.tcl $(COMPACT_SLICE_SDC) $(COMPACT_SLICE_RTL)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- env $(COMPACT_GATHER) \
	  $(SYNTH) tools/synth.tcl gcu_slice $@ $(COMPACT_SLICE_SDC) $(@D)/synthesis -- $(COMPACT_SLICE_RTL)
$(call stage_settings,$(COMPACT_SLICE_NETLIST),$(COMPACT_GATHER))

$(COMPACT_TOP_NETLIST): tools/synth.tcl $(COMPACT_TOP_SDC) $(COMPACT_TOP_RTL) $(COMPACT_SLICE_VIEW)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- \
	  $(SYNTH) tools/synth.tcl gcu_top $@ $(COMPACT_TOP_SDC) $(@D)/synthesis $(COMPACT_SLICE_VIEW) -- $(COMPACT_TOP_RTL)

$(COMPACT_SLICE)/synthesis/libraries.txt: $(COMPACT_SLICE_NETLIST) ;
$(COMPACT_TOP)/synthesis/libraries.txt: $(COMPACT_TOP_NETLIST) ;

# SLICE STAGES
$(COMPACT_SLICE)/2_floorplan.odb: flow/gcu_slice/floorplan.tcl $(SLICE_SETUP) $(COMPACT_SLICE_NETLIST) $(COMPACT_SLICE_SDC)
	$(STAMP) --log $(COMPACT_SLICE)/2_floorplan.log $@ $^ -- env NETLIST=$(COMPACT_SLICE_NETLIST) $(COMPACT_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/floorplan.tcl
$(call stage_settings,$(COMPACT_SLICE)/2_floorplan.odb,NETLIST=$(COMPACT_SLICE_NETLIST) $(COMPACT_SLICE_ENV))

$(COMPACT_SLICE)/3_place.odb: flow/gcu_slice/place.tcl $(SLICE_SETUP) $(COMPACT_SLICE)/2_floorplan.odb $(COMPACT_SLICE_SDC)
	$(STAMP) --log $(COMPACT_SLICE)/3_place.log $@ $^ -- env INPUT_DB=$(COMPACT_SLICE)/2_floorplan.odb \
	  $(COMPACT_SLICE_ENV) $(PNR_RUN) flow/gcu_slice/place.tcl
$(call stage_settings,$(COMPACT_SLICE)/3_place.odb,INPUT_DB=$(COMPACT_SLICE)/2_floorplan.odb $(COMPACT_SLICE_ENV))

$(COMPACT_SLICE)/4_cts.odb: flow/gcu_slice/clock.tcl $(SLICE_SETUP) $(COMPACT_SLICE)/3_place.odb $(COMPACT_SLICE_SDC)
	$(STAMP) --log $(COMPACT_SLICE)/4_cts.log $@ $^ -- env INPUT_DB=$(COMPACT_SLICE)/3_place.odb $(COMPACT_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/clock.tcl
$(call stage_settings,$(COMPACT_SLICE)/4_cts.odb,INPUT_DB=$(COMPACT_SLICE)/3_place.odb $(COMPACT_SLICE_ENV))

$(COMPACT_SLICE)/5_3_fill.odb: flow/gcu_slice/route.tcl $(SLICE_SETUP) $(COMPACT_SLICE)/4_cts.odb $(COMPACT_SLICE_SDC)
	$(STAMP) --log $(COMPACT_SLICE)/5_route.log $@ $^ -- env INPUT_DB=$(COMPACT_SLICE)/4_cts.odb $(COMPACT_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/route.tcl
$(call stage_settings,$(COMPACT_SLICE)/5_3_fill.odb,INPUT_DB=$(COMPACT_SLICE)/4_cts.odb $(COMPACT_SLICE_ENV))

$(COMPACT_SLICE)/6_final.odb: flow/gcu_slice/final.tcl $(SLICE_SETUP) $(COMPACT_SLICE)/5_3_fill.odb $(COMPACT_SLICE_SDC)
	$(STAMP) --log $(COMPACT_SLICE)/6_final.log $@ $^ -- env INPUT_DB=$(COMPACT_SLICE)/5_3_fill.odb $(COMPACT_SLICE_ENV) \
	  $(PNR_RUN) flow/gcu_slice/final.tcl
$(call stage_settings,$(COMPACT_SLICE)/6_final.odb,INPUT_DB=$(COMPACT_SLICE)/5_3_fill.odb $(COMPACT_SLICE_ENV))

$(COMPACT_SLICE)/%.def $(COMPACT_SLICE)/%.settings $(COMPACT_SLICE)/%.v: $(COMPACT_SLICE)/%.odb ;
$(COMPACT_SLICE)/6_final.spef: $(COMPACT_SLICE)/6_final.odb ;

$(COMPACT_SLICE)/6_final.gds: scripts/merge_gds.py $(COMPACT_SLICE)/6_final.def $(CELL_LEFS) $(SRAM_LEFS) $(KIT_GDS) \
    $(KIT_LAYERS)
	$(STAMP) --log $(COMPACT_SLICE)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(COMPACT_SLICE)/6_final.def --top gcu_slice --layer-map $(KIT_LAYERS) \
	  $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty fakeram7_ \
	  --pin-datatype 251 --drawn-datatype 0 -o $@

# Each corner's view in a session of its own, from the constraints without set_driving_cell.
$(COMPACT_SLICE)/abstract.sdc: $(COMPACT_SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(COMPACT_SLICE)/gcu_slice_%.lib: flow/gcu_slice/abstract.tcl $(SLICE_SETUP) $(COMPACT_SLICE)/6_final.odb \
    $(COMPACT_SLICE)/6_final.spef $(COMPACT_SLICE)/abstract.sdc
	$(STAMP) --log $(COMPACT_SLICE)/abstract_$*.log $@ $^ -- env INPUT_DB=$(COMPACT_SLICE)/6_final.odb \
	  SPEF_FILE=$(COMPACT_SLICE)/6_final.spef SDC_FILE=$(COMPACT_SLICE)/abstract.sdc CORNER=$* \
	  RESULTS_DIR=$(COMPACT_SLICE) $(PNR_RUN) flow/gcu_slice/abstract.tcl
$(foreach corner,slow typical fast,$(call stage_settings,$(COMPACT_SLICE)/gcu_slice_$(corner).lib, \
  INPUT_DB=$(COMPACT_SLICE)/6_final.odb SPEF_FILE=$(COMPACT_SLICE)/6_final.spef \
  SDC_FILE=$(COMPACT_SLICE)/abstract.sdc CORNER=$(corner) RESULTS_DIR=$(COMPACT_SLICE)))

$(COMPACT_SLICE)/gcu_slice.lef: $(COMPACT_SLICE)/gcu_slice_slow.lib ;

# SPINE
# The estimate reads the compact slice's abstract and the top's own netlist, so the spine is
# derived again rather than taken from release 1.1.
$(COMPACT_TOP)/spine.tcl: flow/gcu_top/spine_estimate.py $(COMPACT_SLICE)/gcu_slice.lef $(COMPACT_TOP_NETLIST) $(CELL_LEFS)
	@mkdir -p $(@D)
	$(STAMP) --log $(COMPACT_TOP)/spine.log $@ $^ -- $(PYTHON) flow/gcu_top/spine_estimate.py \
	  --slice-lef $(COMPACT_SLICE)/gcu_slice.lef --netlist $(COMPACT_TOP_NETLIST) \
	  $(addprefix --cell-lef ,$(CELL_LEFS)) --tcl $@

# TOP STAGES
$(COMPACT_TOP)/2_floorplan.odb: flow/gcu_top/floorplan.tcl $(TOP_SETUP) $(COMPACT_TOP_NETLIST) $(COMPACT_TOP_SDC) \
    $(COMPACT_TOP_SLICE_VIEWS) $(COMPACT_TOP)/spine.tcl
	$(STAMP) --log $(COMPACT_TOP)/2_floorplan.log $@ $^ -- env NETLIST=$(COMPACT_TOP_NETLIST) \
	  SPINE_TCL=$(COMPACT_TOP)/spine.tcl $(COMPACT_TOP_ENV) $(PNR_RUN) flow/gcu_top/floorplan.tcl
$(call stage_settings,$(COMPACT_TOP)/2_floorplan.odb,NETLIST=$(COMPACT_TOP_NETLIST) SPINE_TCL=$(COMPACT_TOP)/spine.tcl \
  $(COMPACT_TOP_ENV))

$(COMPACT_TOP)/3_place.odb: flow/gcu_top/place.tcl $(TOP_SETUP) $(COMPACT_TOP)/2_floorplan.odb $(COMPACT_TOP_SDC) \
    $(COMPACT_TOP_SLICE_VIEWS)
	$(STAMP) --log $(COMPACT_TOP)/3_place.log $@ $^ -- env INPUT_DB=$(COMPACT_TOP)/2_floorplan.odb $(COMPACT_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/place.tcl
$(call stage_settings,$(COMPACT_TOP)/3_place.odb,INPUT_DB=$(COMPACT_TOP)/2_floorplan.odb $(COMPACT_TOP_ENV))

$(COMPACT_TOP)/4_cts.odb: flow/gcu_top/clock.tcl flow/gcu_top/tree_build.tcl $(TOP_SETUP) $(COMPACT_TOP)/3_place.odb $(COMPACT_TOP_SDC) \
    $(COMPACT_TOP_SLICE_VIEWS)
	$(STAMP) --log $(COMPACT_TOP)/4_cts.log $@ $^ -- env INPUT_DB=$(COMPACT_TOP)/3_place.odb $(COMPACT_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/clock.tcl
$(call stage_settings,$(COMPACT_TOP)/4_cts.odb,INPUT_DB=$(COMPACT_TOP)/3_place.odb $(COMPACT_TOP_ENV))

$(COMPACT_TOP)/5_3_fill.odb: flow/gcu_top/route.tcl $(TOP_SETUP) $(COMPACT_TOP)/4_cts.odb $(COMPACT_TOP_SDC) \
    $(COMPACT_TOP_SLICE_VIEWS)
	$(STAMP) --log $(COMPACT_TOP)/5_route.log $@ $^ -- env INPUT_DB=$(COMPACT_TOP)/4_cts.odb $(COMPACT_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/route.tcl
$(call stage_settings,$(COMPACT_TOP)/5_3_fill.odb,INPUT_DB=$(COMPACT_TOP)/4_cts.odb $(COMPACT_TOP_ENV))

$(COMPACT_TOP)/6_final.odb: flow/gcu_top/final.tcl $(TOP_SETUP) $(COMPACT_TOP)/5_3_fill.odb $(COMPACT_TOP_SDC) \
    $(COMPACT_TOP_SLICE_VIEWS)
	$(STAMP) --log $(COMPACT_TOP)/6_final.log $@ $^ -- env INPUT_DB=$(COMPACT_TOP)/5_3_fill.odb $(COMPACT_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/final.tcl
$(call stage_settings,$(COMPACT_TOP)/6_final.odb,INPUT_DB=$(COMPACT_TOP)/5_3_fill.odb $(COMPACT_TOP_ENV))

$(COMPACT_TOP)/%.def $(COMPACT_TOP)/%.settings $(COMPACT_TOP)/%.v: $(COMPACT_TOP)/%.odb ;
$(COMPACT_TOP)/6_final.spef: $(COMPACT_TOP)/6_final.odb ;

$(COMPACT_TOP)/6_final.gds: scripts/merge_gds.py $(COMPACT_TOP)/6_final.def $(CELL_LEFS) $(COMPACT_SLICE)/gcu_slice.lef \
    $(KIT_GDS) $(KIT_LAYERS) $(COMPACT_SLICE)/6_final.gds
	$(STAMP) --log $(COMPACT_TOP)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py \
	  --def $(COMPACT_TOP)/6_final.def --top gcu_top --layer-map $(KIT_LAYERS) \
	  $(addprefix --lef ,$(abspath $(CELL_LEFS) $(COMPACT_SLICE)/gcu_slice.lef)) $(addprefix --gds ,$(KIT_GDS)) \
	  --gds $(COMPACT_SLICE)/6_final.gds --allow-empty fakeram7_ --pin-datatype 251 --drawn-datatype 0 -o $@

# FLOORPLAN
# Both compact levels are held to their own outline: die area, utilization, the rows east of the
# banks, every slice pin on M5 at three tracks or more, and the top's channels and pin edges.
check-floorplan-compact: $(COMPACT_SLICE)/3_place.def $(COMPACT_SLICE)/3_place.settings $(COMPACT_TOP)/3_place.def \
    $(COMPACT_TOP)/3_place.settings $(COMPACT_SLICE)/gcu_slice.lef
	$(PYTHON) checks/floorplan_check.py gcu_slice_compact $(COMPACT_SLICE)/3_place.def $(COMPACT_SLICE)/3_place.settings \
	  $(CELL_LEFS) $(SRAM_LEFS)
	$(PYTHON) checks/floorplan_check.py gcu_top_compact $(COMPACT_TOP)/3_place.def $(COMPACT_TOP)/3_place.settings \
	  $(CELL_LEFS) $(COMPACT_SLICE)/gcu_slice.lef

# Each case edits a compact level's placed DEF and must fail the check on the rule named in its
# first line. CI places the compact slice and, from its routed views, the compact top.
.PHONY: check-floorplan-cases-compact check-floorplan-cases-compact-slice check-floorplan-cases-compact-top
check-floorplan-cases-compact: check-floorplan-cases-compact-slice check-floorplan-cases-compact-top

check-floorplan-cases-compact-slice: $(COMPACT_SLICE)/3_place.def $(COMPACT_SLICE)/3_place.settings
	@$(call compact_floorplan_cases,slice,$(COMPACT_SLICE),$(SRAM_LEFS))

check-floorplan-cases-compact-top: $(COMPACT_TOP)/3_place.def $(COMPACT_TOP)/3_place.settings \
    $(COMPACT_SLICE)/gcu_slice.lef
	@$(call compact_floorplan_cases,top,$(COMPACT_TOP),$(COMPACT_SLICE)/gcu_slice.lef)

# $(1) level, $(2) its folder, $(3) the LEFs of its blocks
define compact_floorplan_cases
mkdir -p $(COMPACT)/cases; cases=$$(ls tests/cases/compact_floorplan_$(1)_*.def.sed 2>/dev/null); \
[ -n "$$cases" ] || { echo "no floorplan cases for the compact $(1)"; exit 1; }; \
for case in $$cases; do \
  name=$$(basename $$case .def.sed); rule=$$(sed -n '1s/^# fails: //p' $$case); \
  sed -f $$case $(2)/3_place.def > $(COMPACT)/cases/$$name.def; \
  if cmp -s $(2)/3_place.def $(COMPACT)/cases/$$name.def; then echo "$$name: the case edits nothing"; exit 1; fi; \
  if $(PYTHON) checks/floorplan_check.py gcu_$(1)_compact $(COMPACT)/cases/$$name.def $(2)/3_place.settings \
      $(CELL_LEFS) $(3) > $(COMPACT)/cases/$$name.log; then \
    echo "$$name: the check passed a bad input"; exit 1; \
  elif ! grep -q "^FAIL  $$rule:" $(COMPACT)/cases/$$name.log; then \
    echo "$$name: the check failed, but not on $$rule"; cat $(COMPACT)/cases/$$name.log; exit 1; \
  else echo "$$name: fails on $$rule, as it must"; fi; \
done
endef

# ROUTED CHECKS
# Every spare is kept for the derivative's own later metal changes, so all of them count. The
# area is the routed one against release 1.1's A0, and the slice's growth is bounded at the
# upper end of its utilization target.
COMPACT_ROUTED_SLICE ?= $(COMPACT_SLICE)
COMPACT_ROUTED_TOP ?= $(COMPACT_TOP)
.PHONY: check-vt-routed-compact check-spares-routed-compact report-hold-cells-compact report-area-compact \
  checks-compact-all

check-vt-routed-compact: $(COMPACT_ROUTED_SLICE)/6_final.v $(COMPACT_ROUTED_TOP)/6_final.v scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(COMPACT_ROUTED_SLICE)/6_final.v --name slice_compact
	$(PYTHON) scripts/vt_share.py $(COMPACT_ROUTED_TOP)/6_final.v --name top_compact
	$(PYTHON) scripts/vt_share.py $(COMPACT_ROUTED_TOP)/6_final.v $(COMPACT_ROUTED_SLICE)/6_final.v --top gcu_top \
	  --name block_compact

check-spares-routed-compact: $(COMPACT_ROUTED_SLICE)/6_final.def $(COMPACT_ROUTED_SLICE)/6_final.settings \
    $(COMPACT_ROUTED_TOP)/6_final.def $(COMPACT_ROUTED_TOP)/6_final.settings $(COMPACT_ROUTED_SLICE)/gcu_slice.lef
	$(PYTHON) checks/floorplan_check.py --spares-only gcu_slice $(COMPACT_ROUTED_SLICE)/6_final.def \
	  $(COMPACT_ROUTED_SLICE)/6_final.settings $(CELL_LEFS) $(SRAM_LEFS)
	$(PYTHON) checks/floorplan_check.py --spares-only gcu_top $(COMPACT_ROUTED_TOP)/6_final.def \
	  $(COMPACT_ROUTED_TOP)/6_final.settings $(CELL_LEFS) $(COMPACT_ROUTED_SLICE)/gcu_slice.lef

report-hold-cells-compact: $(COMPACT_ROUTED_TOP)/6_final.def scripts/hold_cells.py
	@mkdir -p $(COMPACT_CHECKS)
	$(PYTHON) scripts/hold_cells.py $< > $(COMPACT_CHECKS)/hold_cells.txt.run
	@mv $(COMPACT_CHECKS)/hold_cells.txt.run $(COMPACT_CHECKS)/hold_cells.txt
	@cat $(COMPACT_CHECKS)/hold_cells.txt

report-area-compact: $(COMPACT_ROUTED_SLICE)/6_final.def $(COMPACT_ROUTED_TOP)/6_final.def \
    $(COMPACT_ROUTED_SLICE)/gcu_slice.lef scripts/area_growth.py
	$(PYTHON) scripts/area_growth.py gcu_slice $(AREA_REFERENCE)/gcu_slice/6_final.def \
	  $(COMPACT_ROUTED_SLICE)/6_final.def $(CELL_LEFS) $(SRAM_LEFS) --utilization 0.73
	$(PYTHON) scripts/area_growth.py gcu_top $(AREA_REFERENCE)/gcu_top/6_final.def $(COMPACT_ROUTED_TOP)/6_final.def \
	  $(CELL_LEFS) $(COMPACT_ROUTED_SLICE)/gcu_slice.lef

# After both sign-off runs: flat timing reads them, and every other check the routed levels and
# synthesis.
checks-compact-all: report-area-compact check-vt-routed-compact check-spares-routed-compact report-hold-cells-compact \
  check-clock-latency-compact check-flat-timing-compact eq-slice-compact eq-top-compact checks-compact \
  check-idle-power-compact check-overflow-compact

# EQUIVALENCE
$(eval $(compact_eq_jobs))

# EARLY CHECKS AND CI
early-slice-compact: $(COMPACT_SLICE)/early.log
early-top-compact: $(COMPACT_TOP)/early.log
design-compact: $(COMPACT)/design.log

$(COMPACT_SLICE)/early.log: $(COMPACT_SLICE)/3_place.def constraints/gcu_slice_compact.func.sdc \
    constraints/gcu_slice_compact.shift.sdc $(COMPACT_SLICE_CONFIG)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_slice_compact.toml --early $<

$(COMPACT_TOP)/early.log: $(COMPACT_TOP)/3_place.def constraints/gcu_top_compact.func.sdc \
    constraints/gcu_top_compact.shift.sdc $(COMPACT_TOP_CONFIG) $(COMPACT_SLICE_VIEWS)
	@$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_top_compact.toml --early $<

$(COMPACT)/design.log: $(COMPACT_TOP_RTL) $(B0_BENCH_FILES) $(COMPACT_SLICE_CONFIG) $(COMPACT_TOP_CONFIG)
	@mkdir -p $(@D)
	@$(STAMP) --log $@ $@ $^ -- sh -c 'signoff run signoff/gcu_slice_compact.toml --only lock,design \
	  --out $(COMPACT)/so_ci_slice && signoff run signoff/gcu_top_compact.toml --only lock,design --out $(COMPACT)/so_ci_top'

CI_TARGETS += design-compact early-slice-compact early-top-compact check-floorplan-cases-compact check-pins-compact

# SIGN-OFF
# The derivative's own build, then both levels, the slice first, and then the project's own checks,
# the floorplans, the abstract's pins against A0's and the hand-off views. The area report and the
# pin comparison read A0's layouts, so those are built first.
signoff-compact: $(SIGNOFF_BUILD) gds-slice-compact abstract-slice-compact gds-top-compact
	$(SIGNOFF_RUN) signoff/gcu_slice_compact.toml $(SIGNOFF_ARGS)
	$(call signoff_top,signoff/gcu_top_compact.toml $(SIGNOFF_ARGS))
	$(MAKE) checks-compact-all check-floorplan-compact check-pins-compact handoff-compact

# SLICE ABSTRACT PINS
# The compact slice keeps A0's pins, layers and edges in its own outline.
$(eval $(call pins_rule,compact,--ignore-positions))
