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

The compact top therefore still starts its detailed route with 24 gcell edges
one or two tracks over. That misses the rule to start detailed routing only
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
