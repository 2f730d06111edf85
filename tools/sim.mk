# SIMULATION
# Every run of the top's bench, in Verilator and in the simulator, with one log a run under build/sim/.
# The run list is the bench's plusargs in designs/gcu_top.json, as the sign-off runs them.

PYTHON ?= python3
VERILATOR := verilator
POPPY := poppy
SIM_THREADS := 4
SIM_PERIOD_NS := 0.943

sim_json = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open("designs/gcu_top.json")); print(" ".join($(1)))')
TOP_RTL ?= $(call sim_json,d["files"])
BENCH_FILES ?= $(call sim_json,d["bench"]["files"])
MODEL_FILES ?= $(sort $(wildcard models/*.sv))
BENCH_DATA ?= $(sort $(wildcard tests/cases/*.hex))

# The kit's clock gate cell has no model of its own for RTL simulation, so ours stands in.
SIM_FILES := $(TOP_RTL) $(MODEL_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES)

.PHONY: sim sim-verilator sim-all model-test vectors-check

sim-all: sim sim-verilator

build/sim/runs.txt: designs/gcu_top.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["bench"]["plusargs"]))' > $@

# Runs $(1) once for each line of build/sim/runs.txt, logs in $(2); a run passes on BENCH PASS as its
# last line of its own, past the simulator's closing report.
define run_bench
	@mkdir -p $(2)
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/=/-/g; s/ /_/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(SIM_PERIOD_NS) > $(2)/$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- \|^$$\|warning' $(2)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-4s %-28s %6.2f s  %s\n' $$result "$$args" $$seconds \
	    "$$(grep -h '^FIGURE triangles\|^FIGURE latency\|^BENCH FAIL' $(2)/$$name.log | head -n 1)"; \
	done < build/sim/runs.txt; \
	exit $$status
endef

sim-verilator: build/sim/verilator/gcu_tb build/sim/runs.txt $(BENCH_DATA)
	$(call run_bench,build/sim/verilator/gcu_tb,build/sim/verilator/logs)

build/sim/verilator/gcu_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module gcu_tb \
	  -Mdir $(@D)/obj -o ../gcu_tb $(SIM_FILES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

sim: build/sim/runs.txt $(SIM_FILES) $(BENCH_DATA)
	@mkdir -p build/sim/poppy
	$(call run_bench,$(POPPY) sim $(SIM_FILES) --top gcu_tb --cache build/sim/poppy/cache \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS),build/sim/poppy/logs)

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# The committed vectors must be what the generator writes from the model.
vectors-check:
	@rm -rf build/sim/cases
	$(PYTHON) tb/gen_vectors.py --out build/sim/cases > /dev/null
	@for f in build/sim/cases/*.hex tests/cases/*.hex; do \
	  cmp -s build/sim/cases/$$(basename $$f) tests/cases/$$(basename $$f) || \
	    { echo "tests/cases/$$(basename $$f) differs from the output of tb/gen_vectors.py"; exit 1; }; \
	done
	@echo "tests/cases matches tb/gen_vectors.py"

CI_TARGETS += model-test vectors-check

# SLICE LATENCY AT THE SLICE PINS
# The monitor binds into every slice, which the sign-off's bench check refuses, so it is built
# only here. It must also fail the latency run once its bound is one cycle under the measured worst.
.PHONY: sim-slice-latency
sim-slice-latency: build/sim/verilator_pins/gcu_tb build/sim/runs.txt $(BENCH_DATA)
	$(call run_bench,build/sim/verilator_pins/gcu_tb,build/sim/verilator_pins/logs)
	@grep -h '^FIGURE slice_latency' build/sim/verilator_pins/logs/*.log | sort | uniq -c
	@if build/sim/verilator_pins/gcu_tb +test=latency +slice_latency_bound=10 +period_ns=$(SIM_PERIOD_NS) \
	    > build/sim/verilator_pins/bound_10.log 2>&1 && grep -q '^BENCH PASS' build/sim/verilator_pins/bound_10.log; then \
	  echo "the slice latency monitor passed a bound of 10 cycles"; exit 1; \
	else echo "the slice latency monitor fails a bound of 10 cycles, as it must"; fi

build/sim/verilator_pins/gcu_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module gcu_tb \
	  -DGCU_TB_SLICE_PINS -Mdir $(@D)/obj -o ../gcu_tb $(SIM_FILES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

CI_TARGETS += sim-slice-latency

# BENCH OF B0 IN THE SIMULATOR
# Every run that designs/gcu_top_b0.json lists, with the bench of B0 on the B0 RTL.
B0_SIM_FILES = $(B0_TOP_RTL) $(MODEL_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv $(B0)/tb/gcu_tb.sv
.PHONY: sim-b0
sim-b0: rtl-b0 bench-b0
	$(call b0_run_bench,$(POPPY) sim $(B0_SIM_FILES) --top gcu_tb --cache $(B0)/sim/poppy/cache \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS),$(B0)/sim/poppy/logs)
