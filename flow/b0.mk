# REVISION B0
# The frozen RTL is copied to build/b0/rtl and the patches of eco/ are applied there with patch -p1.
# The bench, its vector generator and the model it reads are copied to build/b0 in the same way.
# A patch that needs fuzz or an offset fails, because it was written against the frozen files.
B0 := build/b0
B0_PATCHES := eco/b0_gather.patch eco/b0_status.patch
B0_APPLIED := $(B0)/rtl/applied.txt
B0_BENCH_PATCHES := eco/b0_bench.patch
B0_BENCH_APPLIED := $(B0)/tb/applied.txt

.PHONY: rtl-b0 bench-b0 lint-b0 sim-verilator-b0 synth-b0

B0_SLICE_RTL := $(call json_list,designs/gcu_slice_b0.json,d["files"])
B0_TOP_RTL := $(call json_list,designs/gcu_top_b0.json,d["files"])

rtl-b0: $(B0_APPLIED)
bench-b0: $(B0_BENCH_APPLIED)

# $(1) folder that receives the copies, $(2) patches, $(3) list of what was applied, $(4) folders copied
define b0_apply
	@for folder in $(4); do rm -rf $(1)/$$folder; done
	@mkdir -p $(1)
	@for folder in $(4); do cp -r $$folder $(1)/$$folder; done
	@rm -f $(3).part
	@for patch_file in $(2); do \
	  patch -d $(1) -p1 -F 0 --batch --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch_file \
	    > $(1)/patch.log 2>&1 || { cat $(1)/patch.log; echo "$$patch_file does not apply to $(4)"; exit 1; }; \
	  if grep -q 'offset\|fuzz' $(1)/patch.log; then \
	    cat $(1)/patch.log; echo "$$patch_file applies only with an offset or fuzz"; exit 1; fi; \
	  cat $(1)/patch.log >> $(3).part; \
	done
	@rm -f $(1)/patch.log
	@mv $(3).part $(3)
endef

$(B0_APPLIED): $(sort $(wildcard rtl/*.sv)) $(B0_PATCHES)
	$(call b0_apply,$(B0),$(B0_PATCHES),$@,rtl)
	@echo "rtl-b0: $(words $(B0_PATCHES)) patches applied in $(B0)/rtl"

# The generator imports the model from the folder beside its own, so the model is copied as well.
$(B0_BENCH_APPLIED): $(sort $(wildcard tb/*.sv tb/*.py model/*.py)) $(B0_BENCH_PATCHES)
	$(call b0_apply,$(B0),$(B0_BENCH_PATCHES),$@,tb model)
	@echo "bench-b0: $(words $(B0_BENCH_PATCHES)) patch applied in $(B0)/tb"

# The apply step must refuse a patch that needs an offset and one whose context has changed.
B0_BAD_PATCHES := tests/cases/b0_offset.patch tests/cases/b0_stale.patch

.PHONY: rtl-b0-cases
rtl-b0-cases:
	@mkdir -p $(B0)
	@for bad in $(B0_BAD_PATCHES); do \
	  if $(MAKE) --no-print-directory -s b0-apply-case B0_CASE=$$bad > $(B0)/cases.log 2>&1; then \
	    echo "rtl-b0 applied $$bad"; exit 1; fi; \
	  reason=$$(grep -h 'does not apply\|offset or fuzz' $(B0)/cases.log) || \
	    { cat $(B0)/cases.log; echo "rtl-b0 failed on $$bad for another reason"; exit 1; }; \
	  echo "rtl-b0 refuses $$reason"; \
	done

.PHONY: b0-apply-case
b0-apply-case:
	$(call b0_apply,$(B0)/case,$(B0_CASE),$(B0)/case/applied.txt,rtl)

$(filter $(B0)/rtl/%,$(B0_TOP_RTL)): $(B0_APPLIED) ;
$(B0)/tb/gcu_tb.sv $(B0)/tb/gen_vectors.py: $(B0_BENCH_APPLIED) ;

# LINT
# Both levels alone, then the bench around the top, as the simulator's build reads it.
B0_CELL_MODELS := $(sort $(wildcard models/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.sv
B0_BENCH_FILES := $(B0_CELL_MODELS) $(B0)/tb/gcu_tb.sv
B0_BENCH_DATA := $(BENCH_DATA) $(sort $(wildcard tests/cases/b0/*.hex))

lint-b0: $(B0_TOP_RTL) $(B0_BENCH_FILES)
	$(VERILATOR) --lint-only -Wall --top-module gcu_slice $(B0_SLICE_RTL) $(B0_CELL_MODELS)
	$(VERILATOR) --lint-only -Wall --top-module gcu_top $(B0_TOP_RTL) $(B0_CELL_MODELS)
	$(VERILATOR) --lint-only --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module gcu_tb $(B0_TOP_RTL) $(B0_BENCH_FILES)
	@echo "lint-b0: both levels and the bench pass"

# BENCH
# Every run that designs/gcu_top_b0.json lists, in Verilator, one log a run; $(1) bench, $(2) log folder.
# A run passes on BENCH PASS as its last line, past the closing report.
define b0_run_bench
	@mkdir -p $(2)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/gcu_top_b0.json"))["bench"]["plusargs"]))' \
	  > $(B0)/sim/runs.txt
	@status=0; \
	while read -r args; do \
	  log=$(2)/$$(echo "$$args" | sed 's/+//g; s/=/-/g; s/ /_/g; s|/|_|g').log; \
	  $(1) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^$$\|warning' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-4s %-40s %s\n' $$result "$$args" \
	    "$$(grep -h '^FIGURE triangles\|^FIGURE latency\|^FIGURE b0_\|^BENCH FAIL' $$log | head -n 1)"; \
	done < $(B0)/sim/runs.txt; \
	exit $$status
endef

# $(1) binary, $(2) RTL, $(3) other options
define b0_build_bench
	@mkdir -p $(dir $(1))
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module gcu_tb $(3) \
	  -Mdir $(dir $(1))obj -o ../$(notdir $(1)) $(2) $(B0_BENCH_FILES) > $(dir $(1))build.log 2>&1 \
	  || { tail -n 30 $(dir $(1))build.log; exit 1; }
endef

sim-verilator-b0: $(B0)/sim/verilator/gcu_tb $(B0_BENCH_DATA)
	$(call b0_run_bench,$(B0)/sim/verilator/gcu_tb,$(B0)/sim/verilator/logs)

$(B0)/sim/verilator/gcu_tb: $(B0_TOP_RTL) $(B0_BENCH_FILES)
	$(call b0_build_bench,$@,$(B0_TOP_RTL))

# The slice latency monitor of the bench, bound into every slice, which the sign-off's bench check
# refuses. A lost write ends the judging of every triangle then outstanding, so the monitor needs no
# change for B0.
.PHONY: sim-slice-latency-b0
sim-slice-latency-b0: $(B0)/sim/verilator_pins/gcu_tb $(B0_BENCH_DATA)
	$(call b0_run_bench,$(B0)/sim/verilator_pins/gcu_tb,$(B0)/sim/verilator_pins/logs)
	@grep -h '^FIGURE slice_latency' $(B0)/sim/verilator_pins/logs/*.log | sort | uniq -c

$(B0)/sim/verilator_pins/gcu_tb: $(B0_TOP_RTL) $(B0_BENCH_FILES)
	$(call b0_build_bench,$@,$(B0_TOP_RTL),-DGCU_TB_SLICE_PINS)

# The bench of B0 must fail on the A0 RTL: the write priority run on the gather and, in a run of A0's,
# the first read of STATUS after a clamped record.
.PHONY: bench-b0-on-a0
bench-b0-on-a0: $(B0)/sim/on_a0/gcu_tb $(B0_BENCH_DATA)
	@for case in "test=revision_b0 +cases=tests/cases/b0:bank 0: the writes before B held the gather of A for 0 cycles" \
	    "test=random +seed=1:STATUS.CLAMPED_SEEN reads 0 where 1 is due"; do \
	  args="+$${case%%:*}"; reason="$${case#*:}"; \
	  if $(B0)/sim/on_a0/gcu_tb $$args +period_ns=$(SIM_PERIOD_NS) > $(B0)/sim/on_a0/run.log 2>&1 \
	      && grep -q '^BENCH PASS' $(B0)/sim/on_a0/run.log; then \
	    echo "the bench of B0 passed $$args on the A0 RTL"; exit 1; \
	  elif ! grep -q "^BENCH FAIL: .*$$reason" $(B0)/sim/on_a0/run.log; then \
	    echo "the bench of B0 failed $$args on the A0 RTL, but not on '$$reason'"; tail -n 5 $(B0)/sim/on_a0/run.log; exit 1; \
	  else echo "$$args fails on the A0 RTL: $$reason, as it must"; fi; \
	done

$(B0)/sim/on_a0/gcu_tb: $(TOP_RTL) $(B0_BENCH_FILES)
	$(call b0_build_bench,$@,$(TOP_RTL))

# VECTORS
# The runs of B0 write their vectors to tests/cases/b0, which A0's vector check does not read. The
# check compares both folders with what the patched generator writes.
.PHONY: vectors-b0 vectors-check-b0
vectors-b0: $(B0)/tb/gen_vectors.py
	@rm -rf $(B0)/cases
	$(PYTHON) $(B0)/tb/gen_vectors.py --out $(B0)/cases
	@mkdir -p tests/cases/b0
	cp $(B0)/cases/b0/*.hex tests/cases/b0/

vectors-check-b0: $(B0)/tb/gen_vectors.py
	@rm -rf $(B0)/cases
	$(PYTHON) $(B0)/tb/gen_vectors.py --out $(B0)/cases > /dev/null
	@for f in $(B0)/cases/*.hex $(B0)/cases/b0/*.hex tests/cases/*.hex tests/cases/b0/*.hex; do \
	  name=$${f#$(B0)/cases/}; name=$${name#tests/cases/}; \
	  cmp -s $(B0)/cases/$$name tests/cases/$$name || \
	    { echo "tests/cases/$$name differs from the output of the generator of B0"; exit 1; }; \
	done
	@echo "tests/cases and tests/cases/b0 match the generator of B0"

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

# CI: the B0 bench through the sign-off command, as A0's.
.PHONY: bench-b0-signoff
bench-b0-signoff: rtl-b0 bench-b0
	signoff run signoff/gcu_top_b0.toml --only lock,design,bench --out $(B0)/so_ci_top

CI_TARGETS += rtl-b0-cases bench-b0-signoff
