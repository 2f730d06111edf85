--- a/tb/gcu_tb.sv
+++ b/tb/gcu_tb.sv
@@ -45,6 +45,7 @@
   localparam logic [11:0] REG_INDEX_ERRORS = 12'h02C;
   localparam logic [11:0] REG_OVERLONG     = 12'h030;
   localparam logic [11:0] REG_WRITE_WAITS  = 12'h034;
+  localparam logic [31:0] CLAMPED_SEEN     = 32'h8;     // STATUS bit 3
 
   // DUT PORTS
   logic         clk = 1'b0;
@@ -347,12 +348,14 @@
   end
 
   // RECORD SINK
+  // release_edge raises rec_ready for that one edge, whatever record_ready_percent says.
   int          record_ready_percent = 100;
+  int          release_edge = -1;
   logic [31:0] record_random = 32'h0f1e_2d3c;
 
   always @(posedge clk) begin
     record_random = xorshift(record_random);
-    rec_ready <= record_random % 100 < record_ready_percent;
+    rec_ready <= record_random % 100 < record_ready_percent || cycle + 1 == release_edge;
   end
 
   // SCOREBOARD
@@ -367,6 +370,9 @@
   int errors_before [CYCLES_MAX];
   bit latency_check = 1'b0;
   int latency_worst = 0;
+  int timed_meshlet = -1;
+  int timed_cycles [$];          // cycle of each record of timed_meshlet
+  int last_transfer = -1;
 
   function automatic string describe(input logic [159:0] record);
     return $sformatf("seq %0d tri %0d last %0d err %0d clamp %0d morton %h max %h min %h",
@@ -405,6 +411,7 @@
                        meshlet, triangle, cycle - index_accept_cycle[beat], LATENCY_MAX));
       if (cycle - index_accept_cycle[beat] > latency_worst) latency_worst = cycle - index_accept_cycle[beat];
     end
+    if (meshlet == timed_meshlet) timed_cycles.push_back(cycle);
     next_triangle[meshlet]++;
     clamped_total += record[126];
     errors_total += record[127];
@@ -433,6 +440,7 @@
         else if (rec_data[160 * p +: 160] !== '0) fail($sformatf("unused record place %0d is not zero", p));
       end
       records_total += places;
+      last_transfer = cycle;
     end
   end
 
@@ -476,6 +484,9 @@
   bit          write_dropped = 1'b0;
   int          write_age;
   logic [11:0] write_active_address;
+  logic [31:0] write_active_data;
+  logic [3:0]  write_active_strobe;
+  int          release_offset = -1;   // from the start of the next write, sets release_edge
   int          write_start_cycle;
   int          write_accept_cycle;
   int          write_response_cycle;
@@ -546,7 +557,11 @@
         write_data_done = 1'b0;
         write_age = 0;
         write_active_address = write_address;
+        write_active_data = write_data;
+        write_active_strobe = write_strobe;
         write_start_cycle = cycle;
+        if (release_offset >= 0) release_edge = cycle + release_offset;
+        release_offset = -1;
         write_accept_cycle = -1;
         axi_awaddr <= write_address;
         axi_wdata <= write_data;
@@ -563,6 +578,7 @@
         if (core_register(read_active_address) && core_reset_held)
           fail($sformatf("read of core register %h completed during rst_n", read_active_address));
         read_data = axi_rdata;
+        if (status_word(read_active_address)) check_clamped_seen(axi_rdata[3]);
         read_busy = 1'b0;
         read_response_cycle = cycle;
       end
@@ -587,6 +603,64 @@
     end
   end
 
+  // STATUS.CLAMPED_SEEN
+  // The bit as the interface gives it, from what the bench saw at the ports. A clamped record transferred
+  // at edge T sets it from edge T + 1. A clearing write whose axi_bvalid rises at edge B clears it at
+  // edge B + 1, where a record transferred at B still sets it, and every edge with rst_n low clears it.
+  // A read whose axi_rvalid rises at edge R returns it as it stood after edge R - 1. Edge n is the one
+  // at which cycle reads n, and a handshake output that rises at an edge is seen at the next.
+  int clear_acts [$];            // edge at which a clear acts
+  int clear_counts_from [$];     // a record transferred at this edge or later still sets the bit
+  bit bvalid_before = 1'b0;
+  bit rvalid_before = 1'b0;
+  int bvalid_rise = -1;
+  int rvalid_rise = -1;
+  int status_reads = 0;
+  int status_reads_set = 0;
+
+  function automatic bit status_word(input logic [11:0] address);
+    return {address[11:2], 2'b00} == REG_STATUS;
+  endfunction
+
+  always @(posedge clk) begin
+    if (axi_bvalid === 1'b1 && !bvalid_before) begin
+      bvalid_rise = cycle - 1;
+      if (write_busy && status_word(write_active_address) && write_active_strobe[0] && write_active_data[3]) begin
+        clear_acts.push_back(cycle);
+        clear_counts_from.push_back(cycle - 1);
+      end
+    end
+    bvalid_before = axi_bvalid === 1'b1;
+    if (axi_rvalid === 1'b1 && !rvalid_before) rvalid_rise = cycle - 1;
+    rvalid_before = axi_rvalid === 1'b1;
+    if (judging && rst_n !== 1'b1) begin
+      clear_acts.push_back(cycle);
+      clear_counts_from.push_back(cycle);
+    end
+  end
+
+  // The bit as it stands after the given edge.
+  function automatic bit clamped_seen_after(input int edge_number);
+    int from = 0;
+    for (int i = clear_acts.size() - 1; i >= 0; i--) begin
+      if (clear_acts[i] <= edge_number) begin
+        from = clear_counts_from[i];
+        break;
+      end
+    end
+    return clamped_before[edge_number] != clamped_before[from];
+  endfunction
+
+  function automatic void check_clamped_seen(input logic value);
+    bit expected;
+    expected = clamped_seen_after(rvalid_rise - 1);
+    status_reads++;
+    status_reads_set += int'(expected);
+    if (value !== expected)
+      fail($sformatf("STATUS.CLAMPED_SEEN reads %b where %b is due (axi_rvalid rose at cycle %0d)", value, expected,
+                     rvalid_rise));
+  endfunction
+
   task automatic wait_cycles(input int count);
     repeat (count) @(negedge clk);
   endtask
@@ -649,10 +723,20 @@
     data = read_data;
   endtask
 
+  // STATUS bit 3 is left to the model of CLAMPED_SEEN, which judges every read of STATUS.
   task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what = "");
     logic [31:0] data;
+    logic [31:0] mask;
+    mask = status_word(address) ? ~CLAMPED_SEEN : '1;
     axi_read(address, data);
-    if (data !== value) fail($sformatf("register %h %s reads %h, expected %h", address, what, data, value));
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("register %h %s reads %h, expected %h", address, what, data, value));
+  endtask
+
+  task automatic expect_clamped_seen(input bit value, input string what);
+    logic [31:0] data;
+    axi_read(REG_STATUS, data);
+    if (data[3] !== value) fail($sformatf("STATUS.CLAMPED_SEEN %s reads %b, expected %b", what, data[3], value));
   endtask
 
   task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
@@ -1567,6 +1651,233 @@
              phases, in_traffic, 2 * phases);
   endtask
 
+  // REVISION B0
+  // Write priority at the ports, with slice 0 alone enabled, once for each bank. While meshlet A is
+  // gathered, the gather asks for the bank in every cycle and A's records leave every third cycle. Each
+  // write to that bank that arrives meanwhile loses the bank twice and takes it in the third cycle, in
+  // which the triangle reads nothing, so it puts exactly one cycle into the gaps between A's records
+  // and two into WRITE_WAITS. Meshlet B brings sixteen such writes, and for bank 0 meshlet D before it
+  // brings one, whose cycle must show before B starts.
+  task automatic b0_write_priority(input int bank);
+    int a;
+    int b;
+    int writes;
+    int b_start;
+    int forced_before_b = 0;
+    int forced = 0;
+    int widest = 0;
+    a = marks[4 + bank];
+    b = bank == 0 ? a + 2 : a + 1;
+    writes = bank == 0 ? 17 : 16;
+    vertex_stop = vertex_first[a + 1];
+    wait_vertex(vertex_first[a + 1]);
+    wait_cycles(100);
+    axi_write(REG_WRITE_WAITS, 0);
+    timed_meshlet = a;
+    index_stop = index_first[a + 1];
+    wait_triangles(a, 20);
+    vertex_stop = vertex_first[b];
+    wait_vertex(vertex_first[b]);
+    wait_triangles(a, 50);
+    b_start = cycle;
+    vertex_stop = vertex_first[b + 1];
+    wait_vertex(vertex_first[b + 1]);
+    $display("NOTE: bank %0d: the 32 vertex beats of B were accepted in %0d cycles", bank, cycle - b_start);
+    wait_records(a, a + 1);
+    timed_meshlet = -1;
+
+    if (timed_cycles.size() != record_count[a]) fail("meshlet A was not timed whole");
+    for (int t = 1; t < timed_cycles.size(); t++) begin
+      int gap;
+      gap = timed_cycles[t] - timed_cycles[t - 1];
+      if (gap < 3 || gap > 5)
+        fail($sformatf("bank %0d: triangle %0d of A left %0d cycles after the one before, not 3 to 5", bank, t, gap));
+      forced += gap - 3;
+      if (timed_cycles[t] < b_start) forced_before_b += gap - 3;
+      if (gap > widest) widest = gap;
+    end
+    $display("FIGURE b0_forced_cycles_bank%0d %0d", bank, forced);
+    $display("NOTE: bank %0d: meshlet A took %0d cycles from its first record to its last, widest gap %0d", bank,
+             timed_cycles[$] - timed_cycles[0], widest);
+    if (forced_before_b != writes - 16)
+      fail($sformatf("bank %0d: the writes before B held the gather of A for %0d cycles, not %0d", bank,
+                     forced_before_b, writes - 16));
+    if (forced != writes)
+      fail($sformatf("bank %0d: %0d writes held the gather of A for %0d cycles, not %0d", bank, writes, forced,
+                     writes));
+    expect_register(REG_WRITE_WAITS, 2 * writes, $sformatf("WRITE_WAITS after %0d writes to bank %0d", writes, bank));
+
+    index_stop = index_first[b + 1];
+    wait_records(a + 1, b + 1);
+    timed_cycles.delete();
+  endtask
+
+  // Losses of different banks in consecutive cycles. Every triangle of meshlets R and A reads one vertex,
+  // bank t mod 4 for triangle t, so the gather never asks for a bank in two cycles running. R is gathered
+  // alone. A is the same meshlet, gathered while meshlet B streams in, so writes to every bank lose their
+  // bank for one cycle at a time. No cycle may be forced, so A's records must leave exactly as R's did.
+  task automatic b0_banks_in_turn();
+    int r;
+    int a;
+    int b;
+    int b_start;
+    int b_end;
+    int waits;
+    int first_late = -1;
+    int alone [$];
+    logic [31:0] data;
+    r = marks[8];
+    a = r + 1;
+    b = r + 2;
+    vertex_stop = vertex_first[b];
+    wait_vertex(vertex_first[b]);
+    wait_cycles(100);
+    axi_write(REG_WRITE_WAITS, 0);
+
+    // R alone
+    timed_meshlet = r;
+    index_stop = index_first[a];
+    wait_records(r, a);
+    timed_meshlet = -1;
+    if (timed_cycles.size() != record_count[r]) fail("meshlet R was not timed whole");
+    foreach (timed_cycles[t]) alone.push_back(timed_cycles[t] - timed_cycles[0]);
+    timed_cycles.delete();
+    wait_cycles(100);
+    expect_register(REG_WRITE_WAITS, 0, "WRITE_WAITS after meshlet R");
+
+    // A with B
+    timed_meshlet = a;
+    index_stop = index_first[b];
+    wait_triangles(a, 1);
+    b_start = cycle;
+    vertex_stop = vertex_first[b + 1];
+    wait_vertex(vertex_first[b + 1]);
+    b_end = cycle;
+    wait_records(a, b);
+    timed_meshlet = -1;
+    if (timed_cycles.size() != record_count[a]) fail("meshlet A was not timed whole");
+    $display("NOTE: banks in turn: B was accepted in cycles %0d to %0d, A's records left in cycles %0d to %0d",
+             b_start, b_end, timed_cycles[0], timed_cycles[$]);
+
+    // B's writes must reach the queues while A is still gathered, well before its last records
+    if (b_end + 32 > timed_cycles[$]) fail("banks in turn: B's last vertex beat came too late for A's gather");
+    foreach (timed_cycles[t]) begin
+      if (first_late < 0 && timed_cycles[t] - timed_cycles[0] != alone[t]) first_late = t;
+    end
+    if (first_late >= 0)
+      fail($sformatf("banks in turn: A fell %0d cycles behind R from record %0d on, so losses of different banks forced cycles",
+                     timed_cycles[$] - timed_cycles[0] - alone[$], first_late));
+
+    // One bank is asked for in a cycle and never twice running, so each of B's 64 writes loses at most one
+    axi_read(REG_WRITE_WAITS, data);
+    waits = data;
+    if (waits == 0) fail("banks in turn: no write lost its bank while A was gathered");
+    if (waits > 64) fail($sformatf("banks in turn: WRITE_WAITS reads %0d after B's 64 writes", waits));
+    $display("NOTE: banks in turn: A's records left as R's did, WRITE_WAITS reads %0d", waits);
+    timed_cycles.delete();
+
+    index_stop = index_first[b + 1];
+    wait_records(b, b + 1);
+  endtask
+
+  // STATUS.CLAMPED_SEEN: set by a clamped record, kept through idle, cleared by a write of 1 and not by
+  // other writes, a set and a clear at one edge, axi_rst_n alone and rst_n. Every read of STATUS is also
+  // judged by the model of the bit.
+  task automatic b0_clamped_seen();
+    int clean;
+    int pool;
+    int latency;
+    int met [7];
+    clean = marks[1];
+    pool = clean + 2;
+    expect_clamped_seen(1'b0, "before any clamped record");
+    send_to(vertex_first[clean + 1], index_first[clean + 1]);
+    wait_records(clean, clean + 1);
+    expect_clamped_seen(1'b0, "after records without a clamp");
+    send_to(vertex_first[clean + 2], index_first[clean + 2]);
+    wait_records(clean + 1, clean + 2);
+    expect_clamped_seen(1'b1, "after clamped records");
+    wait_cycles(400);
+    expect_register(REG_STATUS, 32'h2 | CLAMPED_SEEN, "STATUS after 400 idle cycles");
+    expect_clamped_seen(1'b1, "after 400 idle cycles");
+    axi_write(REG_STATUS, 32'hFFFF_FFF7);
+    expect_clamped_seen(1'b1, "after a write with bit 3 at 0");
+    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
+    expect_clamped_seen(1'b1, "after a write without byte 0");
+    read_meets_write(REG_STATUS, CLAMPED_SEEN, 32'h2 | CLAMPED_SEEN, 32'h2);
+    expect_clamped_seen(1'b0, "after a write of 1");
+    axi_write(REG_STATUS, CLAMPED_SEEN, 4'b0001);
+    expect_clamped_seen(1'b0, "after a second write of 1");
+
+    // A clearing write with one beat of clamped records released at each edge from three before its
+    // axi_bvalid rises to three after, and a read of STATUS posted with the write. The latency of a
+    // write on the idle port comes from the last clearing write. The release edge is set when the
+    // write starts, so it can be no earlier than the second edge after that.
+    latency = bvalid_rise - write_start_cycle;
+    record_ready_percent = 0;
+    send_to(vertex_first[pool + 1], index_first[pool + 1]);
+    wait_cycles(200);
+    for (int offset = -3; offset <= 3; offset++) begin
+      int relation;
+      if (rec_valid !== 1'b1) fail("no clamped record waits at the record port");
+      release_offset = latency + offset > 2 ? latency + offset : 2;
+      @(negedge clk);
+      post_write(REG_STATUS, CLAMPED_SEEN);
+      post_read(REG_STATUS);
+      finish_write();
+      finish_read();
+      wait_cycles(6);
+      if (last_transfer != release_edge) fail($sformatf("no record beat left at cycle %0d", release_edge));
+      relation = release_edge - bvalid_rise;
+      if (relation >= -3 && relation <= 3) met[relation + 3]++;
+      expect_clamped_seen(relation >= 0, $sformatf("with a clamped record %0d cycles from the clear", relation));
+      wait_cycles(20);
+    end
+    release_edge = -1;
+    for (int relation = -1; relation <= 1; relation++) begin
+      if (met[relation + 3] == 0)
+        fail($sformatf("no clamped record met the clearing write %0d cycles from its axi_bvalid", relation));
+    end
+    $display("NOTE: clamped records released %0d, %0d and %0d times one cycle before, at and one after a clear",
+             met[2], met[3], met[4]);
+    record_ready_percent = 100;
+    wait_records(pool, pool + 1);
+    expect_clamped_seen(1'b1, "after the pool of clamped records");
+
+    // Resets: axi_rst_n alone keeps the bit, rst_n clears it, and a read stalled by rst_n sees it cleared
+    send_to(vertex_first[pool + 2], index_first[pool + 2]);
+    wait_records(pool + 1, pool + 2);
+    pulse_reset(1'b0, 1'b1);
+    expect_clamped_seen(1'b1, "after axi_rst_n alone");
+    post_read(REG_STATUS);
+    wait_cycles(1);
+    pulse_reset(1'b1, 1'b0);
+    finish_read();
+    if (read_data[3] !== 1'b0) fail("a read of STATUS stalled by rst_n returned CLAMPED_SEEN set");
+    wait_reset_done();
+    start_epoch(1);
+    send_to(vertex_first[marks[2] + 1], index_first[marks[2] + 1]);
+    wait_records(marks[2], marks[2] + 1);
+    expect_clamped_seen(1'b0, "after rst_n and records without a clamp");
+    send_to(vertex_beat_total, index_beat_total);
+    wait_records(marks[2] + 1, meshlet_total);
+    expect_clamped_seen(1'b1, "after a clamped record that followed rst_n");
+    axi_write(REG_STATUS, CLAMPED_SEEN);
+    expect_clamped_seen(1'b0, "after the last clear");
+    expect_counters(marks[2], meshlet_total);
+  endtask
+
+  task automatic test_revision_b0();
+    cycle_limit = 8000;
+    power_on();
+    start_epoch(0);
+    axi_write(REG_ENABLE, 32'h1);
+    for (int bank = 0; bank < 4; bank++) b0_write_priority(bank);
+    b0_banks_in_turn();
+    b0_clamped_seen();
+    expect_idle();
+  endtask
+
   // SLICE LATENCY SUMMARY
   // No monitor is bound without GCU_TB_SLICE_PINS, or where gcu_top is flattened. A partial binding
   // fails.
@@ -1610,10 +1921,13 @@
       "reset_axi":    test_reset_axi();
       "reset_both":   test_reset_both();
       "axi":          test_axi();
+      "revision_b0":  test_revision_b0();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
     report_slice_latency();
+    $display("NOTE: STATUS.CLAMPED_SEEN judged on %0d reads of STATUS, %0d of them set", status_reads,
+             status_reads_set);
     $display("FIGURE cycles %0d", cycle);
     if (!failed && !gcu_tb_latency_pkg::failed) $display("BENCH PASS");
     $finish;
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -9,6 +9,7 @@
 from gcu_model import Config, counters, meshlets_from_streams, stream_records  # noqa: E402
 
 HEADER = "// Generated by tb/gen_vectors.py from model/gcu_model.py. Do not edit."
+HEADER_B0 = "// Generated by tb/gen_vectors.py with eco/b0_bench.patch from model/gcu_model.py. Do not edit."
 
 # Limits of the bench's arrays in tb/gcu_tb.sv
 VERTEX_BEATS_MAX = 8192
@@ -204,7 +205,8 @@
         }
         for suffix, (width, words) in files.items():
             digits = width // 4
-            text = "\n".join([HEADER] + [f"{w:0{digits}x}" for w in words]) + "\n"
+            header = HEADER_B0 if self.name in B0_RUNS else HEADER
+            text = "\n".join([header] + [f"{w:0{digits}x}" for w in words]) + "\n"
             (folder / f"{self.name}.{suffix}.hex").write_text(text)
 
         totals = counters(meshlets, records)
@@ -528,6 +530,51 @@
                            error_rate=0.03, clamp_rate=0.05)
 
 
+def revision_b0(run):
+    rng = run.rng
+    in_grid = lambda count: run.cluster(count, (30000.0, 30000.0, 30000.0), 20000.0)
+    outside = lambda count: [(float_bits(rng.choice([-50.0, 70000.0])), float_bits(100.0), float_bits(100.0))
+                             for _ in range(count)]
+
+    # Write priority, with slice 0 alone enabled, once for each bank. Every triangle of meshlet A reads
+    # the bank three times, so the gather asks for it in every cycle while A is gathered. Meshlet B then
+    # brings sixteen writes to the bank. For bank 0 a meshlet D of one vertex comes between them and
+    # brings one. The bench sends their indices after A's.
+    for bank in range(4):
+        in_bank = list(range(bank, 64, 4))
+        run.marks[4 + bank] = run.add(in_grid(64), [tuple(rng.sample(in_bank, 3)) for _ in range(128)])
+        if bank == 0:
+            run.add(in_grid(1), [(0, 0, 0)])
+        run.add(in_grid(64), [run.random_triangle(64) for _ in range(8)])
+
+    # Losses of different banks in consecutive cycles. Meshlets R and A are the same, and triangle t reads
+    # vertex t mod 64 alone, so the gather asks for bank t mod 4 for one cycle. R is gathered alone, A
+    # while meshlet B streams in. These meshlets draw from a generator of their own, so the vectors after
+    # them are unchanged.
+    main_rng = run.rng
+    run.rng = random.Random(15)
+    rotating = in_grid(64)
+    one_read = [(t % 64,) * 3 for t in range(128)]
+    run.marks[8] = run.add(rotating, one_read)
+    run.add(rotating, one_read)
+    run.add(in_grid(64), [run.random_triangle(64) for _ in range(8)])
+    run.rng = main_rng
+
+    # STATUS.CLAMPED_SEEN: a meshlet without clamped records, then clamped ones: four records, a pool of
+    # forty that the bench holds at the record port and releases a beat at a time, and two more
+    run.marks[1] = run.add(in_grid(8), [run.random_triangle(8) for _ in range(8)])
+    run.add(outside(4), [run.random_triangle(4) for _ in range(4)])
+    run.add(outside(12), [run.random_triangle(12) for _ in range(40)])
+    run.add(outside(3), [(0, 1, 2), (2, 2, 2)])
+
+    # After rst_n
+    run.new_epoch()
+    run.marks[2] = run.add(in_grid(6), [run.random_triangle(6) for _ in range(4)])
+    run.add(outside(2), [(0, 1, 1), (1, 1, 0)])
+
+
+B0_RUNS = ("revision_b0",)
+
 RUNS = {
     "workload": (1, workload),
     "random1": (11, random_traffic),
@@ -540,6 +587,7 @@
     "reset_axi": (9, reset_traffic),
     "reset_both": (10, lambda run: resets(run, 33)),
     "axi": (13, axi),
+    "revision_b0": (14, revision_b0),
 }
 
 
@@ -548,10 +596,11 @@
     parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
     args = parser.parse_args()
     args.out.mkdir(parents=True, exist_ok=True)
+    (args.out / "b0").mkdir(exist_ok=True)
     for name, (seed, build) in RUNS.items():
         run = Run(name, seed)
         build(run)
-        print(run.write(args.out))
+        print(run.write(args.out / "b0" if name in B0_RUNS else args.out))
 
 
 if __name__ == "__main__":
