Closure of the compact derivative
=================================

The compact derivative (``gcu_slice_compact``, ``gcu_top_compact``) is
revision B0's RTL built natively at 943 ps under ``build/compact`` by A0's
stage scripts, with the settings of ``flow/compact.mk`` (*Aster-GCU design
plan*, "The compact derivative"). Each layout stage ran on four threads. This
record follows the runs from the floorplan to the record runs of sign-off.

Floorplan derivation
--------------------

Synthesis gave 16,482 cells, 5,396 of them registers, with 3 ps to spare on
its own estimate of the layout. The slice floorplan then read:

.. code-block:: text

   floorplan: cells 2754 um2 (+393 for scan), macros 3001 um2, core 142.56 x 69.12 um, die 146.88 x 73.44 um

At 68% the core area is 9,522 um\ :sup:`2`, whose height rounds up to 69.12
um on the 2.16 um grid. With the west rows at 16.2 um the floorplan check of
the placed slice reads:

.. code-block:: text

   pass  die/area: 10787 um2, at most 11300
   pass  utilization: 65.3% of the 9854 um2 core, target 63 to 73%
   pass  macros/pending rows: 16.20 um of rows west of the pending SRAM, 14 wanted
   pass  macros/east rows: 14.11 um of rows east of the banks' halo, 14.04 wanted
   pass  pins/layer: 0 of 604 signal pins off M5
   pass  pins/pitch: nearest signal pins 0.144 um apart, 0.144 wanted
   pass  spares/area: 95.0 um2 of spares, 2.89% of 3290 um2
   pass  spares/reach: farthest point 20.6 um from a group (at 35, 71), limit 25.0 um

The first placement used a density of 0.72, on the plan's estimate that cells
would fill 62% of the core outside the macros. The placer read 53% (3,148
um\ :sup:`2` of movable cells), so the density went back to A0's 0.6.

The spine estimate, run on the compact slice's abstract and the top's
netlist, put the busiest bin at 434 um with 935 long and 703 local tracks and
chose 54.54 um (202 rows). The top floorplan then read:

.. code-block:: text

   floorplan: slices 146.880 x 73.440 um, spine 54.540 um, die 637.254 x 201.960 um

The die is 128,700 um\ :sup:`2`, the widest channel 9.99 um.

Congestion at global route
--------------------------

Each global route was judged before its detailed route was looked at. The
congestion maps (``make pictures-compact``) show the use of each gcell on the
final databases:

.. image:: gcu_slice_compact_congestion.png

.. image:: gcu_top_compact_congestion.png

Slice. The first global route left one M5 gcell edge one track over
(capacity 23, usage 24) at (51.87, 29.07) um, on the pending SRAM's pin
edge, where its data wires turn south and east to the rows under and beside
it. No cell pin lies on M5, so the 15% that the stage keeps back on it for
pin access serves nothing there.

- A region adjustment of 0 over the pending SRAM's halo moved the overflow to
  the gcell that straddles the SRAM's edge (capacity 7, usage 8).
- The same region widened by a gcell into the SRAM moved it one gcell east
  into the rows (two edges, capacity 18, usage 19).
- An M5 adjustment of 0.05 for the whole slice (``ROUTE_M5_ADJUSTMENT``)
  left no overflow, and the region was dropped. The detailed route ended with
  no violation.

Top. The first routes overflowed in the spine on the horizontal layers, at
most two tracks on an edge, and every detailed route ended with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at the first global route
     - edges over after repair
     - setup at 6_final (flow)
   * - 1
     - A0's settings
     - 103 (M2 29, M4 57, M6 17)
     - 62
     - +121.8 ps
   * - 2
     - placement density 0.45 (``PLACE_DENSITY``)
     - 67 (M2 17, M4 44, M6 6)
     - 43
     - +110.3 ps
   * - 3
     - placer's routability mode as well
     - 67, unchanged (the placer already runs its own routing estimate)
     - 43
     - +110.3 ps
   * - 4
     - cells held to 30% over the middle third of the spine east of the
       die's middle (``SPINE_CENTRE_DENSITY``)
     - 32 (M2 6, M4 17, M6 9)
     - 24
     - +90.3 ps

Run 1's map showed the record queues packed to the placement density along
the spine's centre line in its east half, where the four record lanes also
run, and a second cluster over slice 1's record pins. Run 2 spread the
queues, and run 4 moved them off the centre band, which cleared the west
cluster and most of the band. The overflow left after run 4 lies along the
band's north edge over column 2 (x 370 to 430 um, y 108 to 126 um), where the
held-back cells now gather. A global route with 20% held back on every layer
in place of 25% (tried on run 2's placement, not kept) still gave 42. The
released tops went to detailed routing with 710 (A0) and 320 (the grade) at
their first global route.

Two more placements were tried after the record runs, on run 4's floorplan
with only the tree and the global route after them (not kept): placement
density 0.40 in place of 0.45 gave 204 edges over at the first global route,
and the centre band at 20% in place of 30% gave 163. Both spread the record
queues further from the lanes they feed and lengthened their wires, so
neither is a step towards none, and no further density was tried. The
router's summary of run 4 says that each of the 32 edges is over the
capacity left after the 25% held back for detailed routing and still has a
free track, and that its fullest gcell holds 95% of what the detailed route
can fill. Given 50 rounds of rerouting explicitly, it stopped at the seventh
round with the same 32 edges, as it had by default: its rounds ended once no
edge lacked a physical track.

The compact top therefore still started its detailed route with 25 gcell
edges one or two tracks over (24 in the last report of the stage, after the
repair on extracted wires, which the earlier text of this record called the
figure after repair). That misses the rule to start detailed routing only
with no overflow, after three placement attempts. It is listed as open
below, with the spine's height left as the estimate gives it, as the plan
asks.

Port skew reading
-----------------

The tree stage reads the vertex input registers' lead on a trial global route
priced by the extraction rules, against every register of ``core_clk``
(``STREAM_LEAD_READING=signoff``), and puts a buffer ahead of each vertex
input gate only above 40 ps. Run 2 read 42.6 ps and took one buffer (20.0 ps
after it). Run 4 read 39.2 ps and took none:

.. code-block:: text

   clock: vertex input registers 39.2 ps ahead of the mean of 20486 registers of core_clk, on a trial global route
   clock: 0 buffers ahead of each vertex input gate

On the grade's released top the same reading gives 25.1 ps against
sign-off's 25.4 ps, and on A0's tree 35.4 ps against 30.3 ps. The cause of
the 20 ps that the old reading missed at 833 ps is in the plan ("Port
skew").

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup (slow)
     - slice hold (fast)
     - top setup (slow)
     - top hold (fast)
   * - 3_place
     - +46.3
     - +1.6
     - +64.6
     - +0.8
   * - 4_cts
     - +32.6
     - +9.5
     - +16.2
     - +7.7
   * - 5_1_grt
     - +19.1
     - +10.2
     - +72.8
     - -0.1
   * - 6_final
     - +24.7
     - +11.3
     - +90.3
     - +17.5

The gather loop (159 endpoints, every ``u_gather`` register and the bank
pins) kept 110.1 ps after placement and 191.3 ps at 6_final in the flow's
extraction, against the 150 ps asked for. The slice's routed utilization is
68% (6,715 um\ :sup:`2` of the core and macros).

Sign-off
--------

The record runs (``signoff run ... --record``) gave SIGNOFF PASS at both
levels and wrote their figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gcu_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gcu_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``gcu_slice_compact``
     - ``gcu_top_compact``
   * - setup, SS / hold, FF
     - +29.7 / +12.2 ps
     - +94.6 / +17.1 ps
   * - port skew (limit 47.15 ps)
     - 7.9 ps
     - 34.9 ps
   * - die area
     - 10,787 um\ :sup:`2`
     - 128,700 um\ :sup:`2`
   * - static IR drop (limit 1% and 2%)
     - 0.46%
     - 1.52%
   * - power, sustained workload, TT
     - 26.16 mW, clock 1.11 mW
     - 237.0 mW for the block, clock 5.10 mW

The worst paths of each group, from the record runs' reports
(``python3 scripts/worst_paths.py build/signoff/gcu_slice_compact
build/signoff/gcu_top_compact --select func/SS/setup --select func/FF/hold``):

Slice (``gcu_slice_compact``):

.. list-table::
   :header-rows: 1

   * - check
     - group
     - start
     - end
     - slack (ps)
   * - setup, func, SS
     - ``core_clk``
     - ``u_bounds.out_coarse_sum[13]$_DFF_P_``
     - ``u_morton.out_record[124]$_DFF_P_/D``
     - +29.7
   * - setup, func, SS
     - ``core_clk``
     - ``u_collect.g_vertex[2].value[34]$_DFF_P_``
     - ``u_bounds.out_coarse_sum[35]$_DFF_P_/D``
     - +33.7
   * - setup, func, SS
     - ``core_clk``
     - ``vin_data[126]$_DFF_P_``
     - ``u_quantize.sticky[3]$_DFF_P_/D``
     - +34.1
   * - hold, func, FF
     - ``core_clk``
     - ``u_vertex_write.g_queue[2].g_entry[7].value[36]$_DFF_P_``
     - ``u_vertex_write.g_queue[2].g_entry[8].value[36]$_DFF_P_/SI``
     - +12.2
   * - hold, func, FF
     - ``core_clk``
     - ``u_record.rec_data[106]$_DFF_P_``
     - ``u_record.rec_data[110]$_DFF_P_/SI``
     - +12.3
   * - hold, func, FF
     - ``core_clk``
     - ``u_vertex_write.g_queue[1].g_entry[10].value[45]$_DFF_P_``
     - ``u_vertex_write.g_queue[1].g_entry[11].value[45]$_DFF_P_/SI``
     - +12.3

Top (``gcu_top_compact``):

.. list-table::
   :header-rows: 1

   * - check
     - group
     - start
     - end
     - slack (ps)
   * - setup, func, SS
     - ``core_clk``
     - ``u_vtx_input.overlong_q$_SDFF_PP0_``
     - ``u_regs_core.gen_counter[4].count_q[31]$_SDFF_PP0_/D``
     - +94.6
   * - setup, func, SS
     - ``core_clk``
     - ``idx_last``
     - ``u_idx_input.beat_count_q[2]$_SDFFE_PP0P_/D``
     - +103.1
   * - setup, func, SS
     - ``core_clk``
     - ``u_vtx_input.overlong_q$_SDFF_PP0_``
     - ``u_regs_core.gen_counter[4].count_q[29]$_SDFF_PP0_/D``
     - +115.6
   * - setup, func, SS
     - ``axi_clk``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_``
     - ``u_regs.u_shadow_gate.u_icg/ENA``
     - +254.6
   * - setup, func, SS
     - ``axi_clk``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_``
     - ``u_regs.shadow_origin_y[3]$_SDFFE_PP0P_/D``
     - +282.0
   * - setup, func, SS
     - ``axi_clk``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_``
     - ``u_regs.shadow_origin_y[5]$_SDFFE_PP0P_/D``
     - +282.4
   * - setup, func, SS
     - ``path delay``
     - ``rst_n``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN``
     - +753.4
   * - setup, func, SS
     - ``path delay``
     - ``rst_n``
     - ``u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN``
     - +781.9
   * - setup, func, SS
     - ``path delay``
     - ``axi_rst_n``
     - ``u_axi_reset_sync.stage2_n$_DFF_PN0_/RESETN``
     - +943.0
   * - hold, func, FF
     - ``core_clk``
     - ``gen_column[0].u_merge.gen_queue[0].gen_used.read_sel_q[4]$_SDFFE_PP0P_``
     - ``gen_column[0].u_merge.gen_queue[0].gen_used.read_sel_q[8]$_SDFFE_PP0P_/SI``
     - +17.1
   * - hold, func, FF
     - ``core_clk``
     - ``spare_g59_sdfhx1_0_0``
     - ``u_regs_core.gen_counter[4].count_q[12]$_SDFF_PP0_/SI``
     - +17.4
   * - hold, func, FF
     - ``core_clk``
     - ``spare_g12_sdfhx1_0_1``
     - ``spare_g86_sdfhx1_0_0/SI``
     - +17.8
   * - hold, func, FF
     - ``axi_clk``
     - ``u_regs.read_word_q[8]$_DFFE_PP_``
     - ``u_regs.read_word_q[7]$_DFFE_PP_/SI``
     - +18.4
   * - hold, func, FF
     - ``axi_clk``
     - ``u_regs.shadow_origin_y[12]$_SDFFE_PP0P_``
     - ``u_regs.shadow_origin_y[9]$_SDFFE_PP0P_/SI``
     - +20.1
   * - hold, func, FF
     - ``axi_clk``
     - ``u_regs.shadow_shift[0]$_SDFFE_PP0P_``
     - ``u_regs.shadow_origin_x[2]$_SDFFE_PP0P_/SI``
     - +20.4

Own checks
----------

Run with ``make checks-compact-all check-floorplan-compact
check-pins-compact handoff-compact`` on the record runs' databases:

- flat timing: func setup +29.2 ps (slow) and hold +10.5 ps (fast), shift
  +753.6 and +12.2 ps;
- SLVT: slice 7.60%, top 8.94%, block 7.91%;
- spares: slice 2.67% of routed cell area, 20.6 um; top 2.16%, 19.7 um;
- hold cells at the top: 3,950, of which 1,110 on the vertex inputs and 368 on
  the index inputs (the grade: 3,236 and 675), since no delay buffer holds the
  vertex input registers back at 943 ps;
- clock latency: slice registers 216.9 ps, top core registers 390.0 ps,
  ``axi_clk`` registers 402.0 ps, slices' clock pins 218.9 to 224.7 ps;
- both routed netlists equivalent to B0's patched RTL;
- scan shift through every chain (slice 1,373 and 1,374 flops, top up to 4,028
  and the AXI chain of 216), no unknown control output after reset;
- idle power: 7.45% (5.034 mW of standard cells idle against 67.543 mW
  under load, TT), against the limit of 15%;
- cell area on A0: slice +24.2 um\ :sup:`2` (+0.68%), top +58.3
  um\ :sup:`2` (+0.54%);
- the floorplan checks of both levels and the pin comparison with A0's
  abstract (606 pins, by size and edge) pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - A0 (release 1.1)
     - compact derivative
   * - slice die
     - 168.48 x 84.24 um, 14,193 um\ :sup:`2`
     - 146.88 x 73.44 um, 10,787 um\ :sup:`2` (-24.0%)
   * - top die
     - 723.65 x 220.86 um, 159,826 um\ :sup:`2`
     - 637.25 x 201.96 um, 128,700 um\ :sup:`2` (-19.5%)
   * - slice utilization, routed
     - 51.1%
     - 68.1%
   * - setup, slice / top
     - +46.4 / +86.3 ps
     - +29.7 / +94.6 ps
   * - hold, slice / top
     - +12.4 / +15.8 ps
     - +12.2 / +17.1 ps
   * - IR drop, slice / top
     - 0.46% / 1.32%
     - 0.46% / 1.52%
   * - first global route, slice / top
     - none / 710 over
     - none (after the M5 reserve) / 32 over

What failed or went unchecked
-----------------------------

- Release 2.1's and 2.2's tops started detailed routing with gcell edges one
  or two tracks over: 25 (32 at the first global route) in release 2.1's
  layout, after three placement attempts and two later ones that gave more
  (204 and 163), and 85 (113) in release 2.2's. Their detailed routes ended
  clean and sign-off's DRC passed. Release 2.3's top starts with none
  (below).
- A taller spine (room for about 59 um) was not tried, since the plan keeps
  the estimate's height.
- The slice's M5 reserve of 5% is a setting for the whole slice, where the
  overflow was one edge beside the pending SRAM; a region of its own moved the
  overflow instead of removing it.
- The stream inputs carry 907 hold cells in release 2.2's layout (1,478 in
  2.1's). No target bounds them.
- The slice's equivalence proof rests on random cycles for 12 of 16,985
  compare points (``u_morton.out_record``), as the sign-off's notes say.

Release 2.2
-----------

The reset mend of release 2.2 changed the top's RTL, so the top was placed and
routed again with the same settings, from B0's new patched RTL. The slice is
unchanged. The new placement is less kind to the router's reserve:

.. list-table::
   :header-rows: 1

   * - top
     - release 2.1
     - release 2.2
   * - gcell edges over at the first global route
     - 32
     - 113 (118 tracks, every edge with a free track)
   * - at the start of detailed routing
     - 25
     - 85 (87 tracks)
   * - last report of the stage, after the repair on extracted wires
     - 24
     - 67 (70 tracks)
   * - setup / hold at sign-off
     - +94.6 / +17.1 ps
     - +99.7 / +16.9 ps
   * - port skew at sign-off
     - 34.9 ps
     - 25.7 ps
   * - stream inputs' hold cells
     - 1,478
     - 907 (3,633 in the top)

Detailed routing ended clean again and the sign-off's DRC passed. No placement
change was tried on the new RTL, so the overflow rule stays unmet, now by more
edges.

Release 2.3
-----------

Release 2.2's congestion map put every over edge along the spine's south
edge, over the pin edges of slices 1, 3 and 5, on the horizontal layers
(M4 72, M6 30 and M2 16 tracks), where release 2.1's had lain along the
centre band's north edge over column 2. The band holds cells to 30% over the
middle third of the spine east of the die's middle and pushes cells toward
the slices' pins. On the new netlist they gathered against the south pins,
where each pin's wire turns from M5 onto the horizontal layers, and filled
the gcells that the pins need. The trials below test that reading.

The fix holds cells to 40% within 6 um of both pin edges of the spine during
global placement, beside the band (``PIN_EDGE_HEIGHT``, ``PIN_EDGE_DENSITY``
in ``flow/compact.mk``). The strips go with the band before legalization, as
the band does, so repair and legalization may still place cells there. Trials
on release 2.2's floorplan, each through the first global route and the
repair's incremental route:

.. list-table::
   :header-rows: 1

   * - trial
     - first global route
     - start of detailed routing
     - setup at 5_1_grt (flow)
   * - release 2.2's settings
     - 113
     - 85
     - +103.7 ps
   * - strips of 4 um at 50%
     - 199
     - 83
     - +77.0 ps
   * - strips of 6 um at 40% (kept)
     - 0
     - 0
     - +119.0 ps
   * - strips of 6 um at 30%
     - 4
     - 1
     - +65.1 ps

Strips of 4 um at 50% gave more over edges at the first route, not fewer,
and their map was not drawn. At 6 um the router's first route converged
to no over edge, with the congestion table's total at 0. The full layout of
the kept setting ended detailed routing with no violation, no over edge in
any report of the stage (``make check-overflow-compact``: 0, 0 and 0
against the bounds of 32 and 24), flow timing of +122.1 / +17.4 ps (release
2.2: +122.5 / +17.5 ps), and a wire length of 967,991 um, 2.8% above release
2.2's. That moved a figure of the sign-off's record by more than its 2%, so
the record was written again by a sign-off run of the routing check alone
before the release run. Release 2.3's figures are in *Release 2.3*.

