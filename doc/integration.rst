Aster-GCU integration notes
===========================

The geometry capture unit is handed off as one hard block, ``gcu_top``, which
holds eight copies of the hardened ``gcu_slice`` around a spine. The die is
723.654 x 220.86 um in ASAP7. The block routes signals on M2 to M7, its supply
pins are M7 straps over the whole die, and its abstract blocks M1 to M7 over
that area, so the chip routes across it on M8 and M9. Streams enter on the west
edge, records leave on the east edge, and AXI4-Lite, clocks, resets and scan
enter on the south edge through the middle channel. What is seen at the ports
and registers is specified in *Aster-GCU interface*. These notes collect what
the chip needs around it.

Release 2.3 is commit e1e098a. It ships revisions A0 and B0 at 943 ps, the
1.2 GHz grade and the compact derivative. The last two sections give what the
grade and the derivative change at the boundary, and everything before them
describes A0 and B0. The RTL is that of release 2.2, which mended the core
reset's path into the AXI side (*Aster-GCU interface*, section "Resets"). The
slices are those of release 1.1 in A0 and B0, of release 2.0 in the grade and
of release 2.1 in the derivative. Release 2.3 lays out A0's top again with the
clock trees of *Aster-GCU design plan*, section "Clock trees", builds B0 again
by its ECO stages on A0's new databases, and lays out the derivative's top
again. The grade's flow is unchanged, and the release run rebuilt its top to
a final DEF identical to release 2.2's.

One ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of the release
commit rebuilt every level to GDS, built B0 by its ECO stages on A0's final
databases, and gave SIGNOFF PASS with the release bars at all eight sign-off
configurations: ``gcu_slice`` and ``gcu_top`` and their ``_b0``, ``_fast``
and ``_compact`` forms. The same run compared A0 and B0 by layer XOR, proved
both B0 netlists equal to the patched RTL and wrote the hand-off sets of A0,
B0, the grade and the derivative (*Release 2.3*). Nothing is open in the
sign-off's pending list.

What changed at the boundary since release 2.2:

- The top's clock latency is shorter in A0 and B0 and longer in the
  derivative, so the arcs of their timing views change and the chip's tree
  needs another lead on ``clk`` and ``axi_clk`` (sections "Clocks" and "The
  compact derivative").
- The ports, their budgets, the pins and the abstracts' outlines and
  blockages are unchanged. A comparison of each abstract's size and ``PIN`` and
  ``OBS`` blocks with release 2.2's, made by hand on the views of the release
  run, found them equal in all four sets.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/REVISION/LEVEL/``. A0 is taken from the routed databases under
``build/gcu_LEVEL/``, and B0 from those that its ECO stages write under
``build/b0/gcu_LEVEL/``. Every view is written again from the routed database
of its revision, so that a set never mixes two databases.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``LEVEL.gds``
     - copy of the merged GDS of the routed level; the top's holds the
       slice's GDS as a cell, and the SRAMs are empty cells
   * - abstract
     - ``LEVEL.lef``
     - written from the routed database; pins, supply straps and a blockage
       over every layer that the level uses
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - written from the routed database with its parasitics, one corner a
       session, in functional mode; the top reads the slice's view of the same
       corner
   * - netlist
     - ``LEVEL.v``
     - routed Verilog; the top's netlist instantiates ``gcu_slice`` eight
       times, and that module is in the slice's netlist
   * - parasitics
     - ``LEVEL_rc0.spef``
     - the layout flow's extraction of the routed level
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints of each mode

The corners are the kit's SS (slow), TT (typical) and FF (fast) Liberty. The
timing views are written from the functional constraints without
``set_driving_cell``, because the driving cell would otherwise be counted into
every arc. Each comes from a session with only its own corner loaded, since a
view written with several corners takes the slow clock-to-output.

The kit's extraction rules define one RC model (model 0), and no minimum or
maximum RC set. We therefore hand off one SPEF a level, named ``rc0`` after
that model, and it serves the slow, typical and fast corners alike. The
sign-off command also extracts once with the same rules and times the slow
and fast corners on that single extraction.

The constraints source the sign-off command's SDC procedures for port delays
(``at_mean_arrival``), which refer each port budget to the register nearest
the mean clock arrival once the clock tree is built. A tool that reads them
needs those procedures, or the reference pin written out.

Ports and budgets
-----------------

Budgets are the delay outside the block, counted from the mean clock arrival
at the block's own registers and not from the clock pin. Every minimum delay
is 0. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and
outputs with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside the block (func)
   * - vertex stream
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data[255:0]``, ``vtx_keep[1:0]``,
       ``vtx_last``
     - ``core_clk``
     - 470 ps, both directions
   * - index stream
     - ``idx_valid``, ``idx_ready``, ``idx_data[127:0]``, ``idx_keep[3:0]``,
       ``idx_last``
     - ``core_clk``
     - 470 ps, both directions
   * - record stream
     - ``rec_valid``, ``rec_ready``, ``rec_data[639:0]``, ``rec_keep[3:0]``
     - ``core_clk``
     - 380 ps, both directions
   * - AXI4-Lite slave
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - ``axi_clk``
     - 1,000 ps
   * - scan, core chains
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 250 ps (3,000 ps in shift mode)
   * - scan, AXI chain
     - ``scan_in[16]``, ``scan_out[16]``
     - ``axi_clk``
     - 1,000 ps (3,000 ps in shift mode)
   * - scan enable
     - ``scan_en``
     - 
     - held by case analysis in each mode
   * - resets
     - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous; inside the block at most 943 ps from the pin to the
       synchronizers

A core scan port also carries a slice's chain, whose own budget is 450 ps
outside the slice, so only 250 ps are left outside the block.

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
     - streams, slices, the core half of the registers, scan chains 0 to 15
   * - ``axi_clk``
     - ``axi_clk``
     - 1,886 ps
     - AXI4-Lite slave, shadow registers, ``ENABLE`` and ``CTRL.RUN``, scan
       chain 16
   * - shift
     - ``clk`` and ``axi_clk``
     - 10 ns
     - scan shift, both pins in phase

``axi_clk`` is ``clk`` divided by two outside the block. Its rising edges must
fall on every other rising edge of ``clk`` at the pins, and the block times the
two as synchronous clocks with one core period for every path between them,
so no synchronizer sits between the domains. The block budgets no skew between
the two pins. The chip must bring their edges to the pins aligned within the
hold uncertainty of 8 ps. Setup uncertainty is 28 ps in every mode.

Because the budgets count from the registers' mean clock arrival, the chip's
tree must reach ``clk`` and ``axi_clk`` ahead of its own registers on these
interfaces by about the top's clock latency. In A0 and B0 the sign-off's
mean clock arrival at the top's ``core_clk`` registers is 360.1 ps at the slow
corner, 287.9 ps at the typical and 250.5 ps at the fast one, and at its
``axi_clk`` registers 355.5 ps at the slow corner (*Release 2.3*). The
chip's tree must therefore lead the block's pins by about 360 ps at the slow
corner. The clock latency report, which adds the late derate, gives 376.4 ps
at the top's core registers. The timing views carry the latency in their
arcs, and the table under "What was run" gives their insertion delay.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through two-flop synchronizers, so the chip may release them at any
time. Each must stay low for its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - drops every meshlet, triangle and record in the block and resets the
       core half of the registers; ``vtx_ready``, ``idx_ready`` and
       ``rec_valid`` stay low until every slice reports that it has left
       reset; from the first ``axi_clk`` edge after ``rst_n`` falls, no new
       response to an AXI access to a core-domain register is given until
       the core reset has been released, and accesses taken after ``rst_n``
       fell stall until the top has left reset
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - drops outstanding AXI transfers and resets ``ENABLE``, ``CTRL.RUN`` and
       the shadows; the streams and counters are not affected

The minimum lengths hold for each reset alone and for both together. While a
reset is low the ports behind it accept no transfer. *Aster-GCU interface*,
section "Resets", gives the full effect of each.

Scan
----

The block has 17 chains of scan flops (``SDFH``), stitched by the layout flow:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
     - length (release 2.3)
   * - 0 to 15
     - ``clk``
     - slice ``c / 2`` chains ``2 (c mod 2)`` and ``2 (c mod 2) + 1``, then the
       top's own ``clk`` flops
     - 4,024 to 4,026 flops
   * - 16
     - ``axi_clk``
     - the AXI slave and its shadows
     - 222 flops

``scan_en`` selects the scan input of every scan flop and is also the test
enable of every clock gate, so every gate is open while it is high. In the
``shift`` mode it is held at 1 and both clocks run at 10 ns. A full load of
4,026 flops takes about 40 us. The kit's scan flop has only an inverted
output, so a chain inverts its data when its length is odd, and the pattern
tool must take each chain's length and inversion from the netlist. The reset
synchronizers keep their asynchronous flops and are on no chain. Both resets
must be held high during shift, as in our shift simulation.

The shift simulation of the whole top (*Aster-GCU own checks*, "Scan shift")
runs on the routed netlists, with the top's chains as stitched again after the
clock tree. In the release run of 2.3 it passed for A0 and B0 and found the
lengths in the table at both revisions, since B0's new flops are spare flops
that were already on the chains (*Release 2.3*).

Capture is timed only as the functional mode, with ``scan_en`` low. The block
has no ATPG patterns.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner.
The top's supply pins are M7 straps running the height of the die, ``VDD`` and
``VSS`` alternating at a pitch of 10.8 um. The slices' supply pins are M6
straps at 5.4 um, which the top joins from M7.

The static drop of 3% on each rail is split between the levels, because
their drops add: 1% inside the slice and 2% in the top, with every SRAM counted
at 1.5 mW. The sign-off feeds each level along its supply pins on their top
layer. The top's figure therefore assumes that the chip's grid drops onto every
M7 strap along its length, and the chip's own drop above the M7 pins comes on
top of the block's 3%.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - static drop, A0 and B0
   * - ``gcu_slice``
     - 1% (6.3 mV)
     - 0.46%
   * - ``gcu_top``
     - 2% (12.6 mV)
     - 1.32%
   * - block, from the top's pins to a slice's cells
     - 3%
     - 1.78%, the sum of the two

The drops are those of the sign-off of all four configurations of A0 and B0
in the release run of 2.3 (*Release 2.3*). Power on the sustained workload
there is 236.8 mW for the whole A0 block and 236.7 mW for B0, eight slices
included.

SRAM views
----------

Each slice holds four ``fakeram7_128x64`` window banks and one
``fakeram7_64x256`` pending queue, 40 macros in the block. The kit gives them
an abstract and a typical Liberty view only, with no layout and an empty
stub as model. The
GDS therefore holds them as empty cells of the abstract's size, and the chip
must merge a real layout of the same outline and pins before tape-out.

At every corner the typical view stands in, with a derate of 10% (0.90 early,
1.10 late) on the macros' cell delays. The following rest on those views and
are estimates:

- the slack of every path into and out of the SRAMs, among them the gather
  loop
- the slices' timing views, and through them the top's own timing, its
  timing views and the flat timing across both levels
- the hold repair at the SRAM pins

Their power in the sign-off's figures is that of the typical view with 1.5 mW
added to each macro. The kit has no LVS deck in the sign-off command. Its LVS
check traced the GDS's metal and vias to the cells' pins, and no device was
extracted.

Revisions A0 and B0
-------------------

Both revisions ship. B0 is a metal-only respin, built by the ECO stages of
both levels on A0's final databases (*Revision B0 ECOs*). Its register-level
rules are in *Aster-GCU interface*, section "Revision B0".

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - gather arbitration in every slice
     - a gather takes every bank it asks for, and a queued vertex write waits
     - a queued vertex write that has lost its bank in each of the last two
       cycles forces one cycle in which the gather's triangle reads as not
       ready. The triangle asks for no bank in that cycle, so every valid
       queue head writes to its bank, and it goes on in the next cycle where
       it stood
   * - clamped status
     - the ``CLAMPED`` counter only
     - also ``STATUS.CLAMPED_SEEN`` (bit 3), set by any record that leaves
       clamped and cleared by writing 1
   * - sustained rate and worst latency in the bench
     - 4.0000 records a cycle, 20 cycles
     - 4.0000 records a cycle, 20 cycles
   * - base layers through M1
     - 
     - equal to A0 by layer XOR, 16 base layers of the slice and 17 of the
       top
   * - cells and clock tree
     - 
     - no cell added, removed, resized or moved, and the tree frozen. The
       slice takes 6 spare flops and 17 spare gates and routes 36 nets again,
       the top 2 flops, 11 gates and one spare buffer for a distant tap, and
       routes 28 nets again. The flops stay on their clock leaves and scan
       chains
   * - equivalence with the patched RTL
     - 
     - proved for the routed netlists of both levels, the slice from the end
       of an 8-cycle reset
   * - views
     - set A0
     - set B0, with A0's outline

The figures are those of the release run of 2.3 (*Release 2.3*).

The sticky bit is ``STATUS`` bit 3. A write to ``STATUS`` with
``axi_wstrb[0]`` high and data bit 3 at 1 clears it, and other bits of the
write are ignored. *Aster-GCU interface*, section "Clamped status bit", gives
its timing edge by edge. ``ID`` reads the same in both revisions.

B0's driver
~~~~~~~~~~~

- The bit is set by every record that leaves the block with its clamped bit,
  the same events that ``CLAMPED`` counts, and it is cleared by the core
  reset.
- A write of 1 to the bit clears it once, at the ``clk`` edge after its
  ``axi_bvalid`` rises, even when ``axi_bready`` holds the response back.
  Writing 0 leaves it.
- A set wins over a clear in the same core cycle. A clamped record transferred
  at the edge at which the clearing write's ``axi_bvalid`` rises, or later,
  keeps the bit set. One transferred after the driver's read of ``STATUS`` and
  before that edge is cleared with the rest, and ``CLAMPED`` counts every one.
  The driver must read the bit again after clearing rather than assume it is
  0.
- A0 reads the bit as 0 and ignores the write. A driver that serves both
  revisions can use ``CLAMPED``, which both have, since no register tells
  them apart.

Layer XOR
~~~~~~~~~

``make check-xor-slice`` and ``make check-xor-top`` compare B0's GDS of each
level (``build/b0/gcu_LEVEL/6_final.gds``) with A0's
(``build/gcu_LEVEL/6_final.gds``), and fail with "no B0 GDS" when B0 is not
built.
``checks/layer_xor.py`` reads the kit's KLayout layer properties and compares
every layer that is not a metal or via above M1. It takes the whole hierarchy
under the named top cell, every datatype of those layers and every polygon,
box and path, in KLayout's deep mode.

- Compared, and required in at least one of the two files: well 1, fin 2,
  Gate 7, GCut 10, Active 11, Nselect 12, Pselect 13, LIG 16, LISD 17, V0 18,
  M1 19 and SDT 88.
- Compared where either file has them: P_SUB 3, Dummy 8, SLVT 97, LVT 98,
  SRAMDRC 99, BOUNDARY 100, TEXT 101, SRAMVT 110 and the die area 235. The
  cell boundary and die area are no masks, but a change there means a moved
  cell or outline. Pin shapes on a base layer (M1 19/251 at the top) are
  compared too.
- Left out: V1 21, M2 20 and every metal and via above, which B0 may change,
  and text objects on every layer. The texts are no mask data, and on the base
  layers they are the kit cells' pin and well labels, which move only with a
  cell.

A layer that is in neither file, a layer that the layer map does not name, a
missing file and a top cell of another name fail, and so does any difference,
with its count and the first five places. ``make check-xor-cases`` shows each
of these on A0's slice.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - A0 slice against itself
     - pass, 16 layers equal, 15 s
   * - A0 slice with its lowest M1 rail moved 36 nm north
     - fails on M1 19/0 only, 519 difference polygons
   * - A0 slice without its well shapes, against itself
     - fails on well 1, in neither file
   * - a missing file, and the slice named as ``gcu_top``
     - fail on reading
   * - A0 slice with one box on layer 234, which the map does not name
     - fails on 234/0
   * - A0 top against itself
     - pass, 17 layers equal, 96 s, 1.7 GB
   * - A0 top with one M1 shape moved inside the slice cell
     - fails on M1 19/0 only, 4,152 polygons, 112 s
   * - A0 top with one ``NAND2x1`` moved 36 nm east
     - fails on 13 base layers, 196 s
   * - A0 top with one M2 wire moved
     - pass, 105 s

The last four ran the script by hand on copies of the routed A0 top, and the
rest ran through ``make check-xor-cases``. All ran before release 1.0 on a
frozen copy of routed A0 databases, on four threads, which deep mode used as
about one core. In the release run of 2.3 ``make check-xor-slice
check-xor-top`` compared B0 with A0 and found the 16 base layers of the slice
and the 17 of the top equal (*Release 2.3*).

What was run
------------

``make handoff`` ran in the release run of 2.3 and wrote sets A0 and B0 of
both levels from the databases that the same run signed off (*Release 2.3*).
The table gives each database's sign-off figures in that run, and the
insertion delay that each view states for ``clk`` (``max_clock_tree_path``,
over its table of input slews).

.. list-table::
   :header-rows: 1

   * - set and level
     - setup slack, slow
     - hold slack, fast
     - port skew, slow
     - ``clk`` insertion delay in the views: slow, typical, fast
   * - A0 ``gcu_slice``
     - +46.4 ps
     - +12.4 ps
     - 13.1 ps
     - 185 to 215, 143 to 165, 121 to 138 ps
   * - A0 ``gcu_top``
     - +95.1 ps
     - +14.1 ps
     - 34.6 ps
     - 368 to 393, 292 to 309, 255 to 267 ps (``axi_clk`` 358 to 379 ps
       slow)
   * - B0 ``gcu_slice``
     - +46.4 ps
     - +12.4 ps
     - 13.1 ps
     - as A0 within 0.1 ps, the tree is frozen
   * - B0 ``gcu_top``
     - +95.1 ps
     - +14.1 ps
     - 34.6 ps
     - as A0 within 0.1 ps, the tree is frozen

The sessions that write the views report their own slack with the flow's
extraction, each with only its corner loaded: the slice's slow view +38.4 ps of
setup, its fast view +9.7 ps of hold, the top's +109.0 and +3.4 ps, in A0 and
B0 alike.

Flat timing across both levels gave +41.0 ps of setup (slow) and +11.8 ps of
hold (fast) in the functional mode, for A0 and B0 alike.

Before the closure of release 1.0, OpenROAD read the LEF and the three
Liberty views of both levels of an earlier A0 set back. Each LEF had the die
size above (168.48 x 84.24 um for the slice), and its signal pins matched
those of the Liberty views in number, 1,187 at the top and 604 at the slice.
No run record repeats that read-back on a released set, and nothing else in
the views has been checked against the layouts.

The 1.2 GHz grade
-----------------

The grade (sign-off configurations ``gcu_slice_fast`` and ``gcu_top_fast``)
is revision B0's function built natively on a full mask set at 833 ps, for
the GPU's higher bins (*Aster-GCU design plan*, section "The 1.2 GHz grade").
Its modules keep the names ``gcu_slice`` and ``gcu_top``, and it drops into
the GPU floorplan in place of the 943 ps block. Its register behaviour, the
B0 rules and the driver notes above are those of B0. This section gives only
what differs at the boundary.

Outline and pins
~~~~~~~~~~~~~~~~

The die (723.654 x 220.86 um), the core, the eight slice places and every
pin shape are those of release 1.1. The floorplans of both levels read them
from outline records written from release 1.1's placed layouts
(``flow/outline``), and ``make check-outline-fast`` compares the placed grade
with the records: die, core, the eight slice places and 4,673 pin shapes of
the top, and the slice's die, core, five SRAM places and pins, all equal. The
abstracts have the same size as A0's, and a comparison of their ``PIN``
blocks, made once by hand on the views that ``make handoff-fast`` wrote from
the record-run databases, found all 1,189 of the top and 606 of the slice
equal to A0's, supply pins included. The blockages and supply straps are
built as in A0.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B0
     - 1.2 GHz grade
   * - ``core_clk`` on ``clk``
     - 943 ps
     - 833 ps
   * - ``axi_clk`` on ``axi_clk``
     - 1,886 ps
     - 1,666 ps, still ``clk`` divided by two with aligned rising edges
   * - shift
     - 10 ns
     - 10 ns
   * - uncertainty, setup and hold
     - 28 and 8 ps
     - 28 and 8 ps
   * - resets, bound inside the block
     - 943 ps from the pin to the synchronizers
     - 833 ps
   * - minimum low time of ``rst_n`` and ``axi_rst_n``
     - 8 ``clk`` and 4 ``axi_clk`` cycles
     - the same cycle counts, so 6.7 and 6.7 ns

Ports and budgets
~~~~~~~~~~~~~~~~~

Every budget outside the block is the same number of picoseconds as in the
table under "Ports and budgets" (470, 380, 1,000, 250 and 1,000 ps, counted
from the mean register arrival), so the chip's side of each interface needs
no change and the block's side has 110 ps less at ``core_clk`` (220 ps at
``axi_clk``). Inside the block the slice pins keep the top 450 ps, and the
slice has 383 ps (*Aster-GCU design plan*, section "Budgets at 833 ps").

Timing views and clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-fast`` writes the grade's set into
``build/handoff/FAST/LEVEL/``, with the same file names as A0's and B0's,
from the grade's routed databases under ``build/fast/gcu_LEVEL/`` and its
constraints ``constraints/gcu_LEVEL_fast.*.sdc``, handed off under the
level's name. A chip that uses the grade must take the grade's views at every
corner: A0's views would time the block at 943 ps and with A0's arcs. The
grade's clock stage builds its trees on the grade slice's own views and puts
two delay buffers ahead of each slice pin, without the lowered views of A0's
tree stage (*Aster-GCU design plan*, section "Clock trees"):

.. list-table::
   :header-rows: 1

   * - level
     - ``clk`` insertion delay in the views: slow, typical, fast
     - A0 and B0, slow
   * - ``gcu_slice``
     - 192 to 222, 147 to 169, 124 to 141 ps
     - 185 to 215 ps
   * - ``gcu_top``
     - 412 to 436, 327 to 344, 283 to 296 ps (``axi_clk`` 373 to 394 ps
       slow)
     - 368 to 393 ps

These are the views that ``make handoff-fast`` wrote in the release run of 2.3
(*Release 2.3*). The sign-off's mean clock arrival at the top's ``core_clk``
registers is 377.5 ps at the slow corner, 300.3 ps at the typical and
259.4 ps at the fast one, so the chip's tree must lead the block's pins by
about 378 ps at the slow corner. The sessions that wrote the views report their
own slack in the flow's extraction: the slice's slow view +22.3 ps of setup and
its fast view +7.9 ps of hold, the top's +15.9 and +10.7 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power rises with the clock. The sign-off's figure on the sustained workload
in the release run of 2.3 is 268.5 mW for the whole grade, eight slices
included, against 236.7 mW for B0 at 943 ps, and the clock trees take
5.51 mW at the top and 1.26 mW in each slice (B0: 4.64 and 1.10 mW). The
SRAMs are counted at 1.7 mW each in the static drop, against 1.5 mW at
943 ps. The drop is 0.52% in the slice and 1.49% in the top, 2.01% from the
top's pins to a slice's cells against the block's 3%, with the same split of
1% and 2% and the same feed along the M7 straps. The chip's grid must
therefore carry about 13% more current into the same straps.

Scan
~~~~

The chains, their clocks, their order and the shift mode are those of A0. The
stitching follows the grade's own placement and B0's registers are native, so
the lengths differ from A0's: chains 0 to 15 hold 4,027 or 4,028 flops (A0:
4,024 to 4,026), the slice's chains 1,373 and 1,374, and chain 16 222 flops.
The shift simulation passed on the grade's routed netlists in the release run
of 2.3 and found these lengths (*Release 2.3*). The pattern tool must take each
chain's length and inversion from the grade's own netlist.

The compact derivative
----------------------

The derivative (sign-off configurations ``gcu_slice_compact`` and
``gcu_top_compact``) is revision B0's function built natively on a full mask
set at 943 ps in a smaller outline, for the GPU's mainstream part (*Aster-GCU
design plan*, section "The compact derivative"). Its modules keep the names
``gcu_slice`` and ``gcu_top``. Its register behaviour, the B0 rules and the
driver notes above are those of B0. This section gives only what differs at
the boundary.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - A0, B0 and the grade
     - compact derivative
   * - ``gcu_top`` die
     - 723.654 x 220.86 um
     - 637.254 x 201.96 um (128,700 um\ :sup:`2`)
   * - ``gcu_slice`` die
     - 168.48 x 84.24 um
     - 146.88 x 73.44 um (10,787 um\ :sup:`2`)
   * - spine between the slice rows
     - 51.84 um
     - 54.54 um
   * - slice columns
     - 178.416 um apart, channels of 9.94 um
     - 156.816 um apart, channels of 9.94 um

The top's pins keep their edges and layers: streams on the west edge,
records on the east edge, AXI4-Lite, clocks, resets and scan on the south
edge, side pins on M4 and M6 and south pins on M3 and M5, supplies on M7.
Their positions are the pin placer's on the smaller die, so a chip floorplan
must take them from the derivative's own LEF. The slice abstract has A0's
606 pins, directions, layers, shape sizes and edges, every signal pin on M5
along the bottom edge in the released order, at positions scaled to the
narrower edge (``make check-pins-compact``).

Clocks, resets and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks (943 and 1,886 ps, shift 10 ns), the uncertainty, the resets and
their minimum low times, and every port budget are those of A0, counted from
the mean register arrival. Inside the block the top keeps 450 ps for a slice
crossing and the slice 493 ps.

Timing views and clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compact`` writes the derivative's set into
``build/handoff/COMPACT/LEVEL/``, with the same file names as A0's, from the
routed databases under ``build/compact/gcu_LEVEL/`` and the constraints
``constraints/gcu_LEVEL_compact.*.sdc``, handed off under the level's name. A
chip that uses the derivative must take its views and its LEF at every
corner. The clock stage builds the trees on the compact slice's own views and
puts one delay buffer ahead of each slice pin (*Aster-GCU design plan*,
section "Clock trees"). The clock latency report on the databases of the
release run of 2.3, at the slow corner with the late derate, gives the
slice's registers 197 to 230 ps (mean 216.9 ps) and the top's core registers
347 to 389 ps (mean 377.5 ps), with the ``axi_clk`` registers at 387.2 ps
(A0: 200.1 and 376.4 ps). The sign-off's mean clock arrival at the top's
``core_clk`` registers is 363.6 ps at the slow corner, 287.6 ps at the
typical and 247.5 ps at the fast one, so the chip's tree must lead the
block's pins by about 364 ps at the slow corner. The clock stage read the
vertex input registers' lead over the mean at 32.6 ps on a trial global
route, under its bound of 40 ps, so no buffer went ahead of their gates. The
sign-off's port skew is 28.6 ps against the limit of 47.15 ps
(*Release 2.3*).

Power and IR drop
~~~~~~~~~~~~~~~~~

The sign-off's power on the sustained workload in the release run of 2.3 is
237.8 mW for the block, eight slices included, about B0's 236.7 mW at the
same clock, and the clock trees take 5.41 mW at the top and 1.11 mW in each
slice. Power density rises with the smaller dies, about a third in the slice.
With 1.5 mW an SRAM the static drop is 0.46% in the slice and 1.52% at the
top, 1.98% from the top's pins to a slice's cells against the block's 3%, fed
over the 59 pin shapes of each supply on M7.

Scan
~~~~

The chains, their clocks, their order and the shift mode are those of A0. The
stitching follows the derivative's own placement: the slice's chains hold 1,373
and 1,374 flops, the top's core chains 4,027 or 4,028 and chain 16 222 flops.
The shift simulation passed on the derivative's routed netlists in the release
run of 2.3 and found these lengths (*Release 2.3*). The pattern tool must take
each chain's length and inversion from the derivative's own netlist.