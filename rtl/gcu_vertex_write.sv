// Window slot ring, per-bank vertex write queues and the written marks.
module gcu_vertex_write
  import gcu_slice_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic             clk,            // free running
  input  logic             clk_root,
  input  logic             reset,
  input  logic             port_clear,    // rst_n low at the slice pin
  input  logic             scan_en,

  // QUANTIZED BEAT
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [1:0]       in_keep,
  input  logic [4:0]       in_beat,
  input  vertex_t [1:0]    in_vertex,
  output logic             in_accept,

  // BEAT IN THE INPUT REGISTER
  input  logic             input_valid,
  input  logic             input_first,
  input  logic             input_last,
  input  logic [1:0]       input_keep,
  input  logic             input_parity,
  output logic             vtx_ready,

  // GATHER SIDE
  input  logic [3:0]       gathered,
  input  logic [3:0]       write_grant,
  output logic [3:0]       head_valid,
  output logic [3:0][6:0]  head_address,
  output logic [3:0][63:0] head_data,
  output logic [3:0]       allocated,
  output logic [7:0][63:0] written,
  output logic [7:0][6:0]  vertex_count,
  output logic [7:0]       count_known,
  output logic [3:0]       slots_used,
  output logic             busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // SLOT RING
  logic [3:0] complete;          // meshlets whose vertices are all written
  logic [2:0] current_slot;
  logic [2:0] beat_slot;
  logic [6:0] beat_count;
  logic       allocate;

  assign beat_slot  = in_first ? allocated[2:0] : current_slot;
  assign beat_count = {1'b0, in_beat, 1'b0} + ((in_keep == 2'b11) ? 7'd2 : {6'd0, in_keep[0]});
  assign allocate   = in_accept & in_first;

  logic [2:0] complete_slot;
  logic [63:0] needed;
  logic        advance;

  assign complete_slot = complete[2:0];
  assign needed        = (vertex_count[complete_slot] == 7'd64) ? '1 : ((64'd1 << vertex_count[complete_slot][5:0]) - 64'd1);
  assign advance       = (allocated != complete) & count_known[complete_slot] & (&(written[complete_slot] | ~needed));

  // A free slot is cleared while it waits, so that allocation itself has nothing to clear.
  logic [2:0] next_slot;
  logic       next_free;

  assign next_slot = allocated[2:0];
  assign next_free = slots_used != 4'd8;

  always_ff @(posedge clk_root) begin
    if (reset) begin
      allocated    <= '0;
      complete     <= '0;
      current_slot <= '0;
      count_known  <= '0;
      vertex_count <= '0;
    end else begin
      if (allocate) begin
        allocated    <= allocated + 4'd1;
        current_slot <= allocated[2:0];
      end
      if (advance) begin
        complete <= complete + 4'd1;
      end
      for (int s = 0; s < 8; s++) begin
        if (in_accept & in_last & (beat_slot == 3'(s))) begin
          count_known[s]  <= 1'b1;
          vertex_count[s] <= beat_count;
        end else if (next_free & (next_slot == 3'(s))) begin
          count_known[s]  <= 1'b0;
        end
      end
    end
  end

  logic [3:0] behind_write;
  logic [3:0] behind_gather;

  assign behind_write  = allocated - complete;
  assign behind_gather = allocated - gathered;
  assign slots_used    = (behind_write > behind_gather) ? behind_write : behind_gather;

  // WRITE QUEUES
  // A beat enters the queues as a whole, once both of its banks have room and, for a first beat, a
  // slot is free. Room is taken from registers alone, so that no write grant reaches the enqueue.
  logic [3:0] target;
  logic [3:0] room;
  logic [3:0] enqueue;
  logic [3:0][COUNT_BITS-1:0] occupancy;
  logic [3:0][COUNT_BITS-1:0] occupancy_next;

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [DEPTH-1:0][55:0]  entry;
    logic [55:0]             head;
    logic                    present;

    assign present    = (b % 2 == 0) ? (!in_last | in_keep[0]) : (!in_last | (in_keep == 2'b11));
    assign target[b]  = (in_beat[0] == 1'(b / 2)) & present;
    assign room[b]    = occupancy[b] != COUNT_BITS'(DEPTH);
    assign enqueue[b] = in_accept & target[b];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [55:0] value;

      gcu_clock_gate u_gate (
        .clk         (clk_root),
        .enable      ((enqueue[b] & (write_pointer == POINTER_BITS'(e))) | reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {beat_slot, in_beat[4:1], in_vertex[b % 2]};
      end

      assign entry[e] = value;
    end

    always_ff @(posedge clk_root) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        occupancy[b]  <= '0;
      end else begin
        if (enqueue[b]) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (write_grant[b]) begin
          read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        occupancy[b] <= occupancy_next[b];
      end
    end

    assign occupancy_next[b] = occupancy[b] + COUNT_BITS'(enqueue[b]) - COUNT_BITS'(write_grant[b]);
    assign head_valid[b]     = occupancy[b] != '0;
    always_comb begin
      head = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_pointer == POINTER_BITS'(e)) begin
          head = entry[e];
        end
      end
    end

    assign head_address[b]   = head[55:49];
    assign head_data[b]      = {15'd0, head[48:0]};
  end

  // WRITTEN MARKS
  // Marks are set a cycle after the bank write, from registered copies of the grant, to keep the
  // 512 set decoders off the gather loop.
  logic [3:0]      landed;
  logic [3:0][6:0] landed_address;

  always_ff @(posedge clk_root) begin
    if (reset) begin
      landed <= '0;
    end else begin
      landed <= write_grant;
    end
  end

  always_ff @(posedge clk_root) begin
    landed_address <= head_address;
  end

  logic [7:0][63:0] mark_set;

  for (genvar i = 0; i < 64; i++) begin : g_mark
    for (genvar s = 0; s < 8; s++) begin : g_slot
      assign mark_set[s][i] = landed[i % 4] & (landed_address[i % 4] == {3'(s), 4'(i / 4)});
    end
  end

  always_ff @(posedge clk_root) begin
    if (reset) begin
      written <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (next_free & (next_slot == 3'(s))) begin
          written[s] <= '0;
        end else begin
          written[s] <= written[s] | mark_set[s];
        end
      end
    end
  end

  assign in_accept = in_valid & (&(room | ~target)) & (!in_first | next_free);

  // VERTEX READY
  // Ready is a register, so a beat may still arrive in the cycle after it falls. It stays high while
  // the input register will be free for that beat: empty, or sure to move on because stage 1 will
  // be empty or sure to enter the queues without waiting for a write.
  logic       stage_hold;
  logic       stage_next;
  logic       stage_next_first;
  logic       stage_next_last;
  logic [1:0] stage_next_keep;
  logic       stage_next_parity;
  logic       input_next;
  logic [3:0] allocated_next;
  logic [3:0] used_next;
  logic [3:0] sure;

  assign stage_hold        = in_valid & !in_accept;
  assign stage_next        = stage_hold | input_valid;
  assign stage_next_first  = stage_hold ? in_first : input_first;
  assign stage_next_last   = stage_hold ? in_last : input_last;
  assign stage_next_keep   = stage_hold ? in_keep : input_keep;
  assign stage_next_parity = stage_hold ? in_beat[0] : input_parity;
  assign input_next        = vtx_ready | (input_valid & stage_hold);
  assign allocated_next    = allocated + {3'd0, allocate};
  assign used_next         = ((allocated_next - complete) > (allocated_next - gathered)) ? (allocated_next - complete) : (allocated_next - gathered);

  for (genvar b = 0; b < 4; b++) begin : g_sure
    logic hit;

    assign hit     = (stage_next_parity == 1'(b / 2)) & ((b % 2 == 0) ? (!stage_next_last | stage_next_keep[0]) : (!stage_next_last | (stage_next_keep == 2'b11)));
    assign sure[b] = !hit | (occupancy_next[b] != COUNT_BITS'(DEPTH));
  end

  always_ff @(posedge clk) begin
    if (reset | port_clear) begin
      vtx_ready <= 1'b0;
    end else begin
      vtx_ready <= !input_next | !stage_next | ((&sure) & (!stage_next_first | (used_next != 4'd8)));
    end
  end

  assign busy = (|head_valid) | (|landed) | (allocated != complete);

endmodule
