# STAGE SETTINGS
# A stage's stamp hashes its command line, settings included, but make calls the stamp only when a
# prerequisite is newer than the stage's output. So each stage also depends on a file of its own
# settings beside its output (settings/3_place.odb.env), which is rewritten only when they change.
# It is an extra prerequisite (.EXTRA_PREREQS) and stays out of $^, so the stamp's digest and the
# command are as before, and a stage whose settings are unchanged is not redone.
#
# Call it after the stage's rule, with the target and every setting that its command line carries:
# each NAME=VALUE of its env, and any variable that picks its options.
#
#   $(LEVEL)/3_place.odb: flow/gcu_slice/place.tcl $(SLICE_SETUP) $(LEVEL)/2_floorplan.odb
#   	$(STAMP) --log $(LEVEL)/3_place.log $@ $^ -- env INPUT_DB=$(LEVEL)/2_floorplan.odb $(LEVEL_ENV) \
#   	  $(PNR_RUN) flow/gcu_slice/place.tcl
#   $(call stage_settings,$(LEVEL)/3_place.odb,INPUT_DB=$(LEVEL)/2_floorplan.odb $(LEVEL_ENV))
#
# A pattern rule takes one call for each file that it makes, such as each corner's view. A third
# argument puts the file in another folder. The settings are expanded where the call stands, and
# hold no comma.
stage_settings_file = $(or $(2),$(dir $(1))settings)/$(notdir $(1)).env
stage_settings = $(eval $(call stage_settings_rule,$(1),$(call stage_settings_file,$(1),$(3)),$(2)))

# The writer runs under make -n too (+), and make reads the file's date again after it, so a dry
# run lists only the stages whose settings changed.
define stage_settings_rule
$(1): private .EXTRA_PREREQS += $(2)
$(2): private export STAGE_SETTINGS := $(3)
$(2): FORCE
	+@sh scripts/stage_settings.sh $$@
stage-settings: $(2)
endef

# Every stage's settings file, and nothing else
.PHONY: FORCE stage-settings
FORCE:
stage-settings:

# CHECK
# A stage that writes its one setting into its output, built three times by tests/cases/stamp_settings:
# made, left alone with the same setting, made again after a change, along with the stage that reads
# it, while a stage beside it stays. The same stages without their settings files, as the flow had
# them, must fail on the changed setting.
STAMP_SETTINGS_CASE := build/checks/stamp_settings
stamp_settings_make = $(MAKE) --no-print-directory -f tests/cases/stamp_settings/stages.mk CASE=$(STAMP_SETTINGS_CASE)

CI_TARGETS += check-stamp-settings

# $(1) folder of the stages, $(2) build, $(3) LEAD, $(4) the figures due
define stamp_settings_build
( $(stamp_settings_make) LEAD=$(3) $(addprefix $(1)/,lead.txt width.txt report.txt) > $(1).$(2).log 2>&1 \
    || { cat $(1).$(2).log; echo "$(notdir $(1)), $(2) build: make failed"; exit 1; }; \
  found="$$(cat $(1)/lead.txt), made lead $$(wc -l < $(1)/lead.txt.runs) width $$(wc -l < $(1)/width.txt.runs)"; \
  found="$$found report $$(wc -l < $(1)/report.txt.runs), stamp called $$(grep -c '^stamp: ' $(1).$(2).log)"; \
  if [ "$$found" = "$(4)" ]; then echo "$(notdir $(1)), $(2) build: $$found"; \
  else echo "$(notdir $(1)), $(2) build: $$found, where $(4) is due"; exit 1; fi )
endef

# $(1) folder of the stages
comma := ,
define stamp_settings_builds
$(call stamp_settings_build,$(1),first,12,LEAD=12$(comma) made lead 1 width 1 report 1$(comma) stamp called 3) \
  && $(call stamp_settings_build,$(1),same,12,LEAD=12$(comma) made lead 1 width 1 report 1$(comma) stamp called 0) \
  && $(call stamp_settings_build,$(1),changed,14,LEAD=14$(comma) made lead 2 width 1 report 2$(comma) stamp called 2)
endef

# A dry run lists the stamps that make would call. It writes the settings files all the same, so
# it must list none with the setting unchanged and only lead and report after a change.
# $(1) folder of the stages, $(2) LEAD, $(3) the stages due
define stamp_settings_dry_run
listed="$$($(stamp_settings_make) -n LEAD=$(2) $(addprefix $(1)/,lead.txt width.txt report.txt) \
  | sed -n 's|^.*scripts/stamp.py $(1)/\([a-z]*\).txt.*|\1|p')"; \
listed=$$(echo $$listed); \
if [ "$$listed" = "$(3)" ]; then echo "$(notdir $(1)), dry run at LEAD=$(2): lists '$$listed'"; \
else echo "$(notdir $(1)), dry run at LEAD=$(2): lists '$$listed', where '$(3)' is due"; exit 1; fi
endef

.PHONY: check-stamp-settings
check-stamp-settings:
	@rm -rf $(STAMP_SETTINGS_CASE)
	@mkdir -p $(STAMP_SETTINGS_CASE)
	@if ! ( $(call stamp_settings_builds,$(STAMP_SETTINGS_CASE)/with_settings) ); then \
	  echo "check-stamp-settings: the stages with settings files were not made as due"; exit 1; fi
	@$(call stamp_settings_dry_run,$(STAMP_SETTINGS_CASE)/with_settings,14,)
	@$(call stamp_settings_dry_run,$(STAMP_SETTINGS_CASE)/with_settings,16,lead report)
	@( $(call stamp_settings_builds,$(STAMP_SETTINGS_CASE)/without_settings) ) > $(STAMP_SETTINGS_CASE)/without_settings.txt; \
	status=$$?; cat $(STAMP_SETTINGS_CASE)/without_settings.txt; \
	if [ $$status -eq 0 ]; then \
	  echo "check-stamp-settings: the stages without settings files passed, so the case misses the fault"; exit 1; \
	elif ! grep -qx 'without_settings, changed build: LEAD=12, made lead 1 width 1 report 1, stamp called 0, where .* is due' \
	    $(STAMP_SETTINGS_CASE)/without_settings.txt; then \
	  echo "check-stamp-settings: the stages without settings files failed for another reason"; exit 1; \
	else echo "check-stamp-settings: without settings files the changed setting is not made, so the case finds the fault"; fi
