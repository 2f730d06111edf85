Trial synthesis and the slice count
===================================

We synthesized both levels as soon as the RTL of both compiled, to count
cells and set ``SLICES``. Each level was built alone at the slow corner with
the RVT, LVT and SLVT cells, by ``make synth-slice`` and ``make synth-top``.
The top holds ``gcu_slice`` as a black box. The counts at six and seven
slices come from the same script with the parameter set for the trial only,
since the RTL keeps its default of eight.

Cell counts
-----------

The first synthesis ran at medium effort without margins. The RTL grew as it
was completed, mainly in the slice's vertex write queues, and the current
build runs at high effort with the margins below.

.. list-table::
   :header-rows: 1

   * - level
     - build
     - cells
     - registers
     - SLVT
     - estimated slack
   * - ``gcu_slice``
     - first
     - 14,141
     - 3,611
     - 8.3%
     - +1 ps
   * - ``gcu_slice``
     - current
     - 16,496
     - 5,386
     - 4.8%
     - +3 ps
   * - ``gcu_top`` own, 8 slices
     - first
     - 36,778
     - 20,127
     - 3.0%
     - 0 ps
   * - ``gcu_top`` own, 8 slices
     - current
     - 37,891
     - 20,460
     - 1.4%
     - +6 ps
   * - ``gcu_top`` own, 7 slices
     - current
     - 34,672
     - 18,502
     -
     - +1 ps
   * - ``gcu_top`` own, 6 slices
     - current
     - 31,130
     - 16,061
     -
     - 0 ps

Cells of the slice include its five SRAMs. The top's own cells leave out the
slice instances. Slack is the synthesis tool's estimate of the layout, with
paths built for a 10% late derate where sign-off uses 5%. The SLVT share is
well under the specification's 35% at both levels, so no flavour is barred.

The gather loop is built with 150 ps taken off its ends (the bank pins and
the pending mask), as the specification reserves for revision B0. In the
current slice its worst path reaches the pending mask with 143 ps of the 150
under ideal clocks::

  u_gather.c_meshlet[2]$_DFF_P_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)    94.6
  _18742_/C -> Y (OR3x2_ASAP7_75t_SL), fanout 74                  273.2
  ...
  arrival at u_gather.c_mask[0]$_SDFF_PP0_/D                       742.2
  required (150 ps margin included)                                735.1

Placed size
-----------

The specification's 194,000 cells were composed from 22,000 cells a slice
and 18,000 of the top's own, so we count logic and spare cells as placed and
leave out taps and fill. Each level's estimate adds to a base:

- the clock tree, one buffer to 20 flops
- scan shift hold buffers, 800 for 2,900 flops as the sign-off tool's closing
  notes report for ASAP7
- SRAM hold buffers, between about 70 a macro (those notes' 1,000 buffers for
  14 SRAMs) and five for each driven input (their advice on room to leave),
  that is 357 to 2,450 a slice, since each slice drives 490 SRAM input pins

The base is either the synthesized cells grown by 16% (the middle of the
notes' 8% to 24% for repair and tree) with the spare cells of the first
placements, or the first placements themselves. These hold 18,074 logic and
682 spare cells in the slice, and 51,823 and 2,842 in the top, before the
tree and hold repair. The top at six and seven slices is scaled by its
synthesized cells.

.. list-table::
   :header-rows: 1

   * - base
     - SRAM hold
     - slice
     - block, 8
     - block, 7
     - block, 6
   * - synthesis + 16%
     - low
     - 21,654
     - 225,676
     - 199,506
     - 172,803
   * - synthesis + 16%
     - high
     - 23,747
     - 242,419
     - 214,156
     - 185,360
   * - first placements
     - low
     - 20,868
     - 228,278
     - 202,199
     - 175,598
   * - first placements
     - high
     - 22,961
     - 245,021
     - 216,849
     - 188,155

Eight slices lie 16% to 26% above 194,000 in every case. Seven come nearest
with the low SRAM term (+5,500 and +8,200) and six with the high one (-8,600
and -5,800). The slice's first placement met hold within 2 ps at the fast
corner before its clock tree, which points to the low term, while the top's
first placement (14,600 buffers on a spine not yet tuned) leans high.

These estimates run ahead of the stage the specification names. Its
194,000 cells are counted as placed, so we also counted both levels as the
placement stage left them (``3_place.def``, logic, repair and spare cells,
no taps), with the netlists of ``make place-slice`` and ``make place-top``:

.. list-table::
   :header-rows: 1

   * - level
     - cells as placed
   * - ``gcu_slice``
     - 18,812
   * - ``gcu_top`` own, 8 slices
     - 52,050 (14,600 of them repair buffers on the spine)
   * - block, 8 slices
     - 202,546 (+4.4%)
   * - block, 7 slices
     - about 180,000 (-7.4%), the top scaled by its synthesized cells
   * - block, 6 slices
     - about 158,000 (-19%)

We set ``SLICES = 8``. It is the nearest count as placed, it is the count
that gives the specification's 40 SRAM macros, and it is the only one that
can carry the locked goal of 4.0 triangles a cycle. The estimates above
show the risk: the clock trees and hold repair of the next stage may take
eight slices 16% to 26% over 194,000. We count the block again after the
first routed run and record it here. The top's spine buffers are the first
place to recover cells, since 14,600 of them serve 2,600 spine wires.

Routed count
------------

The first whole sign-off runs give the counts after the clock trees, hold
repair and port buffers (figure ``placed_cells``, logic, tree, repair and
spare cells without taps or fill): 22,939 for the slice and 59,620 for the
top's own cells.

.. list-table::
   :header-rows: 1

   * - slices
     - block as routed
     - against 194,000
   * - 8
     - 243,132
     - +25%
   * - 7
     - about 216,000
     - +11%
   * - 6
     - about 189,000
     - -3%

Routed, six slices would come nearest, as the estimates above foresaw. We
keep eight: six would give 30 SRAMs instead of the specification's 40 and
at most 3.0 records a cycle against the locked 4.0, and most of the growth is
repair that later work can recover (7,774 hold buffers on the top's scan
links, about 6,000 repair buffers on the spine, and the slice's 6,300 cells
of tree, hold and repair). The count is an open point for the architects of
the plan.

Slice port budgets
------------------

Every slice pin meets a top register across at most 600 um of spine. We
timed such a wire at the slow corner in OpenSTA: a DFFHQNx2 driving six
repeated 100 um segments of the M4 and M6 average (16 ohm and 0.18 fF per um)
into a second flop, under the 5% late derate.

.. list-table::
   :header-rows: 1

   * - repeaters
     - RVT
     - LVT
     - SLVT
   * - BUFx4
     - 694 ps
     - 529 ps
     - 446 ps
   * - BUFx8
     - 574 ps
     - 446 ps
     - 376 ps
   * - BUFx12f
     - 466 ps
     - 366 ps
     - 314 ps

The figures run from the far register's clock edge to the near register's D
pin. With LVT repeaters, the top's wire and register take 366 ps, and we add
about 85 ps for clock skew between the two levels and detours. The slice's
configuration therefore gives 450 ps outside the slice on every pin, in both
directions, and the slice keeps the remaining 465 ps for its pin-side logic,
which every input registers first.

What was checked
----------------

- Equivalence of the synthesized slice with its RTL, and of the first placed
  slice (scan stitched) with the same RTL: both exit 0 (``make eq-slice``,
  ``make eq-slice-placed``). The job was seen to fail (exit 1) on a copy of
  the netlist with one AND2 turned into an OR2.
- The early sign-off runs pass at both levels, the slice's on its placed DEF
  and the top's on its synthesized netlist with the slice's slow view.
- Not checked: the top's cell count after its clock tree and hold repair,
  and any count at six or seven slices after placement.
