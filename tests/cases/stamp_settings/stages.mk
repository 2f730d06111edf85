# Two stages that write their setting into their output and a third that reads both, each made
# through the flow's stamp. They stand twice: with settings files, and without them as the flow
# had them. make check-stamp-settings runs this from the top of the checkout.
PYTHON ?= python3
STAMP := $(PYTHON) scripts/stamp.py
include flow/settings.mk

CASE ?= build/checks/stamp_settings
LEAD ?= 12
WIDTH ?= 3

# WITH SETTINGS FILES
$(CASE)/with_settings/lead.txt:
	@mkdir -p $(@D)
	@$(STAMP) $@ -- env LEAD=$(LEAD) sh -c 'echo "LEAD=$$LEAD" > $@ && echo made >> $@.runs'
$(call stage_settings,$(CASE)/with_settings/lead.txt,LEAD=$(LEAD))

$(CASE)/with_settings/width.txt:
	@mkdir -p $(@D)
	@$(STAMP) $@ -- env WIDTH=$(WIDTH) sh -c 'echo "WIDTH=$$WIDTH" > $@ && echo made >> $@.runs'
$(call stage_settings,$(CASE)/with_settings/width.txt,WIDTH=$(WIDTH))

$(CASE)/with_settings/report.txt: $(CASE)/with_settings/lead.txt $(CASE)/with_settings/width.txt
	@$(STAMP) $@ $^ -- sh -c 'cat $^ > $@ && echo made >> $@.runs'

# WITHOUT
$(CASE)/without_settings/lead.txt:
	@mkdir -p $(@D)
	@$(STAMP) $@ -- env LEAD=$(LEAD) sh -c 'echo "LEAD=$$LEAD" > $@ && echo made >> $@.runs'

$(CASE)/without_settings/width.txt:
	@mkdir -p $(@D)
	@$(STAMP) $@ -- env WIDTH=$(WIDTH) sh -c 'echo "WIDTH=$$WIDTH" > $@ && echo made >> $@.runs'

$(CASE)/without_settings/report.txt: $(CASE)/without_settings/lead.txt $(CASE)/without_settings/width.txt
	@$(STAMP) $@ $^ -- sh -c 'cat $^ > $@ && echo made >> $@.runs'
