// Meshlet dealer: assigns meshlets to slices in turn and drives the shared spine buses.
module gcu_dealer #(
  parameter int SLICES      = 8,
  parameter int ORDER_DEPTH = 8,
  parameter int VTX_BITS    = 192,
  parameter int IDX_BITS    = 96,
  parameter int SEQ_BITS    = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                run,
  input  logic [SLICES-1:0]   enable,

  // VERTEX INPUT STAGE
  input  logic                vtx_valid,
  input  logic                vtx_first,
  input  logic                vtx_last,
  input  logic [1:0]          vtx_keep,
  input  logic [VTX_BITS-1:0] vtx_data,
  output logic                vtx_ready,

  // INDEX INPUT STAGE
  input  logic                idx_valid,
  input  logic                idx_first,
  input  logic                idx_last,
  input  logic [3:0]          idx_keep,
  input  logic [IDX_BITS-1:0] idx_data,
  output logic                idx_ready,

  // SPINE
  input  logic [SLICES-1:0]   slice_vtx_ready,
  input  logic [SLICES-1:0]   slice_idx_ready,
  output logic [SLICES-1:0]   slice_vtx_valid,
  output logic [VTX_BITS-1:0] spine_vtx_data,
  output logic [1:0]          spine_vtx_keep,
  output logic                spine_vtx_last,
  output logic [SLICES-1:0]   slice_idx_valid,
  output logic [IDX_BITS-1:0] spine_idx_data,
  output logic [3:0]          spine_idx_keep,
  output logic                spine_idx_last,
  output logic [SEQ_BITS-1:0] spine_idx_meshlet,

  // STATUS
  output logic                meshlet_started,
  output logic                vtx_first_queued,   // a first vertex beat waits for its slice
  output logic                busy
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int PTR_BITS   = $clog2(ORDER_DEPTH);

  // NEXT ENABLED SLICE
  // The slice after the last assignment is found a cycle ahead, from ENABLE of the cycle before, to keep the
  // priority search off the path to the spine registers. Both outcomes of this cycle's assignment are searched.
  logic [SLICE_BITS-1:0]    last_slice_q;
  logic [SLICE_BITS-1:0]    next_slice_q;
  logic                     next_found_q;
  logic [2**SLICE_BITS-1:0] enable_padded;
  logic [SLICE_BITS-1:0]    search_slice [2];
  logic [1:0]               search_found;
  logic                     assign_new;

  assign enable_padded = (2**SLICE_BITS)'(enable);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [SLICE_BITS-1:0] start;
      start           = (k == 1) ? next_slice_q : last_slice_q;
      search_slice[k] = start;
      search_found[k] = 1'b0;
      for (int step = SLICES; step >= 1; step--) begin
        logic [SLICE_BITS:0] candidate;
        candidate = {1'b0, start} + (SLICE_BITS+1)'(step);
        if (candidate >= (SLICE_BITS+1)'(SLICES))
          candidate = candidate - (SLICE_BITS+1)'(SLICES);
        if (enable_padded[candidate[SLICE_BITS-1:0]]) begin
          search_slice[k] = candidate[SLICE_BITS-1:0];
          search_found[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice_q <= SLICE_BITS'(SLICES - 1);
      next_slice_q <= '0;
      next_found_q <= 1'b0;
    end else begin
      if (assign_new)
        last_slice_q <= next_slice_q;
      next_slice_q <= search_slice[assign_new];
      next_found_q <= search_found[assign_new];
    end
  end

  // ORDER QUEUE
  // Pointer comparisons and the queued slice at each stream's pointer are kept in registers, one cycle ahead,
  // so that the acceptance of a beat starts from flops.
  logic [SLICE_BITS-1:0] order_q [ORDER_DEPTH];
  logic [PTR_BITS:0]     head_q;
  logic [PTR_BITS:0]     vtx_ptr_q;
  logic [PTR_BITS:0]     idx_ptr_q;
  logic                  vtx_new_q;      // the stream's next meshlet needs an assignment
  logic                  idx_new_q;
  logic [SLICE_BITS-1:0] vtx_queued_q;   // slice of the stream's next meshlet, if assigned
  logic [SLICE_BITS-1:0] idx_queued_q;
  logic                  full_q;

  logic can_assign;

  assign can_assign = run & next_found_q & !full_q;

  // STREAM TARGETS
  logic [SLICE_BITS-1:0] vtx_slice_q;
  logic [SLICE_BITS-1:0] idx_slice_q;
  logic [SLICE_BITS-1:0] vtx_target;
  logic [SLICE_BITS-1:0] idx_target;
  logic                  vtx_go;
  logic                  idx_go;
  logic                  vtx_skid_full;
  logic                  idx_skid_full;

  always_comb begin
    if (!vtx_first)
      vtx_target = vtx_slice_q;
    else if (vtx_new_q)
      vtx_target = next_slice_q;
    else
      vtx_target = vtx_queued_q;

    if (!idx_first)
      idx_target = idx_slice_q;
    else if (idx_new_q)
      idx_target = next_slice_q;
    else
      idx_target = idx_queued_q;
  end

  assign vtx_go     = vtx_valid & !vtx_skid_full & (!vtx_first | !vtx_new_q | can_assign);
  assign idx_go     = idx_valid & !idx_skid_full & (!idx_first | !idx_new_q | can_assign);
  assign assign_new = (vtx_go & vtx_first & vtx_new_q) | (idx_go & idx_first & idx_new_q);

  // When both streams wait at the head with a first beat, one assignment serves both.
  logic [PTR_BITS:0] head_next;
  logic [PTR_BITS:0] vtx_ptr_next;
  logic [PTR_BITS:0] idx_ptr_next;
  logic [PTR_BITS:0] vtx_lead_next;
  logic [PTR_BITS:0] idx_lead_next;

  assign head_next     = head_q + PTR_BITS'(assign_new);
  assign vtx_ptr_next  = vtx_ptr_q + PTR_BITS'(vtx_go & vtx_first);
  assign idx_ptr_next  = idx_ptr_q + PTR_BITS'(idx_go & idx_first);
  assign vtx_lead_next = head_next - vtx_ptr_next;
  assign idx_lead_next = head_next - idx_ptr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= '0;
      vtx_ptr_q    <= '0;
      idx_ptr_q    <= '0;
      vtx_new_q    <= 1'b1;
      idx_new_q    <= 1'b1;
      vtx_queued_q <= '0;
      idx_queued_q <= '0;
      full_q       <= 1'b0;
      vtx_slice_q  <= '0;
      idx_slice_q  <= '0;
      for (int i = 0; i < ORDER_DEPTH; i++)
        order_q[i] <= '0;
    end else begin
      head_q    <= head_next;
      vtx_ptr_q <= vtx_ptr_next;
      idx_ptr_q <= idx_ptr_next;
      vtx_new_q <= (vtx_ptr_next == head_next);
      idx_new_q <= (idx_ptr_next == head_next);
      full_q    <= vtx_lead_next[PTR_BITS] | idx_lead_next[PTR_BITS];

      if (assign_new && vtx_ptr_next[PTR_BITS-1:0] == head_q[PTR_BITS-1:0])
        vtx_queued_q <= next_slice_q;
      else
        vtx_queued_q <= order_q[vtx_ptr_next[PTR_BITS-1:0]];

      if (assign_new && idx_ptr_next[PTR_BITS-1:0] == head_q[PTR_BITS-1:0])
        idx_queued_q <= next_slice_q;
      else
        idx_queued_q <= order_q[idx_ptr_next[PTR_BITS-1:0]];

      if (assign_new)
        order_q[head_q[PTR_BITS-1:0]] <= next_slice_q;
      if (vtx_go & vtx_first)
        vtx_slice_q <= vtx_target;
      if (idx_go & idx_first)
        idx_slice_q <= idx_target;
    end
  end

  // MESHLET SEQUENCE
  logic [SEQ_BITS-1:0] idx_sequence_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idx_sequence_q <= '0;
    else if (idx_go & idx_last)
      idx_sequence_q <= idx_sequence_q + 1'b1;
  end

  // SPINE REGISTERS
  // Each stream drives the spine from a head register with a valid per slice. A beat moves on when the ready
  // of its slice is high at the pins, so the slice readies reach only the head and skid flags and two clock
  // gates. The dealer stops on the skid's flag, a register, and the skid takes the beat that the dealer
  // accepted in the cycle before that flag was seen.
  logic [SLICES-1:0] vtx_target_sel;
  logic [SLICES-1:0] idx_target_sel;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      vtx_target_sel[s] = (vtx_target == SLICE_BITS'(s));
      idx_target_sel[s] = (idx_target == SLICE_BITS'(s));
    end
  end

  logic [SLICES-1:0]            vtx_head_valid_q;
  logic [SLICES-1:0]            vtx_skid_valid_q;
  logic                         vtx_head_first_q;
  logic                         vtx_skid_first_q;
  logic [VTX_BITS+2:0]          vtx_skid_q;
  logic [SLICES-1:0]            idx_head_valid_q;
  logic [SLICES-1:0]            idx_skid_valid_q;
  logic [SEQ_BITS+IDX_BITS+4:0] idx_skid_q;

  logic vtx_head_full;
  logic idx_head_full;
  logic vtx_transfer;
  logic idx_transfer;
  logic vtx_head_load;
  logic idx_head_load;
  logic vtx_skid_load;
  logic idx_skid_load;

  assign vtx_head_full = |vtx_head_valid_q;
  assign idx_head_full = |idx_head_valid_q;
  assign vtx_skid_full = |vtx_skid_valid_q;
  assign idx_skid_full = |idx_skid_valid_q;
  assign vtx_transfer  = |(vtx_head_valid_q & slice_vtx_ready);
  assign idx_transfer  = |(idx_head_valid_q & slice_idx_ready);
  assign vtx_head_load = (vtx_go | vtx_skid_full) & (!vtx_head_full | vtx_transfer);
  assign idx_head_load = (idx_go | idx_skid_full) & (!idx_head_full | idx_transfer);
  assign vtx_skid_load = vtx_go & vtx_head_full & !vtx_transfer;
  assign idx_skid_load = idx_go & idx_head_full & !idx_transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vtx_head_valid_q <= '0;
      vtx_skid_valid_q <= '0;
      vtx_head_first_q <= 1'b0;
      vtx_skid_first_q <= 1'b0;
      idx_head_valid_q <= '0;
      idx_skid_valid_q <= '0;
    end else begin
      if (vtx_head_load) begin
        vtx_head_valid_q <= vtx_skid_full ? vtx_skid_valid_q : vtx_target_sel;
        vtx_head_first_q <= vtx_skid_full ? vtx_skid_first_q : vtx_first;
      end else if (vtx_transfer) begin
        vtx_head_valid_q <= '0;
      end
      if (vtx_skid_load) begin
        vtx_skid_valid_q <= vtx_target_sel;
        vtx_skid_first_q <= vtx_first;
      end else if (vtx_transfer) begin
        vtx_skid_valid_q <= '0;
      end

      if (idx_head_load)
        idx_head_valid_q <= idx_skid_full ? idx_skid_valid_q : idx_target_sel;
      else if (idx_transfer)
        idx_head_valid_q <= '0;
      if (idx_skid_load)
        idx_skid_valid_q <= idx_target_sel;
      else if (idx_transfer)
        idx_skid_valid_q <= '0;
    end
  end

  logic vtx_head_clk;
  logic vtx_skid_clk;
  logic idx_head_clk;
  logic idx_skid_clk;

  // The gates open whenever a beat is on offer, and the head keeps its value unless it loads, so that the
  // slices' readies, which cross the spine, feed data pins only and no gate enable.
  logic vtx_head_open;
  logic idx_head_open;
  logic vtx_skid_open;
  logic idx_skid_open;

  assign vtx_head_open = vtx_go | vtx_skid_full;
  assign idx_head_open = idx_go | idx_skid_full;
  assign vtx_skid_open = vtx_go & vtx_head_full;
  assign idx_skid_open = idx_go & idx_head_full;

  gcu_clock_gate u_vtx_head_gate (
    .clk         (clk),
    .enable      (vtx_head_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vtx_head_clk)
  );

  gcu_clock_gate u_vtx_skid_gate (
    .clk         (clk),
    .enable      (vtx_skid_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vtx_skid_clk)
  );

  gcu_clock_gate u_idx_head_gate (
    .clk         (clk),
    .enable      (idx_head_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (idx_head_clk)
  );

  gcu_clock_gate u_idx_skid_gate (
    .clk         (clk),
    .enable      (idx_skid_open | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (idx_skid_clk)
  );

  always_ff @(posedge vtx_head_clk) begin
    if (vtx_head_load) begin
      if (vtx_skid_full)
        {spine_vtx_last, spine_vtx_keep, spine_vtx_data} <= vtx_skid_q;
      else
        {spine_vtx_last, spine_vtx_keep, spine_vtx_data} <= {vtx_last, vtx_keep, vtx_data};
    end
  end

  always_ff @(posedge vtx_skid_clk)
    vtx_skid_q <= {vtx_last, vtx_keep, vtx_data};

  always_ff @(posedge idx_head_clk) begin
    if (idx_head_load) begin
      if (idx_skid_full)
        {spine_idx_meshlet, spine_idx_last, spine_idx_keep, spine_idx_data} <= idx_skid_q;
      else
        {spine_idx_meshlet, spine_idx_last, spine_idx_keep, spine_idx_data} <= {idx_sequence_q, idx_last, idx_keep, idx_data};
    end
  end

  always_ff @(posedge idx_skid_clk)
    idx_skid_q <= {idx_sequence_q, idx_last, idx_keep, idx_data};

  // FIRST VERTEX BEATS
  logic meshlet_started_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      meshlet_started_q <= 1'b0;
    else
      meshlet_started_q <= vtx_go & vtx_first;
  end

  // OUTPUTS
  assign vtx_ready        = vtx_go;
  assign idx_ready        = idx_go;
  assign slice_vtx_valid  = vtx_head_valid_q;
  assign slice_idx_valid  = idx_head_valid_q;
  assign meshlet_started  = meshlet_started_q;
  assign vtx_first_queued = (vtx_head_full & vtx_head_first_q) | (vtx_skid_full & vtx_skid_first_q);
  assign busy             = !vtx_new_q | !idx_new_q | vtx_head_full | vtx_skid_full | idx_head_full | idx_skid_full;

endmodule
