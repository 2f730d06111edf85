// Record output at the east edge: packs the four lanes into beats behind a head and a skid register.
module gcu_output #(
  parameter int LANES       = 4,
  parameter int RECORD_BITS = 160,
  parameter int CLAMP_BIT   = 126,
  parameter int ERROR_BIT   = 127
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // LANES
  input  logic [LANES-1:0]             lane_valid,
  input  logic [RECORD_BITS-1:0]       lane_data [LANES],
  output logic                         lanes_go,

  // PORT
  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic [LANES*RECORD_BITS-1:0] rec_data,
  output logic [LANES-1:0]             rec_keep,

  // EVENTS OF SENT BEATS
  output logic [2:0]                   sent_records,
  output logic [2:0]                   sent_clamped,
  output logic [2:0]                   sent_errors,

  output logic                         busy
);

  localparam int BEAT_BITS = LANES * RECORD_BITS;

  // PACKING
  // Record place p takes the lane that has exactly p valid lanes below it, so records fill from place 0 up.
  logic [2:0]           position [LANES];
  logic [BEAT_BITS-1:0] packed_data;
  logic [LANES-1:0]     packed_keep;
  logic [2:0]           packed_records;
  logic [2:0]           packed_clamped;
  logic [2:0]           packed_errors;

  always_comb begin
    position[0] = '0;
    for (int l = 1; l < LANES; l++)
      position[l] = position[l-1] + 3'(lane_valid[l-1]);

    packed_data    = '0;
    packed_records = '0;
    packed_clamped = '0;
    packed_errors  = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int l = p; l < LANES; l++) begin
        if (lane_valid[l] && position[l] == 3'(p))
          packed_data[p*RECORD_BITS +: RECORD_BITS] = packed_data[p*RECORD_BITS +: RECORD_BITS] | lane_data[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      packed_records = packed_records + 3'(lane_valid[l]);
      packed_clamped = packed_clamped + 3'(lane_valid[l] & lane_data[l][CLAMP_BIT]);
      packed_errors  = packed_errors + 3'(lane_valid[l] & lane_data[l][ERROR_BIT]);
    end
    for (int p = 0; p < LANES; p++)
      packed_keep[p] = (packed_records > 3'(p));
  end

  // BEAT REGISTERS
  // The port is driven from the head register. rec_ready reaches only the head and skid valid flags, the event
  // counts and two clock gates. The lanes stop on the skid's valid flag, a register, and the skid takes the beat
  // that arrives in the cycle before that flag is seen.
  logic                 head_valid_q;
  logic                 skid_valid_q;
  logic [BEAT_BITS-1:0] head_data_q;
  logic [LANES-1:0]     head_keep_q;
  logic [8:0]           head_events_q;
  logic [BEAT_BITS-1:0] skid_data_q;
  logic [LANES-1:0]     skid_keep_q;
  logic [8:0]           skid_events_q;

  logic write;
  logic transfer;
  logic head_load;
  logic skid_load;

  assign lanes_go  = !skid_valid_q;
  assign write     = lanes_go & (|lane_valid);
  assign transfer  = head_valid_q & rec_ready;
  assign head_load = (write | skid_valid_q) & (!head_valid_q | transfer);
  assign skid_load = write & head_valid_q & !transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_load | (head_valid_q & !transfer);
      skid_valid_q <= skid_load | (skid_valid_q & !transfer);
    end
  end

  logic head_clk;
  logic skid_clk;

  gcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  gcu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid_q) begin
      head_data_q   <= skid_data_q;
      head_keep_q   <= skid_keep_q;
      head_events_q <= skid_events_q;
    end else begin
      head_data_q   <= packed_data;
      head_keep_q   <= packed_keep;
      head_events_q <= {packed_records, packed_clamped, packed_errors};
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q   <= packed_data;
    skid_keep_q   <= packed_keep;
    skid_events_q <= {packed_records, packed_clamped, packed_errors};
  end

  // EVENT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      {sent_records, sent_clamped, sent_errors} <= '0;
    else if (transfer)
      {sent_records, sent_clamped, sent_errors} <= head_events_q;
    else
      {sent_records, sent_clamped, sent_errors} <= '0;
  end

  // OUTPUTS
  assign rec_valid = head_valid_q;
  assign rec_data  = head_data_q;
  assign rec_keep  = head_keep_q;
  assign busy      = head_valid_q | skid_valid_q | (|lane_valid);

endmodule
