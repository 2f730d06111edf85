Slice sign-off
==============

The first whole sign-off run of ``gcu_slice`` (``make signoff-slice``, that is
``signoff run signoff/gcu_slice.toml`` on ``6_final.def`` and ``6_final.gds``)
failed routing on two M4 spacing markers. Each upper bank's ``rd_out[0]``
wire ran 0.048 um from the abutted lower bank's M4 obstruction, where wide
metal needs 0.072 um. No router setting reaches inside a macro's
obstruction, so the floorplan now leaves one 2.16 um macro grid step between
the stacked banks. A trial in a separate build passed placement, routing,
drc, lvs, slack, clocks and electrical, and the whole run on the rebuilt
slice then passed::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  SIGNOFF PASS gcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - first run (banks abutted)
     - whole run (grid step)
   * - router violations
     - 2
     - 0
   * - setup slack, SS, func
     - +35.2 ps
     - +46.9 ps
   * - hold slack, FF, func and shift
     - +6.9 ps
     - +9.9 ps
   * - clock latency, skew, slew at TT
     - 221 ps, 29.5 ps, 30.5 ps
     - 231 ps, 16.9 ps, 26.6 ps
   * - static drop
     - 0.49%
     - 0.47% (3.3 mV)
   * - power on the workload
     - 26.3 mW
     - 26.4 mW (21.8 mW of it in the five SRAMs)
   * - placed cells (logic, tree, repair, spares)
     - 
     - 22,939
   * - utilization
     - 51.8%
     - 51.9%

The shift mode's setup slack is 6.69 ns at SS, and its hold slack equals
the functional mode's at every corner. Macro timing rests on the SRAMs'
typical-only views with a 10% derate, so the slack figures are estimates in
that part. ASAP7 has no LVS deck in the sign-off command: its lvs check
traced the GDS's metal and vias to the cells' pins, and no device was
extracted. The slice is tested where it stands in the top's bench, so its
bench, coverage and mutant figures are those of ``dut.gen_slice[0]``.
