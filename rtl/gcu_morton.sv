// Centroid, Morton code and record assembly.
module gcu_morton
  import gcu_slice_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  tag_t         in_tag,
  input  logic         in_index_error,
  input  logic         in_clamped,
  input  logic [47:0]  in_minimum,
  input  logic [47:0]  in_maximum,
  input  logic [35:0]  in_coarse_sum,   // floor(sum / 64), 12 bits an axis

  output logic         out_valid,
  output logic [159:0] out_record
);

  // CENTROID
  // Only bits 15:6 of floor(s / 3) enter the code, and they equal floor(floor(s / 64) / 3). That is
  // taken as (t * 2731) >> 13, exact for every t below 2^13.
  logic [2:0][9:0] upper;

  for (genvar a = 0; a < 3; a++) begin : g_centroid
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] product;             // bits 12:0 lie below the code
    /* verilator lint_on UNUSEDSIGNAL */

    assign product  = {12'd0, in_coarse_sum[12*a +: 12]} * 24'd2731;
    assign upper[a] = product[22:13];
  end

  // MORTON CODE
  logic [29:0] code;

  for (genvar i = 0; i < 10; i++) begin : g_interleave
    assign code[3*i+2] = upper[0][i];
    assign code[3*i+1] = upper[1][i];
    assign code[3*i]   = upper[2][i];
  end

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  logic stage_clk;

  gcu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_record <= {in_tag.meshlet, in_tag.last, in_tag.number, in_index_error, in_clamped, code, in_maximum, in_minimum};
  end

endmodule
