First placement of the slice
============================

This run took the slice's synthesized netlist of 16,496 cells (5,386
registers) through floorplan and placement with ``make place-slice``. Its
timing rests on ideal clocks, wires estimated from placement and the SRAMs'
typical view, so every figure here is an estimate.

.. image:: gcu_slice_place.png

The picture was drawn again in release 2.1 by ``scripts/layout_picture.py``
(``make pictures-a0``) from A0's placed database of the current build,
which rebuilds release 1.1's layout; it is not the picture of this run.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 164.16 x 82.08 um (1:2)
   * - core
     - 159.84 x 77.76 um, 2.16 um from the die edge
   * - cells for sizing
     - 2,751 um2, 393 um2 more after the scan swap, 3,001 um2 of SRAM
   * - utilization after placement
     - 51.6% (cells, taps and SRAMs over the core)
   * - setup WNS at the slow corner
     - +54.4 ps, TNS 0
   * - hold WNS at the fast corner
     - -1.4 ps (before the clock tree)
   * - gather loop, worst setup slack
     - +106.6 ps, 43.4 ps short of its 150 ps
   * - static drop, estimated
     - 0.63% on VDD, 0.65% on VSS
   * - scan chains
     - 1,365, 1,366, 1,365 and 1,366 flops, spare flops included
   * - spares
     - 37 groups, 38 sets of 1.94 um2 (2.25% of the cell area), farthest
       core point 21.6 um from a group
   * - SLVT share
     - 8.1% of the cells, taps aside
   * - run time
     - floorplan 1.3 s (0.5 GB), placement 7.8 s (0.8 GB), four threads

The drop estimate takes an input activity of 0.2 and 1.5 mW for each SRAM.
Registers of the quantizer lie under the west half (mean x 26 um), those of
bounds, Morton and record under the east half (x 129 to 132 um). The vertex
write queues fill the gather channel beside the banks they write (mean x
101 um, the die's middle is 82 um), since their one-cycle path runs to the
banks' write pins.

Gather loop
-----------

The worst path of the loop runs from ``u_gather.c_meshlet[2]`` through an
OR3 whose output drives about 74 loads, which the placer buffered in three
stages (180 ps), and then 13 more gates into ``u_gather.c_mask[2]``::

  u_gather.c_meshlet[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)    68.0
  _19087_/Y (OR3x1_ASAP7_75t_SL)                            134.7
  rebuffer1207/Y (BUFx2_ASAP7_75t_SL)                       191.1
  rebuffer1208/Y (BUFx3_ASAP7_75t_L)                        254.0
  rebuffer1209/Y (BUFx3_ASAP7_75t_SL)                       317.3
  ...
  u_gather.c_mask[2]$_SDFF_PP0_/D                           765.8
  slack (MET)                                               106.6

The gather's registers were placed below the west bank (mean x 78 um), out
of the channel. A trial that held them in the channel by a placement region
gave 118.1 ps, and pushed the dense spare group out of the channel, so the
region was not kept. The depth and the fanout of this path are in the RTL,
and the earlier netlist of 13,619 cells kept 177.8 ps on the same loop.

What failed on the way
----------------------

- ``place_macro`` moved each bank up by 0.036 um, onto the M4 tracks of its
  pins, and so 0.036 um past the core's top edge, with the core 1.08 um
  inside the die. Rows step by 0.27 um and M4 tracks by 0.048 um, so both
  meet every 2.16 um. The margin and the core height are now whole steps of
  2.16 um, and the macros land on that grid unmoved.
- The first placement found four clock gates on ``clk``, since the input
  registers have gates of their own on the free clock. The root gate is now
  the one on ``clk`` whose gated clock feeds further clock gates.
- The spare cells had no supply connections (1,018 pins), which the supply
  check caught. ``global_connect`` now runs after they are inserted and after
  repair.
- Buffers on every port, which sign-off asks for, cost 8.6 ps of WNS. The
  worst path is internal either way.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (slow)
     - hold WNS (fast)
     - gather loop
     - area
   * - without port buffers
     - +63.0 ps
     - -8.8 ps
     - +110.2 ps
     - 6,372 um2
   * - with port buffers
     - +54.4 ps
     - -1.4 ps
     - +106.6 ps
     - 6,416 um2
   * - with port buffers, gather registers in a region
     - +71.9 ps
     - +0.6 ps
     - +118.1 ps
     - 6,416 um2

Checks seen to fail
-------------------

Each of the flow's own stops was seen once on a bad input, in runs outside
the repository:

- a constraint on ``scan_input*``, a port that does not exist: "2 queries
  match nothing", at the floorplan
- the output delays on the slice outputs left out: "check_setup found
  unconstrained or unclocked points", at the floorplan
- a bank moved onto its neighbour: "not fixed", "off the placement grid",
  "overlaps"
- one spare flop's VDD pin disconnected: "1 supply pins are unconnected"

``make check-floorplan-cases`` applies the edits in ``tests/cases/`` to the
placed slice, and the floorplan check fails each one on the rule that it
names (pending SRAM unmirrored, signals allowed on M1, a spare group
removed, a vertex pin moved east).

``signoff run signoff/gcu_slice.toml --early build/gcu_slice/3_place.def``
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed (23,148 timed endpoints).

Not run
-------

The clock tree, routing, extraction and the full sign-off are the next
steps, so hold, routing overflow, DRC and the drop from the workload are not
known yet. The slice's LEF and timing views for the top are written from
this placed database and are estimates in the same way.
