// Pending triangle queue, two index beats to a row of the pending macro.
module gcu_pending
  import gcu_slice_pkg::*;
(
  input  logic        clk,            // free running
  input  logic        clk_root,
  input  logic        reset,
  input  logic        port_clear,    // rst_n low at the slice pin
  input  logic        scan_en,

  // BEAT FROM THE INPUT REGISTER
  input  logic        in_valid,
  input  index_beat_t in_beat,
  output logic        idx_ready,

  // NEXT TRIANGLE FOR THE GATHER
  output logic        cand_valid,
  output logic        cand_null,      // meshlet without triangles
  output logic [23:0] cand_index,
  output tag_t        cand_tag,
  output logic [3:0]  cand_meshlet,   // meshlet count, its low bits name the slot
  input  logic        take,

  output logic        busy
);

  function automatic logic [2:0] triangles(input logic last, input logic [3:0] keep);
    if (!last) begin
      return 3'd4;
    end else if (!keep[0]) begin
      return 3'd0;
    end else if (!keep[1]) begin
      return 3'd1;
    end else if (!keep[2]) begin
      return 3'd2;
    end else if (!keep[3]) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  // QUEUE STATE
  logic        staged;
  index_beat_t staging;
  logic [6:0]  rows;
  logic [5:0]  write_row;
  logic [5:0]  read_row;
  logic [1:0]  unread;            // beats of the last row read still in the read port

  logic        h0_valid;
  logic        h1_valid;

  // PENDING MACRO
  logic         ram_write;
  logic         ram_read;
  logic [249:0] ram_data;

  gcu_pending_ram u_ram (
    .clk        (clk_root),
    .enable     (ram_write | ram_read),
    .write      (ram_write),
    .address    (ram_write ? write_row : read_row),
    .write_data ({in_beat, staging}),
    .read_data  (ram_data)
  );

  // HEAD OF THE QUEUE
  // Order is the read port, then the macro rows, then the staging register, then the input register.
  logic        head_valid;
  index_beat_t head;
  logic        from_port;
  logic        from_staging;
  logic        from_input;

  assign from_port    = unread != 2'd0;
  assign from_staging = !from_port & (rows == 7'd0) & staged;
  assign from_input   = !from_port & (rows == 7'd0) & !staged & in_valid;
  assign head_valid   = from_port | from_staging | from_input;

  always_comb begin
    if (from_port) begin
      head = (unread == 2'd2) ? ram_data[124:0] : ram_data[249:125];
    end else if (from_staging) begin
      head = staging;
    end else begin
      head = in_beat;
    end
  end

  // The head beat moves on whenever h1 is free. An empty last beat that follows a beat of its own
  // meshlet brings no triangle and only marks that beat as the meshlet's last.
  logic       pop;
  logic       open;               // the last beat moved on was not a last beat
  logic [4:0] last_number;
  logic [2:0] head_triangles;
  logic       head_merge;
  logic       head_null;
  logic [4:0] head_number;
  logic       head_load;

  assign pop            = head_valid & !h1_valid;
  assign head_triangles = triangles(head.last, head.keep);
  assign head_merge     = (head_triangles == 3'd0) & open;
  assign head_null      = (head_triangles == 3'd0) & !open;
  assign head_number    = open ? last_number + 5'd1 : 5'd0;
  assign head_load      = pop & !head_merge;

  // STAGING AND MACRO WRITE
  logic input_moves;

  assign input_moves = in_valid & !(from_input & pop);
  assign ram_write   = input_moves & staged & !(from_staging & pop);
  assign ram_read    = (unread == 2'd0) & (rows != 7'd0) & !ram_write;

  logic staging_clk;

  gcu_clock_gate u_staging_gate (
    .clk         (clk_root),
    .enable      ((input_moves & !ram_write) | reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= in_beat;
  end

  always_ff @(posedge clk_root) begin
    if (reset) begin
      staged    <= 1'b0;
      rows      <= '0;
      write_row <= '0;
      read_row  <= '0;
      unread    <= '0;
    end else begin
      if (input_moves) begin
        staged <= !ram_write;
      end else if (from_staging & pop) begin
        staged <= 1'b0;
      end
      if (ram_write) begin
        write_row <= write_row + 6'd1;
      end
      if (ram_read) begin
        read_row <= read_row + 6'd1;
      end
      rows <= rows + {6'd0, ram_write} - {6'd0, ram_read};
      if (ram_read) begin
        unread <= 2'd2;
      end else if (from_port & pop) begin
        unread <= unread - 2'd1;
      end
    end
  end

  // INDEX READY
  // The rows, the staging and input registers hold at most 128 beats, counting the beat that may be
  // at the pins and the one that a high ready admits.
  logic [7:0] stored;

  assign stored = {rows, 1'b0} + {7'd0, staged} + {7'd0, in_valid} + {7'd0, idx_ready};

  always_ff @(posedge clk) begin
    if (reset | port_clear) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= stored <= 8'd127;
    end
  end

  // ISSUE REGISTERS
  // h0 holds the beat being issued and h1 the next one. A beat that finds both empty goes to h0,
  // and a beat from the input register may then issue its first triangle in the same cycle.
  logic [95:0] h0_index;
  logic [23:0] h0_meshlet;
  logic [4:0]  h0_number;
  logic [2:0]  h0_triangles;
  logic        h0_null;
  logic        h0_last;
  logic [1:0]  h0_pointer;

  logic [95:0] h1_index;
  logic [23:0] h1_meshlet;
  logic        h1_last;
  logic [4:0]  h1_number;
  logic [2:0]  h1_triangles;
  logic        h1_null;

  logic       bypass;
  logic       h0_final;
  logic       h0_done;
  logic       h0_from_h1;
  logic       h0_from_head;
  logic       h1_from_head;

  assign bypass       = !h0_valid & from_input;
  assign h0_final     = {1'b0, h0_pointer} == (h0_triangles - 3'd1);
  assign h0_done      = h0_valid & take & h0_final;
  assign h0_from_h1   = h1_valid & (!h0_valid | h0_done);
  assign h0_from_head = head_load & !h1_valid & (!h0_valid | h0_done);
  assign h1_from_head = head_load & h0_valid & !h0_done;

  // CANDIDATE
  always_comb begin
    if (h0_valid) begin
      cand_valid      = !h0_final | h0_last | h1_valid;
      cand_null       = h0_null;
      cand_index      = h0_index[24*h0_pointer +: 24];
      cand_tag.number = {h0_number, h0_pointer};
      cand_tag.last   = h0_final & h0_last;
      cand_tag.meshlet = h0_meshlet;
    end else begin
      cand_valid      = bypass;
      cand_null       = head_null;
      cand_index      = in_beat.index[23:0];
      cand_tag.number = 7'd0;
      cand_tag.last   = in_beat.last & (head_triangles <= 3'd1);
      cand_tag.meshlet = in_beat.meshlet;
    end
  end

  logic h0_clk;
  logic h1_clk;

  gcu_clock_gate u_h0_gate (
    .clk         (clk_root),
    .enable      (h0_from_h1 | h0_from_head | reset),
    .test_enable (scan_en),
    .gated_clk   (h0_clk)
  );

  gcu_clock_gate u_h1_gate (
    .clk         (clk_root),
    .enable      (h1_from_head | reset),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge h0_clk) begin
    if (h0_from_h1) begin
      h0_index     <= h1_index;
      h0_meshlet   <= h1_meshlet;
      h0_number    <= h1_number;
      h0_triangles <= h1_triangles;
      h0_null      <= h1_null;
    end else begin
      h0_index     <= head.index;
      h0_meshlet   <= head.meshlet;
      h0_number    <= head_number;
      h0_triangles <= head_null ? 3'd1 : head_triangles;
      h0_null      <= head_null;
    end
  end

  always_ff @(posedge h1_clk) begin
    h1_index     <= head.index;
    h1_meshlet   <= head.meshlet;
    h1_last      <= head.last;
    h1_number    <= head_number;
    h1_triangles <= head_null ? 3'd1 : head_triangles;
    h1_null      <= head_null;
  end

  always_ff @(posedge clk_root) begin
    if (reset) begin
      h0_valid    <= 1'b0;
      h1_valid    <= 1'b0;
      h0_last     <= 1'b0;
      h0_pointer  <= '0;
      open        <= 1'b0;
      last_number <= '0;
      cand_meshlet <= '0;
    end else begin
      if (h0_from_h1) begin
        h0_valid   <= 1'b1;
        h0_last    <= h1_last;
        h0_pointer <= '0;
      end else if (h0_from_head) begin
        // A bypassed single triangle leaves nothing behind in h0.
        h0_valid   <= !(bypass & take & (head_null | (head_triangles == 3'd1)));
        h0_last    <= head.last;
        h0_pointer <= {1'b0, bypass & take};
      end else if (h0_done) begin
        h0_valid   <= 1'b0;
      end else if (h0_valid & take) begin
        h0_pointer <= h0_pointer + 2'd1;
      end
      if (pop & head_merge) begin
        h0_last <= 1'b1;
      end
      if (h1_from_head) begin
        h1_valid <= 1'b1;
      end else if (h0_from_h1) begin
        h1_valid <= 1'b0;
      end
      if (pop) begin
        open        <= !head.last;
        last_number <= head_number;
      end
      if (take & cand_tag.last) begin
        cand_meshlet <= cand_meshlet + 4'd1;
      end
    end
  end

  assign busy = staged | (rows != 7'd0) | (unread != 2'd0) | h0_valid | h1_valid;

endmodule
