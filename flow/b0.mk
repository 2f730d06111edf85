# REVISION B0
# The frozen RTL is copied to build/b0/rtl and the patches of eco/ are applied there with patch -p1.
# A patch that needs fuzz or an offset fails, because it was written against the frozen files.
B0 := build/b0
B0_PATCHES := eco/b0_gather.patch eco/b0_status.patch
B0_APPLIED := $(B0)/rtl/applied.txt

.PHONY: rtl-b0 lint-b0 sim-verilator-b0 synth-b0

B0_SLICE_RTL := $(call json_list,designs/gcu_slice_b0.json,d["files"])
B0_TOP_RTL := $(call json_list,designs/gcu_top_b0.json,d["files"])

rtl-b0: $(B0_APPLIED)

# $(1) folder that receives a copy of rtl/, $(2) patches, $(3) list of what was applied
define b0_apply
	@rm -rf $(1)/rtl
	@mkdir -p $(1)
	@cp -r rtl $(1)/rtl
	@rm -f $(3).part
	@for patch_file in $(2); do \
	  patch -d $(1) -p1 -F 0 --batch --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch_file \
	    > $(1)/patch.log 2>&1 || { cat $(1)/patch.log; echo "$$patch_file does not apply to rtl/"; exit 1; }; \
	  if grep -q 'offset\|fuzz' $(1)/patch.log; then \
	    cat $(1)/patch.log; echo "$$patch_file applies only with an offset or fuzz"; exit 1; fi; \
	  cat $(1)/patch.log >> $(3).part; \
	done
	@rm -f $(1)/patch.log
	@mv $(3).part $(3)
endef

$(B0_APPLIED): $(sort $(wildcard rtl/*.sv)) $(B0_PATCHES)
	$(call b0_apply,$(B0),$(B0_PATCHES),$@)
	@echo "rtl-b0: $(words $(B0_PATCHES)) patches applied in $(B0)/rtl"

# The apply step must refuse a patch that needs an offset and one whose context has changed.
B0_BAD_PATCHES := tests/cases/b0_offset.patch tests/cases/b0_stale.patch

.PHONY: rtl-b0-cases
rtl-b0-cases:
	@for bad in $(B0_BAD_PATCHES); do \
	  if $(MAKE) --no-print-directory -s b0-apply-case B0_CASE=$$bad > $(B0)/cases.log 2>&1; then \
	    echo "rtl-b0 applied $$bad"; exit 1; fi; \
	  reason=$$(grep -h 'does not apply\|offset or fuzz' $(B0)/cases.log) || \
	    { cat $(B0)/cases.log; echo "rtl-b0 failed on $$bad for another reason"; exit 1; }; \
	  echo "rtl-b0 refuses $$reason"; \
	done

.PHONY: b0-apply-case
b0-apply-case:
	$(call b0_apply,$(B0)/case,$(B0_CASE),$(B0)/case/applied.txt)

$(filter $(B0)/rtl/%,$(B0_TOP_RTL)): $(B0_APPLIED) ;

# LINT
# Both levels alone, then the bench around the top, as the simulator's build reads it.
B0_CELL_MODELS := $(sort $(wildcard models/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.sv
B0_BENCH_FILES := $(B0_CELL_MODELS) tb/gcu_tb.sv

lint-b0: $(B0_TOP_RTL) $(B0_BENCH_FILES)
	$(VERILATOR) --lint-only -Wall --top-module gcu_slice $(B0_SLICE_RTL) $(B0_CELL_MODELS)
	$(VERILATOR) --lint-only -Wall --top-module gcu_top $(B0_TOP_RTL) $(B0_CELL_MODELS)
	$(VERILATOR) --lint-only --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module gcu_tb $(B0_TOP_RTL) $(B0_BENCH_FILES)
	@echo "lint-b0: both levels and the bench pass"

# BENCH
# The bench of A0 on the B0 RTL in Verilator, every run that designs/gcu_top_b0.json lists, one log a run.
# A run passes on BENCH PASS as its last line, past the closing report.
sim-verilator-b0: $(B0)/sim/verilator/gcu_tb $(BENCH_DATA)
	@mkdir -p $(B0)/sim/verilator/logs
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/gcu_top_b0.json"))["bench"]["plusargs"]))' \
	  > $(B0)/sim/runs.txt
	@status=0; \
	while read -r args; do \
	  log=$(B0)/sim/verilator/logs/$$(echo "$$args" | sed 's/+//g; s/=/-/g; s/ /_/g').log; \
	  $(B0)/sim/verilator/gcu_tb $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^$$\|warning' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-4s %-24s %s\n' $$result "$$args" "$$(grep -h '^FIGURE triangles\|^FIGURE latency\|^BENCH FAIL' $$log | head -n 1)"; \
	done < $(B0)/sim/runs.txt; \
	exit $$status

$(B0)/sim/verilator/gcu_tb: $(B0_TOP_RTL) $(B0_BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module gcu_tb \
	  -Mdir $(@D)/obj -o ../gcu_tb $(B0_TOP_RTL) $(B0_BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# SYNTHESIS
# The same script as A0, for a count of what the change adds. These netlists feed no later stage.
synth-b0: $(B0)/gcu_slice/synth.v $(B0)/gcu_top/synth.v

$(B0)/gcu_slice/synth.v: tools/synth.tcl constraints/gcu_slice.func.sdc $(B0_SLICE_RTL)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- \
	  $(SYNTH) tools/synth.tcl gcu_slice $@ constraints/gcu_slice.func.sdc $(@D)/synthesis -- $(B0_SLICE_RTL)

$(B0)/gcu_top/synth.v: tools/synth.tcl constraints/gcu_top.func.sdc $(B0_TOP_RTL) $(SLICE_VIEW)
	@mkdir -p $(@D)/synthesis
	@$(STAMP) --log $(@D)/synthesis/synth.log $@ $^ -- \
	  $(SYNTH) tools/synth.tcl gcu_top $@ constraints/gcu_top.func.sdc $(@D)/synthesis $(SLICE_VIEW) -- $(B0_TOP_RTL)
