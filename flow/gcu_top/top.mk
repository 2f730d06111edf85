# Layout stages of the top, run by the router of tools/pnr.mk like the
# slice's. The slices are placed from the abstract and timed by the views
# that the slice's own flow writes.
TOP := build/gcu_top
TOP_SDC := constraints/gcu_top.func.sdc
TOP_SETUP := flow/gcu_top/setup.tcl $(FLOW_LIBRARY)
TOP_SLICE_VIEWS := $(SLICE)/gcu_slice.lef $(SLICE)/gcu_slice_slow.lib $(SLICE)/gcu_slice_fast.lib
TOP_ENV := SLICE_LEF=$(SLICE)/gcu_slice.lef SLICE_LIB_SLOW=$(SLICE)/gcu_slice_slow.lib \
  SLICE_LIB_FAST=$(SLICE)/gcu_slice_fast.lib SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP)

.PHONY: spine-top floorplan-top place-top pictures-top

spine-top: $(TOP)/spine.tcl
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
pictures-top: runs/gcu_top_place.png

# SPINE
# The spine's height is estimated from the netlist and the slice's outline
# before the first placement, and the floorplan reads it from spine.tcl.
$(TOP)/spine.tcl: flow/gcu_top/spine_estimate.py $(SLICE)/gcu_slice.lef $(TOP_NETLIST) $(CELL_LEFS)
	@mkdir -p $(@D)
	$(STAMP) --log $(TOP)/spine.log $@ $^ -- $(PYTHON) flow/gcu_top/spine_estimate.py \
	  --slice-lef $(SLICE)/gcu_slice.lef --netlist $(TOP_NETLIST) $(addprefix --cell-lef ,$(CELL_LEFS)) --tcl $@

# STAGES
$(TOP)/2_floorplan.odb: flow/gcu_top/floorplan.tcl $(TOP_SETUP) $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_VIEWS) $(TOP)/spine.tcl
	$(STAMP) --log $(TOP)/2_floorplan.log $@ $^ -- env NETLIST=$(TOP_NETLIST) SPINE_TCL=$(TOP)/spine.tcl \
	  $(TOP_ENV) $(PNR_RUN) flow/gcu_top/floorplan.tcl

$(TOP)/3_place.odb: flow/gcu_top/place.tcl $(TOP_SETUP) $(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SLICE_VIEWS)
	$(STAMP) --log $(TOP)/3_place.log $@ $^ -- env INPUT_DB=$(TOP)/2_floorplan.odb \
	  $(TOP_ENV) $(PNR_RUN) flow/gcu_top/place.tcl

$(TOP)/%.def $(TOP)/%.settings: $(TOP)/%.odb ;

# PICTURES
runs/gcu_top_place.png: $(TOP)/3_place.def flow/gcu_top/picture.tcl $(SLICE)/gcu_slice.lef
	env QT_QPA_PLATFORM=offscreen SLICE_LEF=$(SLICE)/gcu_slice.lef DEF_FILE=$< PNG_FILE=$@ \
	  $(OPENROAD) -no_init -threads 4 -exit flow/gcu_top/picture.tcl
