First placement of the top
==========================

This run took the synthesized top (37,704 cells, the slices as black boxes)
through floorplan and placement with ``make place-top``. The slices are
placed from the abstract that the slice's flow wrote from its placed
database, and timed by its slow and fast views, which rest on an ideal clock
and placement parasitics. Timing is also before the clock tree, so every
figure here is an estimate.

.. image:: gcu_top_place.png

The picture was drawn again in release 2.1 by ``scripts/layout_picture.py``
(``make pictures-a0``) from A0's placed database of the current build,
which rebuilds release 1.1's layout; it is not the picture of this run.

The picture shows the slices, the spine and the cells by kind, with the
spare groups boxed in red. Each column's record queues (the flops) sit under
the east half of its slices, next to their record pins.

Spine height
------------

The bounding-box wire-density estimate (``spine_estimate.py``, after the
study of routability estimation and clustering in placement, section 3)
counts the spine's long wires over 2 um bins and adds the local wiring of
the top's own cells. Its peak is where the stream buses, three record lanes
and the configuration bus all pass, under the east half of column 2.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - long wires at the peak bin (494 um)
     - 935 tracks
   * - local wiring there (the column's queues)
     - 620 tracks
   * - horizontal capacity for the router
     - 43.3 tracks per um of height (M2, M4, M6, a quarter held back)
   * - height at 70% of that capacity
     - 51.28 um, rounded up to 51.30 um (190 rows)
   * - height for the cells at 50% utilization
     - 27.09 um

We checked the estimate against the global router on this placement, in a
session of our own that is not part of the flow. The router's guides on M2,
M4 and M6 in the spine peak at 1,269 tracks (57% of the capacity) in the
bin at 506 um, against the estimate's 1,555 tracks (70%) at 494 um. The
router ended with 107 gcell edges one or two tracks over its reduced
capacity and none over the full one, the tightest area being 99% of what
detailed routing can fill. The estimate is about a fifth high at its peak,
which we keep as margin for the clock tree and hold buffers, so the height
stands.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - slices
     - 168.48 x 84.24 um, channels of 9.94 um between columns and at the
       west edge, 9.99 um at the east edge
   * - die
     - 723.65 x 220.32 um, spine 51.30 um
   * - top cells after placement
     - 52,050 cells, 10,578 um2, 78.3% utilization (cells, taps and slices
       over the core)
   * - setup WNS and TNS at the slow corner
     - +47.7 ps, 0 ps
   * - setup WNS at the fast corner
     - +207.4 ps
   * - hold WNS at the fast corner
     - -10.9 ps (before the clock tree)
   * - SLVT share
     - 5.0% of the cells
   * - scan chains
     - 16 core chains of 1,277 or 1,278 top flops ahead of the slices' own,
       and the AXI chain of 216 flops. The 4 synchronizer flops stay out.
   * - spares
     - 99 groups, 100 sets of 1.94 um2 (2.0% of the top's cell area), the
       farthest point of the spine and channels 19.3 um from a group
   * - run time
     - 41 s for ``make place-top pictures-top``, 1.3 GB at most, four
       threads

Worst setup paths at the slow corner, by kind:

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack (ps)
     - start and end
   * - dealer to slices
     - 84.4
     - ``u_dealer.spine_vtx_data[83]`` to slice 6
   * - slices to merge nodes
     - 203.2
     - slice 7 to the column 3 queue count
   * - lanes to output
     - 147.3
     - the column 3 lane 1 valid to ``u_output.head_data_q[251]``
   * - stream inputs (the worst of all)
     - 47.7
     - ``vtx_last`` to ``u_vtx_input.overlong_q``
   * - stream readies
     - 66.7
     - the core reset synchronizer to ``idx_ready``
   * - record ready
     - 116.4
     - ``rec_ready`` to ``u_output.sent_clamped[2]``
   * - record outputs
     - 85.6
     - the core reset synchronizer to ``rec_valid``
   * - AXI inputs and outputs
     - 601.6 and 631.9
     - ``axi_awvalid`` in, ``axi_rvalid`` out

The event counters beside the registers come next (+54.7 ps for the top
bit of ``OVERLONG``). Each takes its events from the far end of the spine,
here ``u_idx_input.overlong_q`` at the west edge, and adds them in the same
cycle, with about 100 ps of wire and 600 ps of carry chain. ``rec_valid``
and both stream readies are gated by the core reset synchronizer in the
middle of the spine, so each crosses half the die in the cycle. Placement varies by a few ps from run to
run (two runs of an earlier input gave +32.0 and +34.4 ps).

What failed on the way
----------------------

- With the core as large as the die, the rails along the north and south
  edges lay half outside it and the grid builder dropped their vias. The
  core, and the slices with it, now stop one row (0.27 um) short of those
  edges.
- Our first placements ran on a stand-in abstract of the slice (156 x 78 um,
  pins at a guessed spacing, setup 60 to 105 ps) and a trial synthesis of the
  same RTL. With slew repair alone the far ports missed by 60.5 ps (TNS
  -124.1 ps), because repair strung single BUFx2 cells along a scan output
  net of about 330 um, which reached the pin with 298 ps of slew. A setup repair after slew repair brought WNS to +19.4 ps
  in 4 s, and it stays in the flow. Repair with a 100 um wire limit instead
  made WNS -144.9 ps, and was dropped.
- The spare coverage check was seen to fail on the placement before this
  one (slices of 164.16 x 82.08 um) with the two groups at (132.4, 121.2) um
  removed, which left a spine point 31.3 um from the nearest group.

Not checked yet
---------------

The clock tree, hold repair, routing and DRC come next. Static drop at the
top was not estimated, because the slices' views carry no power. The early
sign-off check passed its lock, placement (taps), exceptions, constrained
and sdc items on this DEF, as ``SIGNOFF PARTIAL``.
