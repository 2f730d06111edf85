Release 1.1
===========

Release 1.1 is commit 927791c, revisions A0 and B0 of both levels, with the
clock trees of both levels rebuilt (runs/clock_trees_1_1.rst).

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of that commit
with an empty ``build/`` (a new folder under /var/cache) and an empty home
folder, on this session's machine, which held no earlier build of the clone.
It synthesized both levels, took A0 through the flow to GDS, ran the whole
sign-off of the A0 slice and top with the release bars and then the
project's own checks on the routed A0 layouts; it then built B0 by the ECO
stages on A0's final databases, ran the B0 bench, the B0 synthesis and the
whole sign-off of both B0 levels with the release bars, the layer XOR of both
levels, the own checks on B0 (now with SLVT share, spare share and reach,
idle power and the clock latency report), both equivalence proofs, the
hand-off views of both levels and revisions and flat timing across the B0
hierarchy. With ``--release`` each run also compares its figures with
``runs/signoff.csv``, which the record runs of the same commit wrote, and
fails on any open item; ``signoff/pending`` holds no row and the locked
``tb/pending`` only its one locked row. The run took 2 h 26 min (8,754 s) on the
machine's 15 cores, one step at a time, from 01:33:46 to 03:59:40 UTC on
2026-12-24. CI ran at the same time on another clone for part of it.

Commits after 927791c change no layout or sign-off input: they add a
prerequisite of the top's early check (the slice's views, which CI needs now
that the top's synthesis reads the slow view), a make target and a bad input
for the hold cell count, and documents.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, slow corner
     - hold, fast corner
     - port skew
     - static IR drop
     - clock power (TT)
   * - ``gcu_slice``
     - SIGNOFF PASS, 29 checks (release bars)
     - +46.4 ps
     - +12.4 ps
     - 13.1 ps
     - 0.46%
     - 1.10 mW
   * - ``gcu_top``
     - SIGNOFF PASS, 30 checks (release bars)
     - +86.3 ps
     - +15.8 ps
     - 30.3 ps
     - 1.32%
     - 4.79 mW
   * - ``gcu_slice_b0``
     - SIGNOFF PASS, 30 checks (release bars)
     - +46.4 ps
     - +12.4 ps
     - 13.1 ps
     - 0.46%
     - 1.10 mW
   * - ``gcu_top_b0``
     - SIGNOFF PASS, 31 checks (release bars)
     - +86.3 ps
     - +15.8 ps
     - 30.3 ps
     - 1.32%
     - 4.79 mW

At every level the bench gave 4.0000 records a cycle and a latency of 20
cycles, with 100% of lines and branches covered. Mutants caught: 27 of 30
and 18 of 20 (``gcu_slice``), 27 of 30 and 17 of 20 (``gcu_top``), 26 of 30
and 18 of 20 (``gcu_slice_b0``), 27 of 30 and 17 of 20 (``gcu_top_b0``). The
goals of the A0 configurations passed (slice setup at least +27.7 ps and
clock power at most 1.34 mW, top setup at least +73.9 ps and clock power at
most 4.96 mW). The frozen check of both B0 levels counts no cell added,
removed, resized or moved, and 36 nets (slice) and 31 nets (top) routed
again.

Checks that had nothing to judge (N/A), with the command's reasons, are those
of release 1.0: ``antenna`` at every level ("the kit has no antenna rules"),
``rebuilt`` and ``faults`` at every level, ``frozen`` at the A0 levels and
``levels`` at both slices.

Every figure equals the one in ``runs/signoff.csv`` (the ``record`` check of
each run), so the flow repeated the record runs exactly at its fixed thread
counts, from an empty build.

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - scan shift, routed netlists
     - pass: slice 4 chains; top 17 chains, lengths 216 to 4,026
     - pass: the same chains and lengths, the ECO flops in place
   * - four-state reset, RTL and routed netlists
     - pass: no unknown control output in 133 cycles after reset
     - pass: no unknown control output in 133 cycles after reset
   * - idle power (TT, trees and extracted wires)
     - pass: 7.40%, 4.989 mW against 67.417 mW
     - pass: 7.40%, 4.989 mW against 67.455 mW (B0's bench)
   * - flat timing, func
     - pass: setup +41.0 ps (slow), hold +11.8 ps (fast)
     - pass: setup +41.0 ps (slow), hold +11.8 ps (fast)
   * - flat timing, shift
     - pass: setup +776.7 ps (slow), hold +12.4 ps (fast)
     - pass: setup +776.7 ps (slow), hold +12.4 ps (fast)
   * - floorplan of both levels
     - pass
     - unchanged (frozen outline and placement)
   * - spares on the routed layouts
     - pass: slice 2.68%, 20.9 um; top 2.17%, 19.4 um
     - pass, unused spares only: slice 2.58%, 20.9 um; top 2.15%, 19.4 um
   * - SLVT share, routed, fill and taps aside
     - slice 5.51%, top 7.78%, block 6.04%
     - slice 5.51%, top 7.78%, block 6.04%
   * - clock latency report
     - pass: slice registers 200.1 ps, top core registers 397.3 ps
     - pass: slice registers 200.2 ps, top core registers 397.3 ps (the
       tree is frozen)
   * - layer XOR of A0 and B0 through M1
     - not applicable
     - slice 16 and top 17 base layers equal
   * - equivalence of the B0 netlists with the patched RTL
     - not applicable
     - equivalent at both levels (the slice from the end of reset)
   * - hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by
       mode)
     - built
     - built

ECOs in the same run
--------------------

- Slice: spare group ``spare_g00`` gave 4 AOI21x1, 4 SDFHx1, 4 INVx1, 6
  NAND2x1 and 1 NOR2x1, ``spare_g22`` 2 SDFHx1 and 2 NOR2x1 (6 flops and 17
  gates).
- Top: ``spare_g00`` gave 1 INVx1, 1 AOI22x1, 4 NAND2x1, 4 NOR2x1, 2 SDFHx1,
  2 AOI21x1 and 1 XOR2x1, and ``spare_g111`` 1 BUFx2 (2 flops and 14 gates).

Open after the release
----------------------

Nothing is open in the pending lists. Weaknesses that stay listed, with the
release signed off:

- The stream inputs keep 1,356 hold cells, against the goal of at most 861
  (half of release 1.0's 1,723), after three tries (runs/clock_trees_1_1.rst).
- The B0 slice's mutants reach 26 of 30, the locked bar itself.
- The idle ratio fell only from 7.46% to 7.40%: the always-running trunk of
  the top's tree is most of the idle power.

Lines from the run's output
---------------------------

In order, with the exit status and seconds that the wrapper around make
printed last. The three verdicts of the B0 equivalence proofs (slice in its
steps, then the top), all equivalent, came between the second ``XPROP PASS``
and ``IDLE POWER PASS``; they are the equivalence tool's own messages and
are not copied here.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   XPROP PASS
   IDLE POWER PASS
   FLAT TIMING PASS: func at slow, setup 41.017364501953125 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 209.7371826171875 ps, hold 11.751312255859375 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 776.7371826171875 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 858.3624267578125 ps, hold 12.3653564453125 ps, over 8 slices
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5494 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20710 register and macro clock pins on core_clk and axi_clk
   PASS  frozen       7 of 7 items passed, 75 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gcu_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 423 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gcu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   layer XOR of gcu_slice: 16 base layers equal
   layer XOR of gcu_top: 17 base layers equal
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   XPROP PASS
   IDLE POWER PASS
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5494 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20710 register and macro clock pins on core_clk and axi_clk
   FLAT TIMING PASS: func at slow, setup 41.01715087890625 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 209.7471923828125 ps, hold 11.75640869140625 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 776.7371826171875 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 858.3624267578125 ps, hold 12.372833251953125 ps, over 8 slices
   RC=0 secs=8754 end 2026-12-24T03:59:40Z
