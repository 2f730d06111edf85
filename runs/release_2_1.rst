Release 2.1
===========

Release 2.1 is commit c9ae619: revisions A0 and B0 at 943 ps and the 1.2 GHz
grade as released in 2.0 (commit a5b238d), and the compact derivative
(``gcu_slice_compact``, ``gcu_top_compact``), revision B0's function built
natively at 943 ps in a smaller outline (*Closure of the compact
derivative*).

The run
-------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of commit
1403036 with an empty ``build/`` (a new folder under /var/cache) and an empty
home folder, on this session's machine, from 02:37:43 to 05:55:56 UTC on
2026-12-25 (11,893 s, 3 h 18 min). It patched B0's RTL and bench and then
ran the three chains side by side (``make -j 3``): A0 then B0, the grade,
and the derivative, each layout stage on four threads and each sign-off run
on five cores, at most two tops' sign-off runs at once. With ``--release``
each sign-off run also compares its figures with ``runs/signoff.csv`` and
fails on any open item; ``signoff/pending`` holds no row and the locked
``tb/pending`` only its one locked row.

- All eight sign-off runs gave SIGNOFF PASS with the release bars.
- The grade's and the derivative's chains ran to their ends: every own
  check, the floorplan, outline and pin checks and the hand-off views under
  ``build/handoff/FAST`` and ``build/handoff/COMPACT``.
- A0's chain ran to its end, with every own check of A0.
- B0's chain passed both sign-off runs, the layer XOR and the four-state reset
  on RTL, and then stopped: the rule that copies the list of boxes into the
  folder of the slice's second equivalence job ran before any rule had made
  that folder (``cp: cannot create regular file``). With the chains run one
  after another, as in release 2.0, the netlist copies had always made it
  first. Make stopped with exit 2.

Commit c9ae619 adds the missing ``mkdir`` to that rule in ``tools/eq.mk``
(and commit df6b861 before it changes only the closure record). The rest of
the recipe of ``signoff-b0``, its last two make calls, then ran in the same
build at c9ae619, from 06:03:40 to 06:22:29 (1,129 s), and passed: B0's own
checks, both B0 equivalence proofs, the hand-off views of A0 and B0 and flat
timing across the B0 hierarchy. So the release is not one uninterrupted make
call: the first call gave every sign-off verdict and finished three of the
four chains, and a second call of the same targets finished B0's.

Before that second call, at 06:01:47, ``make signoff`` itself was started
again in the same build and stopped after about a minute, when it was seen to
start every sign-off run again (``make signoff`` runs them each time, unlike
the stamped stages). In that minute it emptied the folders of the sign-off
runs of ``gcu_slice``, ``gcu_slice_fast`` and ``gcu_slice_compact``, so their
reports of the first call are lost; their verdicts and figures below come
from the first call's output and the ``record`` check, which compared each
run's figures with ``runs/signoff.csv``.

The routed DEF and Verilog of all eight levels came out byte-identical to
the working build's (compared by MD5), which made the record runs.

Beside the run, during about ten minutes at its start, two trial placements
of the compact top ran in the working build on four threads each (the
closure record's later attempts), and a CI run of c9ae619 ran on another
clone from 06:17.

Wall time: 3 h 18 min for the first call and 19 min for the second, 3 h 37
min of make in all, against 3 h 51 min for release 2.0's six configurations
one chain after another. The tops' sign-off runs set the length, two at
once: ``gcu_top_b0``'s, the last, ended its IR check 40 minutes and its DRC
64 minutes after it started.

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
     - report lost
     - report lost
     - report lost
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
   * - ``gcu_slice_fast``
     - SIGNOFF PASS, 29 checks (release bars)
     - +32.9 ps
     - +12.3 ps
     - report lost
     - report lost
     - report lost
   * - ``gcu_top_fast``
     - SIGNOFF PASS, 30 checks (release bars)
     - +15.2 ps
     - +13.3 ps
     - 25.4 ps (limit 41.7)
     - 1.49% (SRAMs at 1.7 mW)
     - 5.47 mW
   * - ``gcu_slice_compact``
     - SIGNOFF PASS, 29 checks (release bars)
     - +29.7 ps
     - +12.2 ps
     - report lost
     - report lost
     - report lost
   * - ``gcu_top_compact``
     - SIGNOFF PASS, 30 checks (release bars)
     - +94.6 ps
     - +17.1 ps
     - 34.9 ps (limit 47.15)
     - 1.52%
     - 5.10 mW

Setup and hold are those that the ``record`` check compared; port skew, IR
drop and clock power are from each run's report, where it was kept. The
record runs of the three slices gave 13.1, 17.5 and 7.9 ps of port skew and
0.46%, 0.52% and 0.46% of IR drop (*Release 2.0*, *Closure of the compact
derivative*); this run's checks of them passed, but their figures were lost
with the reports. At every top the bench gave 4.0000 records a cycle and a
latency of 20 cycles. Power on the sustained workload is 237.1 mW for A0,
237.0 mW for B0, 267.9 mW for the grade and 237.0 mW for the derivative.

Own checks in the same run
--------------------------

A0's and B0's columns match release 2.0's (*Release 2.0*) and the grade's
too; the derivative's match its record (*Closure of the compact
derivative*). B0's column comes from the second make call.

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
     - 1.2 GHz grade
     - compact derivative
   * - scan shift, routed netlists
     - pass, both levels
     - pass, both levels
     - pass, both levels
     - pass, both levels
   * - four-state reset
     - pass (RTL and routed netlists)
     - pass (RTL and routed netlists)
     - pass, routed netlists
     - pass, routed netlists
   * - idle power (TT, trees and extracted wires)
     - pass: 7.40%
     - pass: 7.40%
     - pass: 7.45%, at 833 ps
     - pass: 7.45%
   * - flat timing, func (setup slow, hold fast)
     - pass: +41.0 / +11.8 ps
     - pass: +41.0 / +11.8 ps
     - pass: +12.8 / +11.2 ps
     - pass: +29.2 / +10.5 ps
   * - flat timing, shift
     - pass: +776.7 / +12.4 ps
     - pass: +776.7 / +12.4 ps
     - pass: +770.0 / +12.3 ps
     - pass: +753.6 / +12.2 ps
   * - floorplan of both levels
     - pass
     - unchanged
     - pass
     - pass
   * - outline against release 1.1's records
     -
     -
     - pass: die, core, 8 slice places and 4,673 pin shapes equal
     -
   * - slice pins against A0's abstract (size and edge)
     -
     -
     -
     - pass: no difference
   * - spares on the routed layouts
     - pass: slice 2.68%, 20.9 um; top 2.17%, 19.4 um
     - pass, unused spares: slice 2.58%, top 2.15%
     - pass: slice 2.68%, 20.9 um; top 2.20%, 19.4 um
     - pass: slice 2.67%, 20.6 um; top 2.16%, 19.7 um
   * - SLVT share, routed, fill and taps aside
     - slice 5.5%, top 7.8%, block 6.0%
     - the same
     - slice 9.5%, top 8.8%, block 9.4%
     - slice 7.6%, top 8.9%, block 7.9%
   * - clock latency report (slow, late derate)
     - pass: slice 200.1 ps, top core registers 397.3 ps
     - pass: slice 200.2 ps, top 397.3 ps
     - pass: slice 213.6 ps, top 401.4 ps, ``axi_clk`` 399.0 ps
     - pass: slice 216.9 ps, top 390.0 ps, ``axi_clk`` 402.0 ps
   * - hold cells at the top
     -
     -
     - 3,236
     - 3,950
   * - cell area on A0 (release 1.1)
     -
     -
     - slice +0.25%, top -1.15%
     - slice +0.68%, top +0.54%
   * - layer XOR of A0 and B0 through M1
     -
     - slice 16 and top 17 base layers equal
     -
     -
   * - equivalence of the routed netlists with the patched RTL
     -
     - equivalent at both levels; the reset of 8 cycles sets the copied
       flop and its source alike
     - equivalent at both levels
     - equivalent at both levels
   * - hand-off views
     - built (second call)
     - built (second call)
     - built (``build/handoff/FAST``)
     - built (``build/handoff/COMPACT``)

Open after the release
----------------------

Nothing is open in the pending lists. Weaknesses that stay listed, with the
release signed off:

- The release is two make calls, not one, for the reason above; every
  sign-off verdict and three of the four chains came from the first.
- The compact top's detailed route starts with 24 gcell edges one or two
  tracks over the router's reserve, after five placement attempts
  (*Closure of the compact derivative*, "Congestion at global route"). The
  detailed route and sign-off's DRC are clean.
- A0's stream inputs keep 1,356 hold cells against the goal of 861 (release
  1.1); the derivative's top has 1,478 there.
- The B0 slice's and the grade slice's mutants reach 26 of 30, the locked bar
  itself.

Lines from the run's output
---------------------------

In order, from each make call's first line (``start``, the time and the
commit) to its last (``end``, the time and make's exit status). Lines of the
three chains interleave as they ran. Each layer XOR verdict printed twice and
is shown once. The verdicts of the equivalence proofs are the equivalence
tool's own messages and are not copied here.

.. code-block:: text

   start 2026-12-25T02:37:43Z 14030368c40a4ec991d1240133dae7e5923649a4
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gcu_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gcu_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gcu_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5499 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20712 register and macro clock pins on core_clk and axi_clk
   FLAT TIMING PASS: func at slow, setup 29.179718017578125 ps, hold 31.884216308593754 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 231.23846435546875 ps, hold 10.547500610351562 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 753.5546875 ps, hold 31.884216308593754 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 847.7432861328125 ps, hold 12.1783447265625 ps, over 8 slices
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   XPROP PASS
   FLAT TIMING PASS: func at slow, setup 41.017364501953125 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 209.7371826171875 ps, hold 11.751312255859375 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 776.7371826171875 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 858.3624267578125 ps, hold 12.3653564453125 ps, over 8 slices
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5494 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20710 register and macro clock pins on core_clk and axi_clk
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   floorplan check of gcu_slice: every target met
   floorplan check of gcu_top: every target met
   spare check of gcu_slice: every target met
   spare check of gcu_top: every target met
   IDLE POWER PASS
   PIN COMPARE PASS: 0 differences
   AREA PASS: gcu_slice
   AREA PASS: gcu_top
   spare check of gcu_slice: every target met
   spare check of gcu_top: every target met
   hold cells 3950
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   floorplan check of gcu_slice_compact: every target met
   floorplan check of gcu_top_compact: every target met
   IDLE POWER PASS
   PASS  frozen       7 of 7 items passed, 80 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gcu_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 369 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gcu_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5499 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20712 register and macro clock pins on core_clk and axi_clk
   FLAT TIMING PASS: func at slow, setup 12.7813720703125 ps, hold 33.02850341796875 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 127.1883544921875 ps, hold 11.177642822265625 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 769.9505004882812 ps, hold 33.02850341796875 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 800.6078491210938 ps, hold 12.259933471679688 ps, over 8 slices
   AREA PASS: gcu_slice
   AREA PASS: gcu_top
   spare check of gcu_slice: every target met
   spare check of gcu_top: every target met
   hold cells 3236
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   floorplan check of gcu_slice: every target met
   floorplan check of gcu_top: every target met
   pass  outline die: 1 lines equal the record
   pass  outline core: 1 lines equal the record
   pass  outline macro: 5 lines equal the record
   pass  outline pin: 634 lines equal the record
   pass  outline die: 1 lines equal the record
   pass  outline core: 1 lines equal the record
   pass  outline macro: 8 lines equal the record
   pass  outline pin: 4673 lines equal the record
   IDLE POWER PASS
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gcu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   XPROP PASS
   cp: cannot create regular file 'build/b0/gcu_slice/eq_copy/in/ref.v.boxes': No such file or directory
   layer XOR of gcu_slice: 16 base layers equal
   layer XOR of gcu_top: 17 base layers equal
   end 2026-12-25T05:55:56Z make exit 2
   start 2026-12-25T06:03:40Z c9ae619bf306110c726c42467892bd82a449e5fb
   layer XOR of gcu_slice: 16 base layers equal
   layer XOR of gcu_top: 17 base layers equal
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5494 register and macro clock pins on core_clk
   SCAN SHIFT PASS gcu_slice
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20710 register and macro clock pins on core_clk and axi_clk
   XPROP PASS
   SCAN SHIFT PASS gcu_top
   spare check of gcu_slice: every target met
   build/b0/gcu_slice/eq_copy/resets.txt: a reset of 8 cycles sets write_free and its copy alike
   spare check of gcu_top: every target met
   IDLE POWER PASS
   FLAT TIMING PASS: func at fast, setup 209.7471923828125 ps, hold 11.75640869140625 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 776.7371826171875 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: func at slow, setup 41.01715087890625 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 858.3624267578125 ps, hold 12.372833251953125 ps, over 8 slices
   end 2026-12-25T06:22:29Z make exit 0
