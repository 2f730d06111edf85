// Bank read data to the three vertex registers of a gathered triangle.
module gcu_collect
  import gcu_slice_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // FROM THE GATHER
  input  logic [2:0]       served,
  input  logic [2:0][3:0]  vertex_bank,
  input  logic             complete,
  input  tag_t             complete_tag,
  input  logic [2:0]       complete_outside,

  // BANK READ PORTS
  input  logic [3:0][63:0] bank_data,

  // TRIANGLE
  output logic             out_valid,
  output tag_t             out_tag,
  output logic             out_index_error,
  output vertex_t [2:0]    out_vertex,

  output logic             busy
);

  // READ CYCLE
  logic [2:0]      read_served;
  logic [2:0][3:0] read_bank;
  logic            read_complete;
  tag_t            read_tag;
  logic [2:0]      read_outside;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_served   <= '0;
      read_complete <= 1'b0;
    end else begin
      read_served   <= served;
      read_complete <= complete;
    end
  end

  logic read_clk;

  gcu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|served) | complete | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank    <= vertex_bank;
    read_tag     <= complete_tag;
    read_outside <= complete_outside;
  end

  // VERTEX REGISTERS
  for (genvar k = 0; k < 3; k++) begin : g_vertex
    logic    vertex_clk;
    logic    clear;
    vertex_t selected;
    vertex_t value;

    assign clear = read_complete & read_outside[k];

    always_comb begin
      selected = '0;
      for (int b = 0; b < 4; b++) begin
        if (read_bank[k][b]) begin
          selected = selected | bank_data[b][48:0];
        end
      end
    end

    gcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_served[k] | clear | reset),
      .test_enable (scan_en),
      .gated_clk   (vertex_clk)
    );

    // Out-of-range vertices read as zero and unclamped.
    always_ff @(posedge vertex_clk) begin
      value <= clear ? '0 : selected;
    end

    assign out_vertex[k] = value;
  end

  // TRIANGLE TOKEN
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_complete;
    end
  end

  logic token_clk;

  gcu_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (read_complete | reset),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    out_tag         <= read_tag;
    out_index_error <= |read_outside;
  end

  assign busy = read_complete | out_valid;

endmodule
