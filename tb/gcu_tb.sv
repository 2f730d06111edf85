// Self-checking testbench of gcu_top against the reference model's records.

// SLICE LATENCY RESULTS
// The slice monitors are bound into gcu_slice, so their results reach the bench through this package.
package gcu_tb_latency_pkg;
  int monitors = 0;
  int judged = 0;
  int skipped = 0;
  int worst = 0;
  bit failed = 1'b0;
endpackage

module gcu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int VERTEX_BEATS_MAX = 8192;
  localparam int INDEX_BEATS_MAX  = 8192;
  localparam int RECORDS_MAX      = 32768;
  localparam int MESHLETS_MAX     = 512;
  localparam int META_WORDS       = 512;
  localparam int CYCLES_MAX       = 65536;
  localparam int AXI_TIMEOUT      = 400;    // core cycles
  localparam int RECORD_TIMEOUT   = 4000;   // core cycles without progress
  localparam int COUNT_SKEW       = 4;      // core cycles between a port event and its counter
  localparam int LATENCY_MAX      = 22;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;     // axi_clk cycles
  localparam int COMMIT_TWICE     = 1;

  // REGISTERS
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_ENABLE       = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_ORIGIN_X     = 12'h010;
  localparam logic [11:0] REG_ORIGIN_Y     = 12'h014;
  localparam logic [11:0] REG_ORIGIN_Z     = 12'h018;
  localparam logic [11:0] REG_SHIFT        = 12'h01C;
  localparam logic [11:0] REG_MESHLETS     = 12'h020;
  localparam logic [11:0] REG_RECORDS      = 12'h024;
  localparam logic [11:0] REG_CLAMPED      = 12'h028;
  localparam logic [11:0] REG_INDEX_ERRORS = 12'h02C;
  localparam logic [11:0] REG_OVERLONG     = 12'h030;
  localparam logic [11:0] REG_WRITE_WAITS  = 12'h034;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;

  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [255:0] vtx_data = '0;
  logic [1:0]   vtx_keep = '0;
  logic         vtx_last = 1'b0;

  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [127:0] idx_data = '0;
  logic [3:0]   idx_keep = '0;
  logic         idx_last = 1'b0;

  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [639:0] rec_data;
  logic [3:0]   rec_keep;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  gcu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_data    (vtx_data),
    .vtx_keep    (vtx_keep),
    .vtx_last    (vtx_last),
    .idx_valid   (idx_valid),
    .idx_ready   (idx_ready),
    .idx_data    (idx_data),
    .idx_keep    (idx_keep),
    .idx_last    (idx_last),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_keep    (rec_keep),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  string case_name;
  int    seed = 1;
  real   period_ns = 0.943;
  bit    judging = 1'b0;         // outputs are checked once the first reset has acted
  bit    failed = 1'b0;
  int    cycle = 0;
  int    cycle_limit = 60000;
  int    slices = 8;
  logic [31:0] test_random_state = 32'h2468_ace1;

  function automatic void fail(input string message);
    if (!failed) $display("BENCH FAIL: %s: %s (cycle %0d)", case_name, message, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // CLOCKS
  // axi_clk toggles on every rising edge of clk, so its rising edges fall on every other one.
  initial begin
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit || cycle >= CYCLES_MAX - 1) fail("watchdog: the run did not finish in time");
  end

  // VECTORS
  logic [259:0] vertex_beats [VERTEX_BEATS_MAX];
  logic [135:0] index_beats [INDEX_BEATS_MAX];
  logic [159:0] expected [RECORDS_MAX];
  logic [127:0] meshlet_rows [MESHLETS_MAX];
  logic [31:0]  meta [META_WORDS];

  int meshlet_total;
  int vertex_beat_total;
  int index_beat_total;
  int epoch_total;
  int commit_total;
  int marks [10];
  int epoch_start [64];

  int vertex_first [MESHLETS_MAX + 1];
  int index_first [MESHLETS_MAX + 1];
  int record_first [MESHLETS_MAX];
  int record_count [MESHLETS_MAX];
  int overlong_count [MESHLETS_MAX];
  int clamped_count [MESHLETS_MAX];
  int error_count [MESHLETS_MAX];
  bit vertex_is_first [VERTEX_BEATS_MAX];
  bit index_is_first [INDEX_BEATS_MAX];

  task automatic load_vectors(input string folder, input string name);
    string prefix;
    prefix = {folder, "/", name};
    for (int i = 0; i < META_WORDS; i++) meta[i] = 'x;
    $readmemh({prefix, ".meta.hex"}, meta);
    $readmemh({prefix, ".vtx.hex"}, vertex_beats);
    $readmemh({prefix, ".idx.hex"}, index_beats);
    $readmemh({prefix, ".rec.hex"}, expected);
    $readmemh({prefix, ".msh.hex"}, meshlet_rows);
    if ($isunknown(meta[0]) || meta[0] == 0) fail({"cannot read ", prefix, ".meta.hex"});

    meshlet_total = meta[0];
    vertex_beat_total = meta[1];
    index_beat_total = meta[2];
    epoch_total = meta[4];
    commit_total = meta[5];
    for (int i = 0; i < 10; i++) marks[i] = meta[16 + i];
    for (int e = 0; e < epoch_total; e++) epoch_start[e] = meta[32 + 8 * commit_total + e];
    epoch_start[epoch_total] = meshlet_total;

    for (int m = 0; m < meshlet_total; m++) begin
      logic [127:0] row;
      row = meshlet_rows[m];
      if ($isunknown(row)) fail($sformatf("meshlet table entry %0d unreadable", m));
      vertex_first[m] = row[15:0];
      index_first[m] = row[47:32];
      record_first[m] = row[79:64];
      record_count[m] = row[87:80];
      overlong_count[m] = row[120] + row[121];
      clamped_count[m] = 0;
      error_count[m] = 0;
      for (int t = 0; t < record_count[m]; t++) begin
        clamped_count[m] += expected[record_first[m] + t][126];
        error_count[m] += expected[record_first[m] + t][127];
      end
      for (int b = 0; b < row[31:16]; b++) vertex_is_first[vertex_first[m] + b] = b == 0;
      for (int b = 0; b < row[63:48]; b++) index_is_first[index_first[m] + b] = b == 0;
    end
    vertex_first[meshlet_total] = vertex_beat_total;
    index_first[meshlet_total] = index_beat_total;

    // Each file ends on a last beat or the record of a last triangle; a missing file reads as zeros in Verilator.
    if (vertex_beats[vertex_beat_total - 1][258] !== 1'b1) fail({"cannot read ", prefix, ".vtx.hex"});
    if (index_beats[index_beat_total - 1][132] !== 1'b1) fail({"cannot read ", prefix, ".idx.hex"});
    if (sum_records(0, meshlet_total) != meta[3] || vertex_first[meshlet_total - 1] >= vertex_beat_total)
      fail({"cannot read ", prefix, ".msh.hex"});
    if (meta[3] != 0 && expected[meta[3] - 1][135] !== 1'b1) fail({"cannot read ", prefix, ".rec.hex"});
  endtask

  function automatic int sum_records(input int first, input int last);
    int total = 0;
    for (int m = first; m < last; m++) total += record_count[m];
    return total;
  endfunction

  // VERTEX STREAM
  int          vertex_next = 0;            // beat presented, or the next to present
  int          vertex_stop = 0;            // beats below this one may be sent
  int          vertex_gap = 0;             // percent of cycles left idle
  int          vertex_spacing = 0;         // idle cycles at least between beats
  int          vertex_wait = 0;
  bit          vertex_restart = 1'b0;
  int          vertex_restart_beat = 0;
  bit          vertex_noise = 1'b0;
  int          vertex_meshlets_started = 0;
  logic [31:0] vertex_random = 32'h1234_5678;
  int          meshlets_before [CYCLES_MAX];

  always @(posedge clk) begin
    logic accepted;
    int   next;
    accepted = vtx_valid && vtx_ready === 1'b1 && !vertex_noise;
    next = vertex_next + int'(accepted);
    meshlets_before[cycle] = vertex_meshlets_started;
    if (accepted && vertex_is_first[vertex_next]) vertex_meshlets_started++;
    vertex_random = xorshift(vertex_random);

    if (vertex_noise) begin
      vtx_valid <= vertex_random[0];
      vtx_data <= {8{vertex_random}};
      vtx_keep <= vertex_random[2:1];
      vtx_last <= vertex_random[3];
    end else if (vertex_restart) begin
      vtx_valid <= 1'b0;
      next = vertex_restart_beat;
      vertex_restart = 1'b0;
    end else if (!vtx_valid || accepted) begin
      if (next < vertex_stop && vertex_random % 100 >= vertex_gap && vertex_wait == 0) begin
        vtx_valid <= 1'b1;
        {vtx_last, vtx_keep, vtx_data} <= vertex_beats[next][258:0];
        vertex_wait = vertex_spacing;
      end else begin
        vtx_valid <= 1'b0;
        if (vertex_wait > 0) vertex_wait--;
      end
    end
    vertex_next = next;
  end

  // INDEX STREAM
  int          index_next = 0;
  int          index_stop = 0;
  int          index_gap = 0;
  bit          index_restart = 1'b0;
  int          index_restart_beat = 0;
  bit          index_noise = 1'b0;
  int          index_meshlets_started = 0;
  int          index_accept_cycle [INDEX_BEATS_MAX];
  logic [31:0] index_random = 32'h9abc_def1;

  always @(posedge clk) begin
    logic accepted;
    int   next;
    accepted = idx_valid && idx_ready === 1'b1 && !index_noise;
    next = index_next + int'(accepted);
    if (accepted) begin
      index_accept_cycle[index_next] = cycle;
      if (index_is_first[index_next]) index_meshlets_started++;
    end
    index_random = xorshift(index_random);

    if (index_noise) begin
      idx_valid <= index_random[0];
      idx_data <= {4{index_random}};
      idx_keep <= index_random[4:1];
      idx_last <= index_random[5];
    end else if (index_restart) begin
      idx_valid <= 1'b0;
      next = index_restart_beat;
      index_restart = 1'b0;
    end else if (!idx_valid || accepted) begin
      if (next < index_stop && index_random % 100 >= index_gap) begin
        idx_valid <= 1'b1;
        {idx_last, idx_keep, idx_data} <= index_beats[next][132:0];
      end else begin
        idx_valid <= 1'b0;
      end
    end
    index_next = next;
  end

  // RECORD SINK
  int          record_ready_percent = 100;
  logic [31:0] record_random = 32'h0f1e_2d3c;

  always @(posedge clk) begin
    record_random = xorshift(record_random);
    rec_ready <= record_random % 100 < record_ready_percent;
  end

  // SCOREBOARD
  int epoch_first = 0;
  int epoch_meshlets = 0;
  int next_triangle [MESHLETS_MAX];
  int records_total = 0;
  int clamped_total = 0;
  int errors_total = 0;
  int records_before [CYCLES_MAX];
  int clamped_before [CYCLES_MAX];
  int errors_before [CYCLES_MAX];
  bit latency_check = 1'b0;
  int latency_worst = 0;

  function automatic string describe(input logic [159:0] record);
    return $sformatf("seq %0d tri %0d last %0d err %0d clamp %0d morton %h max %h min %h",
                     record[159:136], record[134:128], record[135], record[127], record[126],
                     record[125:96], record[95:48], record[47:0]);
  endfunction

  function automatic void check_record(input logic [159:0] record);
    int sequence_number;
    int triangle;
    int meshlet;
    int beat;
    sequence_number = record[159:136];
    triangle = record[134:128];
    meshlet = epoch_first + sequence_number;
    if (sequence_number >= epoch_meshlets)
      fail($sformatf("record of a meshlet that was not sent: %s", describe(record)));
    if (triangle != next_triangle[meshlet])
      fail($sformatf("meshlet %0d: triangle %0d arrived where triangle %0d was due (lost, repeated or out of order)",
                     meshlet, triangle, next_triangle[meshlet]));
    if (triangle >= record_count[meshlet])
      fail($sformatf("meshlet %0d has %0d triangles but sent triangle %0d", meshlet, record_count[meshlet], triangle));
    if (record !== expected[record_first[meshlet] + triangle])
      fail($sformatf("meshlet %0d triangle %0d: got %s, expected %s", meshlet, triangle, describe(record),
                     describe(expected[record_first[meshlet] + triangle])));

    beat = index_first[meshlet] + triangle / 4;
    if (index_accept_cycle[beat] < 0 || index_accept_cycle[beat] >= cycle)
      fail($sformatf("meshlet %0d triangle %0d left before its index beat was accepted", meshlet, triangle));
    // The last bit of a beat's fourth triangle is known only from the meshlet's next beat,
    // which may be an empty last beat, so its latency counts from that beat.
    if (triangle % 4 == 3 && triangle < 124 && beat + 1 < index_first[meshlet + 1]) beat++;
    if (latency_check) begin
      if (index_accept_cycle[beat] < 0 || cycle - index_accept_cycle[beat] > LATENCY_MAX)
        fail($sformatf("meshlet %0d triangle %0d left %0d cycles after its index beat (at most %0d)",
                       meshlet, triangle, cycle - index_accept_cycle[beat], LATENCY_MAX));
      if (cycle - index_accept_cycle[beat] > latency_worst) latency_worst = cycle - index_accept_cycle[beat];
    end
    next_triangle[meshlet]++;
    clamped_total += record[126];
    errors_total += record[127];
  endfunction

  always @(posedge clk) begin
    records_before[cycle] = records_total;
    clamped_before[cycle] = clamped_total;
    errors_before[cycle] = errors_total;
    if (judging && rst_n && $isunknown({vtx_ready, idx_ready, rec_valid}))
      fail("a stream handshake output is unknown");
    if (judging && rec_valid === 1'b1 && rec_ready) begin
      int places;
      case (rec_keep)
        4'b0001: places = 1;
        4'b0011: places = 2;
        4'b0111: places = 3;
        4'b1111: places = 4;
        default: begin
          places = 0;
          fail($sformatf("rec_keep %b is not 0001, 0011, 0111 or 1111", rec_keep));
        end
      endcase
      for (int p = 0; p < 4; p++) begin
        if (p < places) check_record(rec_data[160 * p +: 160]);
        else if (rec_data[160 * p +: 160] !== '0) fail($sformatf("unused record place %0d is not zero", p));
      end
      records_total += places;
    end
  end

  task automatic start_epoch(input int number);
    epoch_first = epoch_start[number];
    epoch_meshlets = epoch_start[number + 1] - epoch_start[number];
    for (int m = epoch_first; m < epoch_start[number + 1]; m++) next_triangle[m] = 0;
    for (int b = index_first[epoch_first]; b < index_first[epoch_start[number + 1]]; b++) index_accept_cycle[b] = -1;
  endtask

  // RESET CHECKS
  always @(posedge clk) begin
    if (judging && rst_n !== 1'b1 && (vtx_ready !== 1'b0 || idx_ready !== 1'b0 || rec_valid !== 1'b0))
      fail("vtx_ready, idx_ready or rec_valid is not low during rst_n");
  end

  always @(posedge axi_clk) begin
    if (judging && axi_rst_n !== 1'b1 &&
        {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail("an AXI ready or response valid is not low during axi_rst_n");
    if (judging && axi_rst_n && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("an AXI handshake output is unknown");
  end

  // AXI MASTER
  // Requests are posted by tasks and taken at an axi_clk edge; one write and one read at most.
  bit          axi_noise = 1'b0;
  int          response_ready_percent = 100;
  logic [31:0] axi_random = 32'h5555_aaaa;
  bit          core_reset_at_last_axi_edge = 1'b0;

  bit          write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_address_delay;
  int          write_data_delay;
  bit          write_busy = 1'b0;
  bit          write_address_done;
  bit          write_data_done;
  bit          write_dropped = 1'b0;
  int          write_age;
  logic [11:0] write_active_address;
  int          write_start_cycle;
  int          write_accept_cycle;
  int          write_response_cycle;

  bit          read_request = 1'b0;
  logic [11:0] read_address;
  int          read_address_delay;
  bit          read_busy = 1'b0;
  bit          read_address_done;
  bit          read_dropped = 1'b0;
  int          read_age;
  logic [11:0] read_active_address;
  logic [31:0] read_data;
  int          read_start_cycle;
  int          read_accept_cycle;
  int          read_response_cycle;

  function automatic bit core_register(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == REG_CTRL || word == REG_STATUS || (word >= REG_MESHLETS && word <= REG_WRITE_WAITS);
  endfunction

  always @(posedge axi_clk) begin
    bit core_reset_held;
    core_reset_held = rst_n !== 1'b1 && core_reset_at_last_axi_edge;
    core_reset_at_last_axi_edge = rst_n !== 1'b1;
    axi_random = xorshift(axi_random);

    if (axi_noise) begin
      axi_awvalid <= axi_random[0];
      axi_wvalid <= axi_random[1];
      axi_arvalid <= axi_random[2];
      axi_bready <= axi_random[3];
      axi_rready <= axi_random[4];
      axi_awaddr <= axi_random[16:5];
      axi_araddr <= axi_random[28:17];
      axi_wdata <= xorshift(axi_random);
      axi_wstrb <= axi_random[31:28];
    end else if (axi_rst_n !== 1'b1) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      if (write_busy) write_dropped = 1'b1;
      if (read_busy) read_dropped = 1'b1;
      write_busy = 1'b0;
      read_busy = 1'b0;
    end else begin
      // write channel
      if (axi_bvalid === 1'b1 && axi_bready) begin
        if (!(write_busy && write_address_done && write_data_done)) fail("write response without a write");
        if (axi_bresp !== 2'b00) fail($sformatf("write to %h answered %b, not OKAY", write_active_address, axi_bresp));
        if (core_register(write_active_address) && core_reset_held)
          fail($sformatf("write to core register %h completed during rst_n", write_active_address));
        write_busy = 1'b0;
        write_response_cycle = cycle;
      end
      if (write_busy) begin
        if (axi_awvalid && axi_awready === 1'b1) write_address_done = 1'b1;
        if (axi_wvalid && axi_wready === 1'b1) write_data_done = 1'b1;
        if (write_address_done && write_data_done && write_accept_cycle < 0) write_accept_cycle = cycle;
        write_age++;
      end else if (write_request) begin
        write_request = 1'b0;
        write_busy = 1'b1;
        write_dropped = 1'b0;
        write_address_done = 1'b0;
        write_data_done = 1'b0;
        write_age = 0;
        write_active_address = write_address;
        write_start_cycle = cycle;
        write_accept_cycle = -1;
        axi_awaddr <= write_address;
        axi_wdata <= write_data;
        axi_wstrb <= write_strobe;
      end
      axi_awvalid <= write_busy && !write_address_done && write_age >= write_address_delay;
      axi_wvalid <= write_busy && !write_data_done && write_age >= write_data_delay;
      axi_bready <= axi_random % 100 < response_ready_percent;

      // read channel
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if (!(read_busy && read_address_done)) fail("read response without a read");
        if (axi_rresp !== 2'b00) fail($sformatf("read of %h answered %b, not OKAY", read_active_address, axi_rresp));
        if (core_register(read_active_address) && core_reset_held)
          fail($sformatf("read of core register %h completed during rst_n", read_active_address));
        read_data = axi_rdata;
        read_busy = 1'b0;
        read_response_cycle = cycle;
      end
      if (read_busy) begin
        if (axi_arvalid && axi_arready === 1'b1) begin
          read_address_done = 1'b1;
          read_accept_cycle = cycle;
        end
        read_age++;
      end else if (read_request) begin
        read_request = 1'b0;
        read_busy = 1'b1;
        read_dropped = 1'b0;
        read_address_done = 1'b0;
        read_age = 0;
        read_active_address = read_address;
        read_start_cycle = cycle;
        axi_araddr <= read_address;
      end
      axi_arvalid <= read_busy && !read_address_done && read_age >= read_address_delay;
      axi_rready <= xorshift(axi_random) % 100 < response_ready_percent;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int address_delay = 0, input int data_delay = 0);
    int waited = 0;
    while (write_request) begin
      @(negedge clk);
      if (++waited > AXI_TIMEOUT) fail("AXI write queue stuck");
    end
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_request = 1'b1;
  endtask

  task automatic finish_write(input bit drop_allowed = 1'b0);
    int waited = 0;
    @(negedge clk);
    while (write_request || write_busy) begin
      @(negedge clk);
      if (++waited > AXI_TIMEOUT) fail($sformatf("write to %h got no response", write_address));
    end
    if (write_dropped && !drop_allowed) fail($sformatf("write to %h was dropped", write_address));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int address_delay = 0, input int data_delay = 0);
    post_write(address, data, strobe, address_delay, data_delay);
    finish_write();
  endtask

  task automatic post_read(input logic [11:0] address, input int address_delay = 0);
    int waited = 0;
    while (read_request) begin
      @(negedge clk);
      if (++waited > AXI_TIMEOUT) fail("AXI read queue stuck");
    end
    read_address = address;
    read_address_delay = address_delay;
    read_request = 1'b1;
  endtask

  task automatic finish_read(input bit drop_allowed = 1'b0);
    int waited = 0;
    @(negedge clk);
    while (read_request || read_busy) begin
      @(negedge clk);
      if (++waited > AXI_TIMEOUT) fail($sformatf("read of %h got no response", read_address));
    end
    if (read_dropped && !drop_allowed) fail($sformatf("read of %h was dropped", read_address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    post_read(address);
    finish_read();
    data = read_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what = "");
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) fail($sformatf("register %h %s reads %h, expected %h", address, what, data, value));
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int timeout = 2000);
    logic [31:0] data;
    int started = cycle;
    forever begin
      axi_read(address, data);
      if ((data & mask) == value) break;
      if (cycle - started > timeout)
        fail($sformatf("register %h reads %h, waited for %h under mask %h", address, data, value, mask));
    end
  endtask

  // RESETS
  // Resets are asserted half a cycle after a rising edge and held for exactly their minimum length.
  task automatic pulse_reset(input bit core, input bit register_side, input bit start_judging = 1'b0);
    int hold;
    hold = core ? CORE_RESET_CYCLES : 0;
    if (register_side && 2 * AXI_RESET_CYCLES > hold) hold = 2 * AXI_RESET_CYCLES;
    if (core) rst_n = 1'b0;
    if (register_side) axi_rst_n = 1'b0;
    if (start_judging) begin
      #(2 * period_ns);
      judging = 1'b1;
      #((hold - 2) * period_ns);
    end else begin
      #(hold * period_ns);
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(2 * period_ns);
    judging = 1'b1;
    #((2 * CORE_RESET_CYCLES - 2) * period_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_reset_done();
  endtask

  task automatic wait_reset_done();
    logic [31:0] id;
    wait_register(REG_STATUS, 32'h2, 32'h2);
    axi_read(REG_ID, id);
    if (id[31:8] !== 24'h474355 || id[7:0] < 6 || id[7:0] > 8) fail($sformatf("ID reads %h", id));
    slices = id[7:0];
  endtask

  // STREAM CONTROL
  task automatic send_to(input int vertex_beat, input int index_beat);
    vertex_stop = vertex_beat;
    index_stop = index_beat;
  endtask

  task automatic wait_vertex(input int beat, input int timeout = RECORD_TIMEOUT);
    int waited = 0;
    while (vertex_next < beat) begin
      @(negedge clk);
      if (++waited > timeout) fail($sformatf("vertex beat %0d not accepted", vertex_next));
    end
  endtask

  task automatic wait_index(input int beat, input int timeout = RECORD_TIMEOUT);
    int waited = 0;
    while (index_next < beat) begin
      @(negedge clk);
      if (++waited > timeout) fail($sformatf("index beat %0d not accepted", index_next));
    end
  endtask

  task automatic restart_streams(input int meshlet);
    vertex_restart_beat = vertex_first[meshlet];
    index_restart_beat = index_first[meshlet];
    vertex_restart = 1'b1;
    index_restart = 1'b1;
    vertex_stop = vertex_first[meshlet];
    index_stop = index_first[meshlet];
  endtask

  task automatic wait_records(input int first, input int last);
    int waited = 0;
    int seen = records_total;
    for (int m = first; m < last; m++) begin
      while (next_triangle[m] < record_count[m]) begin
        @(negedge clk);
        if (records_total != seen) begin
          seen = records_total;
          waited = 0;
        end
        if (++waited > RECORD_TIMEOUT)
          fail($sformatf("meshlet %0d: %0d of %0d records arrived", m, next_triangle[m], record_count[m]));
      end
    end
  endtask

  task automatic wait_triangles(input int meshlet, input int count);
    int waited = 0;
    while (next_triangle[meshlet] < count) begin
      @(negedge clk);
      if (++waited > RECORD_TIMEOUT)
        fail($sformatf("meshlet %0d: %0d of %0d records arrived", meshlet, next_triangle[meshlet], count));
    end
  endtask

  task automatic expect_counters(input int first, input int last);
    int records = 0;
    int clamped = 0;
    int errors = 0;
    int overlong = 0;
    for (int m = first; m < last; m++) begin
      records += record_count[m];
      clamped += clamped_count[m];
      errors += error_count[m];
      overlong += overlong_count[m];
    end
    expect_register(REG_MESHLETS, last - first, "MESHLETS");
    expect_register(REG_RECORDS, records, "RECORDS");
    expect_register(REG_CLAMPED, clamped, "CLAMPED");
    expect_register(REG_INDEX_ERRORS, errors, "INDEX_ERRORS");
    expect_register(REG_OVERLONG, overlong, "OVERLONG");
  endtask

  task automatic expect_idle();
    wait_register(REG_STATUS, 32'h7, 32'h2);
    expect_register(REG_CTRL, 32'h2, "CTRL");
  endtask

  // CONFIGURATION
  int  next_commit = 0;
  bit  run_bit = 1'b1;

  task automatic commit_config(input int number);
    int base;
    base = 32 + 8 * number;
    wait_register(REG_CTRL, 32'h1, 32'h0);
    axi_write(REG_ORIGIN_X, meta[base + 3]);
    axi_write(REG_ORIGIN_Y, meta[base + 4]);
    axi_write(REG_ORIGIN_Z, meta[base + 5]);
    axi_write(REG_SHIFT, meta[base + 6]);
    axi_write(REG_CTRL, {30'b0, run_bit, 1'b1});
  endtask

  task automatic commit_at_start();
    if (next_commit < commit_total && meta[32 + 8 * next_commit] == 0) begin
      commit_config(next_commit);
      next_commit++;
      wait_cycles(4);
    end
  endtask

  // Sends vertex beats up to meshlet last, stopping at each commit of the vectors to apply it.
  task automatic send_vertices_with_commits(input int last);
    while (next_commit < commit_total && meta[32 + 8 * next_commit] <= last) begin
      int meshlet;
      int pause;
      int flags;
      int stop;
      meshlet = meta[32 + 8 * next_commit];
      pause = meta[33 + 8 * next_commit];
      flags = meta[34 + 8 * next_commit];
      stop = pause != 0 ? vertex_first[meshlet - 1] + pause : vertex_first[meshlet];
      vertex_stop = stop;
      wait_vertex(stop);
      commit_config(next_commit);
      wait_cycles(4);
      if (pause != 0) begin
        expect_register(REG_CTRL, {30'b0, run_bit, 1'b1}, "CTRL with a commit pending");
        expect_register(REG_STATUS, 32'h7, "STATUS with a commit pending");
      end
      if (flags & COMMIT_TWICE) begin
        axi_write(REG_CTRL, {30'b0, run_bit, 1'b1});
        wait_cycles(4);
        vertex_stop = vertex_first[meshlet] + 1;
        wait_register(REG_CTRL, 32'h1, 32'h0);
        // A second commit would now copy these into the meshlets after this one.
        axi_write(REG_ORIGIN_X, 32'h7fff_0000);
        axi_write(REG_SHIFT, 32'h80);
      end
      next_commit++;
    end
    vertex_stop = vertex_first[last];
  endtask

  // MEASUREMENT
  bit  window_starved = 1'b0;
  int  window_start = CYCLES_MAX;
  int  window_end = CYCLES_MAX;
  bit  window_readies = 1'b0;
  real window_start_ns;
  real window_end_ns;

  always @(posedge clk) begin
    if (cycle >= window_start && cycle < window_end) begin
      if (window_readies && (!vtx_valid || !idx_valid))
        fail("an input stream ran out of beats inside the measurement window");
      if (!idx_valid || (!vtx_valid && vertex_next < vertex_stop)) window_starved = 1'b1;
      if (window_readies && (vtx_ready !== 1'b1 || idx_ready !== 1'b1))
        fail("vtx_ready or idx_ready fell during the sustained workload");
    end
  end

  task automatic measure_rate(input int warm_up, input int length, input bit readies, output real rate);
    wait_cycles(warm_up);
    window_starved = 1'b0;
    window_start = cycle;
    window_end = cycle + length;
    window_readies = readies;
    window_start_ns = $realtime;
    wait_cycles(length);
    window_end_ns = $realtime;
    wait_cycles(1);
    rate = real'(records_before[window_end] - records_before[window_start]) / real'(length);
    window_start = CYCLES_MAX;
    window_end = CYCLES_MAX;
    window_readies = 1'b0;
  endtask

  function automatic void check_full_rate(input string when, input real rate);
    if (rate < 4.0 && window_starved)
      fail($sformatf("record rate %s is %.4f, but the index stream ran dry in the window", when, rate));
    else if (rate < 4.0)
      fail($sformatf("record rate %s is %.4f, not 4", when, rate));
  endfunction

  // TESTS

  task automatic test_workload();
    real rate;
    cycle_limit = 9000;
    power_on();
    start_epoch(0);
    commit_at_start();
    send_to(vertex_beat_total, index_beat_total);

    // Steady state needs a backlog of pending triangles in every slice, which takes about 3,000 cycles
    measure_rate(3200, 1400, 1'b1, rate);
    $display("FIGURE triangles_per_cycle %.4f", rate);
    $display("FIGURE window_start_ns %.1f", window_start_ns);
    $display("FIGURE window_end_ns %.1f", window_end_ns);

    // Strip-ordered meshlets after the random ones, with the same checks on the readies
    wait_index(index_first[marks[0]] + 300);
    measure_rate(0, 512, 1'b1, rate);
    $display("FIGURE strip_triangles_per_cycle %.4f", rate);
    wait_records(0, meshlet_total);
    expect_counters(0, meshlet_total);
    expect_idle();
  endtask

  task automatic test_random();
    cycle_limit = 12000;
    power_on();
    start_epoch(0);
    fork
      send_vertices_with_commits(meshlet_total);
      index_stop = index_beat_total;
      begin
        while (vertex_next < vertex_beat_total || index_next < index_beat_total) begin
          int choice;
          test_random_state = xorshift(test_random_state);
          choice = test_random_state % 8;
          vertex_gap = choice == 0 ? 100 : (test_random_state >> 3) % 4 * 25;
          index_gap = choice == 1 ? 100 : (test_random_state >> 5) % 4 * 25;
          record_ready_percent = choice == 2 ? 0 : 100 - (test_random_state >> 7) % 4 * 30;
          response_ready_percent = 100 - (test_random_state >> 9) % 3 * 40;
          wait_cycles(50 + (test_random_state >> 11) % 300);
        end
        vertex_gap = 0;
        index_gap = 0;
        record_ready_percent = 100;
      end
    join
    wait_records(0, meshlet_total);
    response_ready_percent = 100;
    expect_counters(0, meshlet_total);
    expect_idle();
  endtask

  task automatic test_edges();
    cycle_limit = 40000;
    power_on();
    start_epoch(0);
    vertex_gap = 10;
    index_gap = 10;
    record_ready_percent = 80;
    fork
      send_vertices_with_commits(marks[3]);
      index_stop = index_first[marks[3]];
    join
    wait_records(0, marks[3]);

    // The last index beat of each meshlet held back, so a beat's fourth triangle waits to learn its last bit
    vertex_gap = 0;
    index_gap = 0;
    send_to(vertex_first[marks[0]], index_first[marks[3]]);
    wait_vertex(vertex_first[marks[0]]);
    for (int m = marks[3]; m < marks[0]; m++) begin
      index_stop = index_first[m + 1] - 1;
      wait_index(index_first[m + 1] - 1);
      wait_cycles(40);
      index_stop = index_first[m + 1];
      wait_index(index_first[m + 1]);
    end
    wait_records(marks[3], marks[0]);

    // Slot reuse: one slice takes every meshlet, so meshlet A + 8 lands in A's window slot.
    axi_write(REG_ENABLE, 32'h1);
    record_ready_percent = 100;
    for (int round_number = 0; round_number < 2; round_number++) begin
      int first;
      first = marks[round_number];
      index_stop = index_first[first + 1];
      wait_index(index_first[first + 1]);
      wait_cycles(20);
      vertex_stop = vertex_first[first + 8];
      index_stop = index_first[first + 8];
      wait_vertex(vertex_first[first + 8]);
      index_stop = index_first[first + 9];
      wait_index(index_first[first + 9]);
      wait_cycles(40);
      vertex_stop = vertex_first[first + 9];
      wait_records(first, first + 9);
    end

    // Write queues filled by the gather while one-beat meshlets arrive back to back. B waits until
    // A is written and its triangles hold the bank.
    for (int group = marks[5]; group < marks[2]; group += 8) begin
      send_to(vertex_first[group + 1], index_first[group + 8]);
      wait_vertex(vertex_first[group + 1]);
      wait_cycles(30);
      vertex_stop = vertex_first[group + 8];
      wait_records(group, group + 8);
    end
    axi_write(REG_ENABLE, 32'hFFFF_FFFF >> (32 - slices));

    send_to(vertex_first[marks[4]], index_first[marks[4]]);
    wait_records(marks[2], marks[4]);

    // Late vertices: the index stream runs ahead with six idle cycles between vertex beats, so a
    // written mark set too early reads the slot's old contents.
    vertex_spacing = 6;
    send_to(vertex_beat_total, index_beat_total);
    wait_records(marks[4], meshlet_total);
    vertex_spacing = 0;
    expect_counters(0, meshlet_total);
    expect_idle();
  endtask

  task automatic test_config();
    int started;
    int stops_checked = 0;
    bit pending;
    logic [31:0] all_slices;
    cycle_limit = 12000;
    power_on();
    start_epoch(0);
    all_slices = 32'hFFFF_FFFF >> (32 - slices);
    record_ready_percent = 80;
    vertex_gap = 20;
    index_gap = 20;
    fork
      send_vertices_with_commits(marks[0]);
      index_stop = index_first[marks[0]];
    join
    wait_records(0, marks[0]);

    // Enables and RUN under traffic, in turn: RUN off, some slices, no slice, one slice
    vertex_gap = 50;
    index_gap = 50;
    send_to(vertex_first[marks[1]], index_first[marks[1]]);
    for (int action = 0; vertex_next < vertex_first[marks[1]] || index_next < index_first[marks[1]]; action++) begin
      logic [31:0] enables;
      test_random_state = xorshift(test_random_state);
      enables = action % 4 == 1 ? (test_random_state | 32'h1) & all_slices :
                action % 4 == 2 ? 32'h0 : 32'h1 << (test_random_state % slices);
      if (action % 4 == 0) begin
        axi_write(REG_CTRL, 32'h0);
        run_bit = 1'b0;
      end else begin
        axi_write(REG_ENABLE, enables);
      end
      wait_cycles(8);
      started = vertex_meshlets_started > index_meshlets_started ? vertex_meshlets_started : index_meshlets_started;
      pending = vertex_next < vertex_stop && index_next < index_stop;
      wait_cycles(60 + test_random_state % 100);
      if (action % 4 == 0 || action % 4 == 2) begin
        int now;
        now = vertex_meshlets_started > index_meshlets_started ? vertex_meshlets_started : index_meshlets_started;
        if (now - started > 2)
          fail($sformatf("%0d meshlets started while the dealer was stopped", now - started));
        if (pending) stops_checked++;
      end
      axi_write(REG_CTRL, 32'h2);
      run_bit = 1'b1;
      axi_write(REG_ENABLE, all_slices);
      wait_cycles(20 + (test_random_state >> 8) % 60);
    end
    if (stops_checked < 4) fail($sformatf("only %0d stops of the dealer met traffic", stops_checked));
    $display("NOTE: the dealer was stopped %0d times under traffic", stops_checked);
    wait_records(marks[0], marks[1]);

    // A short meshlet accepted just before a commit, while its slice has every window slot busy
    axi_write(REG_ENABLE, 32'h1);
    vertex_gap = 0;
    index_gap = 0;
    record_ready_percent = 100;
    vertex_stop = vertex_first[marks[2]];
    wait_vertex(vertex_first[marks[2]]);
    wait_cycles(50);
    vertex_stop = vertex_first[marks[2] + 1];
    begin
      int waited = 0;
      while (vertex_next < vertex_first[marks[2] + 1] && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 200) begin
        $display("NOTE: the short meshlet waited for a free slot outside the port; indices released first");
        index_stop = index_beat_total;
      end
    end
    wait_vertex(vertex_first[marks[2] + 1]);
    fork
      send_vertices_with_commits(marks[3]);
      begin
        wait_cycles(200);
        index_stop = index_first[marks[3]];
      end
    join
    wait_records(marks[1], marks[3]);

    // One slice enabled at a time, each meshlet after one dealt to the slice before it in the
    // sequence, so that every slice is sought from every slice. Each must be dealt and finished.
    begin
      bit taken [8][8];
      int previous;
      previous = 0;
      for (int m = marks[3]; m < meshlet_total; m++) begin
        int enabled;
        enabled = previous;
        if (m > marks[3]) begin
          enabled = -1;
          for (int s = slices - 1; s >= 0 && enabled < 0; s--) if (!taken[previous][s]) enabled = s;
          if (enabled < 0) break;
          taken[previous][enabled] = 1'b1;
        end
        axi_write(REG_ENABLE, 32'h1 << enabled);
        send_to(vertex_first[m + 1], index_first[m + 1]);
        wait_records(m, m + 1);
        previous = enabled;
      end
    end
    send_to(vertex_beat_total, index_beat_total);
    wait_records(marks[3], meshlet_total);
    axi_write(REG_ENABLE, all_slices);
    expect_counters(0, meshlet_total);
    expect_idle();
  endtask

  task automatic test_backpressure();
    real rate;
    cycle_limit = 16000;
    power_on();
    start_epoch(0);
    commit_at_start();

    // Records held back for a long time with traffic queued, then the full rate again
    record_ready_percent = 0;
    send_to(vertex_first[marks[0]], index_first[marks[0]]);
    wait_cycles(2500);
    expect_register(REG_STATUS, 32'h3, "STATUS while records are held");
    $display("NOTE: %0d vertex and %0d index beats queued while rec_ready was low", vertex_next, index_next);
    record_ready_percent = 100;
    measure_rate(300, 1024, 1'b0, rate);
    $display("FIGURE recovered_triangles_per_cycle %.4f", rate);
    check_full_rate("after a long hold", rate);
    wait_records(0, marks[0]);

    // Every slice goes idle with its records held, gets its credits back while idle, then full rate
    record_ready_percent = 0;
    send_to(vertex_first[marks[1]], index_first[marks[1]]);
    wait_index(index_first[marks[1]]);
    wait_cycles(1200);
    record_ready_percent = 100;
    wait_records(marks[0], marks[1]);
    wait_cycles(300);
    record_ready_percent = 0;
    send_to(vertex_beat_total, index_beat_total);
    wait_cycles(800);
    record_ready_percent = 100;
    measure_rate(100, 512, 1'b0, rate);
    $display("FIGURE idle_return_triangles_per_cycle %.4f", rate);
    check_full_rate("after idle slices got their credits back", rate);
    wait_records(marks[1], meshlet_total);
    expect_counters(0, meshlet_total);
    expect_idle();
  endtask

  task automatic test_latency();
    cycle_limit = 24000;
    power_on();
    start_epoch(0);
    latency_check = 1'b1;
    for (int m = 0; m < meshlet_total; m++) begin
      vertex_stop = vertex_first[m + 1];
      wait_vertex(vertex_first[m + 1]);
      wait_cycles(70);
      // The first two beats go back to back, so the first beat's fourth triangle learns at once that
      // it is not the meshlet's last. Later beats go one at a time.
      for (int b = index_first[m]; b < index_first[m + 1];) begin
        int last_triangle;
        b += b == index_first[m] && b + 1 < index_first[m + 1] ? 2 : 1;
        index_stop = b;
        wait_index(b);
        last_triangle = 4 * (b - index_first[m]) - (b < index_first[m + 1] ? 1 : 0);
        wait_triangles(m, last_triangle < record_count[m] ? last_triangle : record_count[m]);
        wait_cycles(4);
      end
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    expect_counters(0, meshlet_total);
    expect_idle();
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) merged[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    return merged;
  endfunction

  // Checks a read that met a write of the same register: accepted no later than the write, it sees
  // the old value; accepted after the write's response, the new one; in between, either.
  task automatic read_meets_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                  input logic [31:0] new_value);
    @(negedge clk);
    post_write(address, data);
    post_read(address);
    finish_write();
    finish_read();
    if (read_accept_cycle <= write_accept_cycle) begin
      if (read_data !== old_value)
        fail($sformatf("read of %h with a write in the same cycle gave %h, not the old %h", address, read_data, old_value));
    end else if (read_accept_cycle > write_response_cycle) begin
      if (read_data !== new_value)
        fail($sformatf("read of %h after a write gave %h, not the new %h", address, read_data, new_value));
    end else if (read_data !== old_value && read_data !== new_value) begin
      fail($sformatf("read of %h beside a write gave %h", address, read_data));
    end
    if (read_accept_cycle != write_accept_cycle)
      $display("NOTE: read of %h accepted %0d cycles after the write beside it", address,
               read_accept_cycle - write_accept_cycle);
  endtask

  // Bounds for a counter cleared under traffic: the clear acts between the write's acceptance and its
  // response, and a counter may see a port event up to COUNT_SKEW cycles early or late.
  function automatic void check_cleared(input string name, input logic [31:0] value, input int total,
                                        input int before_accept, input int before_response);
    int most;
    int least;
    most = total - before_accept;
    least = total - before_response;
    if (value < least || value > most)
      fail($sformatf("%s reads %0d after a clear under traffic, expected %0d to %0d", name, value, least, most));
  endfunction

  task automatic test_axi();
    logic [31:0] all_slices;
    logic [31:0] value;
    logic [31:0] origin_y;
    logic [11:0] unmapped [8];
    cycle_limit = 12000;
    power_on();
    start_epoch(0);
    all_slices = 32'hFFFF_FFFF >> (32 - slices);
    unmapped = '{12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h410, 12'h808, 12'hFFC};

    // Reset values
    expect_register(REG_CTRL, 32'h2, "CTRL");
    expect_register(REG_ENABLE, all_slices, "ENABLE");
    expect_register(REG_STATUS, 32'h2, "STATUS");
    expect_register(REG_ORIGIN_X, 0, "ORIGIN_X");
    expect_register(REG_ORIGIN_Y, 0, "ORIGIN_Y");
    expect_register(REG_ORIGIN_Z, 0, "ORIGIN_Z");
    expect_register(REG_SHIFT, 0, "SHIFT");
    for (logic [11:0] a = REG_MESHLETS; a <= REG_WRITE_WAITS; a += 4) expect_register(a, 0, "counter");
    foreach (unmapped[i]) expect_register(unmapped[i], 0, "unmapped");

    // Access types: every register written with ones
    axi_read(REG_ID, value);
    axi_write(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, value, "ID after a write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h2, "STATUS after a write");
    axi_write(REG_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_ENABLE, all_slices, "ENABLE");
    axi_write(REG_SHIFT, 32'hFFFF_FFFF);
    expect_register(REG_SHIFT, 32'hFF, "SHIFT");
    axi_write(REG_ORIGIN_X, 32'hFFFF_FFFF);
    axi_write(REG_ORIGIN_Y, 32'hFFFF_FFFF);
    axi_write(REG_ORIGIN_Z, 32'hFFFF_FFFF);
    expect_register(REG_ORIGIN_X, 32'hFFFF_FFFF, "ORIGIN_X");
    expect_register(REG_ORIGIN_Y, 32'hFFFF_FFFF, "ORIGIN_Y");
    expect_register(REG_ORIGIN_Z, 32'hFFFF_FFFF, "ORIGIN_Z");
    for (logic [11:0] a = REG_MESHLETS; a <= REG_WRITE_WAITS; a += 4) begin
      axi_write(a, 32'hFFFF_FFFF);
      expect_register(a, 0, "counter after a write");
    end
    axi_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h2, "CTRL with RUN written 1");
    axi_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL with RUN written 0");
    axi_write(REG_CTRL, 32'hFFFF_FFFF);
    wait_register(REG_CTRL, 32'hFFFF_FFFF, 32'h2);
    expect_register(REG_STATUS, 32'h2, "STATUS after a commit on an idle port");

    // Byte strobes
    origin_y = 32'h1122_3344;
    axi_write(REG_ORIGIN_Y, origin_y);
    for (int strobe = 0; strobe < 16; strobe++) begin
      test_random_state = xorshift(test_random_state);
      axi_write(REG_ORIGIN_Y, test_random_state, strobe[3:0]);
      origin_y = merge_bytes(origin_y, test_random_state, strobe[3:0]);
      expect_register(REG_ORIGIN_Y, origin_y, $sformatf("ORIGIN_Y after strobes %b", strobe[3:0]));
    end
    axi_write(REG_SHIFT, 32'h0);
    axi_write(REG_SHIFT, 32'h1234_5655, 4'b1110);
    expect_register(REG_SHIFT, 32'h0, "SHIFT after a write without byte 0");
    axi_write(REG_SHIFT, 32'h1234_5655, 4'b0001);
    expect_register(REG_SHIFT, 32'h55, "SHIFT after a write of byte 0");
    axi_write(REG_ENABLE, 32'h0, 4'b0000);
    expect_register(REG_ENABLE, all_slices, "ENABLE after a write without strobes");
    axi_write(REG_ENABLE, 32'h5, 4'b0001);
    expect_register(REG_ENABLE, 32'h5, "ENABLE after a write of byte 0");
    axi_write(REG_ENABLE, 32'hFFFF_FFFF);
    axi_write(REG_CTRL, 32'h1, 4'b0000);
    expect_register(REG_STATUS, 32'h2, "STATUS after a commit without strobes");
    expect_register(REG_CTRL, 32'h2, "CTRL after a write without strobes");

    // Unmapped addresses and the ignored address bits
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_register(unmapped[i], 0, "unmapped after a write");
    expect_register(REG_ORIGIN_X, 32'hFFFF_FFFF, "ORIGIN_X after unmapped writes");
    expect_register(REG_ORIGIN_Y, origin_y, "ORIGIN_Y after unmapped writes");
    expect_register(REG_SHIFT, 32'h55, "SHIFT after unmapped writes");
    expect_register(REG_ENABLE, all_slices, "ENABLE after unmapped writes");
    expect_register(REG_CTRL, 32'h2, "CTRL after unmapped writes");
    axi_write(12'h017, 32'hCAFE_F00D);
    expect_register(REG_ORIGIN_Y, 32'hCAFE_F00D, "ORIGIN_Y written at 0x017");
    expect_register(12'h016, 32'hCAFE_F00D, "ORIGIN_Y read at 0x016");

    // AW before W and W before AW
    for (int order = 0; order < 8; order++) begin
      int address_delay;
      int data_delay;
      address_delay = order < 4 ? 0 : 1 + order % 4;
      data_delay = order < 4 ? order : 0;
      test_random_state = xorshift(test_random_state);
      axi_write(REG_ORIGIN_Z, test_random_state, 4'hF, address_delay * 2, data_delay * 2);
      expect_register(REG_ORIGIN_Z, test_random_state, $sformatf("ORIGIN_Z, AW %0d and W %0d cycles late",
                                                                 address_delay, data_delay));
    end

    // Back-to-back writes, with reads beside them
    for (int i = 0; i < 9; i++) begin
      post_write(REG_ORIGIN_X + 12'(4 * (i % 3)), 32'h100 * i + 7);
      post_read(REG_ENABLE);
    end
    finish_write();
    finish_read();
    expect_register(REG_ORIGIN_X, 32'h607, "ORIGIN_X after back-to-back writes");
    expect_register(REG_ORIGIN_Y, 32'h707, "ORIGIN_Y after back-to-back writes");
    expect_register(REG_ORIGIN_Z, 32'h807, "ORIGIN_Z after back-to-back writes");
    for (int i = 0; i < 6; i++) post_read(REG_ORIGIN_X + 12'(4 * (i % 3)));
    finish_read();
    if (read_data !== 32'h807) fail("last of back-to-back reads is wrong");

    // A read and a write of one register in the same cycle
    read_meets_write(REG_ORIGIN_X, 32'h0BAD_CAFE, 32'h607, 32'h0BAD_CAFE);
    read_meets_write(REG_CTRL, 32'h0, 32'h2, 32'h0);
    read_meets_write(REG_CTRL, 32'h2, 32'h0, 32'h2);

    // Grid back to reset values for the traffic that follows
    axi_write(REG_ORIGIN_X, 0);
    axi_write(REG_ORIGIN_Y, 0);
    axi_write(REG_ORIGIN_Z, 0);
    axi_write(REG_SHIFT, 0);
    axi_write(REG_CTRL, 32'h3);
    wait_register(REG_CTRL, 32'h1, 32'h0);
    for (logic [11:0] a = REG_MESHLETS; a <= REG_WRITE_WAITS; a += 4) axi_write(a, 0);

    // BUSY while records are held, then exact counters of a batch
    record_ready_percent = 0;
    send_to(vertex_first[16], index_first[16]);
    wait_index(index_first[16]);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h3, "STATUS while records are held");
    record_ready_percent = 100;
    wait_records(0, 16);
    expect_counters(0, 16);
    read_meets_write(REG_RECORDS, 32'h0, sum_records(0, 16), 0);
    expect_register(REG_RECORDS, 0, "RECORDS after the clear");
    axi_read(REG_WRITE_WAITS, value);
    $display("NOTE: WRITE_WAITS read %0d after the first batch", value);
    axi_write(REG_WRITE_WAITS, 32'h0, 4'b0000);
    expect_register(REG_WRITE_WAITS, 0, "WRITE_WAITS after a clear without strobes");

    // Counters cleared while they count
    for (int batch = 1; batch < 3; batch++) begin
      int first;
      int last;
      int accept [4];
      int response [4];
      logic [11:0] counter [4];
      counter = '{REG_RECORDS, REG_CLAMPED, REG_INDEX_ERRORS, REG_MESHLETS};
      first = 16 * batch;
      last = first + 16;
      for (logic [11:0] a = REG_MESHLETS; a <= REG_WRITE_WAITS; a += 4) axi_write(a, 0);
      vertex_gap = 10;
      index_gap = 10;
      record_ready_percent = 90;
      send_to(vertex_first[last], index_first[last]);
      wait_cycles(40 + 17 * batch);
      for (int c = 0; c < 4; c++) begin
        axi_write(counter[c], 32'hFFFF_FFFF, batch == 1 ? 4'hF : 4'h0);
        accept[c] = write_accept_cycle;
        response[c] = write_response_cycle;
        wait_cycles(23 + 7 * c);
      end
      if (vertex_next >= vertex_first[last] && index_next >= index_first[last])
        fail("the batch ended before its counters were cleared; the clears met no traffic");
      wait_records(first, last);
      wait_cycles(COUNT_SKEW + 4);
      for (int c = 0; c < 4; c++) begin
        int a;
        int r;
        a = accept[c] - COUNT_SKEW;
        r = response[c] + COUNT_SKEW + 1;
        axi_read(counter[c], value);
        case (c)
          0: check_cleared("RECORDS", value, records_total, records_before[a], records_before[r]);
          1: check_cleared("CLAMPED", value, clamped_total, clamped_before[a], clamped_before[r]);
          2: check_cleared("INDEX_ERRORS", value, errors_total, errors_before[a], errors_before[r]);
          default: check_cleared("MESHLETS", value, vertex_meshlets_started,
                                  meshlets_before[a], meshlets_before[r]);
        endcase
      end
      begin
        int overlong = 0;
        for (int m = first; m < last; m++) overlong += overlong_count[m];
        expect_register(REG_OVERLONG, overlong, "OVERLONG of a batch");
      end
    end
    vertex_gap = 0;
    index_gap = 0;
    record_ready_percent = 100;
    expect_idle();
  endtask

  // Sweeps a reset over every cycle of an AXI transfer, one reset an epoch. Each epoch first runs two
  // meshlets to the end and checks them and the counters exactly, then is cut by the reset with two
  // more in flight, whose records are checked where they appear.
  task automatic reset_sweep(input bit register_side, input bit random_start);
    int duration;
    int phases;
    int number = 0;
    if (random_start) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      vertex_noise = 1'b1;
      index_noise = 1'b1;
      axi_noise = 1'b1;
      record_ready_percent = 50;
      wait_cycles(40);
      vertex_noise = 1'b0;
      index_noise = 1'b0;
      axi_noise = 1'b0;
      record_ready_percent = 100;
      restart_streams(0);
      pulse_reset(1'b1, 1'b1, 1'b1);
      wait_reset_done();
    end else begin
      power_on();
    end
    start_epoch(0);

    post_read(REG_MESHLETS);
    finish_read();
    duration = read_response_cycle - read_start_cycle + 1;
    post_write(REG_CTRL, 32'h2);
    finish_write();
    if (write_response_cycle - write_start_cycle + 1 > duration) duration = write_response_cycle - write_start_cycle + 1;
    phases = duration + 2;
    if (2 * phases + 1 > epoch_total) fail($sformatf("%0d epochs are too few for %0d phases", epoch_total, phases));

    for (int step = 0; step < 2 * phases; step++) begin
      int first;
      first = epoch_first;
      send_to(vertex_first[first + 2], index_first[first + 2]);
      wait_records(first, first + 2);
      expect_counters(first, first + 2);

      vertex_gap = 20;
      index_gap = 20;
      send_to(vertex_first[first + 4], index_first[first + 4]);
      test_random_state = xorshift(test_random_state);
      wait_cycles(10 + test_random_state % 30);
      if (step % 2 == 0) post_read(REG_MESHLETS);
      else post_write(REG_CTRL, 32'h2);
      while (!read_busy && !write_busy) @(negedge clk);
      wait_cycles(step / 2);

      number++;
      start_epoch(number);
      restart_streams(epoch_first);
      vertex_gap = 0;
      index_gap = 0;
      send_to(vertex_first[epoch_first + 2], index_first[epoch_first + 2]);
      pulse_reset(1'b1, register_side);

      if (step % 2 == 0) begin
        post_write(REG_CTRL, 32'h2);
        finish_write();
        finish_read(register_side);
      end else begin
        post_read(REG_CTRL);
        finish_read();
        if (read_data !== 32'h2) fail($sformatf("CTRL read in the first cycle after reset gave %h", read_data));
        finish_write(register_side);
      end
    end

    send_to(vertex_first[epoch_first + 4], index_first[epoch_first + 4]);
    wait_records(epoch_first, epoch_first + 4);
    expect_counters(epoch_first, epoch_first + 4);
    expect_idle();
    $display("NOTE: reset swept over %0d cycles of a read and of a write", phases);
  endtask

  task automatic test_reset_core();
    cycle_limit = 10000;
    reset_sweep(1'b0, 1'b0);
  endtask

  task automatic test_reset_both();
    cycle_limit = 10000;
    reset_sweep(1'b1, 1'b1);
  endtask

  // Sweeps axi_rst_n alone over every cycle of a write of an AXI register and a read of a core one,
  // while the streams run on and are checked exactly.
  task automatic test_reset_axi();
    int duration;
    int phases;
    int in_traffic = 0;
    logic [31:0] all_slices;
    cycle_limit = 10000;
    power_on();
    start_epoch(0);
    commit_at_start();
    all_slices = 32'hFFFF_FFFF >> (32 - slices);

    post_read(REG_MESHLETS);
    finish_read();
    duration = read_response_cycle - read_start_cycle + 1;
    post_write(REG_ORIGIN_X, 32'h1);
    finish_write();
    if (write_response_cycle - write_start_cycle + 1 > duration) duration = write_response_cycle - write_start_cycle + 1;
    phases = duration + 2;

    vertex_gap = 20;
    index_gap = 20;
    record_ready_percent = 50;
    for (int step = 0; step < 2 * phases; step++) begin
      int target;
      target = (step + 1) * meshlet_total / (2 * phases);
      send_to(vertex_first[target], index_first[target]);
      test_random_state = xorshift(test_random_state);
      axi_write(REG_ENABLE, (test_random_state & all_slices) | 32'h1);
      axi_write(REG_ORIGIN_Y, test_random_state | 32'h1);
      axi_write(REG_SHIFT, 32'h81);
      if (step % 2 == 0) post_write(REG_ORIGIN_X, test_random_state);
      else post_read(REG_MESHLETS);
      while (!read_busy && !write_busy) @(negedge clk);
      wait_cycles(step / 2);
      if (vertex_next < vertex_stop || index_next < index_stop) in_traffic++;
      pulse_reset(1'b0, 1'b1);

      post_read(REG_ORIGIN_Y);
      finish_read();
      if (read_data !== 0) fail($sformatf("ORIGIN_Y read in the first cycle after axi_rst_n gave %h", read_data));
      if (step % 2 == 0) finish_write(1'b1);
      else finish_read(1'b1);
      expect_register(REG_ENABLE, all_slices, "ENABLE after axi_rst_n");
      expect_register(REG_CTRL, 32'h2, "CTRL after axi_rst_n");
      expect_register(REG_SHIFT, 32'h0, "SHIFT after axi_rst_n");
      expect_register(REG_ORIGIN_X, 32'h0, "ORIGIN_X after axi_rst_n");
      wait_cycles(20 + test_random_state % 40);
    end
    if (in_traffic < phases) fail($sformatf("only %0d of %0d resets met stream traffic", in_traffic, 2 * phases));
    send_to(vertex_beat_total, index_beat_total);
    vertex_gap = 0;
    index_gap = 0;
    record_ready_percent = 100;
    wait_records(0, meshlet_total);
    expect_counters(0, meshlet_total);
    expect_idle();
    $display("NOTE: axi_rst_n swept over %0d cycles of a write and of a read, %0d of %0d resets in stream traffic",
             phases, in_traffic, 2 * phases);
  endtask

  // SLICE LATENCY SUMMARY
  // No monitor is bound without GCU_TB_SLICE_PINS, or where gcu_top is flattened. A partial binding
  // fails.
  function automatic void report_slice_latency();
    int judged;
    judged = gcu_tb_latency_pkg::judged;
    if (gcu_tb_latency_pkg::monitors == 0) begin
      $display("NOTE: slice latency not checked, no monitor at the slice pins in this build");
      return;
    end
    if (gcu_tb_latency_pkg::monitors != slices)
      fail($sformatf("slice latency monitored in %0d slices of %0d", gcu_tb_latency_pkg::monitors, slices));
    $display("FIGURE slice_latency_judged %0d", judged);
    if (judged > 0) $display("FIGURE slice_latency_max %0d", gcu_tb_latency_pkg::worst);
    $display("NOTE: slice latency judged for %0d of %0d triangles in %0d slices, worst %0d cycles", judged,
             judged + gcu_tb_latency_pkg::skipped, gcu_tb_latency_pkg::monitors, gcu_tb_latency_pkg::worst);
    if (test_name == "latency" && judged == 0) fail("no triangle of the latency run met the slice latency conditions");
  endfunction

  // MAIN
  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    case_name = test_name == "random" ? $sformatf("random%0d", seed) : test_name;
    vertex_random ^= seed;
    index_random ^= seed << 8;
    record_random ^= seed << 16;
    test_random_state ^= seed << 24;
    load_vectors(folder, case_name);

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "edges":        test_edges();
      "config":       test_config();
      "backpressure": test_backpressure();
      "latency":      test_latency();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      "axi":          test_axi();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    report_slice_latency();
    $display("FIGURE cycles %0d", cycle);
    if (!failed && !gcu_tb_latency_pkg::failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// SLICE PIN MONITOR
// The sign-off's bench may not reach inside the design, and a bind does. The monitor is therefore
// compiled only where GCU_TB_SLICE_PINS is defined, which the sign-off never does.
`ifdef GCU_TB_SLICE_PINS

// Latency of each triangle from its index beat to its record, seen at the pins of one slice.
module gcu_tb_slice_latency (
  input logic         clk,
  input logic         rst_n,
  input logic         vtx_valid,
  input logic         vtx_ready,
  input logic [1:0]   vtx_keep,
  input logic         vtx_last,
  input logic         idx_valid,
  input logic         idx_ready,
  input logic [95:0]  idx_data,
  input logic [3:0]   idx_keep,
  input logic         idx_last,
  input logic [23:0]  idx_meshlet,
  input logic         rec_valid,
  input logic [159:0] rec_data,
  input logic         rec_credit,
  input logic         sts_write_wait
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BOUND          = 12;    // cycles, the beat's own cycle counted as the first
  localparam int CREDITS        = 12;
  localparam int CREDITS_NEEDED = 4;     // one for each triangle of the beat
  localparam int VERTEX_LEAD    = 64;    // cycles from a vertex beat to an index beat that reads it
  localparam int SLOTS          = 32;    // meshlets remembered on the vertex side
  localparam int PENDING_MAX    = 1024;

  string name;
  int    bound = BOUND;
  bit    armed = 1'b0;
  int    cycle = 0;

  initial begin
    name = $sformatf("%m");
    if (!$value$plusargs("slice_latency_bound=%d", bound)) bound = BOUND;
    gcu_tb_latency_pkg::monitors++;
  end

  function automatic void fail(input string message);
    if (!gcu_tb_latency_pkg::failed) $display("BENCH FAIL: slice latency at %s: %s (cycle %0d)", name, message, cycle);
    gcu_tb_latency_pkg::failed = 1'b1;
    $finish;
  endfunction

  // VERTEX SIDE
  int vertex_ordinal;
  int vertex_beat;
  int vertex_tag [SLOTS];
  int vertex_cycle [SLOTS][64];

  // INDEX SIDE
  int index_ordinal;
  int index_beat;
  int last_empty_cycle;
  int last_wait_cycle;
  int records_sent;
  int credits_returned;
  bit credit_now;
  bit credit_before;

  // OUTSTANDING TRIANGLES
  int          head;
  int          count;
  logic [23:0] pending_meshlet [PENDING_MAX];
  logic [6:0]  pending_triangle [PENDING_MAX];
  int          pending_beat_cycle [PENDING_MAX];
  int          pending_reference [PENDING_MAX];
  bit          pending_judged [PENDING_MAX];
  bit          held;
  int          held_entry;

  function automatic int triangles_in(input logic [3:0] keep, input logic last);
    int number = 0;
    if (!last) return 4;
    while (number < 4 && keep[number]) number++;
    return number;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0 || (armed && rst_n !== 1'b1)) begin
      armed = 1'b1;
      vertex_ordinal = 0;
      vertex_beat = 0;
      for (int s = 0; s < SLOTS; s++) vertex_tag[s] = -1;
      index_ordinal = 0;
      index_beat = 0;
      last_empty_cycle = -1000;
      last_wait_cycle = -1000;
      records_sent = 0;
      credits_returned = 0;
      credit_now = 1'b0;
      credit_before = 1'b0;
      head = 0;
      count = 0;
      held = 1'b0;
    end else if (armed) begin

      // records leave in the order their triangles arrived
      if (rec_valid === 1'b1) begin
        int latency;
        if (count == 0) fail("a record left with no triangle outstanding");
        if (rec_data[159:136] !== pending_meshlet[head] || rec_data[134:128] !== pending_triangle[head])
          fail($sformatf("record of meshlet %0d triangle %0d left where meshlet %0d triangle %0d was due",
                         rec_data[159:136], rec_data[134:128], pending_meshlet[head], pending_triangle[head]));
        latency = cycle - pending_reference[head] + 1;
        if (pending_judged[head]) begin
          gcu_tb_latency_pkg::judged++;
          if (latency > gcu_tb_latency_pkg::worst) gcu_tb_latency_pkg::worst = latency;
          if (latency > bound)
            fail($sformatf("meshlet %0d triangle %0d took %0d cycles from its index beat (at most %0d)",
                           pending_meshlet[head], pending_triangle[head], latency, bound));
        end else begin
          gcu_tb_latency_pkg::skipped++;
        end
        if (held && held_entry == head) held = 1'b0;
        head = (head + 1) % PENDING_MAX;
        count--;
        records_sent++;
      end

      // A write that lost its bank is contention. In revision B0 such a write later wins its bank
      // ahead of the gather, so no triangle outstanding at that time is judged.
      if (sts_write_wait === 1'b1) begin
        last_wait_cycle = cycle;
        for (int k = 0; k < count; k++) pending_judged[(head + k) % PENDING_MAX] = 1'b0;
      end

      // A returned credit is registered and then counted, so the last two are not yet usable
      credit_before = credit_now;
      credit_now = rec_credit === 1'b1;
      credits_returned += int'(credit_now);

      if (vtx_valid === 1'b1 && vtx_ready === 1'b1) begin
        int slot;
        slot = vertex_ordinal % SLOTS;
        if (vertex_beat == 0) begin
          vertex_tag[slot] = vertex_ordinal;
          for (int v = 0; v < 64; v++) vertex_cycle[slot][v] = -1;
        end
        if (vertex_beat < 32) begin
          if (!vtx_last || vtx_keep[0]) vertex_cycle[slot][2 * vertex_beat] = cycle;
          if (!vtx_last || vtx_keep == 2'b11) vertex_cycle[slot][2 * vertex_beat + 1] = cycle;
        end
        if (vtx_last) begin
          vertex_ordinal++;
          vertex_beat = 0;
        end else begin
          vertex_beat++;
        end
      end

      if (idx_valid === 1'b1 && idx_ready === 1'b1) begin
        int  triangles;
        int  slot;
        int  usable;
        bit  eligible;
        triangles = triangles_in(idx_keep, idx_last);
        slot = index_ordinal % SLOTS;

        // The fourth triangle of the previous beat waited for this one to learn whether it was the
        // meshlet's last. Arriving later than the next cycle, this beat becomes its reference.
        if (held && cycle - pending_beat_cycle[held_entry] > 1) begin
          pending_reference[held_entry] = cycle;
          if (count > 1) pending_judged[held_entry] = 1'b0;
        end
        held = 1'b0;

        // An empty meshlet passes the gather as an entry of its own, so it counts as earlier work
        // for as long as the bound. No lost write in the lead time means the write queues are empty.
        usable = CREDITS - records_sent + credits_returned - int'(credit_now) - int'(credit_before);
        eligible = count == 0 && usable >= CREDITS_NEEDED && cycle - last_empty_cycle > BOUND &&
                   cycle - last_wait_cycle > VERTEX_LEAD && vertex_tag[slot] == index_ordinal;

        // A triangle that waits or has a bank conflict also delays the rest of its beat.

        for (int j = 0; j < triangles; j++) begin
          int  tail;
          int  vertex [3];
          bit  written;
          bit  distinct;
          if (count == PENDING_MAX) fail("more triangles outstanding than the monitor holds");
          written = 1'b1;
          for (int k = 0; k < 3; k++) begin
            vertex[k] = idx_data[24 * j + 8 * k +: 8];
            if (vertex[k] >= 64) written = 1'b0;
            else if (vertex_tag[slot] != index_ordinal || vertex_cycle[slot][vertex[k]] < 0 ||
                     cycle - vertex_cycle[slot][vertex[k]] < VERTEX_LEAD) written = 1'b0;
          end
          distinct = vertex[0] % 4 != vertex[1] % 4 && vertex[0] % 4 != vertex[2] % 4 &&
                     vertex[1] % 4 != vertex[2] % 4;
          tail = (head + count) % PENDING_MAX;
          pending_meshlet[tail] = idx_meshlet;
          pending_triangle[tail] = 7'(4 * index_beat + j);
          pending_beat_cycle[tail] = cycle;
          pending_reference[tail] = cycle;
          eligible = eligible && written && distinct;
          pending_judged[tail] = eligible;
          count++;
          if (j == 3 && !idx_last) begin
            held = 1'b1;
            held_entry = tail;
          end
        end
        if (triangles == 0) last_empty_cycle = cycle;

        if (idx_last) begin
          index_ordinal++;
          index_beat = 0;
        end else begin
          index_beat++;
        end
      end
    end
    cycle++;
  end

endmodule

// Bound to the module rather than reached by name, the monitor finds every slice in the RTL and
// in the slice's netlist alike, since instance names change in the top's netlist.
bind gcu_slice gcu_tb_slice_latency u_latency_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .vtx_valid      (vtx_valid),
  .vtx_ready      (vtx_ready),
  .vtx_keep       (vtx_keep),
  .vtx_last       (vtx_last),
  .idx_valid      (idx_valid),
  .idx_ready      (idx_ready),
  .idx_data       (idx_data),
  .idx_keep       (idx_keep),
  .idx_last       (idx_last),
  .idx_meshlet    (idx_meshlet),
  .rec_valid      (rec_valid),
  .rec_data       (rec_data),
  .rec_credit     (rec_credit),
  .sts_write_wait (sts_write_wait)
);

`endif
