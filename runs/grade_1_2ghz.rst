Closure of the 1.2 GHz grade
============================

The grade is B0's RTL at 833 ps, built under ``build/fast`` by A0's stage
scripts in release 1.1's outline (*Aster-GCU design plan*, "The 1.2 GHz
grade"). No RTL change was needed. Figures come from the flow's own reports
and from the record runs of ``gcu_slice_fast`` and ``gcu_top_fast``
(``signoff run ... --record``), which gave SIGNOFF PASS at both levels.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - setup, slow
     - hold, fast
     - SLVT
     - area
   * - slice synthesis (estimate, 10% derate)
     - -156.3 ps
     -
     - 7.2%
     - 16,674 cells
   * - slice placed (ideal clock)
     - +30.7 ps
     - -2.7 ps
     - 13.0%
     - 6,454 um2, 49%
   * - slice routed (flow)
     - +22.3 ps
     - +9.7 ps
     - 9.5%
     - 6,709 um2, 51.1%
   * - slice sign-off
     - +32.9 ps
     - +12.3 ps
     - 9.5%
     - +0.25% cell area on 1.1
   * - top placed (ideal clock)
     - +50.6 ps
     - +0.6 ps
     - 5.6%
     - 124,196 um2
   * - top trial route, sign-off timing
     - +30.0 ps
     - +13.6 ps
     -
     -
   * - top, first record run
     - +30.5 ps
     - +15.3 ps
     - 10.7%
     - port skew 45.4 ps, failed
   * - top, second record run
     - +15.2 ps
     - +13.3 ps
     - 8.8%
     - -1.15% cell area on 1.1

Trial route (F1)
----------------

Timed with sign-off's extraction, the pair through slice 6 went from -23.7 and
-22.0 ps (release 1.1's top at 833 ps) to +73.3 and +62.2 ps. Setup repair at
833 ps rebuilt the dealer-to-slice spine nets from lone slew buffers (542 ps)
into SLVT inverter chains (428 ps). The layers over the spine were not changed.

Port skew
---------

The first record run of the top failed one check::

    fail port_skew/func/SS/core_clk: 0.045424 ns (at most 0.04165),
      u_vtx_input.main_entry_q[179]$_DFF_P_/CLK at 0.3395, mean 0.3849

The vertex input gates take the clock one level up the tree, which at 943 ps
stayed within 47.2 ps. The tree stage read their lead as 24.8 ps, 20 ps short
of the routed figure. The fix bounds the lead at 12 ps at the tree stage
(``STREAM_LEAD``), which put one BUFx2 ahead of each gate. The second record
run gave 25.4 ps of port skew and passed, at the cost of 15 ps of setup
(+30.5 to +15.2 ps).

Other figures
-------------

- Gather loop group (159 endpoints): +83.8 ps in the routed slice (flow),
  ``write_free`` to the bank addresses +170.4 ps.
- IR drop 0.52% and 1.49%, clock power 1.26 and 5.47 mW, mutants 86.7% and
  90.0%.
- Own checks on the grade with the first top database: latency, SLVT, spares
  (2.68% and 2.14%), area (+1.69% at the top), hold cells (4,872; 590 on the
  stream inputs), equivalence of both levels, scan shift, four-state reset and
  idle power passed.
- Own checks on the second top database, the one that the second record run
  signed off (``make checks-fast-all check-floorplan-fast check-outline-fast
  handoff-fast`` on the record runs' build), all passed:

  - flat timing across the grade, func: setup +12.8 ps (slow), hold +11.2 ps
    (fast); shift: +770.0 and +12.3 ps. The path from ``rst_n`` into
    ``u_core_reset_sync`` meets the 833 ps bound with +770.0 ps (recovery,
    slow). A check of the flat timing target on B0's 943 ps layout timed
    with the grade's constraints had reported -69 ps on that path; that
    layout is not the grade's, and that report was not examined further.
  - SLVT share 9.52% slice, 8.82% top, 9.35% block; spares 2.68% (20.9 um) and
    2.20% (19.4 um); cell area +0.25% slice and -1.15% top on release 1.1.
  - hold cells 3,236 in the top, 675 of them on the stream inputs' data pins
    (560 ``u_vtx_input``, 115 ``u_idx_input``), against release 1.1's 1,356.
  - clock latency: slice registers 213.6 ps, top core registers 401.4 ps,
    ``axi_clk`` registers 399.0 ps (slow, late derate).
  - equivalence of both routed netlists with B0's patched RTL, scan shift
    (top chains of 4,027 and 4,028 flops and the AXI chain of 216), four-state
    reset on the routed netlists, idle power 7.45% (5.711 mW against
    76.696 mW, TT, at 833 ps).
  - the outline equal to the record (8 slice places and 4,673 pin shapes),
    the floorplan checks of both levels, and the hand-off views of both
    levels under ``build/handoff/FAST``.

Release
-------

The clean ``make signoff SIGNOFF_ARGS=--release`` of release 2.0 rebuilt the
grade with routed DEF and Verilog byte-identical to those of the record runs,
gave SIGNOFF PASS at both grade levels with every figure equal to the record,
and repeated every own check above with the same figures (*Release 2.0*).
