// AXI4-Lite register slave on axi_clk.
module gcu_regs #(
  parameter int SLICES = 8
) (
  input  logic              axi_clk,
  input  logic              axi_rst_n,
  input  logic              scan_en,

  // AXI4-LITE
  input  logic              axi_awvalid,
  output logic              axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       axi_awaddr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       axi_araddr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // SETTINGS TO THE CORE
  output logic              run,
  output logic [SLICES-1:0] enable,
  output logic [31:0]       shadow_origin_x,
  output logic [31:0]       shadow_origin_y,
  output logic [31:0]       shadow_origin_z,
  output logic [7:0]        shadow_shift,

  // WRITE REQUESTS TO THE CORE, one axi_clk cycle long
  output logic              commit_request,
  output logic [5:0]        clear_request,

  // CORE STATE
  input  logic              core_ok,
  input  logic              core_rst_n,         // falls asynchronously
  input  logic              commit_pending,
  input  logic [2:0]        status,
  input  logic [31:0]       counters [6]
);

  // ADDRESS MAP
  localparam logic [9:0] ID_WORD       = 10'h000;
  localparam logic [9:0] CTRL_WORD     = 10'h001;
  localparam logic [9:0] ENABLE_WORD   = 10'h002;
  localparam logic [9:0] STATUS_WORD   = 10'h003;
  localparam logic [9:0] ORIGIN_X_WORD = 10'h004;
  localparam logic [9:0] ORIGIN_Y_WORD = 10'h005;
  localparam logic [9:0] ORIGIN_Z_WORD = 10'h006;
  localparam logic [9:0] SHIFT_WORD    = 10'h007;
  localparam logic [9:0] COUNTER_WORD  = 10'h008;   // six counters from here

  function automatic logic in_core(input logic [9:0] word);
    return (word == CTRL_WORD) || (word == STATUS_WORD) ||
           (word >= COUNTER_WORD && word < COUNTER_WORD + 10'd6);
  endfunction

  // CORE RESET AT THE RESPONSES
  // A core-domain response that is not yet shown when the core reset is seen waits until the core reset ends.
  // The reset falls asynchronously, so it is taken by a register before any logic. A shown response stays.
  logic core_rst_n_q;

  always_ff @(posedge axi_clk)
    core_rst_n_q <= core_rst_n;

  // WRITE CHANNELS
  logic       aw_held_q;
  logic       w_held_q;
  logic       awready_q;
  logic       wready_q;
  logic       bvalid_q;
  logic       b_shown_q;
  logic       write_core_q;
  logic [9:0] write_word_q;
  logic [31:0] write_data_q;
  logic [3:0] write_strobe_q;

  logic aw_take;
  logic w_take;
  logic b_show;
  logic b_done;
  logic write_now;
  logic aw_held_next;
  logic w_held_next;

  assign aw_take      = axi_awvalid & awready_q;
  assign w_take       = axi_wvalid & wready_q;
  assign b_show       = bvalid_q & (core_rst_n_q | b_shown_q | !write_core_q);
  assign b_done       = b_show & axi_bready;
  assign write_now    = aw_held_q & w_held_q & !bvalid_q & (core_ok | !in_core(write_word_q));
  assign aw_held_next = (aw_held_q & !b_done) | aw_take;
  assign w_held_next  = (w_held_q & !b_done) | w_take;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      b_shown_q <= 1'b0;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      awready_q <= !aw_held_next;
      wready_q  <= !w_held_next;
      bvalid_q  <= (bvalid_q & !b_done) | write_now;
      b_shown_q <= b_show & !axi_bready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_word_q <= axi_awaddr[11:2];
      write_core_q <= in_core(axi_awaddr[11:2]);
    end
    if (w_take) begin
      write_data_q   <= axi_wdata;
      write_strobe_q <= axi_wstrb;
    end
  end

  // WRITABLE REGISTERS
  logic [31:0] strobe_mask;

  always_comb begin
    for (int b = 0; b < 4; b++)
      strobe_mask[8*b +: 8] = {8{write_strobe_q[b]}};
  end

  logic write_ctrl;
  logic write_enable;
  logic write_origin_x;
  logic write_origin_y;
  logic write_origin_z;
  logic write_shift;

  assign write_ctrl     = write_now & (write_word_q == CTRL_WORD);
  assign write_enable   = write_now & (write_word_q == ENABLE_WORD);
  assign write_origin_x = write_now & (write_word_q == ORIGIN_X_WORD);
  assign write_origin_y = write_now & (write_word_q == ORIGIN_Y_WORD);
  assign write_origin_z = write_now & (write_word_q == ORIGIN_Z_WORD);
  assign write_shift    = write_now & (write_word_q == SHIFT_WORD);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      run    <= 1'b1;
      enable <= '1;
    end else begin
      if (write_ctrl & write_strobe_q[0])
        run <= write_data_q[1];
      if (write_enable & write_strobe_q[0])
        enable <= write_data_q[SLICES-1:0];
    end
  end

  // RESET INTO THE CLOCK GATES
  // The gates open for the reset one edge late, from a register, because axi_rst_n falls asynchronously and
  // a gate's latch must not see that fall through logic.
  logic axi_rst_n_q;

  always_ff @(posedge axi_clk)
    axi_rst_n_q <= axi_rst_n;

  logic shadow_clk;

  gcu_clock_gate u_shadow_gate (
    .clk         (axi_clk),
    .enable      (write_origin_x | write_origin_y | write_origin_z | write_shift | !axi_rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!axi_rst_n) begin
      shadow_origin_x <= '0;
      shadow_origin_y <= '0;
      shadow_origin_z <= '0;
      shadow_shift    <= '0;
    end else begin
      if (write_origin_x)
        shadow_origin_x <= (write_data_q & strobe_mask) | (shadow_origin_x & ~strobe_mask);
      if (write_origin_y)
        shadow_origin_y <= (write_data_q & strobe_mask) | (shadow_origin_y & ~strobe_mask);
      if (write_origin_z)
        shadow_origin_z <= (write_data_q & strobe_mask) | (shadow_origin_z & ~strobe_mask);
      if (write_shift & write_strobe_q[0])
        shadow_shift <= write_data_q[7:0];
    end
  end

  // CORE REQUESTS
  // Each request stays high for one axi_clk cycle. The core takes its rising edge, so it acts in exactly one
  // core cycle.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      commit_request <= 1'b0;
      clear_request  <= '0;
    end else begin
      commit_request <= write_ctrl & write_strobe_q[0] & write_data_q[0];
      for (int c = 0; c < 6; c++)
        clear_request[c] <= write_now & (write_word_q == COUNTER_WORD + 10'(c));
    end
  end

  // READ CHANNEL
  logic       ar_held_q;
  logic       arready_q;
  logic       rvalid_q;
  logic       r_shown_q;
  logic       read_core_q;
  logic [9:0] read_word_q;
  logic [31:0] rdata_q;

  logic ar_take;
  logic r_show;
  logic r_done;
  logic read_now;
  logic ar_held_next;

  assign ar_take      = axi_arvalid & arready_q;
  assign r_show       = rvalid_q & (core_rst_n_q | r_shown_q | !read_core_q);
  assign r_done       = r_show & axi_rready;
  assign read_now     = ar_held_q & !rvalid_q & (core_ok | !in_core(read_word_q));
  assign ar_held_next = (ar_held_q & !r_done) | ar_take;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_held_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      r_shown_q <= 1'b0;
    end else begin
      ar_held_q <= ar_held_next;
      arready_q <= !ar_held_next;
      rvalid_q  <= (rvalid_q & !r_done) | read_now;
      r_shown_q <= r_show & !axi_rready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      read_word_q <= axi_araddr[11:2];
      read_core_q <= in_core(axi_araddr[11:2]);
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_word_q)
      ID_WORD:       read_value = {24'h474355, 8'(SLICES)};
      CTRL_WORD:     read_value = {30'd0, run, commit_request | commit_pending};
      ENABLE_WORD:   read_value = 32'(enable);
      STATUS_WORD:   read_value = {29'd0, status};
      ORIGIN_X_WORD: read_value = shadow_origin_x;
      ORIGIN_Y_WORD: read_value = shadow_origin_y;
      ORIGIN_Z_WORD: read_value = shadow_origin_z;
      SHIFT_WORD:    read_value = {24'd0, shadow_shift};
      default: begin
        for (int c = 0; c < 6; c++)
          if (read_word_q == COUNTER_WORD + 10'(c))
            read_value = counters[c];
      end
    endcase
  end

  logic rdata_clk;

  gcu_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_now | !axi_rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    rdata_q <= read_value;

  // OUTPUTS
  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_bvalid  = b_show;
  assign axi_bresp   = 2'b00;
  assign axi_arready = arready_q;
  assign axi_rvalid  = r_show;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = 2'b00;

endmodule
