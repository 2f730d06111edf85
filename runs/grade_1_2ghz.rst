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
     -
     - +1.69% cell area on 1.1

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
  (2.68% and 2.14%), area, hold cells (4,872; 590 on the stream inputs),
  equivalence of both levels, scan shift, four-state reset and idle power
  passed. They were not run again on the second top database, and flat timing
  and the grade's hand-off views were not run.

Not done
--------

The clean ``make signoff SIGNOFF_ARGS=--release`` of release 2.0 was not run.
