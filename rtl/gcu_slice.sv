// Capture slice: quantizes each meshlet's vertices into the window and gathers its triangles into records.
module gcu_slice
  import gcu_slice_pkg::*;
#(
  parameter int WRITE_DEPTH = 12,      // entries in each bank's write queue
  parameter int CREDITS     = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         sts_reset_done,

  // VERTEX STREAM
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [191:0] vtx_data,
  input  logic [1:0]   vtx_keep,
  input  logic         vtx_last,

  // INDEX STREAM
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [95:0]  idx_data,
  input  logic [3:0]   idx_keep,
  input  logic         idx_last,
  input  logic [23:0]  idx_meshlet,

  // RECORDS
  output logic         rec_valid,
  output logic [159:0] rec_data,
  input  logic         rec_credit,

  // CONFIGURATION
  input  logic [31:0]  cfg_origin_x,
  input  logic [31:0]  cfg_origin_y,
  input  logic [31:0]  cfg_origin_z,
  input  logic [7:0]   cfg_shift,

  // STATUS
  output logic         sts_busy,
  output logic         sts_write_wait,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,        // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // RESET
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // The ready and record valid registers also clear on rst_n itself, so that no transfer is made
  // on a stream port while the registered reset is on its way.
  logic port_clear;

  assign port_clear = !rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_reset_done <= 1'b0;
    end else begin
      sts_reset_done <= 1'b1;
    end
  end

  // ROOT CLOCK GATE
  logic clk_root;
  logic root_enable;

  gcu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // VERTEX INPUT REGISTER
  logic         vtx_accept;
  logic         vtx_expect_first;
  logic [4:0]   vtx_next_beat;
  logic         vin_valid;
  logic         vin_first;
  logic         vin_last;
  logic [1:0]   vin_keep;
  logic [4:0]   vin_beat;
  logic [191:0] vin_data;
  logic [7:0]   vin_shift;
  logic [95:0]  vin_origin;
  logic         q_take;              // the input register moves into the quantizer
  logic         q_accept;            // the quantized beat enters the write queues

  assign vtx_accept = vtx_valid & vtx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      vin_valid        <= 1'b0;
      vin_first        <= 1'b0;
      vin_last         <= 1'b0;
      vin_keep         <= '0;
      vin_beat         <= '0;
      vtx_expect_first <= 1'b1;
      vtx_next_beat    <= '0;
    end else begin
      vin_valid <= vtx_accept | (vin_valid & !q_take);
      if (vtx_accept) begin
        vin_first        <= vtx_expect_first;
        vin_last         <= vtx_last;
        vin_keep         <= vtx_keep;
        vin_beat         <= vtx_expect_first ? 5'd0 : vtx_next_beat;
        vtx_next_beat    <= (vtx_expect_first ? 5'd0 : vtx_next_beat) + 5'd1;
        vtx_expect_first <= vtx_last;
      end
    end
  end

  logic vin_clk;
  logic cfg_clk;

  gcu_clock_gate u_vtx_gate (
    .clk         (clk),
    .enable      (vtx_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (vin_clk)
  );

  gcu_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      ((vtx_accept & vtx_expect_first) | reset),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge vin_clk) begin
    vin_data <= vtx_data;
  end

  always_ff @(posedge cfg_clk) begin
    vin_shift  <= cfg_shift;
    vin_origin <= {cfg_origin_z, cfg_origin_y, cfg_origin_x};
  end

  // INDEX INPUT REGISTER
  logic        idx_accept;
  logic        iin_valid;
  index_beat_t iin_beat;

  assign idx_accept = idx_valid & idx_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      iin_valid <= 1'b0;
    end else begin
      iin_valid <= idx_accept;
    end
  end

  logic iin_clk;

  gcu_clock_gate u_idx_gate (
    .clk         (clk),
    .enable      (idx_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (iin_clk)
  );

  always_ff @(posedge iin_clk) begin
    iin_beat <= {idx_meshlet, idx_last, idx_keep, idx_data};
  end

  // CREDIT INPUT REGISTER
  logic credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= rec_credit;
    end
  end

  // QUANTIZER
  logic          q_valid;
  logic          q_first;
  logic          q_last;
  logic [1:0]    q_keep;
  logic [4:0]    q_beat;
  vertex_t [1:0] q_vertex;

  gcu_quantize u_quantize (
    .clk        (clk_root),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (vin_valid),
    .in_first   (vin_first),
    .in_last    (vin_last),
    .in_keep    (vin_keep),
    .in_beat    (vin_beat),
    .in_data    (vin_data),
    .cfg_shift  (vin_shift),
    .cfg_origin (vin_origin),
    .in_take    (q_take),
    .out_valid  (q_valid),
    .out_first  (q_first),
    .out_last   (q_last),
    .out_keep   (q_keep),
    .out_beat   (q_beat),
    .out_vertex (q_vertex),
    .out_accept (q_accept)
  );

  // VERTEX WRITE
  logic [3:0]       gathered;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][6:0]  bank_address;
  logic [3:0][63:0] bank_read;
  logic [3:0]       head_valid;
  logic [3:0][6:0]  head_address;
  logic [3:0][63:0] head_data;
  logic [3:0]       allocated;
  logic [7:0][63:0] written;
  logic [7:0][6:0]  vertex_count;
  logic [7:0]       count_known;
  logic [3:0]       slots_used;
  logic             write_busy;

  gcu_vertex_write #(
    .DEPTH (WRITE_DEPTH)
  ) u_vertex_write (
    .clk          (clk),
    .clk_root     (clk_root),
    .reset        (reset),
    .port_clear  (port_clear),
    .scan_en      (scan_en),
    .in_valid     (q_valid),
    .in_first     (q_first),
    .in_last      (q_last),
    .in_keep      (q_keep),
    .in_beat      (q_beat),
    .in_vertex    (q_vertex),
    .in_accept    (q_accept),
    .input_valid  (vin_valid),
    .input_first  (vin_first),
    .input_last   (vin_last),
    .input_keep   (vin_keep),
    .input_parity (vin_beat[0]),
    .vtx_ready    (vtx_ready),
    .gathered     (gathered),
    .write_grant  (bank_write),
    .head_valid   (head_valid),
    .head_address (head_address),
    .head_data    (head_data),
    .allocated    (allocated),
    .written      (written),
    .vertex_count (vertex_count),
    .count_known  (count_known),
    .slots_used   (slots_used),
    .busy         (write_busy)
  );

  // WINDOW BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    gcu_bank_ram u_bank (
      .clk        (clk_root),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (head_data[b]),
      .read_data  (bank_read[b])
    );
  end

  // PENDING QUEUE
  logic        cand_valid;
  logic        cand_null;
  logic [23:0] cand_index;
  tag_t        cand_tag;
  logic [3:0]  cand_meshlet;
  logic        take;
  logic        pending_busy;

  gcu_pending u_pending (
    .clk          (clk),
    .clk_root     (clk_root),
    .reset        (reset),
    .port_clear  (port_clear),
    .scan_en      (scan_en),
    .in_valid     (iin_valid),
    .in_beat      (iin_beat),
    .idx_ready    (idx_ready),
    .cand_valid   (cand_valid),
    .cand_null    (cand_null),
    .cand_index   (cand_index),
    .cand_tag     (cand_tag),
    .cand_meshlet (cand_meshlet),
    .take         (take),
    .busy         (pending_busy)
  );

  // GATHER
  logic            credit_one;
  logic            credit_two;
  logic            credit_take;
  logic            credits_out;
  logic [2:0]      served;
  logic [2:0][3:0] vertex_bank;
  logic            complete;
  tag_t            complete_tag;
  logic [2:0]      complete_outside;
  logic            write_wait;
  logic            gather_busy;

  gcu_gather u_gather (
    .clk              (clk_root),
    .reset            (reset),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand_null        (cand_null),
    .cand_index       (cand_index),
    .cand_tag         (cand_tag),
    .cand_meshlet     (cand_meshlet),
    .take             (take),
    .allocated        (allocated),
    .written          (written),
    .vertex_count     (vertex_count),
    .count_known      (count_known),
    .credit_one       (credit_one),
    .credit_two       (credit_two),
    .credit_take      (credit_take),
    .head_valid       (head_valid),
    .head_address     (head_address),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .served           (served),
    .vertex_bank      (vertex_bank),
    .complete         (complete),
    .complete_tag     (complete_tag),
    .complete_outside (complete_outside),
    .gathered         (gathered),
    .write_wait       (write_wait),
    .busy             (gather_busy)
  );

  // COLLECT
  logic          collect_valid;
  tag_t          collect_tag;
  logic          collect_index_error;
  vertex_t [2:0] collect_vertex;
  logic          collect_busy;

  gcu_collect u_collect (
    .clk              (clk_root),
    .reset            (reset),
    .scan_en          (scan_en),
    .served           (served),
    .vertex_bank      (vertex_bank),
    .complete         (complete),
    .complete_tag     (complete_tag),
    .complete_outside (complete_outside),
    .bank_data        (bank_read),
    .out_valid        (collect_valid),
    .out_tag          (collect_tag),
    .out_index_error  (collect_index_error),
    .out_vertex       (collect_vertex),
    .busy             (collect_busy)
  );

  // BOUNDS
  logic        bounds_valid;
  tag_t        bounds_tag;
  logic        bounds_index_error;
  logic        bounds_clamped;
  logic [47:0] bounds_minimum;
  logic [47:0] bounds_maximum;
  logic [35:0] bounds_coarse_sum;

  gcu_bounds u_bounds (
    .clk             (clk_root),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (collect_valid),
    .in_tag          (collect_tag),
    .in_index_error  (collect_index_error),
    .in_vertex       (collect_vertex),
    .out_valid       (bounds_valid),
    .out_tag         (bounds_tag),
    .out_index_error (bounds_index_error),
    .out_clamped     (bounds_clamped),
    .out_minimum     (bounds_minimum),
    .out_maximum     (bounds_maximum),
    .out_coarse_sum  (bounds_coarse_sum)
  );

  // MORTON CODE AND RECORD
  logic         record_valid;
  logic [159:0] record;

  gcu_morton u_morton (
    .clk            (clk_root),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (bounds_valid),
    .in_tag         (bounds_tag),
    .in_index_error (bounds_index_error),
    .in_clamped     (bounds_clamped),
    .in_minimum     (bounds_minimum),
    .in_maximum     (bounds_maximum),
    .in_coarse_sum  (bounds_coarse_sum),
    .out_valid      (record_valid),
    .out_record     (record)
  );

  // OUTPUT AND CREDITS
  logic output_busy;

  gcu_record #(
    .CREDITS (CREDITS)
  ) u_record (
    .clk           (clk),
    .clk_root      (clk_root),
    .reset         (reset),
    .port_clear    (port_clear),
    .scan_en       (scan_en),
    .in_valid      (record_valid),
    .in_record     (record),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .credit_take   (credit_take),
    .credit_return (credit_return),
    .credit_one    (credit_one),
    .credit_two    (credit_two),
    .credits_out   (credits_out),
    .busy          (output_busy)
  );

  // ACTIVITY
  logic work;

  assign work = vin_valid | iin_valid | q_valid | write_busy | pending_busy | gather_busy
              | collect_busy | bounds_valid | record_valid | output_busy;

  assign root_enable = reset | work | credits_out;

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_busy       <= 1'b0;
      sts_write_wait <= 1'b0;
    end else begin
      sts_busy       <= work | credits_out | (slots_used != 4'd0);
      sts_write_wait <= write_wait;
    end
  end

  assign scan_out = '0;

endmodule
