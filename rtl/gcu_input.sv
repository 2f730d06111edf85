// Stream input stage at the west edge: skid register, bit stripping and meshlet truncation.
module gcu_input #(
  parameter int ITEMS        = 2,     // vertices or triangles a beat
  parameter int ITEM_IN_BITS = 128,   // item pitch on the port
  parameter int ITEM_BITS    = 96,    // bits kept of each item
  parameter int MAX_BEATS    = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // PORT
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [ITEMS*ITEM_IN_BITS-1:0] in_data,
  input  logic [ITEMS-1:0]              in_keep,
  input  logic                          in_last,

  input  logic                          open,         // every slice has left reset
  input  logic                          hold_first,   // take no first beat

  // DEALER SIDE
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic [ITEMS-1:0]              out_keep,
  output logic [ITEMS*ITEM_BITS-1:0]    out_data,
  input  logic                          out_ready,

  // STATUS
  output logic                          at_boundary,
  output logic                          first_held,
  output logic                          overlong,
  output logic                          busy
);

  localparam int DATA_BITS  = ITEMS * ITEM_BITS;
  localparam int ENTRY_BITS = DATA_BITS + ITEMS + 2;
  localparam int COUNT_BITS = $clog2(MAX_BEATS);

  // PORT TRACKING
  logic                  ready_q;
  logic                  boundary_q;
  logic                  dropping_q;
  logic [COUNT_BITS-1:0] beat_count_q;
  logic                  overlong_q;

  logic take;
  logic count_full;
  logic store;
  logic boundary_next;

  assign take          = in_valid & ready_q;
  assign count_full    = (beat_count_q == COUNT_BITS'(MAX_BEATS - 1));
  assign store         = take & !dropping_q;
  assign boundary_next = take ? in_last : boundary_q;

  // Beats past MAX_BEATS are taken and dropped until the port's own last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_q   <= 1'b1;
      dropping_q   <= 1'b0;
      beat_count_q <= '0;
    end else if (take) begin
      boundary_q <= in_last;
      if (in_last) begin
        dropping_q   <= 1'b0;
        beat_count_q <= '0;
      end else if (count_full) begin
        dropping_q <= 1'b1;
      end else begin
        beat_count_q <= beat_count_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      overlong_q <= 1'b0;
    else
      overlong_q <= store & count_full & !in_last;
  end

  // STRIPPED ENTRY
  logic [DATA_BITS-1:0]  in_items;
  logic [ENTRY_BITS-1:0] in_entry;

  always_comb begin
    for (int j = 0; j < ITEMS; j++)
      in_items[j*ITEM_BITS +: ITEM_BITS] = in_data[j*ITEM_IN_BITS +: ITEM_BITS];
  end

  // The keep of a beat before the last is ignored, so the beat that truncation turns into the last one is full.
  assign in_entry = {boundary_q,
                     in_last | count_full,
                     in_last ? in_keep : {ITEMS{1'b1}},
                     in_items};

  // SKID REGISTER
  logic                  main_valid_q;
  logic                  skid_valid_q;
  logic [ENTRY_BITS-1:0] main_entry_q;
  logic [ENTRY_BITS-1:0] skid_entry_q;

  logic drain;
  logic skid_load;
  logic skid_valid_next;
  logic main_open;
  logic skid_open;

  assign drain           = !main_valid_q | out_ready;
  assign skid_load       = store & !drain;
  assign skid_valid_next = skid_valid_q ? !drain : skid_load;

  // The clock gates open on ready rather than on a taken beat, so that the port's valid, which arrives
  // 470 ps into the cycle, feeds no gate enable. An entry loaded without a beat is never marked valid.
  assign main_open = drain & (skid_valid_q | ready_q);
  assign skid_open = ready_q & !drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (drain)
        main_valid_q <= skid_valid_q | store;
      skid_valid_q <= skid_valid_next;
      ready_q      <= open & !skid_valid_next & !(hold_first & boundary_next);
    end
  end

  logic main_clk;
  logic skid_clk;

  gcu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  gcu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk)
    main_entry_q <= skid_valid_q ? skid_entry_q : in_entry;

  always_ff @(posedge skid_clk)
    skid_entry_q <= in_entry;

  // OUTPUTS
  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign {out_first, out_last, out_keep, out_data} = main_entry_q;

  assign at_boundary = boundary_q;
  assign first_held  = (main_valid_q & main_entry_q[ENTRY_BITS-1]) | (skid_valid_q & skid_entry_q[ENTRY_BITS-1]);
  assign overlong    = overlong_q;
  assign busy        = main_valid_q | skid_valid_q | !boundary_q;

endmodule
