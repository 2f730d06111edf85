# Layout stages of the top, run by the router of tools/pnr.mk like the
# slice's. The slices are placed from the abstract and timed by the views
# that the slice's own flow writes.
TOP := build/gcu_top
TOP_SDC := constraints/gcu_top.func.sdc
TOP_SETUP := flow/gcu_top/setup.tcl $(FLOW_LIBRARY)

# The slice's views come from its own flow. SLICE_VIEWS_DIR names another
# folder of views, such as a copy taken before the slice is routed again.
SLICE_VIEWS_DIR ?= $(SLICE)
TOP_SLICE_VIEWS := $(SLICE_VIEWS_DIR)/gcu_slice.lef $(SLICE_VIEWS_DIR)/gcu_slice_slow.lib \
  $(SLICE_VIEWS_DIR)/gcu_slice_fast.lib
TOP_ENV := SLICE_LEF=$(SLICE_VIEWS_DIR)/gcu_slice.lef SLICE_LIB_SLOW=$(SLICE_VIEWS_DIR)/gcu_slice_slow.lib \
  SLICE_LIB_FAST=$(SLICE_VIEWS_DIR)/gcu_slice_fast.lib SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP)

.PHONY: spine-top floorplan-top place-top cts-top route-top final-top gds-top signoff-top pictures-top

spine-top: $(TOP)/spine.tcl
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_3_fill.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
signoff-top: $(TOP)/signoff.log
pictures-top: runs/gcu_top_place.png runs/gcu_top_place_layout.png runs/gcu_top_route.png

SIGNOFF_BUILD += gds-top

# SPINE
# The spine's height is estimated from the netlist and the slice's outline
# before the first placement, and the floorplan reads it from spine.tcl.
$(TOP)/spine.tcl: flow/gcu_top/spine_estimate.py $(SLICE_VIEWS_DIR)/gcu_slice.lef $(TOP_NETLIST) $(CELL_LEFS)
	@mkdir -p $(@D)
	$(STAMP) --log $(TOP)/spine.log $@ $^ -- $(PYTHON) flow/gcu_top/spine_estimate.py \
	  --slice-lef $(SLICE_VIEWS_DIR)/gcu_slice.lef --netlist $(TOP_NETLIST) $(addprefix --cell-lef ,$(CELL_LEFS)) --tcl $@

# STAGES
$(TOP)/2_floorplan.odb: flow/gcu_top/floorplan.tcl $(TOP_SETUP) $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_VIEWS) $(TOP)/spine.tcl
	$(STAMP) --log $(TOP)/2_floorplan.log $@ $^ -- env NETLIST=$(TOP_NETLIST) SPINE_TCL=$(TOP)/spine.tcl \
	  $(TOP_ENV) $(PNR_RUN) flow/gcu_top/floorplan.tcl
$(call stage_settings,$(TOP)/2_floorplan.odb,NETLIST=$(TOP_NETLIST) SPINE_TCL=$(TOP)/spine.tcl $(TOP_ENV))

$(TOP)/3_place.odb: flow/gcu_top/place.tcl $(TOP_SETUP) $(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_SLICE_VIEWS)
	$(STAMP) --log $(TOP)/3_place.log $@ $^ -- env INPUT_DB=$(TOP)/2_floorplan.odb \
	  $(TOP_ENV) $(PNR_RUN) flow/gcu_top/place.tcl
$(call stage_settings,$(TOP)/3_place.odb,INPUT_DB=$(TOP)/2_floorplan.odb $(TOP_ENV))

# TREE
# The record outputs must reach the merge queues inside hold, so the slices'
# registers run behind the top's. Balanced to the slices' own views, the
# slices set the whole tree, and the buffers then put ahead of their pins
# came on top of that, so the top's registers ended at 419 ps. The trees are
# built in a stage of their own on views whose insertion delay is lowered by
# TOP_SLICE_LEAD (ps), so the top's registers lead the slices' by it from the
# builder. The clock stage then takes the index input gates one level up the
# tree as well as the vertex ones, and bounds the vertex registers' lead as
# the compact top does.
TOP_SLICE_LEAD := 20
TOP_TREE_VIEWS := $(TOP)/tree_views
TOP_TREE_ENV := SLICE_LIB_SLOW=$(TOP_TREE_VIEWS)/gcu_slice_slow.lib SLICE_LIB_FAST=$(TOP_TREE_VIEWS)/gcu_slice_fast.lib
TOP_CLOCK_ENV := TREE_STAGE=4_1_tree STREAM_GATES_UP=vtx,idx STREAM_LEAD=40 STREAM_LEAD_READING=signoff

$(TOP_TREE_VIEWS)/gcu_slice_%.lib: scripts/slice_tree_view.py $(SLICE_VIEWS_DIR)/gcu_slice_%.lib
	@mkdir -p $(@D)
	$(STAMP) --log $(TOP_TREE_VIEWS)/gcu_slice_$*.log $@ $^ -- $(PYTHON) scripts/slice_tree_view.py \
	  --lead $(TOP_SLICE_LEAD) $(SLICE_VIEWS_DIR)/gcu_slice_$*.lib -o $@

$(TOP)/4_1_tree.odb: flow/gcu_top/tree.tcl flow/gcu_top/tree_build.tcl $(TOP_SETUP) $(TOP)/3_place.odb $(TOP_SDC) \
    $(TOP_SLICE_VIEWS) $(TOP_TREE_VIEWS)/gcu_slice_slow.lib $(TOP_TREE_VIEWS)/gcu_slice_fast.lib
	$(STAMP) --log $(TOP)/4_1_tree.log $@ $^ -- env INPUT_DB=$(TOP)/3_place.odb \
	  $(TOP_ENV) $(TOP_TREE_ENV) $(PNR_RUN) flow/gcu_top/tree.tcl
$(call stage_settings,$(TOP)/4_1_tree.odb,INPUT_DB=$(TOP)/3_place.odb $(TOP_ENV) $(TOP_TREE_ENV))

$(TOP)/4_cts.odb: flow/gcu_top/clock.tcl $(TOP_SETUP) $(TOP)/4_1_tree.odb $(TOP_SDC) $(TOP_SLICE_VIEWS)
	$(STAMP) --log $(TOP)/4_cts.log $@ $^ -- env INPUT_DB=$(TOP)/4_1_tree.odb \
	  $(TOP_ENV) $(TOP_CLOCK_ENV) $(PNR_RUN) flow/gcu_top/clock.tcl
$(call stage_settings,$(TOP)/4_cts.odb,INPUT_DB=$(TOP)/4_1_tree.odb $(TOP_ENV) $(TOP_CLOCK_ENV))

# One session writes the global route, the detailed route and the filled
# database (5_1_grt, 5_2_route, 5_3_fill).
$(TOP)/5_3_fill.odb: flow/gcu_top/route.tcl $(TOP_SETUP) $(TOP)/4_cts.odb $(TOP_SDC) $(TOP_SLICE_VIEWS)
	$(STAMP) --log $(TOP)/5_route.log $@ $^ -- env INPUT_DB=$(TOP)/4_cts.odb \
	  $(TOP_ENV) $(PNR_RUN) flow/gcu_top/route.tcl
$(call stage_settings,$(TOP)/5_3_fill.odb,INPUT_DB=$(TOP)/4_cts.odb $(TOP_ENV))

$(TOP)/6_final.odb: flow/gcu_top/final.tcl $(TOP_SETUP) $(TOP)/5_3_fill.odb $(TOP_SDC) $(TOP_SLICE_VIEWS)
	$(STAMP) --log $(TOP)/6_final.log $@ $^ -- env INPUT_DB=$(TOP)/5_3_fill.odb \
	  $(TOP_ENV) $(PNR_RUN) flow/gcu_top/final.tcl
$(call stage_settings,$(TOP)/6_final.odb,INPUT_DB=$(TOP)/5_3_fill.odb $(TOP_ENV))

$(TOP)/%.def $(TOP)/%.settings: $(TOP)/%.odb ;
$(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

# GDS
# The slices' own GDS is merged in. Before the slice is routed, SLICE_GDS
# can be left empty, and the slices then stay empty cells of their abstract.
# The reader takes LEF paths from the DEF's folder, so they are given whole,
# or the mirrored slices land a slice height too low.
SLICE_GDS ?= $(SLICE)/6_final.gds
TOP_GDS_INPUTS := $(if $(SLICE_GDS),--gds $(SLICE_GDS),--allow-empty gcu_slice)

$(TOP)/6_final.gds: scripts/merge_gds.py $(TOP)/6_final.def $(CELL_LEFS) $(SLICE_VIEWS_DIR)/gcu_slice.lef $(KIT_GDS) \
    $(KIT_LAYERS) $(SLICE_GDS)
	$(STAMP) --log $(TOP)/6_final_gds.log $@ $^ -- $(PYTHON_EXE) scripts/merge_gds.py --def $(TOP)/6_final.def \
	  --top gcu_top --layer-map $(KIT_LAYERS) $(addprefix --lef ,$(abspath $(CELL_LEFS) $(SLICE_VIEWS_DIR)/gcu_slice.lef)) \
	  $(addprefix --gds ,$(KIT_GDS)) $(TOP_GDS_INPUTS) --allow-empty fakeram7_ --pin-datatype 251 --drawn-datatype 0 -o $@
$(call stage_settings,$(TOP)/6_final.gds,$(TOP_GDS_INPUTS))

# SIGN-OFF
# The whole check of the top, on the final DEF and GDS. It reads the slice's
# own verdict, so the slice's sign-off runs first.
$(TOP)/signoff.log: $(SLICE)/signoff.log $(TOP_CONFIG) $(TOP_NETLIST) $(TOP)/6_final.def $(TOP)/6_final.gds \
    constraints/gcu_top.func.sdc constraints/gcu_top.shift.sdc $(TOP_RTL) $(BENCH_FILES) $(BENCH_DATA) $(MODEL_FILES)
	$(STAMP) --log $@ $@ $^ -- signoff run signoff/gcu_top.toml

# PICTURES
# The layout picture draws every cell's outline, coloured by kind: slices,
# flops, logic, repair buffers and spares.
runs/gcu_top_place_layout.png: $(TOP)/3_place.def flow/gcu_top/picture.py $(CELL_LEFS) $(SLICE_VIEWS_DIR)/gcu_slice.lef
	$(PYTHON_EXE) flow/gcu_top/picture.py --def $< $(addprefix --lef ,$(abspath $(CELL_LEFS) $(SLICE_VIEWS_DIR)/gcu_slice.lef)) \
	  --width 1000 -o $@

# flow/pictures.mk draws the placed and routed floorplan pictures.
