// Exact FP32 to grid quantizer for the two vertices of a beat.
module gcu_quantize
  import gcu_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // BEAT FROM THE INPUT REGISTER
  input  logic          in_valid,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [1:0]    in_keep,
  input  logic [4:0]    in_beat,
  input  logic [191:0]  in_data,
  input  logic [7:0]    cfg_shift,
  input  logic [95:0]   cfg_origin,   // z, y, x
  output logic          in_take,

  // QUANTIZED BEAT
  output logic          out_valid,
  output logic          out_first,
  output logic          out_last,
  output logic [1:0]    out_keep,
  output logic [4:0]    out_beat,
  output vertex_t [1:0] out_vertex,
  input  logic          out_accept
);

  // STAGE 1 CONTROL
  // Stage 1 holds its beat while the write queues have no room for it.
  logic load;

  assign in_take = !out_valid | out_accept;
  assign load    = in_valid & in_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & !out_accept);
    end
  end

  logic stage_clk;
  logic origin_clk;

  gcu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // The origin is copied only with a first beat, so that the previous meshlet's last beat still
  // finds its own origin in stage 2 while the input register already holds the next meshlet.
  gcu_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      ((load & in_first) | reset),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_first <= in_first;
    out_last  <= in_last;
    out_keep  <= in_keep;
    out_beat  <= in_beat;
  end

  logic [95:0] origin;

  always_ff @(posedge origin_clk) begin
    origin <= cfg_origin;
  end

  // STAGE 1: ALIGN TO THE GRID
  logic [5:0]       negative;
  logic [5:0][32:0] magnitude;    // floor(|v| * 2^-shift) below 2^33
  logic [5:0]       sticky;       // bits lost below the grid unit
  logic [5:0]       saturated;    // |v| * 2^-shift at or beyond 2^33, or infinity
  logic [5:0]       not_number;

  for (genvar a = 0; a < 6; a++) begin : g_align
    logic [7:0]        exponent;
    logic [22:0]       fraction;
    logic [23:0]       mantissa;
    logic signed [9:0] scale;
    logic [5:0]        amount;
    logic [56:0]       shifted;
    logic              special;
    logic              beyond;

    assign exponent = in_data[32*a+23 +: 8];
    assign fraction = in_data[32*a +: 23];
    assign mantissa = {exponent != 8'd0, fraction};
    assign special  = exponent == 8'hFF;

    // Denormals share the exponent of the smallest normal, without the hidden bit.
    assign scale  = $signed({2'b00, (exponent == 8'd0) ? 8'd1 : exponent}) - 10'sd150 - $signed({{2{cfg_shift[7]}}, cfg_shift});
    assign beyond = scale > 10'sd9;
    assign amount = (scale < -10'sd24) ? 6'd0 : beyond ? 6'd33 : 6'(scale + 10'sd24);

    assign shifted = {33'd0, mantissa} << amount;

    always_ff @(posedge stage_clk) begin
      negative[a]   <= in_data[32*a+31];
      magnitude[a]  <= shifted[56:24];
      sticky[a]     <= |shifted[23:0];
      saturated[a]  <= special ? (fraction == 23'd0) : beyond;
      not_number[a] <= special & (fraction != 23'd0);
    end
  end

  // STAGE 2: OFFSET AND CLAMP
  logic [5:0][15:0] grid;
  logic [5:0]       clamped;

  for (genvar a = 0; a < 6; a++) begin : g_offset
    logic signed [35:0] rounded;
    logic signed [35:0] offset;
    logic               below;
    logic               above;

    assign rounded = negative[a] ? -($signed({3'b000, magnitude[a]}) + $signed({35'd0, sticky[a]}))
                                 : $signed({3'b000, magnitude[a]});
    assign offset  = rounded - 36'($signed(origin[32*(a%3) +: 32]));
    assign below   = offset < 36'sd0;
    assign above   = offset > 36'sd65535;

    always_comb begin
      if (not_number[a]) begin
        grid[a] = 16'd0;
      end else if (saturated[a]) begin
        grid[a] = negative[a] ? 16'd0 : 16'hFFFF;
      end else if (below) begin
        grid[a] = 16'd0;
      end else if (above) begin
        grid[a] = 16'hFFFF;
      end else begin
        grid[a] = offset[15:0];
      end
    end

    assign clamped[a] = not_number[a] | saturated[a] | below | above;
  end

  for (genvar v = 0; v < 2; v++) begin : g_vertex
    assign out_vertex[v].x       = grid[3*v];
    assign out_vertex[v].y       = grid[3*v+1];
    assign out_vertex[v].z       = grid[3*v+2];
    assign out_vertex[v].clamped = |clamped[3*v +: 3];
  end

endmodule
