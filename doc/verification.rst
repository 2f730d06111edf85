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
  moves, with a chosen share of idle cycles. The vertex driver can also keep a
  fixed number of idle cycles between beats. A valid beat is held until it is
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
       their range. Every special value and every value of the grid cases on
       each axis of both vertices of a beat, once in every slice. One group has its last index beat held back
       for 40 cycles, so the fourth triangle of a beat learns its last bit
       late. The slot reuse, full write queue and late vertex cases follow.
     - S1
   * - ``+test=config``
     - Grids committed inside a meshlet (``CTRL.COMMIT`` and
       ``STATUS.COMMIT_PENDING`` must read 1 while the port is held there),
       between meshlets, and written twice. ``RUN`` and ``ENABLE`` are then
       switched under traffic. The short-meshlet commit case and the single
       slice sweep follow.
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
       64 cycles before the first index beat, and the three indices of every
       triangle in three different banks. The first two index beats of a
       meshlet go back to back and later beats one at a time. Sixteen full
       meshlets follow, two in each slice, in which the four triangles of a
       beat share one vertex, so that every local index is shared once in
       every slice. Every record must leave within 22 cycles. The worst case
       is printed as ``FIGURE latency_cycles``.
     - R4
   * - ``+test=reset_core``
     - Epochs of four meshlets. Two run to the end and are checked with the
       counters exactly, then ``rst_n`` is asserted for 8 cycles with two more
       in flight and a read or write of a core-domain register under way. The
       reset is swept over every cycle of that transfer. After release the
       other AXI channel starts an access at once, the stalled access must
       complete, and the streams restart with valid already high. A
       core-domain transfer at an ``axi_clk`` edge when ``rst_n`` was already
       low at the edge before fails the run.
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
- Special values in every slice, in ``+test=edges``. Eight meshlets in a row,
  one for each slice, hold each special value (NaN of both signs, infinities,
  denormals, zeros, the largest finite values) in all three axes of an even
  and of an odd vertex, and each vertex has a triangle of its own. Each slice
  quantizes with its own six lanes, so a lane is tested only where its slice
  takes such a meshlet.
- Full write queue met by one-beat meshlets, in ``+test=edges``. Only slice 0
  is enabled. Meshlet A's 128 triangles each read three vertices of one bank,
  the first of them the bank's last three, so once A is written the gather
  holds that bank for about 380 cycles. Meshlet B of 47 vertices is sent 30
  cycles after A and puts twelve writes into that bank's queue, which fills
  it. Pairs of one-beat meshlets follow back to back, the first of each pair
  without a vertex for that bank and the second with one, so ``vtx_ready``
  must fall for a beat whose own keep, not the keep of the beat before it,
  needs the full queue. The case runs for bank 1 and for bank 0.
- Late vertices, in ``+test=edges``. All slices are enabled, the index stream
  runs ahead, and six idle cycles are kept between vertex beats. Each of 128
  full meshlets has one triangle on each even vertex (first 64 meshlets) or
  on each odd vertex (last 64), so every triangle waits at the head of the
  gather for a vertex of a later beat. Each slice takes eight meshlets a
  pass, one in each window slot, so a written mark set before its vertex
  lands, for any slot and local index, reads the slot's old contents.
- Shared vertices, in ``+test=latency``. A check that holds one vertex back
  for a cycle or two delays each of the four triangles that share it, which
  adds up past the 22-cycle bound.
- Single slice sweep, in ``+test=config``. Only one slice is enabled at a
  time, and one meshlet is sent and must finish before the next. The order
  of the enabled slices takes every slice after every slice (65 meshlets),
  so the dealer must find the next enabled slice at every distance.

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
- The 22-cycle latency bound is checked with the first two index beats of a
  meshlet sent back to back and each later beat sent once the records of the
  beat before it have left. The gather takes one triangle a
  cycle, so with beats of four triangles sent back to back each beat waits
  three cycles more than the one before, and the bound cannot hold beyond
  the second beat.

Latency at the slice pins
-------------------------

*Aster-GCU capture slice*, section "Index path", bounds the latency inside the
slice at 12 cycles from an index beat at the slice pins to the record of each
of its triangles, counting the cycle of the beat as the first. An isolated beat
gives 8 cycles for its first triangle and 11 for its fourth. The bench checks
this bound with a monitor, ``gcu_tb_slice_latency``, bound to the module
``gcu_slice`` so that one instance watches the pins of every slice. It reads
only the slice's ports. Each triangle of an index beat accepted at the
``idx_`` pins waits in a queue for its record at the ``rec_`` pins, and the
records must leave in the order their triangles arrived.

A triangle is judged only when the conditions of the bound hold. We read them
from the pins as follows and take the safe side wherever the pins do not tell.

- Its three local indices name vertices of its meshlet that were accepted at
  the slice's ``vtx_`` pins at least 64 cycles before the beat, the lead that
  *Aster-GCU interface*, section "Throughput and latency", gives at the top.
- The three indices fall in three different banks (index modulo 4).
- Every earlier triangle of the same beat meets both conditions above, since a
  triangle that waits or reads twice delays the rest of its beat.
- ``sts_write_wait`` stays low from 64 cycles before the beat until the record
  leaves. A pulse means that a queued write lost its bank to a gather, and in
  revision B0 such a write later takes its bank ahead of the gather. Without a
  loss for 64 cycles the write queues have drained.
- Every triangle of earlier beats has left as a record, and no beat without
  triangles arrived in the 12 cycles before, since an empty meshlet passes the
  gather as an entry of its own.
- At least four credits are left at the beat. The count is 12, less the
  records sent, plus the ``rec_credit`` pulses except those of the last two
  cycles, which the slice has not yet counted.

The fourth triangle of a beat that is not its meshlet's last is counted from
its own beat when the next beat arrives in the following cycle, and from the
next beat otherwise, as the 22-cycle check at the top does. Triangles that miss
a condition are counted but not judged. Each run prints
``FIGURE slice_latency_judged`` and, when that is not zero,
``FIGURE slice_latency_max``. ``+test=latency`` fails if it judges no triangle.
``+slice_latency_bound=N`` replaces the bound for runs by hand.

The sign-off's bench may not reach inside the design, and a bind does. Its
design check failed on the bind (``bench/inside``), so the monitor and the bind
are compiled only where ``GCU_TB_SLICE_PINS`` is defined. The sign-off's bench
check, ``make sim`` and ``make sim-verilator`` leave them out and print
``NOTE: slice latency not checked``. The check is run by building the bench as
``make sim-verilator`` does with ``-DGCU_TB_SLICE_PINS`` added, and the
simulator takes the same define.

A beat that arrives while the fourth triangle of its meshlet's previous beat
still waits is not judged, because the slice holds an earlier triangle. We
measured such a beat by judging it in a scratch copy of the monitor. The
waiting triangle takes the gather first and the beat misses the bypass, so its
records leave two cycles later than an isolated beat's, the fourth after 13
cycles (``+test=latency``, first at meshlet 11, triangle 15).

.. list-table:: Runs with ``GCU_TB_SLICE_PINS`` in Verilator, without mutants
   :header-rows: 1

   * - run
     - triangles judged
     - worst latency, cycles
   * - ``+test=latency``
     - 109 of 2,141
     - 11
   * - ``+test=random +seed=2``
     - 14 of 4,835
     - 11
   * - ``+test=edges``
     - 7 of 8,046
     - 10
   * - ``+test=axi``
     - 1 of 3,644
     - 8
   * - the other seven runs
     - 0
     -

The simulator gave the same figures for all eleven runs. The triangles judged
in ``+test=latency`` are those of the first beat of each of its 28 meshlets,
and in every meshlet the first to fourth of them took 8, 9, 10 and 11 cycles,
the count of the capture slice notes.

The check was seen to fail on these inputs, each run by hand on a scratch copy
of the RTL.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``+slice_latency_bound=10``, RTL as it stands
     - ``+test=latency`` fails at meshlet 0, triangle 3, after 11 cycles
   * - two extra register stages ahead of the record output register
     - ``+test=latency`` and ``+test=random +seed=2`` fail with 13 cycles.
       With the slice bound lifted, ``+test=latency`` passes the 22-cycle
       check at the top with exactly 22, so only the slice check catches it.
   * - one extra register stage
     - all runs pass with a worst case of 12 cycles, inside the bound
   * - bit 0 of the triangle number inverted at the record output
     - ``+test=latency`` fails at the first record, out of order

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

Mutants
-------

The sign-off's mutant check (``signoff run signoff/NAME.toml --only mutants
-j 4``) draws 30 mutants over all the RTL and 20 more in control logic, and
the bench must catch 26 and 14 of them. The slice's mutants sit in
``dut.gen_slice[0].u_slice`` and the top's in any instance, so a directed case
that a mutant in one slice needs is run in every slice.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught before
     - caught now
   * - ``gcu_top``
     - all
     - 25 of 30 (one more proved equivalent)
     - 27 of 30 (one more proved equivalent)
   * - ``gcu_top``
     - control
     - 17 of 20
     - 17 of 20
   * - ``gcu_slice``
     - all
     - 25 of 30
     - 27 of 30
   * - ``gcu_slice``
     - control
     - 18 of 20
     - 18 of 20

These survivors were answered with new cases, and each case was seen to fail
on the mutant that it answers (the check's ``mutants/mutants.csv`` names the
run that caught it).

.. list-table::
   :header-rows: 1

   * - mutant
     - answered by
   * - quantizer lane 3 of slice 1 never sees an exponent of 255, so a
       positive NaN reads 65535
     - special values in every slice
   * - one bit of the written marks stuck at 0 in the check of a newly
       loaded triangle, which then waits two cycles more
     - shared vertices in ``+test=latency``
   * - a written mark set by every other write to its bank, and not by its
       own
     - late vertices
   * - ``vtx_ready`` judged by the keep of the beat in stage 1 instead of
       the beat behind it
     - full write queue met by one-beat meshlets
   * - bit 5 of the quantizer's scale stuck at 1, caught only while the
       random values of the grid cases happened to reach that lane
     - each grid's values on every lane of every slice

The remaining survivors change nothing that the ports show, or only what the
interface leaves open.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run can catch it
   * - top
     - reset value of the turn flag of column 3's two queues inverted
     - it decides which of two queues with equal counts goes first after
       reset, and the interface leaves the order between meshlets free
   * - top
     - clock of one record queue entry's clock gate inverted
     - the entry is written half a cycle early with the same data, and an
       entry is never read in the cycle in which it is written, since the
       slice needs a credit for it. This is a timing fault, which a
       zero-delay simulation cannot show.
   * - top
     - the dealer's search from the slice being assigned misses slices six
       to eight steps on
     - the search from the last assignment finds the slice one cycle later,
       so at most one meshlet is dealt a cycle late, which no bound of the
       interface sees
   * - top (control)
     - reset term of the gather register's clock gate, and of one record
       queue entry's gate, stuck inactive
     - the gated registers hold data only and have no reset, so opening
       them in reset changes nothing read later
   * - top (control)
     - bypass from the index input register to h0 lost
     - every beat that finds the queue empty passes the staging register,
       one cycle more, and the worst latency stays within the 22 cycles
       that the interface allows
   * - slice
     - bit 6 of the pending queue's fill count stuck at 1
     - equivalent: only counts below 64 change, and they stay below the
       limit of 127
   * - slice
     - bank 2 enabled in every cycle
     - the extra reads return data that no vertex register takes
   * - slice
     - the slice's ``vtx_ready`` not cleared by reset
     - it shows only at the slice pins during reset, where the top never
       offers a beat, since its own readies stay low until every slice
       reports ``sts_reset_done``
   * - slice (control)
     - the collect read registers' clock gate always open
     - they load in cycles whose data nothing uses, which costs only power
   * - slice (control)
     - ownership of the slot taken as given in the check of a newly loaded
       triangle
     - not answered. The next slot's marks are cleared while it is free, so
       the mutant shows only if a triangle of meshlet m + 8 reaches the
       gather while writes of meshlet m are still queued. We found no case
       that reaches it from the ports.

Coverage
--------

The sign-off's coverage check (``signoff run signoff/NAME.toml --only
coverage``) counts the lines and branches of the RTL that the eleven runs
reach, each module's instances as one. It needs no exclusion at either level.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``gcu_top``
     - 100% (772 of 772)
     - 100% (329 of 329)
   * - ``gcu_slice``
     - 100% (377 of 377)
     - 100% (167 of 167)

The CI bench rule (``make bench``) runs the bench, coverage and mutant checks
at both levels. From a clean build folder it took 13 minutes on a loaded
machine, 10.5 of them in the mutant check of ``gcu_top``.

Not covered
-----------

- This plan covers revision A0. The runs of revision B0, for the arbitration
  change (R6) and the sticky clamped bit (R7, P3), and what they leave out
  are in the B0 notes.
- ``WRITE_WAITS`` is read and cleared, but its count is not checked, since the
  bench does not see bank conflicts.
- The rule that a partial record beat is sent only when no further record is
  ready is not checked, because readiness inside the block is not seen.
- ``STATUS.BUSY`` is checked only with records held and when idle.
- Only the default ``SLICES`` of 8 is run.
- Scan shift and gate-level runs are left to sign-off and the project's scan
  script.
- Only ``+test=reset_both`` starts from a random state. The other runs start
  with both resets asserted at time zero.
- The 12-cycle bound at the slice pins is checked only in builds with
  ``GCU_TB_SLICE_PINS``, which no make target or sign-off check sets, so the
  bench runs of CI, the mutant checks and coverage do not include it.

Results
-------

The figures below come from the runs without a mutant inside the sign-off's
mutant check of ``gcu_top`` (``signoff run signoff/gcu_top.toml --only
mutants -j 4``), which builds the bench in Verilator and starts every run with
all registers at ones. The mutant check of ``gcu_slice`` passed the same runs
without a mutant, and so did the sign-off's bench check of ``gcu_slice``
(``--only design,bench``). The simulator was not run again after the cases for the
mutants were added, so its figures are not given here. The row of
``+test=latency`` comes from a later run of the same check, after its first two
beats were sent back to back.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - Verilator
     - figures
   * - ``+test=workload``
     - 5,975
     - pass, 0.50 s
     - 4.0000 triangles a cycle, strip-ordered 4.0000
   * - ``+test=random +seed=1``, ``+seed=2``
     - 4,215 and 3,213
     - pass, 0.22 s and 0.25 s
     -
   * - ``+test=edges``
     - 32,891
     - pass, 1.95 s
     -
   * - ``+test=config``
     - 5,415
     - pass, 0.24 s
     - dealer stopped 4 times under traffic
   * - ``+test=backpressure``
     - 7,833
     - pass, 0.52 s
     - 4.0000 after the hold and after the idle return
   * - ``+test=latency``
     - 14,925
     - pass, 0.56 s
     - worst latency 20 cycles
   * - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
     - 2,963, 2,401 and 2,993
     - pass, 0.12 to 0.20 s
     - resets swept over 9 cycles of each transfer
   * - ``+test=axi``
     - 3,599
     - pass, 0.16 s
     -

All eleven runs take about 5 s together on a loaded machine, well inside the
40 s allowed. The mutant check took 638 s for ``gcu_top`` and 130 s for
``gcu_slice``, both with four jobs.
