# Revision B0 layout: each level's ECO stage runs on A0's final database and
# writes its filled database under build/b0/LEVEL/, and the final stage, the
# GDS merge and the slice's views follow as in A0.
B0_SLICE := build/b0/gcu_slice
B0_TOP := build/b0/gcu_top
B0_SLICE_VIEWS := $(B0_SLICE)/gcu_slice.lef $(foreach corner,slow typical fast,$(B0_SLICE)/gcu_slice_$(corner).lib)

.PHONY: eco-slice-b0 gds-slice-b0 abstract-slice-b0 eco-top-b0 gds-top-b0 layout-b0

eco-slice-b0: $(B0_SLICE)/5_3_fill.odb
gds-slice-b0: $(B0_SLICE)/6_final.gds
abstract-slice-b0: $(B0_SLICE_VIEWS)
eco-top-b0: $(B0_TOP)/5_3_fill.odb
gds-top-b0: $(B0_TOP)/6_final.gds
layout-b0: gds-slice-b0 abstract-slice-b0 gds-top-b0

# SLICE
$(B0_SLICE)/5_3_fill.odb: flow/gcu_slice/eco.tcl flow/common/eco.tcl $(SLICE_SETUP) $(SLICE)/6_final.odb $(SLICE_SDC)
	@mkdir -p $(@D)
	$(STAMP) --log $(B0_SLICE)/5_eco.log $@ $^ -- env INPUT_DB=$(SLICE)/6_final.odb SDC_FILE=$(SLICE_SDC) \
	  RESULTS_DIR=$(B0_SLICE) $(PNR_RUN) flow/gcu_slice/eco.tcl
$(call stage_settings,$(B0_SLICE)/5_3_fill.odb,INPUT_DB=$(SLICE)/6_final.odb SDC_FILE=$(SLICE_SDC) RESULTS_DIR=$(B0_SLICE))

$(B0_SLICE)/6_final.odb: flow/gcu_slice/final.tcl $(SLICE_SETUP) $(B0_SLICE)/5_3_fill.odb $(SLICE_SDC)
	$(STAMP) --log $(B0_SLICE)/6_final.log $@ $^ -- env INPUT_DB=$(B0_SLICE)/5_3_fill.odb SDC_FILE=$(SLICE_SDC) \
	  RESULTS_DIR=$(B0_SLICE) $(PNR_RUN) flow/gcu_slice/final.tcl
$(call stage_settings,$(B0_SLICE)/6_final.odb,INPUT_DB=$(B0_SLICE)/5_3_fill.odb SDC_FILE=$(SLICE_SDC) \
  RESULTS_DIR=$(B0_SLICE))

$(B0_SLICE)/%.def $(B0_SLICE)/%.settings: $(B0_SLICE)/%.odb ;
$(B0_SLICE)/6_final.v $(B0_SLICE)/6_final.spef: $(B0_SLICE)/6_final.odb ;

$(B0_SLICE)/6_final.gds: scripts/merge_gds.py $(B0_SLICE)/6_final.def $(CELL_LEFS) $(SRAM_LEFS) $(KIT_GDS) $(KIT_LAYERS)
	$(STAMP) --log $(B0_SLICE)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py --def $(B0_SLICE)/6_final.def \
	  --top gcu_slice --layer-map $(KIT_LAYERS) $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --allow-empty fakeram7_ --pin-datatype 251 --drawn-datatype 0 -o $@

$(B0_SLICE)/abstract.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(B0_SLICE)/gcu_slice_%.lib: flow/gcu_slice/abstract.tcl $(SLICE_SETUP) $(B0_SLICE)/6_final.odb $(B0_SLICE)/6_final.spef \
    $(B0_SLICE)/abstract.sdc
	$(STAMP) --log $(B0_SLICE)/abstract_$*.log $@ $^ -- env INPUT_DB=$(B0_SLICE)/6_final.odb \
	  SPEF_FILE=$(B0_SLICE)/6_final.spef SDC_FILE=$(B0_SLICE)/abstract.sdc CORNER=$* RESULTS_DIR=$(B0_SLICE) \
	  $(PNR_RUN) flow/gcu_slice/abstract.tcl
$(foreach corner,slow typical fast,$(call stage_settings,$(B0_SLICE)/gcu_slice_$(corner).lib, \
  INPUT_DB=$(B0_SLICE)/6_final.odb SPEF_FILE=$(B0_SLICE)/6_final.spef SDC_FILE=$(B0_SLICE)/abstract.sdc CORNER=$(corner) \
  RESULTS_DIR=$(B0_SLICE)))

$(B0_SLICE)/gcu_slice.lef: $(B0_SLICE)/gcu_slice_slow.lib ;

# TOP
# The top's ECO and final stage time the slices by B0's views.
B0_TOP_ENV := SLICE_LEF=$(B0_SLICE)/gcu_slice.lef SLICE_LIB_SLOW=$(B0_SLICE)/gcu_slice_slow.lib \
  SLICE_LIB_FAST=$(B0_SLICE)/gcu_slice_fast.lib SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(B0_TOP)

$(B0_TOP)/5_3_fill.odb: flow/gcu_top/eco.tcl flow/common/eco.tcl $(TOP_SETUP) $(TOP)/6_final.odb $(TOP_SDC) $(B0_SLICE_VIEWS)
	@mkdir -p $(@D)
	$(STAMP) --log $(B0_TOP)/5_eco.log $@ $^ -- env INPUT_DB=$(TOP)/6_final.odb $(B0_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/eco.tcl
$(call stage_settings,$(B0_TOP)/5_3_fill.odb,INPUT_DB=$(TOP)/6_final.odb $(B0_TOP_ENV))

$(B0_TOP)/6_final.odb: flow/gcu_top/final.tcl $(TOP_SETUP) $(B0_TOP)/5_3_fill.odb $(TOP_SDC) $(B0_SLICE_VIEWS)
	$(STAMP) --log $(B0_TOP)/6_final.log $@ $^ -- env INPUT_DB=$(B0_TOP)/5_3_fill.odb $(B0_TOP_ENV) \
	  $(PNR_RUN) flow/gcu_top/final.tcl
$(call stage_settings,$(B0_TOP)/6_final.odb,INPUT_DB=$(B0_TOP)/5_3_fill.odb $(B0_TOP_ENV))

$(B0_TOP)/%.def $(B0_TOP)/%.settings: $(B0_TOP)/%.odb ;
$(B0_TOP)/6_final.v $(B0_TOP)/6_final.spef: $(B0_TOP)/6_final.odb ;

$(B0_TOP)/6_final.gds: scripts/merge_gds.py $(B0_TOP)/6_final.def $(CELL_LEFS) $(B0_SLICE)/gcu_slice.lef $(KIT_GDS) \
    $(KIT_LAYERS) $(B0_SLICE)/6_final.gds
	$(STAMP) --log $(B0_TOP)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py --def $(B0_TOP)/6_final.def \
	  --top gcu_top --layer-map $(KIT_LAYERS) $(addprefix --lef ,$(abspath $(CELL_LEFS) $(B0_SLICE)/gcu_slice.lef)) \
	  $(addprefix --gds ,$(KIT_GDS)) --gds $(B0_SLICE)/6_final.gds --allow-empty fakeram7_ --pin-datatype 251 \
	  --drawn-datatype 0 -o $@
