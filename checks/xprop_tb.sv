// Four-state run of gcu_top through reset, in which no control output may be unknown.
`timescale 1ns/1ps
module xprop_tb;

  localparam int SLICES = 8;
  localparam int IDLE_CYCLES = 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         vtx_valid = 1'b0;
  logic [255:0] vtx_data = 'x;
  logic [1:0]   vtx_keep = 'x;
  logic         vtx_last = 'x;
  logic         idx_valid = 1'b0;
  logic [127:0] idx_data = 'x;
  logic [3:0]   idx_keep = 'x;
  logic         idx_last = 'x;
  logic         rec_ready = 1'b1;

  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rready = 1'b1;

  wire          vtx_ready;
  wire          idx_ready;
  wire          rec_valid;
  wire [639:0]  rec_data;
  wire [3:0]    rec_keep;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire [16:0]   scan_out;

  // The scan inputs are unknown on purpose: in functional mode nothing may depend on them.
  gcu_top dut (
    .clk, .rst_n, .axi_clk, .axi_rst_n,
    .vtx_valid, .vtx_ready, .vtx_data, .vtx_keep, .vtx_last,
    .idx_valid, .idx_ready, .idx_data, .idx_keep, .idx_last,
    .rec_valid, .rec_ready, .rec_data, .rec_keep,
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp,
    .scan_en (1'b0),
    .scan_in ('x),
    .scan_out
  );

  // CLOCKS
  initial begin
    forever begin
      #0.472;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.471;
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  // The top's handshakes, and in the RTL the handshakes and status of every slice.
  bit judging = 1'b0;
  int cycle = 0;
  int faults = 0;
  int records = 0;

  task automatic report(input string name, input logic [SLICES-1:0] value);
    if ($isunknown(value)) begin
      faults++;
      if (faults <= 20) $error("XPROP: %s is %b at cycle %0d after reset", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (judging) begin
      cycle++;
      report("vtx_ready", vtx_ready);
      report("idx_ready", idx_ready);
      report("rec_valid", rec_valid);
      report("rec_keep", rec_keep);
      report("axi_awready", axi_awready);
      report("axi_wready", axi_wready);
      report("axi_bvalid", axi_bvalid);
      report("axi_arready", axi_arready);
      report("axi_rvalid", axi_rvalid);
`ifndef NETLIST
      report("slice vtx_ready", dut.slice_vtx_ready);
      report("slice idx_ready", dut.slice_idx_ready);
      report("slice rec_valid", dut.slice_rec_valid);
      report("slice sts_reset_done", dut.slice_reset_done);
      report("slice sts_busy", dut.slice_busy);
      report("slice sts_write_wait", dut.slice_write_wait);
`endif
      if (rec_valid === 1'b1) records++;
    end
  end

  // STIMULUS
  // A meshlet of three vertices and one triangle, with known data, after an
  // idle spell. Inputs change on the falling edge of clk.
  task automatic send_vertices();
    @(negedge clk);
    vtx_data = '0;
    vtx_data[95:0] = {32'h4000_0000, 32'h3f80_0000, 32'h0000_0000};
    vtx_data[223:128] = {32'h4040_0000, 32'h4000_0000, 32'h3f80_0000};
    vtx_keep = 2'b11;
    vtx_last = 1'b0;
    vtx_valid = 1'b1;
    do @(posedge clk); while (vtx_ready !== 1'b1);
    @(negedge clk);
    vtx_data[95:0] = {32'h4080_0000, 32'h4040_0000, 32'h4000_0000};
    vtx_data[223:128] = '0;
    vtx_keep = 2'b01;
    vtx_last = 1'b1;
    do @(posedge clk); while (vtx_ready !== 1'b1);
    @(negedge clk);
    vtx_valid = 1'b0;
    vtx_data = 'x;
    vtx_keep = 'x;
    vtx_last = 'x;
  endtask

  task automatic send_triangle();
    @(negedge clk);
    idx_data = '0;
    idx_data[23:0] = {8'd2, 8'd1, 8'd0};
    idx_keep = 4'b0001;
    idx_last = 1'b1;
    idx_valid = 1'b1;
    do @(posedge clk); while (idx_ready !== 1'b1);
    @(negedge clk);
    idx_valid = 1'b0;
    idx_data = 'x;
    idx_keep = 'x;
    idx_last = 'x;
  endtask

  initial begin
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk);
    judging = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    @(negedge clk);
    axi_araddr = 12'h00c;
    axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (axi_arready !== 1'b1);
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;

    fork
      send_vertices();
      send_triangle();
    join
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("XPROP %0d cycles after reset, %0d with a record, %0d unknown control outputs", cycle, records, faults);
    if (records == 0) $error("XPROP: the meshlet gave no record");
    if (faults == 0 && records > 0) $display("XPROP PASS");
    $finish;
  end

  initial begin
    #2000;
    $error("XPROP: watchdog");
    $finish;
  end

endmodule
