Aster-GCU design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it
and read only the statement of work and the plan. They worked concrete cases
through it and reported the faults that they could show. R1 to R10 come from
that review. S1 to S5 come from a second reading of the plan, in which nothing
was run. P1 to P7 were found while the plan was written up as the specification
and checked against the first RTL. Runs are named by their bench plusargs, as
*Aster-GCU verification* lists them, and "planned" marks a test or run that does
not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - With eight credits a slice, taken when the gather issues and held for its
       1.69 cycles, the credit loop is about 16.7 cycles. A slice then gathers
       at most 0.48 triangles a cycle and the block sends 3.83 records a cycle,
       less when records wait for a lane.
     - high
     - The credit is taken when the triangle enters the pipeline behind the
       gather. The loop is counted in the plan (8 cycles and the lane wait) and
       the queue depth set from it, 12 entries a slice.
     - ``+test=workload`` prints ``FIGURE triangles_per_cycle``, which must be
       4.0. ``+test=backpressure`` holds ``rec_ready`` low for thousands of
       cycles, then checks that no record is lost or repeated and that the full
       rate returns.
   * - R2
     - A full meshlet brings one index beat every cycle. With one row per beat
       the single-port pending macro writes in every cycle, so the gather
       starves for about 30 cycles, or the reads refuse beats and the index
       stream drops to 3.2 to 3.6 triangles a cycle.
     - high
     - Two index beats share a row through a one-beat staging register, so
       writes take at most every other cycle and reads the cycles between.
     - ``+test=workload`` asserts that ``idx_ready`` stays high in steady state,
       with random and with strip-ordered meshlets.
   * - R3
     - A slice that gates its root clock when idle loses credits returned while
       it is idle and beats dealt to it, then starves or drops beats and stops
       both streams. A reset from a random start state that decodes as idle
       resets nothing behind the closed gate.
     - high
     - Input registers, ready flops, credit counter and reset register run on
       the free clock. The root gate opens on a beat, queued work, outstanding
       credits or reset, and the synchronized reset opens every clock gate in
       both levels.
     - ``+test=backpressure`` lets a slice go idle with its records held, returns
       its credits while it is idle, then deals it a meshlet.
       ``+test=reset_both`` starts from a random state. The idle-power figure
       comes from sign-off.
   * - R4
     - With an 11-cycle allotment for the first triangle and one triangle a
       cycle after it, the second to fourth triangles of a beat leave the slice
       in cycles 12 to 14, beyond the 12-cycle bound.
     - medium
     - Bank read and collect share a cycle, bounds sit beside the vertex sum and
       the Morton code is formed in the record stage. The first record leaves
       the slice in its cycle 8 and the fourth in cycle 11.
     - ``+test=latency`` asserts the 22-cycle bound at the top's ports for every
       record.
   * - R5
     - Origin x, y, z and shift take four AXI writes. If each takes effect at
       the next meshlet boundary, the meshlets between the first and the last
       write are quantized with a mix of old and new values, and nothing marks
       them.
     - medium
     - Shadow registers and a commit bit. The commit applies all four values
       together at a meshlet boundary of the vertex port, and each slice latches
       them with the first vertex beat of its meshlet.
     - ``+test=config`` commits new grids in mid-traffic and checks every record
       against the model with one configuration for each meshlet.
   * - R6
     - B0's wait count on a spare flop under a group gate keeps its value while
       that gate is closed, so the next write wins after one cycle instead of
       two and the B0 netlist differs from the B0 RTL. A sticky bit on a gated
       leaf misses its clear the same way.
     - high
     - Spare flops are clock sinks from A0, in a slice on the root-gated clock
       with no group gate and at the top on ungated leaves.
     - ``checks/floorplan_check.py`` (``spares/clock``) on both placed levels.
       The B0 equivalence proofs of both levels pass (``make eq-slice-b0
       eq-top-b0``). A B0 run in which the gather's gate closes while a write
       waits is not written.
   * - R7
     - A write-one-to-clear from the AXI domain is seen at two core edges. A
       clamped record in the first of them sets the bit and the second edge
       clears it, so that record is never reported. A counter cleared in the
       same way loses its increment.
     - medium
     - An AXI write reaches the core as a request that the core takes on its
       rising edge, so it acts in one core cycle, and an event in the clearing
       cycle is kept.
     - ``+test=axi`` clears each counter while it counts. The increment of the
       clearing cycle itself cannot be told apart at the ports, so this run
       does not catch its loss. B0's ``+test=revision_b0`` meets a clamped
       record with the clearing write in the cycle before, the same cycle and
       the cycle after, and the bit stays set.
   * - R8
     - The top leaves reset before the slices, so the stream readies accept beats
       while the slices are still in reset. With ``rst_n`` alone asserted the
       AXI slave still completes accesses to core-domain registers.
     - medium
     - Each slice returns a registered reset-done and the top holds the stream
       readies low until every slice reports it. AXI accesses to core-domain
       registers wait during the core reset. The plan derives the minimum reset
       lengths from these depths.
     - ``+test=reset_core``, ``+test=reset_axi`` and ``+test=reset_both``: each
       reset in mid-traffic at its minimum length, from a random start state, in
       each cycle of an AXI transfer, with an access in the first cycle after
       the reset.
   * - R9
     - With six slices each must gather 0.67 triangles a cycle, above the 0.59
       that random indices allow, so the block sends at most 3.55 records a
       cycle and not four.
     - medium
     - ``SLICES`` is set from the first synthesis. Below eight the target is 0.5
       triangles a cycle for each slice, as the statement of work allows, and
       the plan and limits are revised.
     - *Trial synthesis and the slice count*, with the cell counts and the chosen
       ``SLICES``, and ``+test=workload`` at that count.
   * - R10
     - A 35 um spare grid leaves 0.3 um of reach in hand. A pending macro flush
       in the slice's corner puts that corner 33 to 47 um from any row. At the
       top the groups can stand only in the spine and the channels.
     - low
     - A grid of at most 30 um, rows on the west side of the pending macro, and
       points inside a slice covered by the slice's own groups.
     - ``checks/floorplan_check.py`` (``spares/reach``) on both placed levels,
       which the ``check-floorplan-cases`` target also runs on a layout with one
       group removed, where it must fail.
   * - S1
     - A slot can be freed while its vertices are still arriving. Meshlet A (64
       vertices, one triangle) is gathered after vertices 0 to 2 are written and
       frees slot 0, and vertices 3 to 63 then set its marks again. Meshlet I,
       eight meshlets later in the same slice with its index beat ahead of its
       vertices, finds those marks set and gathers A's coordinates.
     - high
     - A slot and its marks are freed only when the last triangle is gathered
       and the last vertex written, and the gather waits until the slot belongs
       to the triangle's own meshlet.
     - ``+test=edges``, with one slice enabled: meshlet A's index beat runs
       ahead of its vertices, and meshlet I, eight later, sends its index beat
       40 cycles before its vertices. Every record is checked against the
       model.
   * - S2
     - A short meshlet accepted before a commit waits in the top while its slice
       has every slot in use. The commit changes the configuration bus at the
       vertex port's boundary, so the slice latches the new grid for a meshlet
       accepted under the old one.
     - high
     - The vertex port is the boundary. On a commit the next meshlet is held at
       the port until the slices have taken the first beats of all earlier
       meshlets, and only then does the bus change.
     - ``+test=config`` sends a one-beat meshlet just before a commit while its
       slice has all eight slots busy, and checks that it uses the old grid.
   * - S3
     - Lanes filled west first leave the eastern columns too few places, and
       the block sends about 3.9 records a cycle.
     - high
     - Each column has first use of its own lane. A column may fill only places
       left empty in the lanes of columns west of it.
     - ``+test=workload`` prints ``FIGURE triangles_per_cycle``, which must be
       4.0.
   * - S4
     - Writing one vertex a cycle leaves about 46 of a full meshlet's 64
       vertices waiting for a bank, and the plan budgets no buffer for them.
     - medium
     - Both vertices of a beat are written in the same cycle, since they always
       fall into different banks, through a write queue for each bank. A slice
       bench measured 12 entries as the least depth at which ``vtx_ready`` never
       falls at one full meshlet every 256 cycles.
     - ``+test=workload`` asserts that ``vtx_ready`` stays high in steady state.
   * - S5
     - A0 signal wires on M1 can make spares unusable in B0. A tie cell joined
       to a spare input on M1, or any M1 wire that B0 must cut, fails the layer
       XOR.
     - high
     - In A0, M1 holds only cell pins and supply rails at both levels. Signals
       and spare ties use M2 and above, checked on the routed databases before
       A0 is frozen.
     - ``checks/floorplan_check.py`` (``layers/wires``), which the
       ``check-floorplan-cases`` target runs on settings with signals on M1,
       where it must fail. The route stage of both levels fails on a signal
       wire on M1, and ``make check-xor-slice check-xor-top`` finds every layer
       through M1 of A0 and B0 equal.
   * - P1
     - The stream readies and ``rec_valid`` are registers with a synchronous
       reset, so they fall at the first ``clk`` edge after ``rst_n`` falls. With
       ``rst_n`` falling 100 ps before an edge while ``vtx_valid`` and
       ``vtx_ready`` are high, a beat is transferred at an edge at which
       ``rst_n`` is low, against the interface's rule that a port accepts
       nothing during its reset. The AXI readies and valids behave the same way
       for up to one ``axi_clk`` cycle.
     - medium
     - Every ready and valid output of the top is ANDed with its synchronizer's
       output, so it falls with the reset itself, and a slice clears its readies
       and ``rec_valid`` on ``rst_n`` at its pin.
     - ``+test=reset_core``, ``+test=reset_axi`` and ``+test=reset_both``, which
       assert each reset in every phase of a transfer.
   * - P2
     - With a write queue for each bank (S4), B0's arbitration counts the wait of
       the write at each of the four queue heads, two states each. That is
       eight flops and a term in four grants, where the gather-channel group was
       sized for the statement of work's two flops and twelve gates of a single
       write path.
     - medium
     - The dense group in the gather channel holds at least four spare sets
       (eight flops), as the plan's "Spare cells" section states.
     - ``checks/floorplan_check.py`` (``spares/gather channel``) wants at least
       eight flops and 24 gates in the group, and the B0 equivalence proof of
       the slice passes. The final change takes six flops there and beside the
       ready flag.
   * - P3
     - ``STATUS`` is read-only in A0, and a write to it makes no request to the
       core. Built like the other write requests, B0's write-one-to-clear bit
       would need a request flop on ``axi_clk``, while every spare flop of the
       top hangs on ``core_clk``.
     - low
     - B0 takes the AXI half's write strobe for ``STATUS`` as a level, which is
       high for exactly one ``axi_clk`` cycle, and the core takes its rising
       edge. The change then needs two ``core_clk`` flops from the spare group
       beside the registers and no ``axi_clk`` flop.
     - The B0 equivalence proof of the top passes, and ``+test=revision_b0``
       clears the sticky bit while clamped records leave. The clear is decoded
       from the write response register rather than the strobe
       (*Revision B0 logic*).
   * - P4
     - The top's estimate of 18,000 cells leaves out the record queues, 96 x 160
       = 15,360 flops and their read selects. The first synthesis gave 37,891
       cells for the top's own logic, and with the placed growth eight slices
       come to 225,700 to 245,000 cells, 16% to 26% over 194,000. The count
       nearest to 194,000 is then seven or six, which lowers the throughput
       from four records a cycle to 3.5 or 3.
     - medium
     - The plan's size estimate now counts the queues. As placed, eight slices
       give 202,546 cells (+4.4%) and seven about 180,000 (-7.4%), so
       ``SLICES`` stays at eight; the block is counted again once routed,
       where the tree and hold buffers may take it further over.
     - *Trial synthesis and the slice count*, and ``+test=workload`` at the
       chosen count.
   * - P5
     - If a write reached the core as a toggle that the core compares with its
       own copy, ``axi_rst_n`` alone would return the toggle to zero while the
       core's copy stays one. The core would see a change and act on a write
       that never happened, a counter clear or a commit.
     - medium
     - The AXI half holds a request for one ``axi_clk`` cycle and the core acts
       on its rising edge, so a reset of either domain alone creates no write.
     - ``+test=reset_axi`` resets the AXI domain in every cycle of a write and
       checks the counters and the configuration afterwards.
   * - P6
     - The dealer sent a beat against its registered copy of a slice's ready,
       one cycle old, and kept no copy of it, while the slice takes a beat only
       where valid and its own ready are high at its pins. A beat that reached a
       slice in the cycle after its ready fell was lost. On the first top RTL,
       ``+test=workload`` put a vertex beat at slice 4's pins with its ready low
       and then failed on the first record of meshlet 12, which that slice was
       receiving.
     - high
     - The dealer drives each stream's spine bus from a head register that holds
       the beat until the slice's ready is high at its pins, with a skid register
       behind it, as the interface defines the transfer.
     - ``+test=workload``, ``+test=backpressure`` and ``+test=config``, in which
       slices fill their windows and queues.
   * - P7
     - The interface promises every record within 22 cycles of its index beat
       on an idle block with written vertices and no bank conflicts, but says
       nothing of the index beats that follow. A full meshlet's 32 index beats
       at one a cycle bring 128 triangles, which the gather takes one a cycle,
       so the records of the last beat leave about 110 cycles after it.
     - low
     - Open. The bound needs the condition that the slice holds no earlier
       triangle that is still waiting for the gather. The bench already sends
       each beat only after the records of the one before have left.
     - ``+test=latency``.

The 1.2 GHz grade
-----------------

The grade's plan (*Aster-GCU design plan*, "The 1.2 GHz grade") was reviewed
by reading, against the statement of work and the grade's limits, with the
budgets worked again at 833 ps. The port budgets (335, 425 and
638 ps), the port skew (30.3 ps against 41.7 ps), the SRAM reads, hold, IR
drop, idle power and the SLVT headroom were found sound. F1 to F4 are the
faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - F1
     - The top's worst pair at 943 ps runs from the dealer into slice 6
       (+86.3 ps) and from slice 6's ``vtx_ready`` back into the dealer
       (+88.0 ps). At 833 ps they are -23.7 and -22.0 ps, and moving the slice
       pins' clock only moves slack from one to the other, so the pair sums to
       -45.7 ps.
     - high
     - The slice pins' clock is dropped as a lever for this pair. Repeater
       flavour and size, the layers over the spine and the registers' places
       must gain 46 ps over the pair. Setup repair at 833 ps gained 181 ps
       with SLVT inverter chains on the spine, so the layers stayed as they
       are.
     - *Closure of the 1.2 GHz grade*, "Trial route of the top", with both
       paths before and after; the sign-off of ``gcu_top_fast``.
   * - F2
     - The loop's path group ends at the bank pins and the three pending-mask
       registers. B0's terms, built from spares, sit outside it, so B0's
       +194 ps does not cover them. Built natively, the path from the pending
       mask through the write-lost state to ``write_free`` and back is about
       three cells longer and could fall to about -50 ps at 833 ps.
     - high
     - The grade's group ends at every ``u_gather`` register, the loop's
       clock gate and the bank pins, and its margin is read from B0's RTL
       synthesized and placed at 833 ps. The routed grade slice has +83.8 ps
       in the group.
     - The gather loop report of each layout stage of ``gcu_slice_fast``
       (``write_free`` among its 159 endpoints), which stops the flow on any
       other endpoint count; *Closure of the 1.2 GHz grade*, "Gather loop".
   * - F3
     - A die-area ceiling alone lets a 170.0 x 83.5 um slice (14,195
       um\ :sup:`2`) or a 724.4 um wide top pass, neither of which drops into
       the GPU floorplan. The sign-off command has no figure for die width or
       height.
     - medium
     - The locked goals bound die area from both sides, and the project's
       outline check compares the die, the core, the macro places and every
       pin shape with release 1.1's.
     - ``make check-outline-fast`` on both grade levels; ``make
       check-outline-cases`` fails it on a slice die of 170.0 x 83.487 um, a
       top die of 724.4 x 220.633 um (same areas, other shapes) and a moved
       slice pin.
   * - F4
     - The slice keeps about 120 um\ :sup:`2` (3.4% of its cell area) below 52%
       utilization, and the top's spares, 2.17% of cell area in 1.1, fall below
       2% if its cell area grows 8.5% by repeaters.
     - medium
     - Flavour swaps cost no area and come first. Spare groups are sized from
       the grade's own cell area, and each level's area growth is reported
       against both budgets.
     - The spare share and reach check and the floorplan utilization check
       on the grade's routed levels; ``make report-area-fast``.

The compact derivative
----------------------

The derivative's plan (*Aster-GCU design plan*, "The compact derivative") was
reviewed by reading, against the statement of work, the derivative's locked
limits and the released outline records and floorplan scripts, with the
outline and budgets worked again. The macro area, the bank and pending
heights, the top's channels on the 0.432 um grid, the top's pin room, IR drop
(about 0.61% and 1.6%), the port budgets at 943 ps, the 450 ps slice crossing,
the cell ceilings, SLVT, idle power and spare reach around the pending SRAM
were found sound. C1 to C4 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - C1
     - The slice floorplan grows the core in 2.16 um steps, so a 1:2 die at
       65% rounds up to 151.2 x 75.6 um (11,431 um\ :sup:`2`, over the
       11,300 um\ :sup:`2` limit). At the next step down, 146.88 x 73.44 um,
       the core is 142.56 um wide and the released macro row needs 143.53 um,
       so the floorplan stops with 13 um of rows east of the banks. The rows
       under the pending SRAM are 19.44 um, not 24.
     - high
     - The slice is 146.88 x 73.44 um at 68% utilization, and its west rows
       narrow to 16.2 um, the least that keeps a tapped row. That leaves
       14.11 um east of the banks' halo.
     - The compact slice's floorplan stage and ``make
       check-floorplan-compact`` (die area, utilization, east rows), which
       four bad inputs fail in CI; ``die_area_um2`` at the sign-off of
       ``gcu_slice_compact``; the global route's overflow before detailed
       routing (*Closure of the compact derivative*).
   * - C2
     - The top's first sizing reused release 1.1's spine height. With
       narrower columns the estimate gives about 54.5 um (busiest cut 704
       local tracks against 635), and with 150 um slices the top would be
       133,291 um\ :sup:`2`.
     - high
     - The top is derived from C1's slice and the estimate is run again: 54.54
       um of spine and a die of 637.25 x 201.96 um (128,700 um\ :sup:`2`).
     - ``build/compact/gcu_top/spine.tcl`` from the compact slice's abstract
       and the top's netlist; the top's floorplan check, which two bad inputs
       fail in CI; ``die_area_um2`` at the sign-off of ``gcu_top_compact``.
   * - C3
     - The top's tree script also builds A0's and the grade's tops. A
       corrected reading of the vertex input registers' lead changes the
       number of delay buffers in the grade and can move A0's axi_clk delay,
       so the released levels would miss their recorded figures.
     - medium
     - The corrected reading is used only behind ``STREAM_LEAD_READING``,
       which ``flow/compact.mk`` sets and, since release 2.3, A0's top
       (``flow/gcu_top/top.mk``). Unset, the grade's tree stage rebuilt
       byte-identical, and A0's top was signed off again with its record in
       release 2.3.
     - ``make signoff SIGNOFF_ARGS=--release`` with the record check passing
       at the six released configurations; the port skew of
       ``gcu_top_compact`` at sign-off, within 47.15 ps.
   * - C4
     - The plan split the slice pins over two layers on a wrong M5 pitch
       (0.192 um). M5's pitch is 0.048 um, so the densest group gets about
       three tracks a pin, and the split would put about 300 pins on M3
       beside the densest rows.
     - low
     - Every signal pin stays on M5.
     - ``make check-floorplan-compact`` (every signal pin on M5, 0.144 um
       apart or more), which bad inputs with a pin on M4 and two pins 0.096
       um apart fail; the top's detailed route and the DRC of its sign-off at
       the slice pin edges.
