// fails: core reset reaches axi_clk register through logic
// The core reset synchronizer's output gates a response register of the AXI side.
module gcu_top (clk, axi_clk, rst_n, axi_rst_n, scan_en, request, response);
  input clk, axi_clk, rst_n, axi_rst_n, scan_en, request;
  output response;
  wire core_stage1_n, core_stage1, core_stage2_n, core_sync_n, axi_stage1_n, axi_stage1, axi_stage2_n;
  wire axi_sync_n, response_n, response_next;

  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.stage1_n$_DFF_PN0_  (.QN(core_stage1_n), .CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_R core_inv1 (.A(core_stage1_n), .Y(core_stage1));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.stage2_n$_DFF_PN0_  (.QN(core_stage2_n), .CLK(clk), .D(core_stage1), .RESETN(rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_R core_inv2 (.A(core_stage2_n), .Y(core_sync_n));
  DFFASRHQNx1_ASAP7_75t_L \u_axi_reset_sync.stage1_n$_DFF_PN0_  (.QN(axi_stage1_n), .CLK(axi_clk), .D(1'b1), .RESETN(axi_rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_R axi_inv1 (.A(axi_stage1_n), .Y(axi_stage1));
  DFFASRHQNx1_ASAP7_75t_L \u_axi_reset_sync.stage2_n$_DFF_PN0_  (.QN(axi_stage2_n), .CLK(axi_clk), .D(axi_stage1), .RESETN(axi_rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_R axi_inv2 (.A(axi_stage2_n), .Y(axi_sync_n));
  AND3x1_ASAP7_75t_R response_and (.A(request), .B(core_sync_n), .C(axi_sync_n), .Y(response_next));
  DFFHQNx1_ASAP7_75t_R \u_regs.rvalid_q$_DFF_P_  (.QN(response_n), .CLK(axi_clk), .D(response_next));
  INVx1_ASAP7_75t_R response_inv (.A(response_n), .Y(response));
endmodule
