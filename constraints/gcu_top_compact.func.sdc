# CLOCKS
# axi_clk is clk divided by two outside the block, rising with every other clk edge, so both are timed together.
create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name axi_clk -period 1886 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional mode, and the clock gates' test enables follow scan_en.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESETS
# rst_n and axi_rst_n are asynchronous and clear their two-flop synchronizers, whose outputs
# fall at once. Each output feeds registers of either clock directly, as a further stage, and
# gates the ready and valid outputs. Inside, only axi_rst_n's passes through logic, to the
# synchronous reset of the AXI registers. A bound of one core period keeps the assertion prompt.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# VERTEX AND INDEX STREAMS
set stream_inputs [get_ports {vtx_valid vtx_data* vtx_keep* vtx_last idx_valid idx_data* idx_keep* idx_last}]
set stream_outputs [get_ports {vtx_ready idx_ready}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# RECORD STREAM
set record_outputs [get_ports {rec_valid rec_data* rec_keep*}]
set_input_delay {*}$core_outside -max 380 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 380 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# AXI4-LITE
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN
# Chains 0 to 15 run on clk and chain 16 on axi_clk. A core chain's pins also carry a slice's
# chain, whose own budget is 450 ps outside the slice, so 250 ps are left outside the block.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_outside -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_outside -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[16]}]
