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

.PHONY: eq-top
eq-top: build/gcu_top/eq_final/eq.log

$(eval $(call eq_top_job,build/gcu_top/eq_final,build/gcu_top/6_final.v,build/gcu_top/synthesis,$(TOP_RTL)))

# REVISION B0
# The ECO builds the new registers from spare flops, which keep their spare names, so the checker
# finds no partner for them and no relation between the designs. The copy of each netlist that it
# reads names them after the registers they hold, found by the nets on their D pins that the ECO
# scripts name. Names only guide the pairing: every output and macro pin is still compared. A0's
# synthesis stages lead from the A0 RTL, so the B0 jobs take no hints.
B0_SLICE_REGISTERS := b0_write_lost_0=u_gather.waited_once[0] b0_write_lost_1=u_gather.waited_once[1] \
  b0_write_lost_2=u_gather.waited_once[2] b0_write_lost_3=u_gather.waited_once[3] \
  b0_write_forced_next_n=u_gather.write_free
B0_TOP_REGISTERS := b0_clamped_seen_next=u_regs_core.clamped_seen b0_status_clear_request=u_regs_core.status_clear_seen
B0_SLICE_EQ_RTL := $(call json_list,designs/gcu_slice_b0.json,d["files"])
B0_TOP_EQ_RTL := $(call json_list,designs/gcu_top_b0.json,d["files"])

# The patches with a fault are applied to their own copies of rtl/, as make rtl-b0 applies the real ones.
B0_GATHER_WRONG := tests/cases/b0_gather_wrong.patch eco/b0_status.patch
B0_STATUS_WRONG := eco/b0_gather.patch tests/cases/b0_status_wrong.patch

.PHONY: eq-slice-b0 eq-top-b0 eq-slice-b0-wrong eq-top-b0-wrong

# $(1) job folder, $(2) top, $(3) synthesis report folder, $(4) options of the reference, $(5) RTL
define eq_b0_reference
$(1)/in/ref.v: $(5) $(3)/libraries.txt
	@mkdir -p $(1)/in
	@$$(STAMP) --log $(1)/ref.log $$@ $$^ -- $$(SYNTH) ref --top $(2) $(4) \
	  $$(addprefix --lib ,$$(shell cat $(3)/libraries.txt)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $$@ $(5)
endef

# $(1) file, $(2) routed netlist, $(3) top, $(4) registers, $(5) other options of the naming
define eq_b0_netlist
$(1): $(2) scripts/drop_ports.py scripts/name_eco_registers.py tools/eq.mk
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(2) scripts/drop_ports.py scripts/name_eco_registers.py -- sh -c \
	  '$$(PYTHON) scripts/drop_ports.py $(2) $$@.ports --top $(3) --port scan_out && \
	   $$(PYTHON) scripts/name_eco_registers.py $$@.ports $$@ $(5) $$(foreach pair,$(4),--register "$$(pair)") && \
	   rm $$@.ports'
endef

# $(1) job folder, $(2) top, $(3) synthesis report folder, $(4) golden, $(5) candidate, $(6) the job's own lines
define eq_b0_job
$(1)/job.yaml: $(3)/libraries.txt tools/eq.mk
	@mkdir -p $(1)
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(4)', 'in/ref.v.boxes']" \
	  "  - ['in/$(5)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$$(shell xargs realpath < $(3)/libraries.txt | sed "s/.*/'&'/" | paste -sd, -)]" \
	  $(6) \
	  "constants: {scan_en: 0}" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $$@
endef

# The job must end in exit 1, which stands for a difference that the checker found. A pass or no
# answer fails the target.
# $(1) job folder, $(2) inputs, $(3) target
define eq_b0_refused
$(3): $(2) $(1)/job.yaml
	@rm -f $(1)/eq.log
	@(cd "$$$$(realpath $(1))" && exec $$(EQCHECK) --config job.yaml) > $(1)/eq.log 2>&1; status=$$$$?; \
	  if [ $$$$status -ne 1 ]; then tail -n 3 $(1)/eq.log; \
	    echo "$(3): exit $$$$status, where the patch with a fault must be found unequal (exit 1)"; exit 1; fi; \
	  echo "$(3): exit 1, as it must, $$$$(grep -o 'difference for [^(]*' $(1)/eq.log | head -n 1)"
endef

# SLICE
# The second spare flop on the D of write_free is a copy that drives the inverter of the bank
# requests alone. Before the first clock edge after power-up it can differ from its source, and
# while the root clock gate stays shut the banks' pins can then show an address that no power-up of
# the RTL gives, so the routed netlist does not act as the RTL from every power-up. The proof is
# split as for synthesis with copies of registers:
# - eq_final: the RTL against the netlist with the copy's loads moved to its source, with A0's
#   settings
# - eq_copy: the routed netlist as golden against that netlist, with the copy mapped to its source,
#   which shows that the two agree from every state in which the copy holds its source's value
# - eq_copy/resets.txt: the reset of rst_n for 8 cycles, its shortest length in the interface, sets
#   the copy and its source to one value
B0_SLICE_EQ := build/b0/gcu_slice
B0_SLICE_JOB := "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']"
B0_COPY_JOB := "mode: replace" "golden_x: free" "clock: ['clk']" "hints: ['in/alike']"
B0_COPY_RESET := 8

eq-slice-b0: $(B0_SLICE_EQ)/eq_final/eq.log $(B0_SLICE_EQ)/eq_copy/eq.log $(B0_SLICE_EQ)/eq_copy/resets.txt

$(eval $(call eq_b0_reference,$(B0_SLICE_EQ)/eq_final,gcu_slice,build/gcu_slice/synthesis,,$(B0_SLICE_EQ_RTL)))
$(eval $(call eq_b0_netlist,$(B0_SLICE_EQ)/eq_final/in/single.v,$(B0_SLICE_EQ)/6_final.v,gcu_slice,$(B0_SLICE_REGISTERS),--single))
$(eval $(call eq_b0_job,$(B0_SLICE_EQ)/eq_final,gcu_slice,build/gcu_slice/synthesis,ref.v,single.v,$(B0_SLICE_JOB)))

$(B0_SLICE_EQ)/eq_final/eq.log: $(B0_SLICE_EQ)/eq_final/in/ref.v $(B0_SLICE_EQ)/eq_final/in/single.v \
    $(B0_SLICE_EQ)/eq_final/job.yaml
	@$(STAMP) --log $@ $@ $^ -- sh -c 'cd "$$(realpath $(@D))" && exec $(EQCHECK) --config job.yaml'

$(eval $(call eq_b0_netlist,$(B0_SLICE_EQ)/eq_copy/in/net.v,$(B0_SLICE_EQ)/6_final.v,gcu_slice,$(B0_SLICE_REGISTERS)))
$(eval $(call eq_b0_netlist,$(B0_SLICE_EQ)/eq_copy/in/single.v,$(B0_SLICE_EQ)/6_final.v,gcu_slice,$(B0_SLICE_REGISTERS),--single))
$(eval $(call eq_b0_job,$(B0_SLICE_EQ)/eq_copy,gcu_slice,build/gcu_slice/synthesis,net.v,single.v,$(B0_COPY_JOB)))

$(B0_SLICE_EQ)/eq_copy/in/ref.v.boxes: $(B0_SLICE_EQ)/eq_final/in/ref.v
	@mkdir -p $(@D)
	@cp $<.boxes $@

# The golden's copy and source both stand for the candidate's source.
$(B0_SLICE_EQ)/eq_copy/in/alike/hints.lec: tools/eq.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'word copy = A:@q:u_gather.write_free_copy1$$_DFF_P_' 'word single = B:@q:u_gather.write_free$$_DFF_P_' \
	  'map copy = single' \
	  'word source = A:@q:u_gather.write_free$$_DFF_P_' 'map source = single' > $@

$(B0_SLICE_EQ)/eq_copy/eq.log: $(B0_SLICE_EQ)/eq_copy/in/net.v $(B0_SLICE_EQ)/eq_copy/in/single.v \
    $(B0_SLICE_EQ)/eq_copy/in/ref.v.boxes $(B0_SLICE_EQ)/eq_copy/in/alike/hints.lec $(B0_SLICE_EQ)/eq_copy/job.yaml
	@$(STAMP) --log $@ $@ $^ -- sh -c 'cd "$$(realpath $(@D))" && exec $(EQCHECK) --config job.yaml'

# The listing of what the reset sets, from a copy of the job with the reset added. Both flops must be
# set, and to one value.
# $(1) job folder, $(2) reset cycles, $(3) listing
define eq_b0_copy_reset
$(3): $(1)/job.yaml $(1)/in/net.v $(1)/in/single.v $(1)/in/ref.v.boxes
	@sed -e "s/^mode: replace/mode: replace\nreset: {rst_n: 0}\nreset_cycles: $(2)/" -e '/^hints:/d' \
	  $(1)/job.yaml > $$(basename $$@).yaml
	@cd "$$$$(realpath $(1))" && $$(EQCHECK) resets --config $$(notdir $$(basename $$@)).yaml --design 1 > $$(notdir $$@).part
	@source=$$$$(sed -n 's/^set \([01]\) u_gather\.write_free\$$$$_DFF_P_$$$$/\1/p' $$@.part); \
	  copy=$$$$(sed -n 's/^set \([01]\) u_gather\.write_free_copy1\$$$$_DFF_P_$$$$/\1/p' $$@.part); \
	  if [ -z "$$$$source" ] || [ "$$$$source" != "$$$$copy" ]; then grep 'write_free' $$@.part; \
	    echo "$$@: a reset of $(2) cycles does not set write_free and its copy alike"; exit 1; fi; \
	  mv $$@.part $$@; echo "$$@: a reset of $(2) cycles sets write_free and its copy alike"
endef

$(eval $(call eq_b0_copy_reset,$(B0_SLICE_EQ)/eq_copy,$(B0_COPY_RESET),$(B0_SLICE_EQ)/eq_copy/resets.txt))

# The listing must fail for a reset of 2 cycles, which ends before the emptied write queues reach the
# two flops.
.PHONY: eq-slice-b0-short-reset
$(eval $(call eq_b0_copy_reset,$(B0_SLICE_EQ)/eq_copy,2,$(B0_SLICE_EQ)/eq_copy/resets_short.txt))

eq-slice-b0-short-reset:
	@mkdir -p $(B0_SLICE_EQ)/eq_copy
	@rm -f $(B0_SLICE_EQ)/eq_copy/resets_short.txt
	@if $(MAKE) --no-print-directory -s $(B0_SLICE_EQ)/eq_copy/resets_short.txt > $(B0_SLICE_EQ)/eq_copy/resets_short.log 2>&1; then \
	  echo "$@: a reset of 2 cycles was taken to set write_free and its copy"; exit 1; fi
	@grep -q 'does not set write_free and its copy alike' $(B0_SLICE_EQ)/eq_copy/resets_short.log || \
	  { cat $(B0_SLICE_EQ)/eq_copy/resets_short.log; echo "$@: the listing failed for another reason"; exit 1; }
	@echo "$@: a reset of 2 cycles leaves write_free and its copy unset, as it must"

# The first job on the RTL with tests/cases/b0_gather_wrong.patch.
B0_GATHER_CASE := build/b0/case_gather
B0_GATHER_CASE_RTL := $(patsubst build/b0/rtl/%,$(B0_GATHER_CASE)/rtl/%,$(B0_SLICE_EQ_RTL))

$(B0_GATHER_CASE)/applied.txt: $(sort $(wildcard rtl/*.sv)) $(B0_GATHER_WRONG)
	$(call b0_apply,$(B0_GATHER_CASE),$(B0_GATHER_WRONG),$@,rtl)

$(B0_GATHER_CASE_RTL): $(B0_GATHER_CASE)/applied.txt ;

$(eval $(call eq_b0_reference,$(B0_SLICE_EQ)/eq_wrong,gcu_slice,build/gcu_slice/synthesis,,$(B0_GATHER_CASE_RTL)))
$(eval $(call eq_b0_netlist,$(B0_SLICE_EQ)/eq_wrong/in/single.v,$(B0_SLICE_EQ)/6_final.v,gcu_slice,$(B0_SLICE_REGISTERS),--single))
$(eval $(call eq_b0_job,$(B0_SLICE_EQ)/eq_wrong,gcu_slice,build/gcu_slice/synthesis,ref.v,single.v,$(B0_SLICE_JOB)))
$(eval $(call eq_b0_refused,$(B0_SLICE_EQ)/eq_wrong,$(B0_SLICE_EQ)/eq_wrong/in/ref.v $(B0_SLICE_EQ)/eq_wrong/in/single.v,eq-slice-b0-wrong))

# TOP
# The same settings as A0's top, with the two new registers named.
B0_TOP_EQ := build/b0/gcu_top
B0_TOP_JOB := "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'axi_clk']" "control_rule: off"

eq-top-b0: $(B0_TOP_EQ)/eq_final/eq.log

$(eval $(call eq_b0_reference,$(B0_TOP_EQ)/eq_final,gcu_top,build/gcu_top/synthesis,--blackbox gcu_slice,$(B0_TOP_EQ_RTL)))
$(eval $(call eq_b0_netlist,$(B0_TOP_EQ)/eq_final/in/net.v,$(B0_TOP_EQ)/6_final.v,gcu_top,$(B0_TOP_REGISTERS)))
$(eval $(call eq_b0_job,$(B0_TOP_EQ)/eq_final,gcu_top,build/gcu_top/synthesis,ref.v,net.v,$(B0_TOP_JOB)))

$(B0_TOP_EQ)/eq_final/eq.log: $(B0_TOP_EQ)/eq_final/in/ref.v $(B0_TOP_EQ)/eq_final/in/net.v $(B0_TOP_EQ)/eq_final/job.yaml
	@$(STAMP) --log $@ $@ $^ -- sh -c 'cd "$$(realpath $(@D))" && exec $(EQCHECK) --config job.yaml'

# The same job on the RTL with tests/cases/b0_status_wrong.patch.
B0_STATUS_CASE := build/b0/case_status
B0_STATUS_CASE_RTL := $(patsubst build/b0/rtl/%,$(B0_STATUS_CASE)/rtl/%,$(B0_TOP_EQ_RTL))

$(B0_STATUS_CASE)/applied.txt: $(sort $(wildcard rtl/*.sv)) $(B0_STATUS_WRONG)
	$(call b0_apply,$(B0_STATUS_CASE),$(B0_STATUS_WRONG),$@,rtl)

$(B0_STATUS_CASE_RTL): $(B0_STATUS_CASE)/applied.txt ;

$(eval $(call eq_b0_reference,$(B0_TOP_EQ)/eq_wrong,gcu_top,build/gcu_top/synthesis,--blackbox gcu_slice,$(B0_STATUS_CASE_RTL)))
$(eval $(call eq_b0_netlist,$(B0_TOP_EQ)/eq_wrong/in/net.v,$(B0_TOP_EQ)/6_final.v,gcu_top,$(B0_TOP_REGISTERS)))
$(eval $(call eq_b0_job,$(B0_TOP_EQ)/eq_wrong,gcu_top,build/gcu_top/synthesis,ref.v,net.v,$(B0_TOP_JOB)))
$(eval $(call eq_b0_refused,$(B0_TOP_EQ)/eq_wrong,$(B0_TOP_EQ)/eq_wrong/in/ref.v $(B0_TOP_EQ)/eq_wrong/in/net.v,eq-top-b0-wrong))
