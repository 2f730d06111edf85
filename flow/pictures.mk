# PICTURES
# A placed and a routed floorplan picture of each level, drawn from its DEF.
# The top reads the slice's abstract from the slice folder of its own build.
PICTURE_SCRIPT := scripts/layout_picture.py
PICTURE_LEFS := $(CELL_LEFS) $(SRAM_LEFS)

.PHONY: pictures-a0 pictures-fast pictures-compact

pictures-a0: runs/gcu_slice_place.png runs/gcu_slice_route.png runs/gcu_top_place.png runs/gcu_top_route.png
pictures-fast: runs/gcu_slice_fast_place.png runs/gcu_slice_fast_route.png runs/gcu_top_fast_place.png \
  runs/gcu_top_fast_route.png
pictures-compact: runs/gcu_slice_compact_place.png runs/gcu_slice_compact_route.png runs/gcu_top_compact_place.png \
  runs/gcu_top_compact_route.png runs/gcu_slice_compact_congestion.png runs/gcu_top_compact_congestion.png

# Both pictures of one level: picture_pair CONFIG,FOLDER,BLOCK_LEFS
define picture_pair
runs/$(1)_place.png: $(2)/3_place.def $(PICTURE_SCRIPT) $(PICTURE_LEFS) $(3)
	$(PYTHON_EXE) $(PICTURE_SCRIPT) place --def $$< $(addprefix --lef ,$(PICTURE_LEFS) $(3)) \
	  --title "$(1) placed, $$<" -o $$@

runs/$(1)_route.png: $(2)/6_final.def $(PICTURE_SCRIPT) $(PICTURE_LEFS) $(3)
	$(PYTHON_EXE) $(PICTURE_SCRIPT) route --def $$< $(addprefix --lef ,$(PICTURE_LEFS) $(3)) \
	  --title "$(1) routed, $$<" -o $$@
endef

$(eval $(call picture_pair,gcu_slice,build/gcu_slice,))
$(eval $(call picture_pair,gcu_top,build/gcu_top,build/gcu_slice/gcu_slice.lef))
$(eval $(call picture_pair,gcu_slice_fast,build/fast/gcu_slice,))
$(eval $(call picture_pair,gcu_top_fast,build/fast/gcu_top,build/fast/gcu_slice/gcu_slice.lef))
$(eval $(call picture_pair,gcu_slice_compact,build/compact/gcu_slice,))
$(eval $(call picture_pair,gcu_top_compact,build/compact/gcu_top,build/compact/gcu_slice/gcu_slice.lef))

# CONGESTION
# A map of the global route's use of each gcell, from the database that the route stage writes after
# its global route, with the overflowing gcell edges of the stage's report. The router writes each
# gcell's capacity and usage as that route left them, and again after a route of no net, which
# leaves what blockages and the layer adjustments take. The adjustments are the stage's own, and the
# picture fails where the database shows others. The database has no rule of its own, and the DEF,
# settings, report and block LEF are plain arguments, so no layout stage runs for a picture.
CONGESTION_SCRIPT := scripts/congestion_picture.py
CONGESTION_MAP := flow/common/congestion_map.tcl
CONGESTION_WORK := build/congestion_work

# One level: congestion_picture CONFIG,FOLDER,ADJUSTMENTS,BLOCK_LEFS
define congestion_picture
runs/$(1)_congestion.png: $(2)/5_1_grt.odb $(CONGESTION_SCRIPT) $(PICTURE_SCRIPT) $(CONGESTION_MAP) $(PICTURE_LEFS)
	@mkdir -p $(CONGESTION_WORK)
	env INPUT_DB=$(2)/5_1_grt.odb SETTINGS_FILE=$(2)/5_1_grt.settings LAYER_ADJUSTMENTS="$(3)" \
	  GRID_FILE=$(CONGESTION_WORK)/$(1).grid $(PNR_RUN) $(CONGESTION_MAP) > $(CONGESTION_WORK)/$(1).log 2>&1 \
	  || (tail -5 $(CONGESTION_WORK)/$(1).log; exit 1)
	$(PYTHON_EXE) $(CONGESTION_SCRIPT) --grid $(CONGESTION_WORK)/$(1).grid --def $(2)/5_1_grt.def \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(4)) --report $(2)/5_1_congestion.rpt \
	  --title "$(1) global route, $(2)/5_1_grt.odb" -o $$@
endef

# The adjustments of flow/gcu_slice/route.tcl with the compact slice's M5 setting, and of
# flow/gcu_top/route.tcl
$(eval $(call congestion_picture,gcu_slice_compact,$(COMPACT_SLICE),M2-M6 0.15 M5 0.05,))
$(eval $(call congestion_picture,gcu_top_compact,$(COMPACT_TOP),M2-M7 0.25,$(COMPACT_SLICE)/gcu_slice.lef))
