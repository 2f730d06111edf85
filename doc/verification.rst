Aster-GCU verification
======================

The block is verified at the ports of ``gcu_top`` by one self-checking
testbench, ``gcu_tb`` (``tb/gcu_tb.sv``), against a bit-exact reference model
written from *Aster-GCU interface*. The slice is tested where it stands, inside
the top. Every record that leaves the block is compared with the model's record
for the same meshlet and triangle.

Reference model and vectors
---------------------------

``model/gcu_model.py`` computes every record from a list of meshlets, each with
the grid that applies to it. It quantizes with unbounded integers, so no
rounding enters, and it turns stream beats into meshlets by the keep, last and
truncation rules of the interface. It uses only the Python standard library.
``model/test_gcu_model.py`` holds hand-worked cases for it: NaN, infinities,
denormals, negative zero, negative and large shifts, the clamp edges, indices
out of range, the Morton bit order, the centroid floor and one whole record
typed in as hex.

``tb/gen_vectors.py`` writes the stimulus and the expected records of every run
into ``tests/cases/`` with fixed seeds. For each run it writes five files that
``$readmemh`` reads.

.. list-table::
   :header-rows: 1

   * - file
     - content, one line each
   * - ``NAME.vtx.hex``
     - a vertex beat, with data in bits 255:0, keep in 257:256 and last in 258
   * - ``NAME.idx.hex``
     - an index beat, with data in bits 127:0, keep in 131:128 and last in 132
   * - ``NAME.rec.hex``
     - an expected record, in order of meshlet and then triangle
   * - ``NAME.msh.hex``
     - a meshlet's first beat and beat count on each stream, first record,
       record count, vertex count, epoch, sequence number and overlong flags
   * - ``NAME.meta.hex``
     - totals, marks that place the directed phases, grid commits and epoch
       starts

The bits that the interface ignores (vertex bits 127:96 and 255:224, byte 3 of
each triangle, keep on beats before the last, slots beyond the count of a last
beat) carry random values. ``make vectors-check`` regenerates the files and
fails if they differ from those committed.

Testbench
---------

The bench drives the streams and the AXI slave from ``always`` blocks on the
rising clock edges, and its test sequences talk to those drivers on falling
edges, so no sample races the design. Randomness comes from the bench's own
xorshift generators, seeded by ``+seed``, so that Verilator and the simulator
run the same cycles.

- ``clk`` takes its period from ``+period_ns``. ``axi_clk`` toggles on every
  rising edge of ``clk``, so its rising edges fall on every other one.
- The vertex and index drivers present beats up to a stop point that the test
  moves, with a chosen share of idle cycles. A valid beat is held until it is
  taken.
- The record sink drives ``rec_ready`` high in a chosen share of cycles.
- The AXI master keeps at most one write and one read outstanding. Each can
  present its address or data late by a set number of cycles, and ``bready``
  and ``rready`` can be random.
- One scoreboard matches each record by its meshlet sequence number and
  triangle number. It checks that records of a meshlet arrive in triangle
  order, each exactly once, equal to the model's, and never before their index
  beat was taken. It also checks that ``rec_keep`` is ``0001``, ``0011``,
  ``0111`` or ``1111`` and that unused record places are zero.
- At every ``clk`` edge at which ``rst_n`` is low, ``vtx_ready``, ``idx_ready``
  and ``rec_valid`` must be low. At every ``axi_clk`` edge at which
  ``axi_rst_n`` is low, the AXI readies and response valids must be low. A
  response to a core-domain register must not come while ``rst_n`` has been
  low since the previous ``axi_clk`` edge. Handshake outputs must not be
  unknown once the first reset has acted.
- At the end of a run the counters are read over AXI and compared with the
  model's totals wherever they are exact, and ``STATUS`` must read idle.
- A watchdog ends every run, and every wait has its own time-out, each with
  ``BENCH FAIL`` and the reason.

A run passes when its last line is ``BENCH PASS``. The first failure ends the
run and prints the meshlet, the triangle and both records field by field.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - plusargs
     - what it drives and checks
     - review findings
   * - ``+test=workload``
     - 64 full meshlets with uniformly random indices, then 32 strip-ordered
       ones, both streams always valid and ``rec_ready`` always high. After 600
       cycles of warm-up it counts records over 1,200 cycles and prints
       ``FIGURE triangles_per_cycle``, and the strip-ordered part is measured
       the same way. ``vtx_ready`` and ``idx_ready`` must stay high in both
       windows. The window's times are printed for the power figure.
     - R1, R2, R9, S3, S4
   * - ``+test=random +seed=1``, ``+seed=2``
     - 56 meshlets of random size with indices out of range, clamped and
       special coordinates, and overlong meshlets. Idle cycles on both streams
       and ``rec_ready`` change every 50 to 350 cycles, with phases in which
       one stream stops, so either stream runs meshlets ahead. Three grids are
       committed, one inside a meshlet.
     - R5
   * - ``+test=edges``
     - 1 and 64 vertices, 1 and 128 triangles, every keep pattern of a last
       beat on both streams, empty last beats, indices from the vertex count to
       255, meshlets without vertices or triangles, NaN, infinities, denormals,
       zeros and clamp edges on every axis, overlong meshlets on each stream
       and both, and grids with shifts of -128, 127 and origins at both ends of
       their range. One group has its last index beat held back for 40 cycles,
       so the fourth triangle of a beat learns its last bit late. The slot
       reuse case follows.
     - S1
   * - ``+test=config``
     - Grids committed inside a meshlet (``CTRL.COMMIT`` and
       ``STATUS.COMMIT_PENDING`` must read 1 while the port is held there),
       between meshlets, and written twice. ``RUN`` and ``ENABLE`` are then
       switched under traffic. The short-meshlet commit case follows.
     - R5, S2
   * - ``+test=backpressure``
     - ``rec_ready`` low for 2,500 cycles with both streams valid, then high,
       and the record rate over 1,024 cycles must be 4.0. Then every slice
       takes a meshlet of 10 triangles and goes idle with its records held for
       1,200 cycles. After its credits come back, a new backlog is built and
       the rate must again be 4.0.
     - R1, R3
   * - ``+test=latency``
     - Twelve meshlets, each on an idle block, with all vertices taken at least
       64 cycles before the first index beat, index beats one at a time, and
       the three indices of every triangle in three different banks. Every
       record must leave within 22 cycles. The worst case is printed as
       ``FIGURE latency_cycles``.
     - R4
   * - ``+test=reset_core``
     - Epochs of four meshlets. Two run to the end and are checked with the
       counters exactly, then ``rst_n`` is asserted for 8 cycles with two more
       in flight and a read or write of a core-domain register under way. The
       reset is swept over every cycle of that transfer. After release the
       other AXI channel starts an access at once, the stalled access must
       complete, and the streams restart with valid already high.
     - R8
   * - ``+test=reset_axi``
     - Traffic on a grid unlike the shadows' reset values runs throughout.
       ``axi_rst_n`` is asserted for 4 ``axi_clk`` cycles, swept over every
       cycle of a write of ``ORIGIN_X`` and of a read of ``MESHLETS``. An
       access starts in the first cycle after release and every register the
       reset returns must read its reset value. Records and counters stay
       exact, so a stray clear or commit fails.
     - R8, P5
   * - ``+test=reset_both``
     - As ``+test=reset_core`` with both resets together. It starts with both
       resets high for 40 cycles of random inputs on every port, which stands
       in for a random start state.
     - R3, R8
   * - ``+test=axi``
     - Reset values of every register, writes of ones to each, every byte
       strobe pattern, unmapped addresses (including 0x410, which a decoder of
       the low bits alone would take for ``ORIGIN_X``), ignored address bits,
       address before data and data before address, back-to-back accesses, a
       read and a write of one register in the same cycle, ``BUSY`` with
       records held, and counters cleared under traffic.
     - R7

Twelve runs are allowed and eleven are used. The twelfth is kept for the B0
sticky bit.

Directed cases
~~~~~~~~~~~~~~

- Slot reuse (S1), in ``+test=edges``. Only slice 0 is enabled, so meshlet
  A and the meshlet eight after it share a window slot. A has 64 vertices and
  one triangle on vertices 0 to 2, and its index beat is taken 20 cycles ahead
  of its vertices. Seven small meshlets follow. Meshlet I then sends its index
  beat, with triangles on vertices that A wrote, 40 cycles before its own
  vertices. The case runs twice, with and without triangles in the seven.
- Short meshlet before a commit (S2), in ``+test=config``. Only slice 0 is
  enabled. Eight meshlets of 16 vertices send their vertices while their index
  beats are held back, which fills the slice's eight slots. A one-beat meshlet
  of two vertices is then taken at the port, and the commit is written after
  it. Its records must use the old grid and the next meshlet's the new one.
  The bench notes it if the port does not take the short meshlet within 200
  cycles. It cannot see the slots themselves.
- Lane fairness and the write buffer (S3, S4), in ``+test=workload``, by the
  measured rate and the readies.

Rules the bench applies
-----------------------

The interface leaves a few outcomes to timing that the ports do not show. The
bench applies these rules to them.

- The fourth triangle of an index beat that is not the meshlet's last can be
  the meshlet's last triangle, if the next beat is an empty last beat. Its
  last bit is therefore known only from the next beat, and its 22-cycle
  latency counts from that beat.
- A commit written inside a meshlet is held there for at least 4 cycles after
  the write response, and one written between meshlets is followed by the
  next beat no sooner than 4 cycles after the response.
- A counter cleared under traffic acts between the write's acceptance and its
  response, and it may see a port event up to 4 cycles early or late. The
  count read afterwards must lie between the events at the port after the
  response plus 4 cycles and those after the acceptance less 4 cycles. The
  increment in the clearing cycle itself is inside that window, so its loss
  cannot be seen at the ports.
- A read accepted no later than a write of the same register returns the old
  value, and one accepted after the write's response returns the new value.
  Between the two, either is accepted.
- With ``RUN`` at 0 or no slice enabled, at most two meshlets beyond those
  already started may start on either port, since the input registers can
  hold a first beat.

Running
-------

``make sim`` and ``make sim-verilator`` build the bench with the RTL, the memory
models and our clock gate model (``tb/cells/ICGx1_ASAP7_75t_R.sv``) in the
simulator and in Verilator, and run every entry of the bench's plusargs in
``designs/gcu_top.json``, with logs in ``build/sim/``. ``make sim-all`` does
both. ``make model-test`` runs the model's unit tests with pytest,
and ``make vectors-check`` compares the vectors with the generator's output.
A single run is repeated by hand as, for example,
``build/sim/verilator/gcu_tb +test=random +seed=2 +period_ns=0.943``.
``+cases=DIR`` reads the vectors from another folder.

Checks seen to fail
-------------------

Every check was first run against a behavioural stand-in for ``gcu_top``,
written from the interface for this purpose and not kept in the repository.
All eleven runs pass on it, which also compares the model's quantization with
a second implementation. Faults were then put into the stand-in one at a time.

.. list-table::
   :header-rows: 1

   * - fault put in
     - run that caught it
   * - centroid rounded up
     - ``+test=workload``, ``+test=edges``
   * - ``rec_keep`` of ``0101``
     - ``+test=random +seed=1``, ``+test=edges``
   * - clamp flag lost below the grid
     - ``+test=random +seed=1``, ``+test=edges``
   * - last bit sent before a held empty last beat
     - ``+test=edges``
   * - ``OVERLONG`` counted one beat late
     - ``+test=edges``
   * - commit applied at once, not at the boundary
     - ``+test=config``, ``+test=random +seed=2``
   * - ``RUN`` and ``ENABLE`` ignored by the dealer
     - ``+test=config``
   * - ``vtx_ready`` or ``rec_valid`` not gated during ``rst_n``
     - ``+test=reset_core``, ``+test=reset_both``
   * - core-domain read answered during ``rst_n``
     - ``+test=reset_core``
   * - an origin shadow not reset by ``axi_rst_n``
     - ``+test=reset_axi``
   * - stray commit and clears after ``axi_rst_n`` (P5)
     - ``+test=reset_axi``
   * - byte strobes ignored, address decoded from its low bits
     - ``+test=axi``
   * - a counter clear that drops the increment of its own cycle
     - not caught, as stated above

Not covered
-----------

- Revision B0 has no runs yet, neither for the arbitration change (R6) nor for
  the sticky clamped bit (R7, P3).
- ``WRITE_WAITS`` is read and cleared, but its count is not checked, since the
  bench does not see bank conflicts.
- The rule that a partial record beat is sent only when no further record is
  ready is not checked, because readiness inside the block is not seen.
- ``STATUS.BUSY`` is checked only with records held and when idle.
- Only the default ``SLICES`` of 8 is run.
- Scan shift, gate-level runs and coverage are left to sign-off and the
  project's scan script.
- Only ``+test=reset_both`` starts from a random state. The other runs start
  with both resets asserted at time zero.

Results
-------

The current RTL was run with ``make sim-verilator`` and ``make sim``. Verilator
and the simulator give the same cycles and figures. Times are those of the runs
alone. The Verilator build takes about 50 s on four threads. The sign-off's own
bench check (``signoff run signoff/gcu_top.toml --only design,bench``) also
passed every run.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - simulator
     - figures
   * - ``+test=workload``
     - pass, 0.17 s
     - pass, 0.62 s
     - 3.9942 triangles a cycle (target 4.0), strip-ordered 4.0000
   * - ``+test=random +seed=1``, ``+seed=2``
     - pass, 0.14 s and 0.11 s
     - pass, 0.38 s and 0.32 s
     -
   * - ``+test=edges``
     - pass, 0.08 s
     - pass, 0.19 s
     -
   * - ``+test=config``
     - pass, 0.12 s
     - pass, 0.24 s
     - dealer stopped 4 times under traffic
   * - ``+test=backpressure``
     - pass, 0.27 s
     - pass, 0.48 s
     - 4.0000 after the hold and after the idle return
   * - ``+test=latency``
     - pass, 0.05 s
     - pass, 0.09 s
     - worst latency 19 cycles
   * - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
     - pass, about 0.09 s each
     - pass, about 0.17 s each
     - resets swept over 9 cycles of each transfer
   * - ``+test=axi``
     - pass, 0.11 s
     - pass, 0.20 s
     -

The workload misses 4.0 records a cycle by a few records in a thousand while
both readies stay high. Moving the window gives 3.993 to 3.999, so the output
loses a record now and then without the inputs ever stalling. The sign-off goal
of 4.0 fails on this figure until that is mended.
