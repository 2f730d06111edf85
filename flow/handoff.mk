# Hand-off views and the layer XOR of the two revisions. A0's levels are
# routed under build/gcu_LEVEL/ and B0's, once its ECOs have run, under
# build/b0/gcu_LEVEL/. The 833 ps grade's are under build/fast/gcu_LEVEL/ and
# the compact derivative's under build/compact/gcu_LEVEL/.
A0_LEVELS ?= build
B0_LEVELS ?= build/b0
FAST_LEVELS ?= build/fast
COMPACT_LEVELS ?= build/compact
HANDOFF_LEVELS := gcu_slice gcu_top

.PHONY: handoff handoff-fast handoff-compact check-xor-slice check-xor-top check-xor-cases

# HAND-OFF VIEWS
# Every view is written again from the revision's routed database, so that a
# set never mixes views of two databases. B0 joins once either of its levels
# has a final database, and then both must have one.
HANDOFF ?= build/handoff
HANDOFF_REVISIONS ?= A0 $(if $(wildcard $(B0_LEVELS)/gcu_*/6_final.odb),B0)
HANDOFF_CORNERS := slow typical fast
revision_levels = $(strip $(if $(filter A0,$(1)),$(A0_LEVELS),$(if $(filter FAST,$(1)),$(FAST_LEVELS),\
  $(if $(filter COMPACT,$(1)),$(COMPACT_LEVELS),$(B0_LEVELS)))))

# The grade and the derivative have constraints of their own, handed off under the level's name.
revision_constraints = constraints/$(2)$(if $(filter FAST,$(1)),_fast)$(if $(filter COMPACT,$(1)),_compact)

# The kit's extraction rules hold one RC model, so each level has one SPEF,
# named rc0 after it, which serves every timing corner.
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
  $(2).v $(2)_rc0.spef $(2).func.sdc $(2).shift.sdc)

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(revision),$(level))))

# The grade and the derivative are handed off on targets of their own, so that handoff stays A0's
# and B0's.
handoff-fast: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,FAST,$(level)))
handoff-compact: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,COMPACT,$(level)))

# $(1) level, $(2) routed folder, $(3) views folder, $(4) work folder, $(5) constraints without the mode
define handoff_copies
$(3)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$< -- cp $$< $$@

$(3)/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$< -- cp $$< $$@

$(3)/$(1)_rc0.spef: $(2)/6_final.spef
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$< -- cp $$< $$@

$(3)/$(1).%.sdc: $(5).%.sdc
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$< -- cp $$< $$@

# As in the layout flow, the timing views come from the constraints without
# set_driving_cell, whose cell would otherwise be counted into every arc.
$(4)/abstract.sdc: $(5).func.sdc
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$< -- sh -c "grep -v '^set_driving_cell' $$< > $$@"

$(3)/$(1).lef: $(3)/$(1)_slow.lib ;
endef

# $(1) routed folder, $(2) views folder, $(3) work folder
define handoff_slice
$(2)/gcu_slice_%.lib: flow/gcu_slice/abstract.tcl $(SLICE_SETUP) $(1)/6_final.odb $(1)/6_final.spef $(3)/abstract.sdc
	@mkdir -p $$(@D)
	$$(STAMP) --log $(3)/abstract_$$*.log $$@ $$^ -- env INPUT_DB=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef \
	  SDC_FILE=$(3)/abstract.sdc CORNER=$$* RESULTS_DIR=$(2) $$(PNR_RUN) flow/gcu_slice/abstract.tcl
$(foreach corner,$(HANDOFF_CORNERS),$(call stage_settings,$(2)/gcu_slice_$(corner).lib,INPUT_DB=$(1)/6_final.odb \
  SPEF_FILE=$(1)/6_final.spef SDC_FILE=$(3)/abstract.sdc CORNER=$(corner) RESULTS_DIR=$(2),$(3)/settings))
endef

# $(1) routed folder, $(2) views folder, $(3) work folder, $(4) the slice's views folder
define handoff_top
$(2)/gcu_top_%.lib: flow/gcu_top/abstract.tcl flow/common/checks.tcl flow/common/report.tcl $(1)/6_final.odb \
    $(1)/6_final.spef $(3)/abstract.sdc $(4)/gcu_slice_%.lib
	@mkdir -p $$(@D)
	$$(STAMP) --log $(3)/abstract_$$*.log $$@ $$^ -- env INPUT_DB=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef \
	  SDC_FILE=$(3)/abstract.sdc CORNER=$$* SLICE_LIB=$(4)/gcu_slice_$$*.lib RESULTS_DIR=$(2) \
	  $$(PNR_RUN) flow/gcu_top/abstract.tcl
$(foreach corner,$(HANDOFF_CORNERS),$(call stage_settings,$(2)/gcu_top_$(corner).lib,INPUT_DB=$(1)/6_final.odb \
  SPEF_FILE=$(1)/6_final.spef SDC_FILE=$(3)/abstract.sdc CORNER=$(corner) SLICE_LIB=$(4)/gcu_slice_$(corner).lib \
  RESULTS_DIR=$(2),$(3)/settings))
endef

handoff_routed = $(call revision_levels,$(1))/$(2)
handoff_folder = $(HANDOFF)/$(1)/$(2)
handoff_work = $(HANDOFF)/work/$(1)/$(2)

handoff_rules = $(sort $(HANDOFF_REVISIONS) FAST COMPACT)

$(foreach revision,$(handoff_rules),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copies,$(level),$(call handoff_routed,$(revision),$(level)),$(call handoff_folder,$(revision),$(level)),$(call handoff_work,$(revision),$(level)),$(call revision_constraints,$(revision),$(level))))))
$(foreach revision,$(handoff_rules),\
  $(eval $(call handoff_slice,$(call handoff_routed,$(revision),gcu_slice),$(call handoff_folder,$(revision),gcu_slice),$(call handoff_work,$(revision),gcu_slice))))
$(foreach revision,$(handoff_rules),\
  $(eval $(call handoff_top,$(call handoff_routed,$(revision),gcu_top),$(call handoff_folder,$(revision),gcu_top),$(call handoff_work,$(revision),gcu_top),$(call handoff_folder,$(revision),gcu_slice))))

# LAYER XOR
# B0 must leave every layer up to M1 as A0 has it. Until B0 has a GDS the
# targets fail, since there is nothing to compare.
KIT_LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
XOR := build/xor
XOR_COMMAND = $(PYTHON_EXE) checks/layer_xor.py --layer-properties $(KIT_LAYER_PROPERTIES) --threads 4

# The B0 GDS is looked for before anything is made, so that a missing one
# fails at once and leaves A0's stages alone.
check-xor-slice check-xor-top: check-xor-%:
	@test -f $(B0_LEVELS)/gcu_$*/6_final.gds || { echo "check-xor-$*: no B0 GDS at $(B0_LEVELS)/gcu_$*/6_final.gds"; exit 1; }
	@$(MAKE) --no-print-directory $(XOR)/gcu_$*.log
	@tail -n 1 $(XOR)/gcu_$*.log

# $(1) level
define layer_xor
$(XOR)/$(1).log: checks/layer_xor.py $(KIT_LAYER_PROPERTIES) $(A0_LEVELS)/$(1)/6_final.gds $(B0_LEVELS)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	@$$(STAMP) --log $$@ $$@ $$^ -- $$(XOR_COMMAND) --top $(1) $(A0_LEVELS)/$(1)/6_final.gds $(B0_LEVELS)/$(1)/6_final.gds
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call layer_xor,$(level))))

# A0 must pass against itself and fail against a missing file or under
# another top cell's name. Each case under tests/cases/ writes a reference
# and a candidate from A0's slice, and the XOR must fail on the layer named
# in the case's first line.
XOR_CASE_GDS ?= $(A0_LEVELS)/gcu_slice/6_final.gds

check-xor-cases: checks/layer_xor.py $(XOR_CASE_GDS)
	@mkdir -p $(XOR)/cases
	@if ! $(XOR_COMMAND) --top gcu_slice $(XOR_CASE_GDS) $(XOR_CASE_GDS) > $(XOR)/cases/itself.log; then \
	  echo "itself: A0 differs from itself"; tail -n 5 $(XOR)/cases/itself.log; exit 1; \
	else echo "itself: A0 passes against itself, as it must"; fi
	@if $(XOR_COMMAND) --top gcu_slice $(XOR_CASE_GDS) $(XOR)/cases/absent.gds > $(XOR)/cases/absent.log; then \
	  echo "absent: the XOR passed a missing file"; exit 1; \
	elif ! grep -q '^FAIL  read: .*absent.gds does not exist' $(XOR)/cases/absent.log; then \
	  echo "absent: the XOR failed, but not on the missing file"; tail -n 5 $(XOR)/cases/absent.log; exit 1; \
	else echo "absent: fails on the missing file, as it must"; fi
	@if $(XOR_COMMAND) --top gcu_top $(XOR_CASE_GDS) $(XOR_CASE_GDS) > $(XOR)/cases/wrong_top.log; then \
	  echo "wrong_top: the XOR passed the slice as gcu_top"; exit 1; \
	elif ! grep -q '^FAIL  read: .* not gcu_top alone' $(XOR)/cases/wrong_top.log; then \
	  echo "wrong_top: the XOR failed, but not on the top cell"; tail -n 5 $(XOR)/cases/wrong_top.log; exit 1; \
	else echo "wrong_top: fails on the top cell, as it must"; fi
	@for case in tests/cases/xor_*.py; do \
	  name=$$(basename $$case .py); rule=$$(sed -n '1s/^# fails: //p' $$case); \
	  [ -n "$$rule" ] || { echo "$$name: the case names no failure in its first line"; exit 1; }; \
	  $(PYTHON_EXE) $$case $(XOR_CASE_GDS) $(XOR)/cases/$$name.reference.gds $(XOR)/cases/$$name.gds \
	    > $(XOR)/cases/$$name.edit.log 2>&1 || { echo "$$name: the case did not run"; cat $(XOR)/cases/$$name.edit.log; exit 1; }; \
	  if $(XOR_COMMAND) --top gcu_slice $(XOR)/cases/$$name.reference.gds $(XOR)/cases/$$name.gds > $(XOR)/cases/$$name.log; then \
	    echo "$$name: the XOR passed a bad input"; exit 1; \
	  elif ! grep '^FAIL  ' $(XOR)/cases/$$name.log | grep -qF "$$rule"; then \
	    echo "$$name: the XOR failed, but not on $$rule"; tail -n 5 $(XOR)/cases/$$name.log; exit 1; \
	  else echo "$$name: fails on $$rule, as it must"; grep -F "FAIL  $$rule" $(XOR)/cases/$$name.log; fi; \
	  rm -f $(XOR)/cases/$$name.reference.gds $(XOR)/cases/$$name.gds; \
	done
