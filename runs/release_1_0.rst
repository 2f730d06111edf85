Release 1.0
===========

Release 1.0 is commit 0284344, revisions A0 and B0 of both levels.

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of that commit
with an empty ``build/`` and an empty home folder, on a machine that held no
earlier build. It synthesized both levels, took A0 through the flow to GDS,
ran the whole sign-off of the A0 slice and top with the release bars and then
the project's own checks on the routed A0 layouts; it then built B0 by the
ECO stages on A0's final databases, ran the B0 bench, the B0 synthesis and
the whole sign-off of both B0 levels with the release bars, the layer XOR of
both levels, the own checks on B0, both equivalence proofs, the hand-off
views of both levels and revisions and flat timing across the B0 hierarchy.
With ``--release`` each run also compares its figures with
``runs/signoff.csv`` and fails on any open item; ``signoff/pending`` holds no
row and there is no ``tb/pending``. The run took 3 h 43 min (13,381 s) on the machine's 15 cores,
one step at a time (13:02 to 16:45 UTC, 2026-12-23, after a first try that
stopped at the first sign-off line because ``--release`` and ``--record``
can't be combined; that try's build was deleted and the run started again
from an empty ``build/``).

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
   * - ``gcu_slice``
     - SIGNOFF PASS, 29 checks (release bars)
     - +27.7 ps
     - +9.0 ps
     - 11.0 ps
     - 0.46%
   * - ``gcu_top``
     - SIGNOFF PASS, 30 checks (release bars)
     - +40.1 ps
     - +12.9 ps
     - 22.5 ps
     - 1.33%
   * - ``gcu_slice_b0``
     - SIGNOFF PASS, 30 checks (release bars)
     - +21.5 ps
     - +9.0 ps
     - 11.0 ps
     - 0.46%
   * - ``gcu_top_b0``
     - SIGNOFF PASS, 31 checks (release bars)
     - +40.1 ps
     - +12.9 ps
     - 22.5 ps
     - 1.33%

At every level the bench gave 4.0000 records a cycle and a latency of 20
cycles, with 100% of lines and branches covered. Mutants caught: 27 of 30
and 18 of 20 (``gcu_slice``), 27 of 30 and 17 of 20 (``gcu_top``), 26 of 30
and 18 of 20 (``gcu_slice_b0``), 27 of 30 and 17 of 20 (``gcu_top_b0``). The
frozen check of both B0 levels counts no cell added, removed, resized or
moved, and 36 nets (slice) and 26 nets (top) routed again.

Checks that had nothing to judge (N/A), with the command's reasons:
``antenna`` at every level ("the kit has no antenna rules"), ``rebuilt``
("no [[rebuilt]] view is listed") and ``faults`` ("no [[fault]] is listed
for this run") at every level, ``frozen`` at the A0 levels ("the
configuration freezes nothing") and ``levels`` at both slices ("no macro is
a hardened block with a gds and no netlist").

Every figure equals the one in ``runs/signoff.csv`` (the ``record`` check of
each run), so the flow repeats exactly at its fixed thread counts on this
machine too.

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - scan shift, routed netlists
     - pass: slice 4 chains; top 17 chains, 20,698 of 20,698 own scan flops
       shifted, lengths 216 to 4,026
     - pass: the same chains and lengths, the ECO flops in place
   * - four-state reset, RTL and routed netlists
     - pass: no unknown control output in 133 cycles after reset
     - pass: no unknown control output in 133 cycles after reset
   * - idle power (TT, trees and extracted wires)
     - pass: 7.4%, 5.176 mW against 69.482 mW
     - not run on B0
   * - flat timing, func
     - pass: setup +21.1 ps (slow), hold +9.0 ps (fast)
     - pass: setup +21.2 ps (slow), hold +9.0 ps (fast)
   * - flat timing, shift
     - pass: setup +924.2 ps (slow), hold +9.0 ps (fast)
     - pass: setup +924.2 ps (slow), hold +9.0 ps (fast)
   * - floorplan of both levels
     - pass
     - unchanged (frozen outline and placement)
   * - spares on the routed layouts
     - pass: slice 2.57%, 20.9 um; top 2.19%, 19.4 um
     - not run in this run (runs/b0_eco.rst records 2.48% left in the slice and 2.17% at the top)
   * - SLVT share, routed, fill and taps aside
     - slice 5.06%, top 7.40%, block 5.58%
     - not run on B0
   * - layer XOR of A0 and B0 through M1
     - not applicable
     - slice 16 and top 17 base layers equal
   * - equivalence of the B0 netlists with the patched RTL
     - not applicable
     - equivalent at both levels (the slice from the end of reset)
   * - hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF by corner,
       SDC by mode)
     - built
     - built

ECOs in the same run
--------------------

- Slice: spare group ``spare_g00`` gave 4 AOI21x1, 4 SDFHx1, 4 INVx1, 6
  NAND2x1 and 1 NOR2x1, ``spare_g22`` 2 SDFHx1 and 2 NOR2x1 (6 flops and 17
  gates).
- Top: ``spare_g00`` gave 4 NAND2x1, 4 NOR2x1, 2 SDFHx1, 2 AOI21x1 and 1
  XOR2x1 (2 flops and 11 gates).

These are the counts of runs/b0_eco.rst.

Open after the release
----------------------

Nothing is open in the pending lists. Weaknesses that stay listed, with the
release still signed off:

- The B0 slice's mutants reach 26 of 30, the locked bar itself.
- The B0 bench of the release did not catch a wrong write rule that forces
  a cycle after losses on two different banks (``write_free`` as
  ``!((|waited_once) & (|write_lost))``), as doc/revision_b0.rst listed. A
  copy of the B0 RTL with that one line changed, compiled in Verilator with
  the B0 bench, passed every run tried. After the release, commit 2eb3e5e
  added a part to ``+test=revision_b0`` that catches it (meshlet A 10 cycles
  behind R from its record 21). It changes the bench and its vectors only.
  With it, ``make sim-verilator-b0`` passes all 12 runs with unchanged
  figures, and ``signoff run --only lock,design,bench,coverage,mutants -j 4``
  on ``gcu_slice_b0`` and ``gcu_top_b0`` passed with the same coverage and
  mutant counts as in the release run. The release run itself did not
  include the new part.
- Setup slack at the A0 top's slow corner is 33.8 ps below the third run's
  (runs/gcu_top_hold_recovery.rst); the cause was not found.
- The stream inputs keep 1,723 hold cells and the register block's core
  registers 372.

Lines from the run's output
---------------------------

In order, with the exit status and seconds that the wrapper around make printed last.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   IDLE POWER PASS
   FLAT TIMING PASS: func at slow, setup 21.1468505859375 ps, hold 33.28436279296875 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 187.76300048828125 ps, hold 8.994125366210938 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 924.1717529296875 ps, hold 33.28436279296875 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 934.9021606445314 ps, hold 8.994125366210938 ps, over 8 slices
   PASS  frozen       7 of 7 items passed, 153 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gcu_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 795 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gcu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   layer XOR of gcu_slice: 16 base layers equal
   layer XOR of gcu_top: 17 base layers equal
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   FLAT TIMING PASS: func at slow, setup 21.1981201171875 ps, hold 33.28436279296875 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 187.50244140625 ps, hold 8.9940185546875 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 924.1724853515625 ps, hold 33.28436279296875 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 934.9025268554689 ps, hold 8.9940185546875 ps, over 8 slices
   RC=0 secs=13381
