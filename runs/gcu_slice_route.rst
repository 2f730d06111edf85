Slice from placement to GDS
===========================

These runs took the placed slice through the clock tree, routing, the final
database and the GDS (``make gds-slice``), wrote the views for the top
(``make abstract-slice``) and ran the full sign-off on the result
(``signoff run signoff/gcu_slice.toml``). Stage figures come from the
stage logs under ``build/gcu_slice/``, sign-off figures from
``build/signoff/gcu_slice/report.json``. Every path into or out of an SRAM
rests on its typical-only view, so those figures are estimates.

.. image:: gcu_slice_route.png

The picture was drawn again in release 2.1 by ``scripts/layout_picture.py``
(``make pictures-a0``) from A0's routed database of the current build,
which rebuilds release 1.1's layout; it is not the picture of this run.

Spares for revision B0
----------------------

A write queue per bank means that B0's arbitration change needs a wait count
at each of four queue heads, about eight flops and twenty-odd gates inside
the gather loop. The dense group in the gather channel now holds four sets
(eight flops, 48 gates and a tie cell) instead of two. The grid of single
sets elsewhere takes the rest of the 2%, at a pitch under 30 um.

.. list-table::
   :header-rows: 1

   * - figure
     - two sets
     - four sets
   * - dense group in the gather channel
     - 4 flops, 24 gates
     - 8 flops, 48 gates
   * - groups (sets)
     - 37 (38)
     - 33 (36)
   * - spare area
     - 2.24% (73.7 of 3,288 um2)
     - 2.13% (69.8 of 3,279 um2)
   * - farthest core point from a group
     - 21.8 um
     - 21.8 um

Every spare flop hangs on the root gate's clock with no group gate above it
(72 of 72 in ``make check-floorplan-slice``), and no spare flop is
dont_touch.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - hold WNS fast
     - gather loop
     - instances
     - notes
   * - 3_place (ideal clock)
     - +39.6 ps
     - -3.8 ps
     - +247.2 ps
     - 20,852
     - 2,093 taps included
   * - 4_cts
     - +7.4 ps
     - +10.0 ps
     - +196.8 ps
     - 24,437
     - 492 tree buffers, 5 SRAM clock buffers, 3,156 hold buffers
   * - 5_1_grt
     - +18.4 ps
     - +10.4 ps
     - +240.6 ps
     - 24,978
     - 541 more hold buffers, no overflow after repair
   * - 5_2_route
     -
     -
     -
     - 24,978
     - 2 router markers, no wire on M1, no antenna fault
   * - 6_final (flow extraction)
     - +24.3 ps
     - +7.3 ps
     - +242.7 ps
     - 24,978
     - 193,338 filler cells besides, 6,801 um2 with the SRAMs

The GDS is streamed from the final DEF with the kit's cell layouts
(``scripts/merge_gds.py``). The SRAMs, which have no layout in the kit,
stay empty cells, and the 634 pin shapes are copied from the pin datatype
(251) to the drawn metal (0), so that the top's wires meet metal at the
slice's pins. TNS is zero at every stage. Hold in the flow is taken with ``scan_en`` left
free, so that the shift paths into SI are repaired with the rest. The tree
has a latency of 224 to 251 ps and 27 ps of skew, with 42 ps of slew at the
worst register, at the slow corner. The flow from the placed database to
the GDS takes 35 s on four threads (tree 1.3 s, global route 0.4 s,
detailed route 4.4 s), the three views 17 s and the full sign-off about
ten minutes.

Decisions
---------

- **SRAM clock pins.** The SRAMs' clock pins are taken off before the tree
  and hung on the leaf of the nearest register that shared their clock net.
  The first run put three banks straight onto one leaf, and sign-off's clock
  check failed: ``slew/func/TT: 171.79 ps (at most 60),
  spare_g24_sdfhx1_0_1/CLK; 14 of 5463 pins over``. Each SRAM now has a
  buffer of its own beside its clock pin, and the check passes with 30 ps.
- **Port budgets.** The constraints pick the register nearest the mean clock
  arrival when they are read. Read once, before any parasitics, they gave a
  final hold of ``-16.8 ps`` from ``scan_in[0]``, whose register was clocked
  27 ps after the picked one at the fast corner. The constraints are now
  read again after each change of wires (tree, global route, extraction),
  and the final hold is +7.3 ps in the flow and +6.9 ps at sign-off.
- **Gather loop reserve.** The loop's slack moved between +120 and +197 ps
  after the tree from one floorplan to the next, since repair stops at zero
  slack and the skew between the gather's own registers reaches 37 ps.
  During repair the flow now bounds the loop by a maximum delay of the period
  less 150 ps, and lifts the bound before its reports. The loop then ends at
  +242.7 ps, and the slice's setup WNS falls from +33.8 to +24.3 ps in the
  flow. The bound is the flow's own and is not in the constraints.
- **Global route.** At the platform's layer adjustment of 0.25, one gcell
  edge at the pending SRAM's lower east corner stayed over the adjusted
  capacity after repair. At 0.15 none is left after repair, and setup and
  hold are unchanged (+41.3 and +10.4 ps, against +41.1 and +10.4).
- **Hold margin.** Hold is repaired 10 ps past the uncertainty, 5 ps for
  extraction and 5 ps for the top, where flat timing reads hold inside the
  slice worse than the slice alone. A first try at 13 ps took 3,396 hold
  buffers after the tree.

Stacked banks
-------------

Detailed routing leaves two M4 spacing markers, and sign-off finds the same
two::

  fail rules/Metal_Spacing/M4: 2 ... _05392_ and inst:g_bank[1].u_bank.u_macro
  at 87.772 60.504 um, _05520_ and inst:g_bank[3].u_bank.u_macro at 112.818 60.504 um

The floorplan stacks each pair of banks with no gap. The pin ``rd_out[0]``
of the upper bank lies 0.048 um above the shared edge, and the lower bank's
M4 obstruction is wide metal, which needs 0.072 um to any other shape. No
wire can reach that pin without the marker, so the router can't cure it. A
scratch copy of the floorplan with one macro grid step (2.16 um) between the
stacked banks, the lower bank of each pair placed at ``core_top - 2 *
bank_height - 2.16``, went through the same flow with no router marker.
Sign-off on that layout (``--only
placement,routing,drc,lvs,slack,clocks,electrical``) passed all seven, with
setup slack +46.8 ps and hold slack +9.3 ps. The floorplan script is not
changed here, and the miss stands in ``signoff/pending``.

Sign-off
--------

``signoff run signoff/gcu_slice.toml --record`` on the final layout gave
SIGNOFF OPEN: 26 checks passed, and routing is open on its pending row (the
two markers above)::

  PASS  slack        36 of 36 items passed, 114 s
  PASS  lvs          7 of 7 items passed, 127 s
  PASS  drc          3 of 3 items passed, 410 s
  PASS  clocks       10 of 10 items passed, 416 s
  PASS  ir           2 of 2 items passed, 502 s
  SIGNOFF OPEN gcu_slice (not signed off): 26 passed; open: routing; ...
 The first full run, before the SRAM clock buffers, had
failed clocks as well.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
   * - SS
     - +35.2 ps
     - +29.4 ps
   * - TT
     - +207.7 ps
     - +17.8 ps
   * - FF
     - +278.4 ps
     - +6.9 ps

Both modes give the same hold. Other figures: clock latency 221 ps, skew
29.5 ps, port skew 12.7 ps, clock slew 30.5 ps, 0 DRC markers (15,596
markers in rules that stock blocks break too), 2 router markers, static
drop 0.49%, power 26.3 mW (21.9 mW of it in the SRAMs, from their Liberty
and the 1.5 mW counted for each), cell area 3,739 um2 at 51.8% utilization,
148,626 um of wire and 225,574 vias.

Checks seen to fail
-------------------

Each of the new stops was seen once on a bad input, in scratch runs:

- the M1 check in the route stage, on the routed database given one M1
  wire: "route: 1 signal nets have wire on M1"
- the ``scan_en`` tree check, with its bound lowered to eight: "scan_en
  drives 44 pins from one net"
- the GDS merge, with the SRAMs not allowed to stay empty: "2 cells have no
  layout, first fakeram7_128x64"

Not run
-------

- Flat timing of the top with these views, and an equivalence proof of the
  routed netlist by the project's own job, were not run. Sign-off's equiv
  and rtl checks compare the final netlist in functional mode only.
- The floorplan with a gap between the stacked banks had sign-off's layout
  and timing checks only (above), not the full run. Its gather loop ended
  at +222.0 ps in the flow.
- The floorplan check still asks the dense group for four flops and twenty
  gates, below the eight flops and 24 gates that it now holds.
