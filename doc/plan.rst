Aster-GCU design plan
=====================

Aster-GCU is the geometry capture unit of a ray-tracing GPU. It takes meshlets
from shader stream-out, quantizes their vertices onto a power-of-two scene grid,
gathers the three vertices of every triangle and sends one 160-bit record per
triangle (bounds, centroid Morton code and tags) to the BVH builder. The GPU
holds two of them, one for each geometry front end. The unit is built in ASAP7
at 943 ps (1.06 GHz at SS, 0.63 V and 100 C) and ships twice: revision A0,
closed with spare cells, and revision B0, a metal-only respin of A0.

What is seen at the ports and registers is specified in *Aster-GCU interface*
and is not repeated here. The microarchitecture of each level is in
*Aster-GCU capture slice* and *Aster-GCU top level*. This plan fixes the
levels, the budgets, clocking and resets, the floorplan and the late changes,
and derives their figures.

Data flow
---------

Meshlets arrive on two valid/ready streams at the west edge of the top, as
vertex beats of two FP32 vertices and index beats of four triangles. A meshlet
has up to 64 vertices and 128 triangles, so a full one is 32 beats on each
stream. The top deals whole meshlets to the slices in turn and sends both
streams of a meshlet to the same slice over shared buses along the spine.

Inside a slice the vertices are quantized and written into a window of eight
64-vertex slots, and the index beats wait in a pending queue. The gather takes
one triangle at a time, reads its three vertices from four single-port banks
and passes them to a pipeline that never stalls, which forms the bounds, the
centroid, the Morton code and the record. Records leave the slice one a cycle
at most, under credits from the top.

The top holds one merge node for each slice column. Each node queues the
records of its two slices and puts them on four record lanes that run east
along the spine. The output stage packs the lanes into 640-bit beats of four
records and sends them east to the builder. AXI4-Lite enters from the south and
holds the grid, the enables and the counters.

Levels and units
----------------

The unit has two levels. ``gcu_slice`` is hardened once and placed eight times
(``SLICES``, 6 to 8). ``gcu_top`` holds the shared logic and the slices.

.. list-table:: Slice units
   :header-rows: 1

   * - unit
     - function
   * - ``gcu_quantize``
     - two vertices a cycle, FP32 to 16-bit grid coordinates with clamp flags
   * - ``gcu_vertex_write``
     - window slot ring, written marks and a write queue for each bank
   * - ``gcu_pending``
     - pending triangles in the 64x256 macro, two index beats a row through a
       staging register, with a bypass when the queue is empty
   * - ``gcu_gather``
     - the gather loop: bank decode of three indices and the queued writes,
       grant, pending mask, bank address select
   * - ``gcu_collect``
     - bank read data to the three vertex registers
   * - ``gcu_bounds``
     - minimum, maximum and vertex sum
   * - ``gcu_morton``
     - centroid, Morton code and record assembly
   * - ``gcu_record``
     - record output register and credit counter
   * - ``gcu_bank_ram``, ``gcu_pending_ram``
     - wrappers of ``fakeram7_128x64`` (four) and ``fakeram7_64x256`` (one)

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``gcu_input``
     - stream registers and skid buffers at the west edge, truncation of
       overlong meshlets
   * - ``gcu_dealer``
     - deals each meshlet to the next enabled slice, keeps the order queue that
       both streams follow and drives the spine buses
   * - ``gcu_merge_node``
     - one for each column, with the two slices' record queues of 12 entries
       and the column's lane registers
   * - ``gcu_output``
     - packs the lanes into record beats, ``rec_ready`` registered before it
       fans out
   * - ``gcu_regs``, ``gcu_regs_core``
     - AXI4-Lite slave on ``axi_clk``, and the commit, counters and active
       configuration on ``core_clk``
   * - ``gcu_reset_sync``, ``gcu_clock_gate``
     - wrappers of the reset synchronizers and clock gates

The kit ships the two macros with a typical timing view only and an empty
model. We model them ourselves, derate their timing by 10% and mark every
figure that rests on them as an estimate.

Throughput and latency
----------------------

The block is balanced at four triangles a cycle. A full meshlet is 32 beats on
each input stream and 32 record beats out, so neither side has slack, and
with eight slices the workload run must show the rate that *Aster-GCU
interface* gives in "Throughput and latency".

With eight slices a slice receives one meshlet every 8 x 32 = 256 cycles and
must turn its 128 triangles into records in that time, 0.5 a cycle. The gather
is the limit inside the slice. A triangle takes as many cycles as the largest
number of its vertices that fall into one bank, and for three uniformly random
indices over four banks:

- all three in different banks (probability 3/4 x 2/4 = 3/8) take one cycle
- all three in one bank (probability 1/16) take three cycles
- the rest (probability 9/16) take two cycles

That is 3/8 + 2 x 9/16 + 3 x 1/16 = 27/16 = 1.69 cycles a triangle, or 0.59
triangles a cycle against the 0.5 needed. Equal addresses share one read,
which brings it to 1.64 cycles (0.61 a cycle, counted over all 64\ :sup:`3`
index triples). The slice's own bench measured 0.607 to 0.609. We design to
0.59.

With six or seven slices a slice would need 0.67 or 0.57 triangles a cycle. The
first is beyond the gather, so below eight slices the target becomes 0.5
triangles a cycle for each slice, as the statement of work allows.

.. list-table:: Rate budget at eight slices
   :header-rows: 1

   * - stage
     - needed
     - capacity
   * - vertex and index ports
     - one beat a cycle each
     - one beat a cycle each
   * - slice vertex and index inputs
     - 32 beats in every 256 cycles, in bursts of one a cycle
     - one beat a cycle
   * - pending queue
     - one index beat a cycle during a burst, and reads for the gather
     - one row of two beats written every other cycle, reads between
   * - window banks
     - 16 writes a bank in 32 cycles, and the gather's reads
     - write queues of 12 entries a bank absorb the burst
   * - gather, per slice
     - 0.5 triangles a cycle
     - 0.59 triangles a cycle
   * - record lanes and output
     - four records a cycle
     - four lanes, one 640-bit beat a cycle

The write queue depth was measured in a slice bench at one full meshlet every
256 cycles: 12 entries is the least depth at which ``vtx_ready`` never falls,
as *Aster-GCU capture slice* records.

Latency is budgeted for an isolated meshlet whose vertices are written, with
free credits and no bank conflicts. The interface allows 22 cycles from an
index beat at the ``idx_`` ports to its last record at the ``rec_`` ports, of
which 3 are for the top's input side, 12 for the slice and 7 for the top's
output side. Counting the cycle of the transfer at the port as cycle 0:

.. list-table:: Latency of the fourth triangle of an index beat
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - transfer at the ``idx_`` port, input stage
   * - 1
     - dealer chooses the slice, spine head register
   * - 2
     - beat at the slice pins, slice input register
   * - 3
     - triangle 0 from the bypass into the gather register
   * - 4 to 7
     - triangles 0 to 3 are gathered, one a cycle
   * - 8 to 11
     - collect, bounds, Morton code and record, output register of triangle 3
   * - 12
     - record of triangle 3 at the slice pins, written into its queue
   * - 13 to 17
     - lane registers of columns 0 to 3 and the output's head register, for a
       slice in column 0
   * - 18
     - record beat at the ``rec_`` port

The top's input side takes 2 cycles against 3, the slice cycles 2 to 12 (11
counted as the slice counts them, with its first record at the pins in its
cycle 8) against 12, and the top's output side 6 against 7. The whole path is 18
cycles against 22. The fourth triangle of a beat that is not its meshlet's last
waits in the issue register until the next beat shows whether it is the
meshlet's last triangle, and then goes ahead of that beat's triangles, which
costs them a cycle. In the release run the bench's latency run measured 20
cycles at worst in both revisions, in releases 1.0 and 1.1 (*Release 1.1*). The monitor at the slice
pins gives 11 cycles at worst in both (*Revision B0 logic*, "What was run").

The bound holds only while the slice has no earlier triangle waiting. The
gather takes one triangle a cycle and a full meshlet's index beats bring four,
so the last triangles of a meshlet sent at full rate leave about 110 cycles
after their beat.

Credit loop
-----------

A slice takes a credit when a gathered triangle enters the pipeline behind the
gather. The credit comes back when the record leaves its queue in the merge
node for a lane. Counted from the cycle in which the credit is taken, with W
the cycles that the record waits for a place on a lane:

.. list-table:: Credit loop
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - gather done, credit taken
   * - 1 to 3
     - collect, bounds, Morton code and record
   * - 4
     - record at the slice pins, written into its queue
   * - 5 + W
     - record read onto a lane
   * - 6 + W
     - ``rec_credit`` at the slice pins
   * - 7 + W
     - slice's credit input register, counter incremented
   * - 8 + W
     - the credit can be given to a triangle again

A credit is away from the counter for 8 + W cycles. At 0.6 triangles a cycle
the loop without waiting holds 0.6 x 8 = 4.8 credits, and one more stays
earmarked for the triangle in the gather register, since a triangle is loaded
only with a credit left for it. Twelve credits leave six for records that wait
for a lane, enough for a wait of 11 / 0.6 - 8 = 10 cycles at that rate. A
column's own lane always arrives empty and a second record takes any empty lane
from the west, so with ``rec_ready`` high a record waits only while its
column's other slice is sending and no western place is free. The record queue
of each slice has one entry for each credit, 12 entries, and 96 in all.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 943 ps
     - everything but the AXI half of the registers, all slices
   * - ``axi_clk``
     - ``axi_clk``
     - 1,886 ps
     - AXI4-Lite slave, shadow registers, ``ENABLE`` and ``CTRL.RUN``
   * - scan shift
     - both ports
     - 10 ns
     - mode ``shift``

``axi_clk`` is ``core_clk`` divided by two outside the block, with its rising
edges on every other core edge at the pins. We time the two clocks together as
synchronous clocks. A path from one to the other gets one core period, 943 ps,
whichever edge it starts on, so no synchronizer sits between them. The block
budgets no skew between the two clock pins, so the integrator must bring their
edges to the pins aligned within the hold uncertainty of 8 ps.

One tree for ``core_clk`` starts at the middle of the south edge and reaches the
spine's registers and the eight slice clock pins, balanced against the slices'
internal latency from their timing views. A small tree serves ``axi_clk`` beside
the registers.

Each slice gates its clock at its root. The root gate opens on a beat in an
input register, on queued work, on credits outstanding (fewer than 12 at the
counter) or on reset. The input registers' control flags, the credit counter,
the ready flops, the status flags and the reset register stay on the
free-running clock ahead of that gate, so a credit or a beat that arrives while
the slice is idle is never lost. The data parts of the input registers have
their own gates on the free clock, opened by an accepted beat. Register groups
with an enable are gated below the root, and at the top every group with an
enable has its gate. The synchronized reset opens every clock gate in both
levels.

Clock trees
~~~~~~~~~~~

The trees are sized from the clock slew limit and the sinks, and the
insertion delay follows from the levels that they need. Every figure below is
at the slow corner unless it says otherwise.

The limit is 60 ps of slew at the registers' clock pins at the typical corner.
The tree's buffers switch 1.40 to 1.44 times slower at the slow corner at the
loads they drive (BUFx12 at 46 fF: 49.2 ps against 35.0 ps), so the limit is
about 85 ps there. We keep 15% of it for the routed wire and uneven leaf loads
and build both trees to 70 ps at the slow corner, which is about 50 ps at the
typical one. A leaf buffer then drives 20 to 60 clock pins (0.6 fF each and
their wire), and a stage costs 30 to 45 ps, the long trunk stages of the top
up to 70 ps.

.. list-table:: Clock tree of a slice
   :header-rows: 1

   * - item
     - derivation
   * - sinks
     - 5,489 registers and 5 SRAM clock pins on a 164 x 80 um core
   * - clock gates
     - the root gate, 62 group gates behind it (33 to 231 registers each), and
       3 input gates on the free clock
   * - leaves
     - 5,489 pins at 20 to 60 a leaf: about 190 leaf buffers
   * - levels from the pin
     - root buffer, root gate, one or two buffers out to the group gates, the
       group gate, the leaf buffer: 5 to 7 cells
   * - insertion delay
     - 6 stages of about 32 ps: about 190 ps, and up to 215 ps on the longest
       branches
   * - skew bound
     - 25 ps for the tree, which the builder keeps including a reserve for
       routing

The gates must drive their leaves directly, or every gated branch needs one
more buffer below its gate and the builder lengthens every other branch to
match. Release 1.0 kept the smallest gate (ICGx1) and a 45 ps slew bound: its
tree had 7 to 8 levels and 270 to 277 ps from the pin. The root gate is now
ICGx5 and the group gates ICGx3, and the SRAMs' clock buffers hang one level
above the leaves, so that each stands in for a leaf. Behind the leaves they
came 55 ps after their registers.

.. list-table:: Clock tree of the top
   :header-rows: 1

   * - item
     - derivation
   * - sinks
     - 20,484 registers, 117 clock gates and the 8 slice clock pins on
       ``core_clk``, 224 registers and 2 gates on ``axi_clk``, on a
       724 x 221 um die
   * - slice pins
     - from the root at the middle of the south edge, 4 stages along the
       spine reach the farthest slice about 360 um east or west: about 200 ps
   * - registers
     - the slices' registers sit at the slice pin plus the view's insertion
       delay (185 to 215 ps), so the top's registers are balanced to about
       200 + 200 = 400 ps
   * - skew at the slice pins
     - the port budgets count from the mean register arrival in each level,
       so the slice pins may spread by the tree's own skew (25 ps); port
       registers stay within 5% of the period (47 ps) of the mean

The top's own registers could be reached in about 250 ps, but they would then
be 150 ps ahead of the slices' registers, and every path into a slice would
need hold cells. The top's latency therefore follows from the trunk to the
slice pins and the slice's own tree. It lies at the upper end of the 350 to
400 ps that the sink count and die size alone suggest, because the slice pins
are the far ends of a 724 um spine.

At the fast corner the slice's tree is quicker than the top's in proportion
(its view states 121 to 138 ps against 185 to 215 ps at the slow corner), so
with the slices' registers balanced to the top's the record outputs would
break hold at the merge queues. The builder balances every sink to the latest
one, so a delay put ahead of the slice pins after the tree is built lands on
the whole tree. A0's trees are therefore built in a stage of their own on
copies of the slice's views whose insertion delay is lowered by 20 ps, and the
builder places the top's registers 20 ps ahead of the slices' registers from
the start. The clock stage then reads the real views and checks that the
record outputs meet hold at the merge queues by 20 ps at the fast corner
before repair, which in release 2.3 they do by 23.1 ps with no delay buffer
ahead of the slice pins. The grade's and the derivative's tops build their
trees in the clock stage on their slices' own views, and buffers ahead of
every slice pin delay the slices until those paths meet hold by 20 ps, two in
the grade and one in the derivative in release 2.3.

The stream inputs are budgeted from the mean clock arrival, and a register
clocked at the mean needs hold cells for the 5% derates on its whole clock
path. The vertex input gates therefore take the clock one level up the tree,
which brings their registers ahead of the mean, and in A0 the index input
gates do the same. Since the port skew limit is 5% of the period, the clock
stage bounds the vertex input registers' lead with buffers ahead of their
gates: at 40 ps in A0 and the derivative, read on a trial global route
against every register of ``core_clk`` (section "Port skew" under "The
compact derivative"), and at 12 ps in the grade, read with placement
estimates against the port registers. The ``axi_clk`` tree takes small
buffers at its root until its registers come within 20 ps of the core
registers they feed.

As built in release 2.3 (*Release 2.3*), the clock latency report (``make
check-clock-latency``, late arrival at the slow corner with the routed
parasitics and the 5% derate) gives:

- slice: registers at 200.1 ps on average (181.1 to 213.3 ps), the SRAMs at
  207.1 ps, 5 to 7 cells from the pin, 211 tree buffers, 65 ICGx3 and one
  ICGx5; the derivation's 190 to 215 ps
- top: core registers at 376.4 ps (338.3 to 393.7 ps), the slice pins at
  192.6 to 206.5 ps, 9 to 12 cells from the port, 1,034 tree buffers and
  117 ICGx4; ``axi_clk`` registers at 379.2 ps

The top's registers are within the derivation's 400 ps and the 350 to
400 ps that the clock latency check holds them to, and the slice pins sit at
the derivation's 200 ps. *Clock trees of release 2.3* gives the trials behind
the lowered views and the index input gates.

Idle power must stay at 15% of full-load standard-cell power. Idle, a slice
clocks a few dozen flops and its gates on the free clock, and the top only its
valid flags, pointers and counters, so the idle share is mostly the clock tree
up to the gates.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asserted asynchronously and released through a two-flop ``gcu_reset_sync``, two
edges of their clock after the pin rises. Scan flops in ASAP7 have no
asynchronous reset, so every register after the synchronizers has a
synchronous reset, and only control registers have one. The banks, the pending
macro and the datapath registers are not reset. Their contents are made invalid
by the written marks, the slot counters, the queue pointers and the valid flags,
which are.

.. list-table:: Core reset pipeline
   :header-rows: 1

   * - stage
     - resets
     - edges after the synchronizer
   * - synchronizer output
     - gating of ``vtx_ready``, ``idx_ready`` and ``rec_valid``
     - 0
   * - top reset register
     - every top register on ``core_clk``, among them the core-ready register
       that stalls AXI accesses to core-domain registers
     - 1
   * - core reset register on ``axi_clk``
     - hold of AXI responses to core-domain registers
     - 1 ``axi_clk`` edge
   * - column reset register
     - ``rst_n`` pins of the column's slices, which also clear the slice's
       readies and ``rec_valid``
     - 2
   * - slice reset register
     - every slice control register, ``sts_reset_done``
     - 3

A core reset alone drops every meshlet, triangle and record in the block and
resets the dealer, the commit flag, the active configuration and the counters.
The AXI half keeps ``ENABLE``, ``RUN`` and the shadows. From the first
``axi_clk`` edge after ``rst_n`` falls it holds back every response to a
core-domain register that it has not yet shown, until the core reset is
released. A core-domain access whose address, and for a write its data, were
taken before ``rst_n`` fell is performed at that edge, before the reset acts,
and is answered after the release. Accesses taken later wait until the top is
out of reset.
The core reset reaches the AXI half only through registers: the core-ready
register and a register on ``axi_clk`` that takes the synchronizer's output. After the release the top leaves
reset first, and the stream readies stay low until every slice reports
``sts_reset_done``.

An AXI reset alone drops the outstanding AXI transfers and resets ``ENABLE`` (all
slices), ``RUN`` (1) and the shadows (0). Dealing therefore resumes if ``RUN``
was 0. A write reaches the core as a request held for one ``axi_clk`` cycle,
which the core takes on its rising edge, so a reset of either domain alone
creates no write. A commit already pending in the core stays pending and then
applies the shadows as reset.

The minimum lengths follow from these depths. With ``rst_n`` low for N cycles,
the synchronizer output is low on at least N + 1 edges, and each stage passes
that many reset edges on.

- Every register needs one reset edge, and a slice's registers get N + 1.
- The top must see the slices' ``sts_reset_done`` low before it leaves reset,
  or the readies could open on a report from before the reset. The slices enter
  reset and leave it two edges after the top, so ``sts_reset_done`` is low by
  the top's first edge out of reset for N of 2 or more.
- The AXI registers need one edge, and a request already high when the AXI reset
  arrives has been seen by the core, so one ``axi_clk`` cycle suffices.

``rst_n`` thus needs 2 ``clk`` cycles and ``axi_rst_n`` one ``axi_clk`` cycle.
The interface asks for 8 and 4, which leaves six and three in hand.

Scan
----

Each slice has four chains, and the top has sixteen core chains and one AXI
chain, so no chain mixes clocks and no lockup latch is needed. Top chain ``c``
passes chains ``2(c mod 2)`` and ``2(c mod 2) + 1`` of slice ``c / 2`` in series
and then the top's own flops, so that every slice scan input has the driver
that the RTL gives it. Flops are swapped for scan flops after the
floorplan and chains are stitched by location after a first placement, spare
flops included. After the clock tree the top's own part of each chain is
stitched again one clock leaf at a time, so that neighbouring flops share
their clock path down to the leaf and fewer links need hold cells (*Hold
cells of the top*). The synchronizers keep their asynchronous flops and stay
out of the chains. Clock gate test enables are tied to ``scan_en``.

In the routed layouts of A0 and B0 in release 2.3 a slice chain holds 1,372 or
1,373 flops, spares included, and a top core chain, with the top's own flops
after its two slice chains, 4,024 to 4,026 flops. The longest takes about 40 us
of shift at 100 MHz. The AXI chain holds the slave and its shadows, 222 flops
(*Release 2.3*).

Floorplan
---------

Slice
~~~~~

The slice is a 1:2 rectangle at 52% utilization, counting standard cells and
macros over the core, with routing on M1 to M6. The plan's estimate of 22,000
cells (3,300 um\ :sup:`2` after scan and tree) gave about 156 x 78 um. The
floorplan script sizes it from the netlist. At the first synthesis:

- cells: 2,751 um\ :sup:`2`, 393 um\ :sup:`2` more after the scan swap, and
  10% on top for the clock tree, repair and spares, 3,458 um\ :sup:`2`
- macros: 4 x 16.72 x 21.6 + 33.25 x 46.8 = 3,001 um\ :sup:`2`
- core area: (3,458 + 3,001) / 0.52 = 12,422 um\ :sup:`2`
- with a margin of 2.16 um round the core, the core is (2h + 4.32) wide and h
  high for a 1:2 die, so 2h\ :sup:`2` + 4.32h = 12,422 gives h = 77.74 um,
  rounded up to the 2.16 um macro grid as 77.76 um
- core 159.84 x 77.76 um, die 164.16 x 82.08 um

At RTL freeze the same script, on the frozen netlist, gave a core of 164.16 x
79.92 um and a die of 168.48 x 84.24 um (14,193 um\ :sup:`2`, against the
outline limit of 14,200 um\ :sup:`2` locked at freeze). The utilization is
49.2% after placement and 51.7% routed.

The pins are on the bottom edge, which faces the spine. Vertex, configuration
and index pins lie under the west half, record and status pins under the east
half, and clock, reset and scan in the middle. The macros stand against the top
edge of the core, each with a 2.16 um halo:

- The four banks form a 2x2 block of 16.72 + 25 + 16.72 = 58.4 um by 2 x 21.6
  = 43.2 um. The left pair is mirrored so that all four pin edges face a central
  gather channel of 25 um, which holds the gather loop and the write queues
  within reach of every bank pin.
- The pending macro stands in the west half, mirrored so that its pins face
  east, with 17.28 um of rows on its west side and a channel of 14.04 um of rows
  plus the two halos between it and the banks. Every row piece beside a macro is
  at least 14 um wide, because a narrower one gets no tap.
- East of the banks 30.3 um of rows remain, and 28.1 um under the pending
  macro and 32.4 um under the banks, halos aside. The quantizer and the vertex
  write lie under the west half, and bounds, Morton code and record output under
  the east half.

We place the units as groups taken from the RTL hierarchy, as in the high-level
structure approach of the thesis on design-specific grouping of logic blocks for
placement (section 3.1), and add soft guides only where the placer strays.

Top
~~~

The top holds two rows of four slices around a horizontal spine. The north row
is placed R0 and the south row MX, so every slice's pin edge faces the spine.
Slice column ``c`` (0 to 3, west to east) holds slice 2c north and slice 2c + 1
south. Columns step by 178.416 um, the slice width plus a 10 um channel rounded
down to a 0.432 um grid that fits both the sites and the M3 and M5 pitches, so
the channels between slices and at the west edge are 9.936 um and the one at
the east edge 9.99 um. The width is then 723.654 um. The slices stop one row (0.27 um) short of the north
and south edges. Streams enter at the west end of the spine, records leave at
the east end, and AXI, clocks, resets and scan enter on the south edge through
the middle channel. Routing goes to M7.

The spine height comes from a bounding-box wire-density estimate, the one of
*A study of routability estimation and clustering in placement* (section 3). A
net's wire density is its half-perimeter over the area of its bounding box.
For a bus along the spine whose box spans the spine's height, that puts one
horizontal track per wire on every cut of the spine that the box crosses. The
slices block M1 to M6 over their own area, so the spine's horizontal wires run
on M2, M4 and M6 inside the spine:

- M2: 6 free tracks of 7 in each 0.27 um row, 22.2 tracks per um
- M4: one track per 0.048 um, 20.8 per um
- M6: one track per 0.064 um less the straps, 14.7 per um
- 57.7 tracks per um, of which the global router uses 75%, 43.3 per um

The worst cut lies at x = 482 um in column 2. The stream buses (320 wires) and
the handshakes of column 3 (24), record lanes 0 to 2 (3 x 161), the
configuration bus (104) and the record ready (4) cross it, 935 wires in all.
The record queues of columns 2 and 3 lie there too, and their local nets take
about 635 tracks more. At 70% of the router's tracks the spine needs
(935 + 635) / (43.3 x 0.7) = 51.8 um, which is 51.84 um on the row grid (192
rows). The top's own cells (9,800 um\ :sup:`2` placed) would need only 28 um at
50% utilization. The plan's first figure was 60 um. The estimate script
(``flow/gcu_top/spine_estimate.py``) is rerun from the netlist and the slice's
abstract before each floorplan.

The die is 723.654 x (2 x 84.24 + 51.84 + 2 x 0.27) = 723.654 x 220.86 um
(159,826 um\ :sup:`2`, against the locked limit of 160,000 um\ :sup:`2`).

Power grid and IR drop
----------------------

The static drop is 3% on each rail, shared as 1% inside the slice and 2% in the
top. A cell in a slice sees the top's drop to the slice's supply pins plus the
slice's own, and the top carries the whole block's current over a die more than
four times wider than a slice, so it gets the larger share. At 0.63 V that is
6.3 mV in the slice and 12.6 mV in the top. Every SRAM is counted at 1.5 mW,
7.5 mW (11.9 mA) for the five macros of a slice and 60 mW for the forty macros
of the block.

- The slice's grid has M1 and M2 rails, M5 straps at a 5.4 um pitch that also
  cross the macros and reach their M4 supply pins, and M6 straps at 5.4 um that
  are the slice's supply pins. Its placed estimate is 0.63% on VDD.
- The top has M7 straps at a 10.8 um pitch over the whole die, which join the
  slices' M6 pins and are the top's supply pins. The spine and channels get M1
  and M2 rails, M5 straps at 5.4 um and pairs of M6 straps every 10.8 um, which
  the spine estimate counts against the M6 tracks.

At sign-off in release 2.3 the static drop is 0.46% in the slice and 1.32%
in the top, in A0 and B0 alike (*Release 2.3*).

Spare cells
-----------

Spare groups take at least 2% of each level's cell area. They lie on a grid of
at most 30 um, so no point is more than 30 / sqrt 2 = 21.2 um from a grid
point. That leaves 3.8 um of the 25 um reach for groups that must move off a
macro. A spare set is two scan flops and twelve gates (1.94 um\ :sup:`2`), the
size that the statement of work gives for B0's gather change.

- Slice: 2% of the placed cell area is 64.1 um\ :sup:`2`, 34 sets. Spread over
  the core that is one group every 19.7 um, finer than the 30 um grid. With
  the dense group below, 37 groups of 38 sets (2.25%) leave the farthest core
  point 21.6 um from a group. Groups that fall on a macro move to the nearest rows,
  which is why rows stay on the west side of the pending macro.
- Gather channel: a dense group of four sets for B0's arbitration change, so
  that its new flops and gates lie within reach of the gather loop.
- Top: 2% of the top's placed cell area is 194 um\ :sup:`2`. The spine and the
  channels hold 157 groups, and the farthest point of the spine and channels is
  19.6 um from one. Points inside a slice are covered by the slice's own
  groups.
- Registers: one dense group of two sets beside the registers for B0's status
  bit, with its flops on an ungated ``core_clk`` leaf.

The 2% is measured on the routed cell area, which the clock tree and the
repair make larger than the placed area. The closure therefore sizes the spares for
2% of the routed cell area, which is 2.4% of the placed area (*Closure of
revision A0*). As built:

.. list-table::
   :header-rows: 1

   * - level
     - spares, routed A0
     - farthest point from a group
     - used by B0
     - left in B0, farthest point from an unused group
   * - ``gcu_slice``
     - 2.68% of the cell area
     - 20.9 um
     - 6 flops and 17 gates
     - 2.58%, 20.9 um
   * - ``gcu_top``
     - 2.17% of the cell area
     - 19.4 um
     - 2 flops, 11 gates and a buffer
     - 2.15%, 19.4 um

The figures are those of release 2.3 (``make check-spares-routed`` and, on
B0's unused spares, ``make check-spares-routed-b0``; *Release 2.3*). The
slice's spares are a larger share than in release 1.0 (2.57%) because its
rebuilt tree made the routed cell area smaller around the same spares.

Spare flops are clock sinks from A0. In a slice they hang on the root-gated
clock below no group gate, and at the top on ungated leaves, so the tree builder
balances them and B0 never touches the tree. Spare inputs are tied low by tie
cells, and spare gates and tie nets are ``dont_touch``. Spare flops are not,
because a ``dont_touch`` flop stops the tree builder.

Revision B0
-----------

B0 is a metal-only respin of A0, and both ship. Every layer up to M1 must match
A0 under layer XOR, no cell is added, moved or resized, the clock tree is
frozen, and new flops come from spares on existing leaves and chains. B0 makes
two changes, each a script on the routed A0 database that is proved equivalent
to the patched RTL and signed off again. *Revision B0 logic* gives their
registers, equations and gates.

- Gather arbitration. A queued vertex write that has lost its bank in each of
  the last two cycles forces one cycle in which the gather's triangle reads as
  not ready. The triangle asks for no bank in that cycle, so every valid queue
  head writes, and it goes on in the next cycle where it stood with its mask
  unchanged. Each slice gets one flop a bank that holds a loss in the last
  cycle (``waited_once``) and one for the forced state (``write_free``, with a
  copy). The ready flag combined with ``write_free`` takes the place of the
  inverter that buffers the flag in A0, so the change adds no gate level to
  the loop. It takes 6 spare flops and 17 gates. A first form that held only
  the vertices whose banks a forced write took needed new terms inside the
  grant, ``done`` and the address select, which the A0 netlist does not have
  as nets, so B0 holds the whole triangle instead (*Revision B0 ECOs*).
- Clamped status. ``STATUS.CLAMPED_SEEN`` (bit 3) is a sticky bit, set by any
  record that leaves clamped and cleared by writing 1. In A0 a write to
  ``STATUS`` makes no request to the core. Every spare flop of the top is on
  ``core_clk``, so B0 adds no register in the AXI half. ``gcu_regs`` decodes
  the clearing write from registers it already has (the write response flag
  and the held word, strobes and data). The request stays high until the
  response is taken, and the core takes its rising edge as it does for the
  counters' clear requests, so the clear acts in exactly one core cycle. The
  change takes two ``core_clk`` flops (the edge register and the sticky bit)
  and eleven gates in release 1.0, since it reused three of A0's decodes of
  the write word. On release 1.1's A0, whose synthesis built those decodes in
  other forms, it takes fourteen: two decode terms made from spares and a
  spare buffer on a long tap (*Revision B0 ECOs*, "Release 1.1").

A0 makes room for them:

- The gather loop closes in A0 with at least 150 ps of setup slack at the slow
  corner, so that B0's change still fits. The routed A0 slice has +209.1 ps
  and B0 +192.6 ps after its ECO, both in the flow's extraction (*Revision B0
  ECOs*).
- The slice's spare flops clock on its root-gated clock below no group gate,
  so the new registers never miss a cycle while a group gate is closed. The
  dense group in the gather channel gives the four ``waited_once`` flops and
  the 15 gates up to the next state of ``write_free``. ``write_free``, its
  copy and the two gates that combine it with the ready flag come from the
  group nearest the flag's inverter, because a wire from the gather channel
  to that inverter and back cost 100 ps on the path from ``c_ready`` to
  ``vtx_ready`` (*Revision B0 ECOs*).
- The top counts clamped records next to the registers, so the sticky bit takes
  its set from the same count and its spare group stands there.
- In A0, M1 holds only cell pins and supply rails, at both levels. All signal
  routing and every spare tie use M2 and above, so B0 can cut and reroute a
  tie without touching M1. The floorplan check holds the routed A0 databases to
  this before A0 is frozen.

The release run of 2.3 signed off both B0 levels, found the 16 base layers
of the slice and the 17 of the top equal to A0's by layer XOR, and proved
both routed netlists equal to the patched RTL, the slice from the end of an
8-cycle reset. Its sign-off counts no cell added, removed, resized or moved,
and 36 nets of the slice and 28 of the top routed again (*Release 2.3*).
The B0 slice signs off with the A0 slice's +46.4 ps of setup (+21.5 against
+27.7 ps in release 1.0), and the B0 top with +95.1 ps, as A0's top.

The 1.2 GHz grade
-----------------

The grade serves the GPU's higher bins. It is revision B0's function (the RTL
of ``rtl/`` with the two RTL patches of ``eco/``) built natively on a full
mask set at 833 ps, and it drops into the GPU floorplan in place of the 943 ps
block: same die, slice places and pins. A0 and B0 at 943 ps stay as released.
Everything else in this plan holds, the units, memories, pipeline, cycle
counts, clock and scan structure, floorplan and spare groups included.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B0
     - 1.2 GHz grade
   * - sign-off configurations
     - ``gcu_slice``, ``gcu_top``, ``gcu_slice_b0``, ``gcu_top_b0``
     - ``gcu_slice_fast``, ``gcu_top_fast`` (modules ``gcu_slice``, ``gcu_top``)
   * - ``core_clk``, ``axi_clk``
     - 943 ps, 1,886 ps
     - 833 ps, 1,666 ps
   * - build folder, constraints
     - ``build/gcu_*``, ``constraints/gcu_*.*.sdc``
     - ``build/fast/gcu_*``, ``constraints/gcu_*_fast.*.sdc``
   * - SRAM power for IR
     - 1.5 mW each
     - 1.7 mW each, scaled with the clock

Scan shift, uncertainty, OCV, the port budgets outside the block and every
other limit are those of A0.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

- Stream inputs: 833 - 470 - 28 = 335 ps for the input buffer, the wire to the
  input registers at the west edge and their setup.
- Records: 833 - 380 - 28 = 425 ps from the output registers' clock to the
  east edge.
- AXI4-Lite: 1,666 - 1,000 - 28 = 638 ps.
- Slice pins. A crossing is one register, the spine wire and the other
  level's register. On release 1.1's top, timed at the slow corner with
  sign-off's extraction, ``vtx_ready`` of the farthest slice crosses the spine
  through a BUFx6f and six SLVT INVx11 in 199 ps, and an SDFHx1 takes 90 to
  123 ps from clock to output, about 300 ps for wire and register. Neither
  depends on the period, so the top keeps the 450 ps it has at 943 ps, which
  leaves it about 150 ps for logic at the far end. The slice keeps 833 - 450 =
  383 ps, 355 ps after the uncertainty. Its inputs enter registers after one
  buffer, and its outputs leave registers about 180 ps after their clock (the
  view's 374 ps from the clock pin less the 195 ps tree), so both fit. Both
  levels' constraints use this split.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

At 943 ps the slice had +46.4 ps at sign-off, so about 64 ps were missing at
833 ps, mostly in the carry chain from the bounds' coarse sum into the Morton
code. The three flavours of a cell share one footprint, and at the slow corner
LVT is about 20% and SLVT about 32% faster than RVT, so the grade closes first
by flavour on the paths that need it, then by size, and last by logic
structure. Repair swaps flavours in its setup moves. No change to the RTL was
needed (*Closure of the 1.2 GHz grade*).

The top's worst pair at 943 ps runs from the dealer into slice 6 (+86.3 ps)
and from slice 6's ``vtx_ready`` back into the dealer's head flags (+88.0 ps).
Timed at 833 ps the same layout gives -23.7 and -22.0 ps. A later or earlier
slice clock moves slack from one to the other, so the pair sums to -45.7 ps
whatever the clock does, and repeater flavour and size, the layers over the
spine and the registers' places must gain at least 46 ps over the pair.

At 943 ps the dealer-to-slice net met timing after slew repair alone: a chain
of four lone buffers (BUFx2 to BUFx4, two of them LVT) took 542 ps from the
register's output to the slice pin. Setup repair at 833 ps rebuilds such nets
as chains of SLVT inverters (INVx2 to INVx4). The trial route of the top at
833 ps, timed with sign-off's extraction, gives:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1 at 833 ps
     - trial route at 833 ps
   * - dealer into slice 6
     - -23.7 ps (spine 542 ps)
     - +73.3 ps (spine 428 ps)
   * - slice 6 ``vtx_ready`` into the dealer
     - -22.0 ps (498 ps behind the pin)
     - +62.2 ps (445 ps behind the pin)
   * - pair
     - -45.7 ps
     - +135.5 ps

The pair gained 181 ps: 167 ps on the spine and in the dealer's logic (114
and 53 ps), 33 ps at the dealer's register, whose output now drives one
buffer, and 21 ps in the grade slice's ``vtx_ready``, less 44 ps in the grade
slice's input setup as its view states it. The layers over the spine were
left as they are (M2 to M7), since the pair met without them.

Gather loop
~~~~~~~~~~~

The loop's path group of A0 ends at the bank pins and the three pending-mask
registers. B0's terms sit outside it, because the ECO built them from spares.
Built natively, they add a path from the pending mask through the write-lost
state to ``write_free`` and back through the ready term. In the grade the
group therefore ends at every register of ``u_gather`` as well as the bank
pins: 36 bank pins, the D pins of 122 registers and the enable of the loop's
clock gate, 159 endpoints, which the flow counts at each stage and stops on
any other count (160 in synthesis, where the clock gate's wrapper counts too).

The loop keeps 40 ps in synthesis and in repair, for the grade's own later
metal changes. The routed slice has +83.8 ps in the group at the slow corner
in the flow's extraction, with ``check_held[3]`` at its worst. ``write_free``
reaches the bank addresses with +170.4 ps. The margin left in the loop is
about 80 ps, room for two spare gates and their wires.

SRAM reads, clock trees and flavours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The worst SRAM read, from the pending SRAM into the pending mask, has
  +101.6 ps in the routed slice.
- The trees are built by the clock stage on the grade slice's own views,
  without the tree stage and lowered views of A0 (section "Clock trees").
  Their insertion delay does not depend on the period, and their power rises
  with the clock (about 13%).
- SLVT goes where repair needs it, within the limit of 35% of cells at each
  level. In the grade's first routed pass it is 9.5% of the slice, 10.7% of
  the top's own cells and 9.8% of the block; in the released grade 9.52%,
  8.82% and 9.35% (*Release 2.0*).

Power, IR drop and area
~~~~~~~~~~~~~~~~~~~~~~~

Power rises with the clock, about 13%, and the SRAMs are counted at 1.7 mW.
The static drop rises with it (about 0.52% and 1.49% against the limits of 1%
and 2%), and the idle ratio changes little.

The slice core is 13,120 um\ :sup:`2`, and 52% of it is 6,822 um\ :sup:`2`,
against about 6,700 um\ :sup:`2` used in release 1.1. Flavour swaps cost no
area. The top's spares were 2.17% of its cell area in 1.1 and fall below 2%
if its cell area grows by 8.5%, so the grade's spare groups are sized from its
own placed cell area, as in A0, and ``make report-area-fast`` reports each
level's growth against these budgets.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The grade is built under ``build/fast`` by the stage scripts of A0, with the
settings of ``flow/fast.mk``. Its floorplans take the die, the core, the slice
places and every pin shape from outline records of release 1.1
(``flow/outline``, written by ``scripts/outline_record.py``), and ``make
check-outline-fast`` compares the placed grade with them. The locked limits
bound die area from both sides, since the sign-off command has no figure for
the die's sides. Its own constraints, views, hand-off set and sign-off
configurations follow A0's. ``make signoff`` builds A0, B0 and the grade.

The compact derivative
----------------------

The derivative serves the GPU's mainstream part. It is revision B0's function
(the RTL of ``rtl/`` with the RTL patches of ``eco/``) built natively on a full
mask set at 943 ps, with the clocks, interfaces and budgets of A0 in a smaller
outline. A0, B0 and the grade stay as released. The units, memories,
pipeline, cycle counts, clock and scan structure, the floorplan's order and
the spare groups are those of this plan.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B0
     - compact derivative
   * - sign-off configurations
     - ``gcu_slice``, ``gcu_top``, ``gcu_slice_b0``, ``gcu_top_b0``
     - ``gcu_slice_compact``, ``gcu_top_compact`` (modules ``gcu_slice``,
       ``gcu_top``)
   * - slice die, core
     - 168.48 x 84.24 um, 164.16 x 79.92 um
     - 146.88 x 73.44 um (10,787 um\ :sup:`2`), 142.56 x 69.12 um
   * - slice utilization
     - 52%
     - 68%
   * - top die
     - 723.65 x 220.86 um (159,826 um\ :sup:`2`)
     - 637.25 x 201.96 um (128,700 um\ :sup:`2`)
   * - build folder, constraints
     - ``build/gcu_*``, ``constraints/gcu_*.*.sdc``
     - ``build/compact/gcu_*``, ``constraints/gcu_*_compact.*.sdc``

Clocks, uncertainty, OCV, the port budgets, the 450 ps that the top keeps for
a slice crossing and every other limit are those of A0. The locked limits
bound the die area at 11,300 and 132,000 um\ :sup:`2`.

Slice outline
~~~~~~~~~~~~~

The floorplan sizes the core from the netlist's cell area with scan, 10% for
the tree, repair and spares, and the macros, and grows the core's height in
2.16 um steps from the die's origin, so that the banks end flush with its top
edge. The die is twice as wide as high, with a 2.16 um margin round the core.
The compact netlist has 2,754 um\ :sup:`2` of cells, 393 um\ :sup:`2` more for
scan and 3,001 um\ :sup:`2` of macros, 9,522 um\ :sup:`2` of core at 68%,
which rounds up to a core 69.12 um high and a die of 146.88 x 73.44 um. At
65% the same netlist rounds up one step further, to 151.2 x 75.6 um
(11,431 um\ :sup:`2`), over the limit.

The macro row is the released one: the pending SRAM (33.25 um) with its pins
east, a 18.36 um channel of rows, the two bank columns (16.72 um each) with a
25 um gather channel between them, and rows east of the banks. With A0's
17.28 um of rows west of the pending SRAM the row needs 143.53 um and leaves
13.07 um east of the banks, under the 14.04 um that a tapped row needs. The
west rows therefore narrow to 16.2 um, the least that keeps a tapped row and
its halo, which leaves 14.11 um east of the banks' halo. The rows under the
pending SRAM are 19.44 um high.

Pins and layers
~~~~~~~~~~~~~~~

Every one of the 604 signal pins stays on M5 along the bottom edge, in the
released order. M5's pitch is 0.048 um, so the densest group (428 vertex,
configuration and index pins over 44% of the die's width, about 65 um) gets
0.152 um a pin, and the pins snap to tracks at 0.144 um or more, three tracks
a pin. Signals route on M2 to M6 and the supply pins are the M6 straps, as in
A0.

Top outline and spine
~~~~~~~~~~~~~~~~~~~~~

The top is derived from the compact slice's abstract, with the floorplan
script of A0: four columns on a 0.432 um grid (156.816 um), channels of 9.94
um and edge channels under 10 um, 637.25 um wide. The spine's height is
estimated again by ``flow/gcu_top/spine_estimate.py`` from the compact slice's
abstract and the top's own netlist. Narrower columns put each column's record
queues under less spine, so the busiest bin (at 434 um) needs 935 long and 703
local tracks, against 635 local tracks in release 1.1, and the estimate gives
54.54 um against 51.84 um. The die is then 201.96 um high, 128,700
um\ :sup:`2`, which leaves room for a spine of about 59 um under the limit.

Spare cells, IR drop and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Spare groups follow A0's rule on the smaller core: a grid of at most 30 um,
  finer where 2.4% of the placed cell area needs more groups, with the dense
  group in the gather channel. The compact slice gets 46 groups, every point
  within 20.6 um of one, and the top its 120 groups in the spine and the
  channels.
- Power density rises by about a third at the same power. The static drop was
  estimated at about 0.61% in the slice and 1.6% at the top, against 1% and
  2%, with 1.5 mW an SRAM.
- The farthest slice pin is about 60 um nearer the spine's ends than in A0, so
  the 450 ps that the top keeps for a crossing stays, and the slice keeps
  493 ps.

Port skew
~~~~~~~~~

At 833 ps the tree stage read the vertex input registers' lead over the mean
register 20 ps short of the routed figure. Placement estimates price the west
clock trunk, which feeds the vertex input gates, above its routed wire and
the east trunk under the record logic below it (16.5 ps), and the stage took
the mean over the port registers where sign-off takes every register of the
clock (3.7 ps). The compact top reads the lead on a trial global route priced
by the extraction rules, against every register of ``core_clk``, and puts
delay buffers ahead of the vertex input gates only above 40 ps, against the
limit of 47.15 ps. A0's top takes the same setting. The grade's keeps its
bound of 12 ps read with placement estimates, so that its tree rebuilds as
released.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The derivative is built under ``build/compact`` by the stage scripts of A0,
with the settings of ``flow/compact.mk``, each named and explained there. Its
own constraints, views, hand-off set (``build/handoff/COMPACT``) and sign-off
configurations follow A0's. ``make check-floorplan-compact`` holds both levels
to their outline (die area, utilization, the rows east of the banks, pins on
M5 three tracks apart, channels and pin edges). ``make signoff`` builds A0, B0,
the grade and the derivative, and runs the three chains after B0's patched RTL
side by side.

Size estimate
-------------

The statement of work puts the block at about 194,000 cells as placed, from
22,000 cells a slice and 18,000 for the top's own logic, and ``SLICES`` is set
within 6 to 8 to come nearest to it.

.. list-table::
   :header-rows: 1

   * - level
     - plan estimate
     - synthesis
     - placed estimate
   * - ``gcu_slice``
     - 22,000 cells, 5 macros
     - 16,496 cells, 5,386 registers
     - 20,900 to 23,700 cells
   * - ``gcu_top`` own logic
     - 18,000 cells
     - 37,891 cells, 20,460 registers
     - 
   * - whole block, eight slices
     - 194,000 cells, 40 macros
     - 
     - 225,700 to 245,000 cells
   * - whole block, seven slices
     - 
     - 
     - 199,500 to 216,800 cells

The top's own logic comes out at twice its estimate, because the 96 record
queue entries of 160 bits (15,360 flops and their read selects) were left out of
it. Counted as placed, which is how the 194,000 cells are stated, the first
placements hold 18,812 cells a slice and 52,050 of the top's own, 202,546 for
the block with eight slices (+4.4%) against about 180,000 with seven (-7.4%).
We therefore keep ``SLICES = 8``, which also gives the 40 macros and the four
records a cycle that the specification asks for. The placed estimates of *Trial
synthesis and the slice count* add the clock tree and the scan and SRAM hold
buffers of later stages, and by them eight slices may end 16% to 26% over
194,000. Counted the same way on the A0 layouts of the closure, which release
1.0 rebuilt, the block holds 199,221 cells as placed (+2.7%) and 238,701
routed (+23%), eight slices included (*Hold cells of the top*, section "Block
count").

Status
------

The derivations here use the first synthesis, the first placements, the kit's
LEF and the bench runs quoted. Where the routed layouts give other figures,
those of release 1.1 (commit 927791c) are quoted beside them with
their run record. That release was signed off at both levels of A0 and B0 in
one clean run (*Release 1.1*), as release 1.0 (commit 0284344) was before
it. Release 2.0 (commit a5b238d) adds the 1.2 GHz grade, signed off at both
of its levels in one clean run together with A0 and B0, which rebuilt to
release 1.1's figures (*Release 2.0*); the grade's figures in the section
"The 1.2 GHz grade" come from its record runs, which that run repeated. Release 2.1 (commit c9ae619) adds
the compact derivative (section "The compact derivative"), signed off at both
of its levels with the release bars together with A0, B0 and the grade, which
rebuilt to their figures, in a run that finished B0's own checks in a second
make call (*Release 2.1*); the derivative's figures there come from its
record runs, which that run repeated. Release 2.2 (commit fecdbea) mends the
core reset's path into the AXI side in every configuration and lays the four
tops out again; all eight configurations were signed off with the release bars
in one clean run, the slices at their earlier figures (*Release 2.2*). Release
2.3 (commit e1e098a) lays out A0's and the derivative's tops again, A0's with
its trees built on slice views lowered by the 20 ps lead of section "Clock
trees" and the derivative's with cells held off the spine's pin edges, and
builds B0 again on A0's new databases; all eight configurations were signed
off with the release bars in one clean run, and the grade's top rebuilt
byte-identical to release 2.2's (*Release 2.3*). The gather rate of 1.64 cycles was computed over all
index triples, and the spine height comes from the estimate script. Timing
and power figures rest on the macros' typical-only views and are estimates.
