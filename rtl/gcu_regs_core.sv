// Core-domain half of the registers: commit, active configuration, status and event counters.
module gcu_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REQUESTS FROM THE AXI SIDE
  input  logic        commit_request,
  input  logic [5:0]  clear_request,
  input  logic [31:0] shadow_origin_x,
  input  logic [31:0] shadow_origin_y,
  input  logic [31:0] shadow_origin_z,
  input  logic [7:0]  shadow_shift,

  // COMMIT
  input  logic        commit_allowed,   // vertex port at a boundary, no first beat on its way
  output logic        commit_hold,
  output logic        commit_pending,
  output logic [31:0] cfg_origin_x,
  output logic [31:0] cfg_origin_y,
  output logic [31:0] cfg_origin_z,
  output logic [7:0]  cfg_shift,

  // EVENTS
  input  logic        meshlet_started,
  input  logic [2:0]  sent_records,
  input  logic [2:0]  sent_clamped,
  input  logic [2:0]  sent_errors,
  input  logic [1:0]  overlong,
  input  logic [3:0]  write_waits,
  input  logic        busy,
  input  logic        reset_done,

  // TO THE AXI SIDE
  output logic        core_active,
  output logic [2:0]  status,
  output logic [31:0] counters [6]
);

  // REQUEST EDGES
  logic       commit_seen_q;
  logic [5:0] clear_seen_q;
  logic       commit_pulse;
  logic [5:0] clear_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen_q <= 1'b0;
      clear_seen_q  <= '0;
    end else begin
      commit_seen_q <= commit_request;
      clear_seen_q  <= clear_request;
    end
  end

  assign commit_pulse = commit_request & !commit_seen_q;
  assign clear_pulse  = clear_request & ~clear_seen_q;

  // COMMIT
  logic pending_q;
  logic copy;

  assign copy = pending_q & commit_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_q <= 1'b0;
    else
      pending_q <= pending_q ? !copy : commit_pulse;
  end

  logic cfg_clk;

  gcu_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (copy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_origin_x <= '0;
      cfg_origin_y <= '0;
      cfg_origin_z <= '0;
      cfg_shift    <= '0;
    end else begin
      cfg_origin_x <= shadow_origin_x;
      cfg_origin_y <= shadow_origin_y;
      cfg_origin_z <= shadow_origin_z;
      cfg_shift    <= shadow_shift;
    end
  end

  assign commit_hold    = pending_q | commit_pulse;
  assign commit_pending = pending_q;

  // STATUS
  logic [1:0] status_q;
  logic       active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      active_q <= 1'b0;
    end else begin
      status_q <= {reset_done, busy};
      active_q <= 1'b1;
    end
  end

  assign status      = {pending_q, status_q};
  assign core_active = active_q;

  // COUNTERS
  // A clear acts on the old value, so an event in the clearing cycle is kept. The clear selects after the adder,
  // off the carry path.
  logic [3:0] increment [6];

  assign increment[0] = 4'(meshlet_started);
  assign increment[1] = 4'(sent_records);
  assign increment[2] = 4'(sent_clamped);
  assign increment[3] = 4'(sent_errors);
  assign increment[4] = 4'(overlong[0]) + 4'(overlong[1]);
  assign increment[5] = write_waits;

  for (genvar c = 0; c < 6; c++) begin : gen_counter
    logic [31:0] count_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        count_q <= '0;
      else
        count_q <= clear_pulse[c] ? 32'(increment[c]) : count_q + 32'(increment[c]);
    end

    assign counters[c] = count_q;
  end

endmodule
