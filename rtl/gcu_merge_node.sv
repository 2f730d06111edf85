// Merge node of one slice column: record queues of its two slices feeding the eastbound lanes.
module gcu_merge_node #(
  parameter int COLUMN      = 0,
  parameter int SLICES      = 8,
  parameter int LANES       = 4,
  parameter int DEPTH       = 12,
  parameter int RECORD_BITS = 160
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lanes_go,

  // SLICES (north, south)
  // A last column with a single slice leaves the south side unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             rec_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [RECORD_BITS-1:0] rec_data [2],
  output logic [1:0]             rec_credit,

  // LANES
  // Lanes from the column's own lane eastwards arrive empty and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]       lane_in_valid,
  input  logic [RECORD_BITS-1:0] lane_in_data [LANES],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]       lane_out_valid,
  output logic [RECORD_BITS-1:0] lane_out_data [LANES],

  output logic                   busy
);

  localparam int SIDES      = (2 * COLUMN + 1 < SLICES) ? 2 : 1;
  localparam int LAST_LANE  = (2 * COLUMN + 2 >= SLICES) ? LANES - 1 : COLUMN;   // the last column owns the rest
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // RECORD QUEUES
  logic [1:0]             head_valid;
  logic [COUNT_BITS-1:0]  queue_count [2];
  logic [RECORD_BITS-1:0] head_data [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]             read;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar side = 0; side < 2; side++) begin : gen_queue
    if (side < SIDES) begin : gen_used
      logic [DEPTH-1:0]       write_sel_q;
      logic [DEPTH-1:0]       read_sel_q;
      logic [COUNT_BITS-1:0]  count_q;
      logic                   credit_q;
      logic [RECORD_BITS-1:0] selected [DEPTH];

      // A slice sends only with a credit, so a write always finds a free entry.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_sel_q <= DEPTH'(1);
          read_sel_q  <= DEPTH'(1);
          count_q     <= '0;
          credit_q    <= 1'b0;
        end else begin
          if (rec_valid[side])
            write_sel_q <= {write_sel_q[DEPTH-2:0], write_sel_q[DEPTH-1]};
          if (read[side])
            read_sel_q <= {read_sel_q[DEPTH-2:0], read_sel_q[DEPTH-1]};
          count_q  <= count_q + COUNT_BITS'(rec_valid[side]) - COUNT_BITS'(read[side]);
          credit_q <= read[side];
        end
      end

      for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
        logic                   entry_clk;
        logic [RECORD_BITS-1:0] entry_q;

        gcu_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      ((rec_valid[side] & write_sel_q[i]) | !rst_n),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk)
          entry_q <= rec_data[side];

        assign selected[i] = entry_q & {RECORD_BITS{read_sel_q[i]}};
      end

      always_comb begin
        head_data[side] = '0;
        for (int i = 0; i < DEPTH; i++)
          head_data[side] = head_data[side] | selected[i];
      end

      assign head_valid[side]  = (count_q != '0);
      assign queue_count[side] = count_q;
      assign rec_credit[side]  = credit_q;
    end else begin : gen_absent
      assign head_valid[side]  = 1'b0;
      assign queue_count[side] = '0;
      assign head_data[side]   = '0;
      assign rec_credit[side]  = 1'b0;
    end
  end

  // LANE CHOICE
  // The column's own lane is always free here, since no column to the west may use it. The winner of the two
  // queues takes it, and the other queue takes the lowest empty lane arriving from the west, if there is one.
  // With fewer than eight slices the last column also owns the lanes east of its own.
  logic              priority_q;
  logic              winner;
  logic              any_head;
  logic              spare_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]  spare_lane;      // lanes this column may not fill stay unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic              second;

  assign any_head = head_valid[0] | head_valid[1];

  // The fuller queue wins, and the two take turns when they hold as many records.
  always_comb begin
    if (!(head_valid[0] & head_valid[1]))
      winner = head_valid[1];
    else if (queue_count[0] != queue_count[1])
      winner = (queue_count[1] > queue_count[0]);
    else
      winner = priority_q;
  end

  always_comb begin
    spare_found = 1'b0;
    spare_lane  = '0;
    for (int l = 0; l <= LAST_LANE; l++) begin
      if (!spare_found && l != COLUMN && (l > COLUMN || !lane_in_valid[l])) begin
        spare_found   = 1'b1;
        spare_lane[l] = 1'b1;
      end
    end
  end

  assign second  = head_valid[0] & head_valid[1] & spare_found;
  assign read[0] = lanes_go & head_valid[0] & ((winner == 1'b0) | second);
  assign read[1] = lanes_go & head_valid[1] & ((winner == 1'b1) | second);

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_q <= 1'b0;
    else if (lanes_go & head_valid[0] & head_valid[1])
      priority_q <= !winner;
  end

  // LANE REGISTERS
  logic [LANES-1:0] busy_lanes;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    if (l <= LAST_LANE) begin : gen_used
      logic                   next_valid;
      logic [RECORD_BITS-1:0] next_data;
      logic                   valid_q;
      logic [RECORD_BITS-1:0] data_q;
      logic                   lane_clk;

      if (l == COLUMN) begin : gen_own
        assign next_valid = any_head;
        assign next_data  = head_data[winner];
      end else if (l < COLUMN) begin : gen_west
        assign next_valid = lane_in_valid[l] | (second & spare_lane[l]);
        assign next_data  = lane_in_valid[l] ? lane_in_data[l] : head_data[!winner];
      end else begin : gen_east
        assign next_valid = second & spare_lane[l];
        assign next_data  = head_data[!winner];
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else if (lanes_go)
          valid_q <= next_valid;
      end

      gcu_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      ((lanes_go & next_valid) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk)
        data_q <= next_data;

      assign lane_out_valid[l] = valid_q;
      assign lane_out_data[l]  = data_q;
      assign busy_lanes[l]     = valid_q;
    end else begin : gen_absent
      assign lane_out_valid[l] = 1'b0;
      assign lane_out_data[l]  = '0;
      assign busy_lanes[l]     = 1'b0;
    end
  end

  assign busy = any_head | (|busy_lanes) | (|rec_credit);

endmodule
