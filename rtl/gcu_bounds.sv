// Bounds of a triangle and the sum of its three vertices per axis.
module gcu_bounds
  import gcu_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          in_valid,
  input  tag_t          in_tag,
  input  logic          in_index_error,
  input  vertex_t [2:0] in_vertex,

  output logic          out_valid,
  output tag_t          out_tag,
  output logic          out_index_error,
  output logic          out_clamped,
  output logic [47:0]   out_minimum,     // z, y, x
  output logic [47:0]   out_maximum,
  output logic [35:0]   out_coarse_sum   // floor(sum / 64), 12 bits an axis
);

  // PER AXIS
  logic [2:0][2:0][15:0] axis;           // [axis][vertex]
  logic [47:0]           minimum;
  logic [47:0]           maximum;
  logic [35:0]           coarse_sum;

  for (genvar k = 0; k < 3; k++) begin : g_vertex
    assign axis[0][k] = in_vertex[k].x;
    assign axis[1][k] = in_vertex[k].y;
    assign axis[2][k] = in_vertex[k].z;
  end

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [15:0] low01;
    logic [15:0] high01;

    assign low01  = (axis[a][1] < axis[a][0]) ? axis[a][1] : axis[a][0];
    assign high01 = (axis[a][1] > axis[a][0]) ? axis[a][1] : axis[a][0];

    assign minimum[16*a +: 16] = (axis[a][2] < low01) ? axis[a][2] : low01;
    assign maximum[16*a +: 16] = (axis[a][2] > high01) ? axis[a][2] : high01;
    // The Morton code needs only bits 17:6 of the sum.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum                     = {2'b00, axis[a][0]} + {2'b00, axis[a][1]} + {2'b00, axis[a][2]};
    assign coarse_sum[12*a +: 12]  = sum[17:6];
  end

  // STAGE REGISTER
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
    out_tag         <= in_tag;
    out_index_error <= in_index_error;
    out_clamped     <= in_vertex[0].clamped | in_vertex[1].clamped | in_vertex[2].clamped;
    out_minimum     <= minimum;
    out_maximum     <= maximum;
    out_coarse_sum  <= coarse_sum;
  end

endmodule
