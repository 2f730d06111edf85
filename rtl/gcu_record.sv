// Record output register and the credit counter.
module gcu_record #(
  parameter int CREDITS = 12
) (
  input  logic         clk,            // free running
  input  logic         clk_root,
  input  logic         reset,
  input  logic         port_clear,     // rst_n low at the slice pin
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [159:0] in_record,
  output logic         rec_valid,
  output logic [159:0] rec_data,

  // CREDITS
  input  logic         credit_take,
  input  logic         credit_return,
  output logic         credit_one,
  output logic         credit_two,
  output logic         credits_out,

  output logic         busy
);

  // OUTPUT REGISTER
  always_ff @(posedge clk_root) begin
    if (reset | port_clear) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= in_valid;
    end
  end

  logic output_clk;

  gcu_clock_gate u_output_gate (
    .clk         (clk_root),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_data <= in_record;
  end

  // CREDIT COUNTER
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= COUNT_BITS'(CREDITS);
    end else begin
      credits <= credits - COUNT_BITS'(credit_take) + COUNT_BITS'(credit_return);
    end
  end

  assign credit_one  = credits >= COUNT_BITS'(1);
  assign credit_two  = credits >= COUNT_BITS'(2);
  assign credits_out = credits != COUNT_BITS'(CREDITS);
  assign busy        = rec_valid;

endmodule
