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

Worst paths at sign-off
-----------------------

The tables give the three worst paths of each path group in mode func, setup at
the slow corner and hold at the fast corner, from the timing reports in the
sign-off run folders ``build/signoff/gcu_slice_fast`` and
``build/signoff/gcu_top_fast``. They were printed by
``python3 scripts/worst_paths.py build/signoff/gcu_slice_fast
build/signoff/gcu_top_fast --select func/SS/setup --select func/FF/hold --rst``.

These are the record runs' reports, not the release run's. In each folder
``report.json`` has ``release`` false and a ``record`` check that wrote the
run's figures to ``runs/signoff.csv``. The slice's folder dates from 07:53 to
07:59 UTC and the top's from 11:05 to 11:46 UTC on 2026-12-24, which is the
second record run of the top (port skew 25.4 ps). The release run started at
14:44 in a build folder of its own, whose reports are not kept under
``build/signoff``. Its worst slacks equal the record runs' (*Release 2.0*),
but its path reports were not read.

Every hold path in the tables ends at a scan data input (``SI``). The script
also prints the typical corner, both checks at every corner and mode shift.

Slice (``gcu_slice_fast``):

.. list-table::
   :header-rows: 1

   * - check
     - group
     - start
     - end
     - slack (ps)
   * - setup, func, SS
     - ``core_clk``
     - ``u_collect.g_vertex[2].value[3]$_DFF_P_``
     - ``u_bounds.out_coarse_sum[10]$_DFF_P_/D``
     - +32.9
   * - setup, func, SS
     - ``core_clk``
     - ``u_collect.g_vertex[2].value[34]$_DFF_P_``
     - ``u_bounds.out_coarse_sum[34]$_DFF_P_/D``
     - +34.0
   * - setup, func, SS
     - ``core_clk``
     - ``u_collect.g_vertex[0].value[34]$_DFF_P_``
     - ``u_bounds.out_maximum[33]$_DFF_P_/D``
     - +35.0
   * - hold, func, FF
     - ``core_clk``
     - ``u_vertex_write.g_queue[3].g_entry[5].value[18]$_DFF_P_``
     - ``u_vertex_write.g_queue[3].g_entry[10].value[3]$_DFF_P_/SI``
     - +12.3
   * - hold, func, FF
     - ``core_clk``
     - ``u_vertex_write.complete[1]$_SDFFE_PP0P_``
     - ``u_vertex_write.complete[2]$_SDFFE_PP0P_/SI``
     - +12.5
   * - hold, func, FF
     - ``core_clk``
     - ``u_vertex_write.g_queue[1].g_entry[7].value[21]$_DFF_P_``
     - ``u_vertex_write.g_queue[1].g_entry[6].value[21]$_DFF_P_/SI``
     - +12.5

Top (``gcu_top_fast``):

.. list-table::
   :header-rows: 1

   * - check
     - group
     - start
     - end
     - slack (ps)
   * - setup, func, SS
     - ``core_clk``
     - ``u_dealer.spine_vtx_data[188]$_DFFE_PP_``
     - ``gen_slice[6].u_slice/vtx_data[188]``
     - +15.2
   * - setup, func, SS
     - ``core_clk``
     - ``u_dealer.spine_vtx_data[188]$_DFFE_PP_``
     - ``gen_slice[7].u_slice/vtx_data[188]``
     - +18.8
   * - setup, func, SS
     - ``core_clk``
     - ``u_dealer.spine_vtx_data[112]$_DFFE_PP_``
     - ``gen_slice[6].u_slice/vtx_data[112]``
     - +20.0
   * - setup, func, SS
     - ``axi_clk``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_``
     - ``u_regs.enable[0]$_SDFFE_PP1P_/D``
     - +215.9
   * - setup, func, SS
     - ``axi_clk``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_``
     - ``u_regs.enable[2]$_SDFFE_PP1P_/D``
     - +225.2
   * - setup, func, SS
     - ``axi_clk``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_``
     - ``u_regs.shadow_origin_y[3]$_SDFFE_PP0P_/D``
     - +227.5
   * - setup, func, SS
     - ``path delay``
     - ``rst_n``
     - ``u_core_reset_sync.stage2_n$_DFF_PN0_/RESETN``
     - +770.1
   * - setup, func, SS
     - ``path delay``
     - ``rst_n``
     - ``u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN``
     - +798.7
   * - setup, func, SS
     - ``path delay``
     - ``axi_rst_n``
     - ``u_axi_reset_sync.stage2_n$_DFF_PN0_/RESETN``
     - +827.3
   * - hold, func, FF
     - ``core_clk``
     - ``u_output.head_data_q[171]$_DFF_P_``
     - ``gen_column[3].u_merge.gen_queue[0].gen_used.gen_entry[10].entry_q[134]$_DFF_P_/SI``
     - +13.3
   * - hold, func, FF
     - ``core_clk``
     - ``u_output.head_data_q[10]$_DFF_P_``
     - ``u_output.skid_data_q[330]$_DFF_P_/SI``
     - +15.7
   * - hold, func, FF
     - ``core_clk``
     - ``gen_column[1].u_merge.gen_queue[1].gen_used.read_sel_q[3]$_SDFFE_PP0P_``
     - ``gen_column[1].u_merge.gen_queue[1].gen_used.read_sel_q[0]$_SDFFE_PP1P_/SI``
     - +16.0
   * - hold, func, FF
     - ``axi_clk``
     - ``u_regs.shadow_origin_x[5]$_SDFFE_PP0P_``
     - ``u_regs.shadow_origin_y[29]$_SDFFE_PP0P_/SI``
     - +18.6
   * - hold, func, FF
     - ``axi_clk``
     - ``u_regs.shadow_origin_z[8]$_SDFFE_PP0P_``
     - ``u_regs.shadow_origin_y[8]$_SDFFE_PP0P_/SI``
     - +19.2
   * - hold, func, FF
     - ``axi_clk``
     - ``u_regs.read_word_q[7]$_DFFE_PP_``
     - ``u_regs.read_word_q[2]$_DFFE_PP_/SI``
     - +19.8

Release
-------

The clean ``make signoff SIGNOFF_ARGS=--release`` of release 2.0 rebuilt the
grade with routed DEF and Verilog byte-identical to those of the record runs,
gave SIGNOFF PASS at both grade levels with every figure equal to the record,
and repeated every own check above with the same figures (*Release 2.0*).
