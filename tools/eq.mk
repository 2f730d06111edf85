EQCHECK := eqcheck

.PHONY: eq-slice

eq-slice: build/gcu_slice/eq_synth/eq.log

# The equivalence checker refuses inputs in its working folder and paths through a link, so
# each job runs in the real folder of build/ with its inputs in in/.
# $(1) job folder, $(2) netlist, $(3) synthesis report folder (stages and libraries), $(4) RTL
define eq_slice_job
$(1)/in/ref.v: $(4) $(3)/libraries.txt
	@mkdir -p $(1)/in
	@$$(STAMP) --log $(1)/ref.log $$@ $$^ -- $$(SYNTH) ref --top gcu_slice \
	  $$(addprefix --lib ,$$(shell cat $(3)/libraries.txt)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $$@ $(4)

$(1)/in/net.v: $(2) scripts/drop_ports.py
	@mkdir -p $(1)/in
	@$$(STAMP) $$@ $$^ -- $$(PYTHON) scripts/drop_ports.py $(2) $$@ --top gcu_slice --port scan_out

# Scan runs with scan_en held low and the chains' outputs left out, as in functional mode.
$(1)/job.yaml: $(3)/libraries.txt tools/eq.mk
	@mkdir -p $(1)
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'gcu_slice'" \
	  "verilog_design2_top: 'gcu_slice'" \
	  "liberty_files: [$$(shell sed "s/.*/'&'/" $(3)/libraries.txt | paste -sd, -)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $$@

$(1)/eq.log: $(1)/in/ref.v $(1)/in/net.v $(1)/job.yaml $(2)
	@rm -rf $(1)/in/stages
	@cp -r $(3)/stages $(1)/in/stages
	@$$(STAMP) --log $$@ $$@ $$^ -- sh -c 'cd "$$$$(realpath $(1))" && exec $$(EQCHECK) --config job.yaml'
endef

$(eval $(call eq_slice_job,build/gcu_slice/eq_synth,$(SLICE_NETLIST),build/gcu_slice/synthesis,$(SLICE_RTL)))

# The placed slice, with its scan chains stitched, against the same RTL.
.PHONY: eq-slice-placed
eq-slice-placed: build/gcu_slice/eq_place/eq.log

CI_TARGETS += eq-slice-placed

# Written by the placement stage beside its database.
build/gcu_slice/3_place.v: build/gcu_slice/3_place.odb

$(eval $(call eq_slice_job,build/gcu_slice/eq_place,build/gcu_slice/3_place.v,build/gcu_slice/synthesis,$(SLICE_RTL)))

# REVISION B0
# The slice after its ECO against the patched RTL. The A0 synthesis stages still name the registers
# that the ECO left in place.
.PHONY: eq-slice-b0
eq-slice-b0: build/b0/gcu_slice/eq_final/eq.log

$(eval $(call eq_slice_job,build/b0/gcu_slice/eq_final,build/b0/gcu_slice/6_final.v,build/gcu_slice/synthesis,$(call json_list,designs/gcu_slice_b0.json,d["files"])))

# TOP
# The top against its RTL with every slice a black box, whose pins are compared: each slice is proved
# at its own level. The two clocks are timed together, so the control rule is left off.
# $(1) job folder, $(2) netlist, $(3) synthesis report folder, $(4) RTL
define eq_top_job
$(1)/in/ref.v: $(4) $(3)/libraries.txt
	@mkdir -p $(1)/in
	@$$(STAMP) --log $(1)/ref.log $$@ $$^ -- $$(SYNTH) ref --top gcu_top --blackbox gcu_slice \
	  $$(addprefix --lib ,$$(shell cat $(3)/libraries.txt)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $$@ $(4)

$(1)/in/net.v: $(2) scripts/drop_ports.py
	@mkdir -p $(1)/in
	@$$(STAMP) $$@ $$^ -- $$(PYTHON) scripts/drop_ports.py $(2) $$@ --top gcu_top --port scan_out

$(1)/job.yaml: $(3)/libraries.txt tools/eq.mk
	@mkdir -p $(1)
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'gcu_top'" \
	  "verilog_design2_top: 'gcu_top'" \
	  "liberty_files: [$$(shell xargs realpath < $(3)/libraries.txt | sed "s/.*/'&'/" | paste -sd, -)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'axi_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $$@

$(1)/eq.log: $(1)/in/ref.v $(1)/in/net.v $(1)/job.yaml $(2)
	@rm -rf $(1)/in/stages
	@cp -r $(3)/stages $(1)/in/stages
	@$$(STAMP) --log $$@ $$@ $$^ -- sh -c 'cd "$$$$(realpath $(1))" && exec $$(EQCHECK) --config job.yaml'
endef

.PHONY: eq-top eq-top-b0
eq-top: build/gcu_top/eq_final/eq.log
eq-top-b0: build/b0/gcu_top/eq_final/eq.log

$(eval $(call eq_top_job,build/gcu_top/eq_final,build/gcu_top/6_final.v,build/gcu_top/synthesis,$(TOP_RTL)))
$(eval $(call eq_top_job,build/b0/gcu_top/eq_final,build/b0/gcu_top/6_final.v,build/gcu_top/synthesis,$(call json_list,designs/gcu_top_b0.json,d["files"])))
