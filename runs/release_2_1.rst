Release 2.1 run (not completed)
===============================

Release 2.1 is meant to add the compact derivative (``gcu_slice_compact``,
``gcu_top_compact``) to A0, B0 and the 1.2 GHz grade (*Closure of the compact
derivative*). It is not cut yet: the first run of ``make signoff
SIGNOFF_ARGS=--release`` stopped when the disk filled.

The run
-------

The run started at 22:50:26 UTC on 2026-12-24 on a clean clone of commit
4520091, with an empty ``build/`` (a new folder under /var/cache) and an empty
home folder. It patched B0's RTL and bench and then ran the three chains side
by side (``make -j 3``). At 23:37 the clone was moved to commit 5d5c674, which
fixes the derivative's hand-off rule (a leading space in the folder of its
routed levels, found when ``make handoff-compact`` failed in the working
build) and comments in ``flow/compact.mk``. No make session had read the
hand-off rules for a target by then; every hand-off target is made by a later
sub-make, which read 5d5c674's files.

Beside it ran a CI run of 4520091 on another clone (23:15 to 23:50, passed in
2,119 s) and the derivative's own checks in the working build. Between 01:28 and
02:05 on 2026-12-25 the disk filled (the release build had grown to 49 GB, beside a
working build of 67 GB and the CI clones), and two steps failed on
``OSError: [Errno 28] No space left on device``: the IR check of
``gcu_top_b0``'s sign-off, and the copy of the grade top's synthesis stages
for its equivalence job. Make then stopped.

What passed
-----------

Seven sign-off runs gave SIGNOFF PASS with the release bars, each with its
``record`` check passing, so each figure equals ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcu_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcu_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gcu_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gcu_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gcu_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- The derivative's chain ran to its end: both sign-off runs, every own check
  (flat timing +29.2 / +10.5 ps in func, idle power 7.45%, scan shift, four-state
  reset, equivalence of both levels, SLVT, spares, hold cells 3,950, clock
  latency, area), both floorplan checks, the pin comparison and the hand-off
  views under ``build/handoff/COMPACT``. Every figure equals the working
  build's.
- A0's own checks passed (flat timing +41.0 / +11.8 ps, idle power, scan,
  four-state reset, floorplans, spares, SLVT, clock latency).
- The grade's own checks ran in part: clock latency, area, spares, scan
  shift, four-state reset and the slice's equivalence passed; its top's
  equivalence failed on the full disk, and the rest did not run.
- The routed DEF and Verilog of every level that was compared came out
  byte-identical to the working build's (the derivative's both levels, A0's
  and the grade's tops, by MD5).

What did not run
----------------

- ``gcu_top_b0``'s sign-off (stopped in its IR check), B0's own checks, the
  layer XOR, B0's equivalence, flat timing and hand-off views.
- The grade's top equivalence, idle power, flat timing, floorplan and outline
  checks and hand-off views.
- The wall time of a whole run is therefore not known. The seven tops and
  slices above took from 22:50 to 01:28, with layout of all three chains done
  in 11 minutes and each top's sign-off 50 to 75 minutes with two at once.

The next run needs about 60 GB free for its own build, and should run alone.
