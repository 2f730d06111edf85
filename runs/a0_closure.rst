Closure of revision A0
======================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 215bc0c
with an empty ``build/`` and an empty home folder. It synthesized both
levels, took them through the flow to GDS, ran the whole sign-off of the
slice and then of the top, and then the project's own checks. At that commit
``make signoff`` covered A0 alone (it is ``make signoff-a0`` now). The run
took 1 h 53 min, beside other work on the machine.

Both levels gave SIGNOFF PASS. Every figure of both runs equals the one in
``runs/signoff.csv`` from the separate runs on the same layouts (the flow is
repeatable at a fixed thread count), so ``--record`` wrote the file unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``gcu_slice``
     - ``gcu_top``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack, slow corner
     - +27.7 ps
     - +40.1 ps
   * - hold slack, fast corner
     - +9.0 ps
     - +12.9 ps
   * - port skew, slow corner
     - 11.0 ps
     - 22.5 ps
   * - static IR drop
     - 0.46%
     - 1.33%
   * - power of the workload
     - 26.47 mW
     - 239.11 mW (slices at their own runs' power)
   * - placed cells (sign-off's count)
     - 23,212
     - 53,005

Own checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, routed slice and routed top
     - pass: 4 chains of 1,372 to 1,373 flops in the slice; 16 chains of 4,024
       to 4,026 flops and the AXI chain of 216 at the top
   * - four-state reset, RTL and routed netlists
     - pass: no unknown control output in 133 cycles after reset
   * - idle power, routed netlists with trees and extracted wires (TT)
     - pass: 7.4%, 5.18 mW idle against 69.48 mW under load (clock tree
       2.91 mW and flops on running clocks 1.55 mW of the idle power)
   * - flat timing across the hierarchy, slow and fast, both modes
     - pass: func setup +21.1 ps (slow), hold +9.0 ps (fast); shift setup
       +924.2 ps, hold +9.0 ps
   * - floorplan of both levels
     - every target met
   * - spares on the routed layouts
     - slice 2.57% of 3,692 um2, farthest point 20.9 um; top 2.19% of
       10,713 um2, 19.4 um
   * - SLVT share on the routed netlists, fill and taps aside
     - slice 5.06%, top 7.40%, block 5.58%

``signoff/pending`` is empty for A0.

What the closure changed
------------------------

- Spares are sized for 2% of the routed cell area (2.4% of the placed area).
- The top's chains are stitched again by clock leaf after the tree, and the
  ``axi_clk`` tree is brought within 20 ps of the core registers it feeds:
  3,463 hold cells against 9,319 (runs/gcu_top_hold_recovery.rst).
- The scan shift, four-state, idle power and SLVT checks read the routed
  netlists; idle power counts the trees and extracted wires of the whole
  block.
- The slice's 12-cycle latency is checked at its pins (``make
  sim-slice-latency``), which the sign-off's bench check does not allow
  inside the design, so it runs in CI from make.

Left open and later runs
------------------------

- Setup slack at the top's slow corner is 33.8 ps below the third run's
  (runs/gcu_top_hold_recovery.rst).
- The stream inputs keep 1,723 hold cells and the register block's core
  registers 372.
- ``signoff run --release`` later passed on the same layouts at both levels
  (``gcu_slice`` 29 checks, ``gcu_top`` 30, the record compared with
  ``runs/signoff.csv``), in runs of their own, not inside ``make signoff``.
