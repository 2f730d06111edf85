Release 2.0
===========

Release 2.0 is commit a5b238d: revisions A0 and B0 of both levels at 943 ps,
as released in 1.1 (commit 927791c), and the 1.2 GHz grade
(``gcu_slice_fast``, ``gcu_top_fast``), revision B0's function built
natively at 833 ps in release 1.1's outline (*Closure of the 1.2 GHz grade*).

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of that commit
with an empty ``build/`` (a new folder under /var/cache) and an empty home
folder, on this session's machine. It synthesized both levels, took A0
through the flow to GDS, ran the whole sign-off of the A0 slice and top and
the own checks on A0; it then built B0 by the ECO stages on A0's final
databases and ran B0's bench, synthesis, sign-off of both levels, the layer
XOR, the own checks, both equivalence proofs, the hand-off views of A0 and B0
and flat timing across the B0 hierarchy; last it built the grade from B0's
patched RTL through synthesis, both levels' flows, GDS and the slice's views,
ran the sign-off of both grade levels and then the grade's own checks, its
floorplan and outline checks and its hand-off views. With ``--release`` each
sign-off run also compares its figures with ``runs/signoff.csv``, which the
record runs wrote, and fails on any open item; ``signoff/pending`` holds no
row and the locked ``tb/pending`` only its one locked row. The run took
3 h 51 min (13,884 s) on the machine's 15 cores, one step at a time, from
14:44:06 to 18:35:30 UTC on 2026-12-24. A CI run of a later commit (documents
only) ran on another clone during part of it.

The grade's routed DEF and Verilog of both levels came out byte-identical
to those of the record runs (compared by MD5 on the release build and the
record runs' build).

Commits after a5b238d change only documents.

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
   * - ``gcu_slice_fast``
     - SIGNOFF PASS, 29 checks (release bars)
     - +32.9 ps
     - +12.3 ps
     - 17.5 ps (limit 41.7)
     - 0.52% (SRAMs at 1.7 mW)
     - 1.26 mW
   * - ``gcu_top_fast``
     - SIGNOFF PASS, 30 checks (release bars)
     - +15.2 ps
     - +13.3 ps
     - 25.4 ps (limit 41.7)
     - 1.49% (SRAMs at 1.7 mW)
     - 5.47 mW

At every level the bench gave 4.0000 records a cycle and a latency of 20
cycles. Power on the sustained workload is 237.1 mW for A0, 237.0 mW for B0
and 267.9 mW for the grade. Every figure equals the one in
``runs/signoff.csv`` (the ``record`` check of each run), so the flow repeated
the record runs exactly at its fixed thread counts, from an empty build:
A0 and B0 at release 1.1's figures and the grade at its record runs'.

Own checks in the same run
--------------------------

The A0 and B0 columns match release 1.1's (*Release 1.1*) in every figure.

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
     - 1.2 GHz grade
   * - scan shift, routed netlists
     - pass: slice 4 chains; top 17 chains, lengths 216 to 4,026
     - pass: the same chains and lengths
     - pass: slice chains of 1,373 and 1,374; top chains of 4,027 and 4,028
       and the AXI chain of 216
   * - four-state reset, routed netlists
     - pass (and on RTL)
     - pass (and on RTL)
     - pass, 133 cycles after reset
   * - idle power (TT, trees and extracted wires)
     - pass: 7.40%
     - pass: 7.40%
     - pass: 7.45%, 5.711 mW against 76.696 mW, at 833 ps
   * - flat timing, func (setup slow, hold fast)
     - pass: +41.0 / +11.8 ps
     - pass: +41.0 / +11.8 ps
     - pass: +12.8 / +11.2 ps
   * - flat timing, shift
     - pass: +776.7 / +12.4 ps
     - pass: +776.7 / +12.4 ps
     - pass: +770.0 / +12.3 ps
   * - floorplan of both levels
     - pass
     - unchanged
     - pass
   * - outline against release 1.1's records
     - 
     - 
     - pass: die, core, 8 slice places and 4,673 pin shapes equal
   * - spares on the routed layouts
     - pass: slice 2.68%, top 2.17%
     - pass, unused spares: slice 2.58%, top 2.15%
     - pass: slice 2.68%, 20.9 um; top 2.20%, 19.4 um
   * - SLVT share, routed, fill and taps aside
     - slice 5.51%, top 7.78%, block 6.04%
     - the same
     - slice 9.52%, top 8.82%, block 9.35%
   * - clock latency report (slow, late derate)
     - pass: slice 200.1 ps, top core registers 397.3 ps
     - pass: slice 200.2 ps, top 397.3 ps
     - pass: slice 213.6 ps, top core registers 401.4 ps, ``axi_clk``
       registers 399.0 ps
   * - hold cells at the top
     - 
     - 
     - 3,236, 675 on the stream inputs' data pins
   * - cell area on release 1.1
     - 
     - 
     - slice +0.25% (51.13% of the core), top -1.15%
   * - layer XOR of A0 and B0 through M1
     - 
     - slice 16 and top 17 base layers equal
     - 
   * - equivalence of the routed netlists with the patched RTL
     - 
     - equivalent at both levels
     - equivalent at both levels
   * - hand-off views
     - built
     - built
     - built (``build/handoff/FAST``)

Open after the release
----------------------

Nothing is open in the pending lists. Weaknesses that stay listed, with the
release signed off:

- A0's stream inputs keep 1,356 hold cells against the goal of 861 (release
  1.1). The grade has 675 there, but it is another layout.
- The B0 slice's and the grade slice's mutants reach 26 of 30, the locked bar
  itself.
- The grade's top has +15.2 ps of setup at sign-off, the least of the six
  configurations; the vertex input buffers that bound the port skew cost
  15 ps of it (*Closure of the 1.2 GHz grade*, "Port skew").
- Make does not rebuild a grade stage when only a setting in
  ``flow/fast.mk`` changes, since make judges by file dates before a stage's
  stamp compares content. A clean build, as in this run, is not affected.

Lines from the run's output
---------------------------

In order, from the first line that the wrapper around make printed
(``start``, the time and the commit) to its last (``end``, the time and
make's exit status). Each layer XOR verdict printed twice and is shown once. The verdicts of the equivalence proofs are the equivalence
tool's own messages and are not copied here.

.. code-block:: text

   start 2026-12-24T14:44:06Z a5b238da522b7c92fface8bfce1fd917d848fae4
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
   floorplan check of gcu_slice: every target met
   floorplan check of gcu_top: every target met
   spare check of gcu_slice: every target met
   spare check of gcu_top: every target met
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5494 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20710 register and macro clock pins on core_clk and axi_clk
   PASS  frozen       7 of 7 items passed, 102 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gcu_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 380 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gcu_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   layer XOR of gcu_slice: 16 base layers equal
   layer XOR of gcu_top: 17 base layers equal
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   XPROP PASS
   spare check of gcu_slice: every target met
   spare check of gcu_top: every target met
   IDLE POWER PASS
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5494 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20710 register and macro clock pins on core_clk and axi_clk
   FLAT TIMING PASS: func at slow, setup 41.01715087890625 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 209.7471923828125 ps, hold 11.75640869140625 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 776.7371826171875 ps, hold 35.0277099609375 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 858.3624267578125 ps, hold 12.372833251953125 ps, over 8 slices
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS gcu_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS gcu_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   AREA PASS: gcu_slice
   AREA PASS: gcu_top
   spare check of gcu_slice: every target met
   spare check of gcu_top: every target met
   hold cells 3236
   CLOCK LATENCY PASS: gcu_slice at the slow corner, 5499 register and macro clock pins on core_clk
   CLOCK LATENCY PASS: gcu_top at the slow corner, 20712 register and macro clock pins on core_clk and axi_clk
   FLAT TIMING PASS: func at slow, setup 12.7813720703125 ps, hold 33.02850341796875 ps, over 8 slices
   FLAT TIMING PASS: func at fast, setup 127.1883544921875 ps, hold 11.177642822265625 ps, over 8 slices
   FLAT TIMING PASS: shift at slow, setup 769.9505004882812 ps, hold 33.02850341796875 ps, over 8 slices
   FLAT TIMING PASS: shift at fast, setup 800.6078491210938 ps, hold 12.259933471679688 ps, over 8 slices
   SCAN SHIFT PASS gcu_slice
   SCAN SHIFT PASS gcu_top
   XPROP PASS
   IDLE POWER PASS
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
   end 2026-12-24T18:35:30Z rc=0
