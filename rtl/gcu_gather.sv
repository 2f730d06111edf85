// Gather loop: one triangle at a time over the four window banks.
module gcu_gather
  import gcu_slice_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // CANDIDATE TRIANGLE
  input  logic             cand_valid,
  input  logic             cand_null,
  input  logic [23:0]      cand_index,
  input  tag_t             cand_tag,
  input  logic [3:0]       cand_meshlet,
  output logic             take,

  // WINDOW STATE
  input  logic [3:0]       allocated,
  input  logic [7:0][63:0] written,
  input  logic [7:0][6:0]  vertex_count,
  input  logic [7:0]       count_known,

  // CREDITS
  input  logic             credit_one,      // at least one credit
  input  logic             credit_two,      // at least two credits
  output logic             credit_take,

  // QUEUED WRITES
  input  logic [3:0]       head_valid,
  input  logic [3:0][6:0]  head_address,

  // BANK PINS
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][6:0]  bank_address,

  // TO COLLECT
  output logic [2:0]       served,
  output logic [2:0][3:0]  vertex_bank,
  output logic             complete,
  output tag_t             complete_tag,
  output logic [2:0]       complete_outside,

  output logic [3:0]       gathered,        // meshlets whose triangles have all been gathered
  output logic             write_wait,
  output logic             busy
);

  // A triangle may read once its meshlet owns the slot and each vertex is written or out of range.
  function automatic logic [3:0] check(input logic [23:0] index, input logic [3:0] meshlet, input logic is_null,
                                       input logic [3:0] started, input logic [7:0][63:0] marks,
                                       input logic [7:0][6:0] counts, input logic [7:0] known);
    logic [2:0]  slot;
    logic        owned;
    logic [2:0]  outside;
    logic [2:0]  present;
    logic [7:0]  local_index;

    // The gather works on the oldest meshlet not yet done, so its slot is its own once the vertex
    // side has started that meshlet.
    slot  = meshlet[2:0];
    owned = started != meshlet;
    for (int k = 0; k < 3; k++) begin
      local_index = index[8*k +: 8];
      outside[k]  = (local_index[7:6] != 2'd0) | (known[slot] & ({1'b0, local_index[5:0]} >= counts[slot]));
      present[k]  = outside[k] | marks[slot][local_index[5:0]];
    end
    return {owned & (is_null | (&present)), outside};
  endfunction

  // DECODE OF THE CANDIDATE
  logic [2:0][7:0] local_index;
  logic [2:0][3:0] cand_bank;
  logic [2:0][6:0] cand_address;
  logic            cand_same01;
  logic            cand_same02;
  logic            cand_same12;
  logic            cand_share10;
  logic            cand_share20;
  logic            cand_share21;

  for (genvar k = 0; k < 3; k++) begin : g_decode
    assign local_index[k]  = cand_index[8*k +: 8];
    assign cand_bank[k]    = 4'b0001 << local_index[k][1:0];
    assign cand_address[k] = {cand_meshlet[2:0], local_index[k][5:2]};
  end

  // Vertices at one window address share one read, and the later ones are served with the first.
  assign cand_share10 = local_index[1] == local_index[0];
  assign cand_share20 = local_index[2] == local_index[0];
  assign cand_share21 = (local_index[2] == local_index[1]) & !cand_share20;
  assign cand_same01  = (local_index[1][1:0] == local_index[0][1:0]) & !cand_share10;
  assign cand_same02  = (local_index[2][1:0] == local_index[0][1:0]) & !cand_share20;
  assign cand_same12  = (local_index[2][1:0] == local_index[1][1:0]) & !(cand_share21 | cand_share20);

  // GATHER REGISTER
  logic            c_valid;
  logic            c_ready;          // every vertex written or out of range
  logic            c_null;
  logic [2:0]      c_mask;           // vertices still to be read
  logic [23:0]     c_index;
  logic [3:0]      c_meshlet;
  logic [2:0][3:0] c_bank;
  logic [2:0][6:0] c_address;
  logic            c_same01;
  logic            c_same02;
  logic            c_same12;
  logic            c_share10;
  logic            c_share20;
  logic            c_share21;
  tag_t            c_tag;
  logic [2:0]      c_outside;

  logic [3:0] check_hold;
  logic [3:0] check_new;
  logic [2:0] mask_hold;
  logic [2:0] mask_new;

  assign check_hold = check(c_index, c_meshlet, c_null, allocated, written, vertex_count, count_known);
  assign check_new  = check(cand_index, cand_meshlet, cand_null, allocated, written, vertex_count, count_known);

  assign mask_new   = cand_null ? 3'b000 : (~check_new[2:0] & {!(cand_share20 | cand_share21), !cand_share10, 1'b1});

  // GATHER LOOP
  // Fixed priority inside the triangle: vertex 0 always has its bank.
  logic [2:0] live;
  logic [2:0] grant;
  logic       done;
  logic       credit_ok;
  logic       load;

  assign live     = c_mask & {3{c_ready}};
  assign grant[0] = live[0];
  assign grant[1] = live[1] & !(live[0] & c_same01);
  assign grant[2] = live[2] & !(live[0] & c_same02) & !(live[1] & c_same12);

  assign done      = c_valid & c_ready & (!live[1] | grant[1]) & (!live[2] | grant[2]);
  assign credit_ok = cand_null | credit_two | (credit_one & !(done & !c_null));
  assign load      = cand_valid & (!c_valid | done) & credit_ok;
  assign take      = load;

  // A waiting triangle is rechecked from the last cycle's marks, which keeps the 512-way mark lookup out
  // of the loop. Marks, ownership and counts only move towards ready while it waits, so a stale check
  // costs one cycle and never passes a triangle early.
  logic [3:0] check_held;
  logic       held;

  always_ff @(posedge clk) begin
    check_held <= check_hold;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else begin
      held <= c_valid & !load;
    end
  end

  assign mask_hold  = c_null ? 3'b000 : (~check_held[2:0] & {!(c_share20 | c_share21), !c_share10, 1'b1});

  logic c_clk;

  gcu_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_null    <= cand_null;
    c_index   <= cand_index;
    c_meshlet <= cand_meshlet;
    c_bank    <= cand_bank;
    c_address <= cand_address;
    c_same01  <= cand_same01;
    c_same02  <= cand_same02;
    c_same12  <= cand_same12;
    c_share10 <= cand_share10;
    c_share20 <= cand_share20;
    c_share21 <= cand_share21;
    c_tag     <= cand_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid   <= 1'b0;
      c_ready   <= 1'b0;
      c_mask    <= '0;
      c_outside <= '0;
      gathered  <= '0;
    end else begin
      c_valid <= load | (c_valid & !done);
      if (load) begin
        c_ready   <= check_new[3];
        c_outside <= check_new[2:0];
        c_mask    <= mask_new;
      end else if (c_valid & !c_ready & held) begin
        c_ready   <= check_held[3];
        c_outside <= check_held[2:0];
        c_mask    <= mask_hold;
      end else begin
        c_mask    <= c_mask & ~grant;
      end
      if (done & c_tag.last) begin
        gathered <= gathered + 4'd1;
      end
    end
  end

  // BANK ARBITRATION
  // Gathers win every bank they ask for in revision A0, and the queued write takes what is left.
  logic [3:0] request;
  logic [3:0] write_select;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0] select;

    for (genvar k = 0; k < 3; k++) begin : g_select
      assign select[k] = grant[k] & c_bank[k][b];
    end

    assign request[b]      = |(live & {c_bank[2][b], c_bank[1][b], c_bank[0][b]});
    assign write_select[b] = head_valid[b] & !request[b];
    assign bank_enable[b]  = request[b] | head_valid[b];
    assign bank_write[b]   = write_select[b];
    assign bank_address[b] = ({7{select[0]}} & c_address[0])
                           | ({7{select[1]}} & c_address[1])
                           | ({7{select[2]}} & c_address[2])
                           | ({7{write_select[b]}} & head_address[b]);
  end

  // TO COLLECT
  assign served[0]        = grant[0];
  assign served[1]        = c_share10 ? grant[0] : grant[1];
  assign served[2]        = c_share20 ? grant[0] : (c_share21 ? grant[1] : grant[2]);
  assign vertex_bank      = c_bank;
  assign complete         = done & !c_null;
  assign complete_tag     = c_tag;
  assign complete_outside = c_outside;
  assign credit_take      = complete;

  assign write_wait = |(head_valid & request);
  assign busy       = c_valid;

endmodule
