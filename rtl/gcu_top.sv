// Geometry capture unit: shared logic of the top level and its slices.
module gcu_top #(
  parameter int SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // VERTEX STREAM
  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [255:0] vtx_data,
  input  logic [1:0]   vtx_keep,
  input  logic         vtx_last,

  // INDEX STREAM
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [127:0] idx_data,
  input  logic [3:0]   idx_keep,
  input  logic         idx_last,

  // RECORD STREAM
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [639:0] rec_data,
  output logic [3:0]   rec_keep,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,         // chain 16 is stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int COLUMNS     = (SLICES + 1) / 2;
  localparam int LANES       = 4;
  localparam int RECORD_BITS = 160;

  // RESETS
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic top_rst_n_q;                  // reset of the top's own registers
  logic [COLUMNS-1:0] slice_rst_n_q;  // one stage per column, beside its slices

  gcu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  gcu_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_async_n (axi_rst_n),
    .rst_sync_n  (axi_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n_q   <= core_rst_sync_n;
    slice_rst_n_q <= {COLUMNS{top_rst_n_q}};
  end

  // SLICE STATUS
  logic [SLICES-1:0] slice_reset_done;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] slice_write_wait;
  logic [SLICES-1:0] slice_done_q;
  logic [SLICES-1:0] slice_busy_q;
  logic [SLICES-1:0] slice_wait_q;
  logic              all_done_q;
  logic [3:0]        write_waits_q;

  always_ff @(posedge clk) begin
    if (!top_rst_n_q) begin
      slice_done_q  <= '0;
      slice_busy_q  <= '0;
      slice_wait_q  <= '0;
      all_done_q    <= 1'b0;
      write_waits_q <= '0;
    end else begin
      slice_done_q  <= slice_reset_done;
      slice_busy_q  <= slice_busy;
      slice_wait_q  <= slice_write_wait;
      all_done_q    <= &slice_done_q;
      write_waits_q <= 4'($countones(slice_wait_q));
    end
  end

  // REGISTERS
  logic              run;
  logic [SLICES-1:0] enable;
  logic [31:0]       shadow_origin_x;
  logic [31:0]       shadow_origin_y;
  logic [31:0]       shadow_origin_z;
  logic [7:0]        shadow_shift;
  logic              commit_request;
  logic [5:0]        clear_request;
  logic              core_active;
  logic              commit_pending;
  logic [2:0]        status;
  logic [31:0]       counters [6];
  logic              awready;
  logic              wready;
  logic              bvalid;
  logic              arready;
  logic              rvalid;

  gcu_regs #(
    .SLICES (SLICES)
  ) u_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_sync_n),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .run             (run),
    .enable          (enable),
    .shadow_origin_x (shadow_origin_x),
    .shadow_origin_y (shadow_origin_y),
    .shadow_origin_z (shadow_origin_z),
    .shadow_shift    (shadow_shift),
    .commit_request  (commit_request),
    .clear_request   (clear_request),
    .core_ok         (core_active),
    .core_rst_n      (core_rst_sync_n),
    .commit_pending  (commit_pending),
    .status          (status),
    .counters        (counters)
  );

  // Ready and valid outputs drop as soon as a reset is asserted, ahead of the synchronous reset of their registers.
  assign axi_awready = awready & axi_rst_sync_n;
  assign axi_wready  = wready & axi_rst_sync_n;
  assign axi_bvalid  = bvalid & axi_rst_sync_n;
  assign axi_arready = arready & axi_rst_sync_n;
  assign axi_rvalid  = rvalid & axi_rst_sync_n;

  logic        commit_allowed;
  logic        commit_hold;
  logic [31:0] cfg_origin_x;
  logic [31:0] cfg_origin_y;
  logic [31:0] cfg_origin_z;
  logic [7:0]  cfg_shift;
  logic        meshlet_started;
  logic [2:0]  sent_records;
  logic [2:0]  sent_clamped;
  logic [2:0]  sent_errors;
  logic [1:0]  overlong;
  logic        busy_q;

  gcu_regs_core u_regs_core (
    .clk             (clk),
    .rst_n           (top_rst_n_q),
    .scan_en         (scan_en),
    .commit_request  (commit_request),
    .clear_request   (clear_request),
    .shadow_origin_x (shadow_origin_x),
    .shadow_origin_y (shadow_origin_y),
    .shadow_origin_z (shadow_origin_z),
    .shadow_shift    (shadow_shift),
    .commit_allowed  (commit_allowed),
    .commit_hold     (commit_hold),
    .commit_pending  (commit_pending),
    .cfg_origin_x    (cfg_origin_x),
    .cfg_origin_y    (cfg_origin_y),
    .cfg_origin_z    (cfg_origin_z),
    .cfg_shift       (cfg_shift),
    .meshlet_started (meshlet_started),
    .sent_records    (sent_records),
    .sent_clamped    (sent_clamped),
    .sent_errors     (sent_errors),
    .overlong        (overlong),
    .write_waits     (write_waits_q),
    .busy            (busy_q),
    .reset_done      (all_done_q),
    .core_active     (core_active),
    .status          (status),
    .counters        (counters)
  );

  // INPUT STAGES
  logic         vtx_ready_q;
  logic         vtx_in_valid;
  logic         vtx_in_first;
  logic         vtx_in_last;
  logic [1:0]   vtx_in_keep;
  logic [191:0] vtx_in_data;
  logic         vtx_in_ready;
  logic         vtx_at_boundary;
  logic         vtx_first_held;
  logic         vtx_busy;

  gcu_input #(
    .ITEMS        (2),
    .ITEM_IN_BITS (128),
    .ITEM_BITS    (96)
  ) u_vtx_input (
    .clk         (clk),
    .rst_n       (top_rst_n_q),
    .scan_en     (scan_en),
    .in_valid    (vtx_valid),
    .in_ready    (vtx_ready_q),
    .in_data     (vtx_data),
    .in_keep     (vtx_keep),
    .in_last     (vtx_last),
    .open        (all_done_q),
    .hold_first  (commit_hold),
    .out_valid   (vtx_in_valid),
    .out_first   (vtx_in_first),
    .out_last    (vtx_in_last),
    .out_keep    (vtx_in_keep),
    .out_data    (vtx_in_data),
    .out_ready   (vtx_in_ready),
    .at_boundary (vtx_at_boundary),
    .first_held  (vtx_first_held),
    .overlong    (overlong[0]),
    .busy        (vtx_busy)
  );

  logic        idx_ready_q;
  logic        idx_in_valid;
  logic        idx_in_first;
  logic        idx_in_last;
  logic [3:0]  idx_in_keep;
  logic [95:0] idx_in_data;
  logic        idx_in_ready;
  logic        idx_busy;

  gcu_input #(
    .ITEMS        (4),
    .ITEM_IN_BITS (32),
    .ITEM_BITS    (24)
  ) u_idx_input (
    .clk         (clk),
    .rst_n       (top_rst_n_q),
    .scan_en     (scan_en),
    .in_valid    (idx_valid),
    .in_ready    (idx_ready_q),
    .in_data     (idx_data),
    .in_keep     (idx_keep),
    .in_last     (idx_last),
    .open        (all_done_q),
    .hold_first  (1'b0),
    .out_valid   (idx_in_valid),
    .out_first   (idx_in_first),
    .out_last    (idx_in_last),
    .out_keep    (idx_in_keep),
    .out_data    (idx_in_data),
    .out_ready   (idx_in_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .at_boundary (),                   // commits follow the vertex port alone
    .first_held  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .overlong    (overlong[1]),
    .busy        (idx_busy)
  );

  assign vtx_ready = vtx_ready_q & core_rst_sync_n;
  assign idx_ready = idx_ready_q & core_rst_sync_n;

  // DEALER
  logic [SLICES-1:0] slice_vtx_valid;
  logic [SLICES-1:0] slice_vtx_ready;
  logic [191:0]      spine_vtx_data;
  logic [1:0]        spine_vtx_keep;
  logic              spine_vtx_last;
  logic [SLICES-1:0] slice_idx_valid;
  logic [SLICES-1:0] slice_idx_ready;
  logic [95:0]       spine_idx_data;
  logic [3:0]        spine_idx_keep;
  logic              spine_idx_last;
  logic [23:0]       spine_idx_meshlet;
  logic              vtx_first_queued;
  logic              dealer_busy;

  gcu_dealer #(
    .SLICES (SLICES)
  ) u_dealer (
    .clk               (clk),
    .rst_n             (top_rst_n_q),
    .scan_en           (scan_en),
    .run               (run),
    .enable            (enable),
    .vtx_valid         (vtx_in_valid),
    .vtx_first         (vtx_in_first),
    .vtx_last          (vtx_in_last),
    .vtx_keep          (vtx_in_keep),
    .vtx_data          (vtx_in_data),
    .vtx_ready         (vtx_in_ready),
    .idx_valid         (idx_in_valid),
    .idx_first         (idx_in_first),
    .idx_last          (idx_in_last),
    .idx_keep          (idx_in_keep),
    .idx_data          (idx_in_data),
    .idx_ready         (idx_in_ready),
    .slice_vtx_ready   (slice_vtx_ready),
    .slice_idx_ready   (slice_idx_ready),
    .slice_vtx_valid   (slice_vtx_valid),
    .spine_vtx_data    (spine_vtx_data),
    .spine_vtx_keep    (spine_vtx_keep),
    .spine_vtx_last    (spine_vtx_last),
    .slice_idx_valid   (slice_idx_valid),
    .spine_idx_data    (spine_idx_data),
    .spine_idx_keep    (spine_idx_keep),
    .spine_idx_last    (spine_idx_last),
    .spine_idx_meshlet (spine_idx_meshlet),
    .meshlet_started   (meshlet_started),
    .vtx_first_queued  (vtx_first_queued),
    .busy              (dealer_busy)
  );

  assign commit_allowed = vtx_at_boundary & !vtx_first_held & !vtx_first_queued;

  // SLICES
  logic [SLICES-1:0]      slice_rec_valid;
  logic [RECORD_BITS-1:0] slice_rec_data [SLICES];
  logic [SLICES-1:0]      slice_rec_credit;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic [3:0] chain_in;
    logic [3:0] chain_out;

    // Core chains 2s and 2s+1 run through this slice's chains 0, 1 and 2, 3.
    assign chain_in = {chain_out[2], scan_in[2*s+1], chain_out[0], scan_in[2*s]};

    gcu_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n_q[s/2]),
      .sts_reset_done (slice_reset_done[s]),
      .vtx_valid      (slice_vtx_valid[s]),
      .vtx_ready      (slice_vtx_ready[s]),
      .vtx_data       (spine_vtx_data),
      .vtx_keep       (spine_vtx_keep),
      .vtx_last       (spine_vtx_last),
      .idx_valid      (slice_idx_valid[s]),
      .idx_ready      (slice_idx_ready[s]),
      .idx_data       (spine_idx_data),
      .idx_keep       (spine_idx_keep),
      .idx_last       (spine_idx_last),
      .idx_meshlet    (spine_idx_meshlet),
      .rec_valid      (slice_rec_valid[s]),
      .rec_data       (slice_rec_data[s]),
      .rec_credit     (slice_rec_credit[s]),
      .cfg_origin_x   (cfg_origin_x),
      .cfg_origin_y   (cfg_origin_y),
      .cfg_origin_z   (cfg_origin_z),
      .cfg_shift      (cfg_shift),
      .sts_busy       (slice_busy[s]),
      .sts_write_wait (slice_write_wait[s]),
      .scan_en        (scan_en),
      .scan_in        (chain_in),
      .scan_out       (chain_out)
    );

    assign scan_out[2*s]   = chain_out[1];
    assign scan_out[2*s+1] = chain_out[3];
  end

  // Chains of absent slices pass straight through, and the AXI chain is stitched after synthesis.
  for (genvar c = 2 * SLICES; c < 16; c++) begin : gen_empty_chain
    assign scan_out[c] = scan_in[c];
  end

  assign scan_out[16] = 1'b0;

  // MERGE NODES
  logic                   lanes_go;
  logic [LANES-1:0]       lane_valid [COLUMNS+1];
  logic [RECORD_BITS-1:0] lane_data [COLUMNS+1][LANES];
  logic [COLUMNS-1:0]     merge_busy;

  assign lane_valid[0] = '0;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_start
    assign lane_data[0][l] = '0;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic [1:0]             rec_valid_pair;
    logic [RECORD_BITS-1:0] rec_data_pair [2];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]             rec_credit_pair;   // south half unused without a south slice
    /* verilator lint_on UNUSEDSIGNAL */

    assign rec_valid_pair[0] = slice_rec_valid[2*c];
    assign rec_data_pair[0]  = slice_rec_data[2*c];
    assign slice_rec_credit[2*c] = rec_credit_pair[0];

    if (2 * c + 1 < SLICES) begin : gen_south
      assign rec_valid_pair[1] = slice_rec_valid[2*c+1];
      assign rec_data_pair[1]  = slice_rec_data[2*c+1];
      assign slice_rec_credit[2*c+1] = rec_credit_pair[1];
    end else begin : gen_no_south
      assign rec_valid_pair[1] = 1'b0;
      assign rec_data_pair[1]  = '0;
    end

    gcu_merge_node #(
      .COLUMN (c),
      .SLICES (SLICES)
    ) u_merge (
      .clk            (clk),
      .rst_n          (top_rst_n_q),
      .scan_en        (scan_en),
      .lanes_go       (lanes_go),
      .rec_valid      (rec_valid_pair),
      .rec_data       (rec_data_pair),
      .rec_credit     (rec_credit_pair),
      .lane_in_valid  (lane_valid[c]),
      .lane_in_data   (lane_data[c]),
      .lane_out_valid (lane_valid[c+1]),
      .lane_out_data  (lane_data[c+1]),
      .busy           (merge_busy[c])
    );
  end

  // OUTPUT
  logic rec_valid_q;
  logic output_busy;

  gcu_output u_output (
    .clk          (clk),
    .rst_n        (top_rst_n_q),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid[COLUMNS]),
    .lane_data    (lane_data[COLUMNS]),
    .lanes_go     (lanes_go),
    .rec_valid    (rec_valid_q),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_keep     (rec_keep),
    .sent_records (sent_records),
    .sent_clamped (sent_clamped),
    .sent_errors  (sent_errors),
    .busy         (output_busy)
  );

  assign rec_valid = rec_valid_q & core_rst_sync_n;

  // BUSY
  always_ff @(posedge clk) begin
    if (!top_rst_n_q)
      busy_q <= 1'b0;
    else
      busy_q <= vtx_busy | idx_busy | dealer_busy | (|merge_busy) | output_busy | (|slice_busy_q);
  end

endmodule
