Clock trees of release 1.1
==========================

Release 1.0 spent more than half of every path's period in clock tree. Its
slice tree was 7 to 8 cells deep and 270 ps long from the pin, and the top,
which balances its registers to the slices' registers, put its own registers
at about 536 ps. We rebuilt both trees to the derivation in the plan
(*Aster-GCU plan*, "Clock trees"). The RTL, the ports and their budgets, the
outline, the floorplan and the spare groups are unchanged. Figures marked
"latency report" come from ``make check-clock-latency`` (the late arrival at
the slow corner with the routed parasitics, including the 5% late derate and
the constraints' driving cell on the clock port). The 1.0 column of that
report was read on the databases that the same commit rebuilds, which equal
release 1.0's.

Cause
-----

- The slice's 66 clock gates were ICGx1 cells. Such a gate can drive one
  buffer only, so every gated branch took a buffer level below its gate and
  the builder lengthened every ungated branch to match. The 45 ps slew bound
  then kept the leaves at about 12 pins each (441 leaf buffers), one more
  level again.
- The SRAMs' clock buffers hung behind leaf buffers and clocked the SRAMs
  53 ps after their registers. The slice's view states its longest clock
  path, so the top balanced the slice pins to that.
- At the top, the tree builder waited up to 232 ps with its registers so
  that paths into the slices' later registers would not need hold cells
  (CTS-0957), which set the top's registers at the slice pin plus the slice's
  own 286 to 351 ps.
- Four BUFx4 ahead of each slice pin (96 ps) and nine BUFx2 ahead of the
  ``axi_clk`` root (147 ps) came on top of that.

Fix
---

Slice (``flow/gcu_slice/clock.tcl``, ``route.tcl``):

- The root gate is ICGx5 and the group gates ICGx3, so that each drives its
  leaves. The slew bound is 70 ps at the slow corner, from the limit of 60 ps
  at the typical corner (plan), and BUFx16f joins the tree's cells.
- Each SRAM's clock buffer is driven from the net ahead of its nearest
  register's leaf buffer, so that it stands in for a leaf.
- Hold moved by up to 5 ps between the global and detailed routes once the
  tree was shorter, so the route stage repairs hold once more on extracted
  parasitics, as the top already did.

Top (``flow/gcu_top/clock.tcl``, ``route.tcl``):

- Every gate is ICGx4, the slew bound and cells are the slice's, and the root
  buffer is BUFx16f.
- The slice pins take delay buffers only until the record outputs meet hold
  by 20 ps at the fast corner before repair: two. With none, repair put 913 to
  990 hold cells on the merge queues (trials ``t4``, ``t12``).
- The ``axi_clk`` root keeps its own loop, which stops within 20 ps of the
  core registers that its registers feed: three buffers.
- The vertex input gates take the clock one level up the tree (below).
- Setup is repaired to 40 ps after the tree, 30 ps at global route and 120 ps
  on the extracted routes, and hold to 14 ps on the extracted routes.

Trials were judged on the routed database of each try (flow extraction), one
setting or structure at a time, and are kept under the names used below.

Latency and tree
----------------

.. list-table::
   :header-rows: 1

   * - figure (latency report)
     - release 1.0
     - release 1.1
   * - slice registers, mean (spread)
     - 269.8 ps (254.4 to 274.4, sd 2.5)
     - 200.1 ps (181.1 to 213.3, sd 7.5)
   * - slice SRAM clock pins, mean
     - 322.6 ps
     - 207.1 ps
   * - slice levels, port to register
     - 7 to 8
     - 5 to 7 (mean 5.9)
   * - slice tree buffers, gates
     - 528, 66 ICGx1
     - 211, 65 ICGx3 and 1 ICGx5
   * - top core registers, mean (spread)
     - 535.5 ps (500.8 to 554.7, sd 9.0)
     - 397.3 ps (355.5 to 410.2, sd 5.9)
   * - top slice clock pins
     - 315.6 to 329.5 ps, 4 delay buffers (96 ps)
     - 228.4 to 248.9 ps (mean 238.1), 2 delay buffers
   * - top levels, port to register
     - 13 to 15
     - 8 to 11 (mean 9.9)
   * - top tree buffers, gates
     - 1,455, 117 ICGx1
     - 1,056, 117 ICGx4
   * - ``axi_clk`` registers, root buffers
     - 534.9 ps, 21 cells in series ahead of the tree (426 ps)
     - 398.4 ps, 16 cells in series ahead of the tree (298.5 ps), 3 of them
       delay buffers

Sign-off before and after
-------------------------

The 1.0 column is release 1.0's run (runs/release_1_0.rst). The 1.1 column
is the ``--record`` run of each configuration on the databases of this
commit, with the functional mode's figures; ``runs/signoff.csv`` holds them.
The top's record run read a GDS merged from an earlier netlist (below,
"What went wrong"), so its ``drc`` and ``lvs`` checks failed there and were
run again alone on the GDS of the recorded database.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - release 1.1
   * - slice setup, SS
     - +27.7 ps
     - +46.4 ps
   * - slice hold, FF
     - +9.0 ps
     - +12.4 ps
   * - slice clock power, TT workload
     - 1.35 mW
     - 1.10 mW
   * - slice power, TT workload
     - 26.47 mW
     - 26.16 mW
   * - slice port skew, SS
     - 11.0 ps
     - 13.1 ps
   * - slice cell area
     - 3,789.3 um\ :sup:`2`
     - 3,637.7 um\ :sup:`2`
   * - top setup, SS
     - +40.1 ps
     - +86.3 ps
   * - top hold, FF
     - +12.9 ps
     - +15.8 ps
   * - top clock power, TT workload
     - 4.97 mW
     - 4.79 mW
   * - top power with eight slices, TT workload
     - 239.1 mW
     - 237.1 mW
   * - top port skew, SS
     - 22.5 ps
     - 30.3 ps (limit 47 ps)
   * - top static IR drop
     - 1.33%
     - 1.32%
   * - slice static IR drop
     - 0.46%
     - 0.46%
   * - flat timing, func: setup SS, hold FF
     - +21.1 ps, +9.0 ps
     - +41.0 ps, +11.8 ps
   * - flat timing, shift: setup SS, hold FF
     - +924.2 ps, +9.0 ps
     - +776.7 ps, +12.4 ps

Flat timing is ``make check-flat-timing`` on the record runs' netlists and
parasitics. The goals in the A0 configurations, as the ``goals`` check
reported them::

    gcu_slice  setup_slack_ns  0.046367 (at least 0.0277)
    gcu_slice  clock_power_mw  1.1014 (at most 1.34)
    gcu_top    setup_slack_ns  0.086269 (at least 0.0739)
    gcu_top    clock_power_mw  4.7865 (at most 4.96)

The top's worst setup paths at sign-off now run along the spine between
the dealer and the two farthest slices (``u_dealer.spine_vtx_data[55]`` to
slice 6, +86.3 ps, and slice 6's ``vtx_ready`` to the dealer's head flags,
+88.0 ps).

The ``rec_ready`` path
----------------------

In release 1.0 the top's worst path in the flow's extraction ran from
``rec_ready`` to the enable of the output's skid gate, with 212.6 ps of
logic against 140 ps in the third run. On the 1.0 database the path was: the
input buffer, a BUFx2 driving 10.7 fF (54 ps), two inverters that repair had
put on the port's fanout (62 ps), the OR4 and NAND2 of the enable (81 ps)
and the wire to the gate. The endpoint was an ICGx1 whose clock pin stood
188 ps ahead of the reference register of the port's budget, with 76 ps of
setup time: a gate early on the tree takes its lead straight off a path from
a port, whose budget counts from the mean register.

In 1.1, from a report of the path on the routed database with the flow's
extraction: BUFx3 input buffer (28.4 ps), one BUFx3 from repair on
16.6 fF (46.8 ps), OR4x1 (75.8 ps), NAND2x2 on 13.8 fF (44.9 ps) and 8.5 ps
of wire, 204.4 ps in all. The gate is now an ICGx4, 157 ps ahead of the
reference register (240.7 against 398.1 ps), with 45.1 ps of setup time. The
path keeps +125.6 ps in the flow and +120.0 ps at sign-off, and is no longer
among the worst.

So the growth from 140 to 213 ps lay in the port's buffering (116 ps in the
input buffer and the repair inverters, 75 ps now) and the path mattered
because its endpoint is a clock gate clocked early, with the slow setup of
the smallest gate. The third run's database no longer exists, so its own
buffering of the port was not compared cell by cell.

Hold cells on the stream inputs
-------------------------------

``scripts/hold_cells.py`` counts the hold cells of a routed DEF by the
register pins that each chain feeds; ``make report-hold-cells`` runs it on
the routed top, and ``make report-hold-cells-cases`` (in CI) shows it
refusing a DEF without hold cells. The 1.0 column's totals are those of
*Hold cells of the top* (``top_r5``, release 1.0's layout); its split between
the two stream inputs is the script's count on that layout.

.. list-table::
   :header-rows: 1

   * - register pins fed
     - release 1.0
     - release 1.1
   * - ``u_vtx_input`` data pins
     - 1,273
     - 814 (372 pins)
   * - ``u_idx_input`` data pins
     - 450
     - 542 (180 pins)
   * - stream inputs together
     - 1,723 (545 pins)
     - 1,356 (552 pins)
   * - ``u_dealer`` data pins
     - 
     - 310 (222 pins)
   * - whole top
     - 3,463
     - 3,442

The target of at most 861 (half of 1.0's) is **missed**; the best figure is
1,356. A port's minimum input delay is 0 from the mean register arrival, so
an input register whose clock path leaves the reference register's early
needs hold delay for the 5% derates on the parts of the two clock paths
that they do not share, and for the 8 ps of hold uncertainty. Three tries:

- The rebuilt tree alone, with the top's hold repaired to 14 ps on extracted
  wires so that top hold stays above +12.9 ps: 1,356.
- The vertex input gates (``u_vtx_input.u_main_gate``, ``u_skid_gate``) one
  level up the tree, so that their registers are clocked earlier: the vertex
  count fell from 1,273 to 814, but part of the delay moved to the dealer's
  data pins behind those registers (310 cells). This is kept.
- Hold repaired to 5 ps in place of 14: 1,010 on the stream inputs. In the
  trials only a margin of 14 ps kept the top's hold at the +12.9 ps of
  release 1.0 or more, so this was not kept.

Moving the index input gate up as well would put its registers about 45 ps
ahead of the mean arrival, against the port skew limit of 47 ps, and was not
tried.

Idle power
----------

``make check-idle-power`` on the routed A0 netlists with their trees and
extracted wires (TT): 4.989 mW idle against 67.417 mW under load, 7.40%
(release 1.0: 5.18 against 69.48 mW, 7.46%). The ratio falls only a little,
since idle power is mostly the always-running trunk of the top's tree
(2.15 mW in 216 cells) and the running flops; the tree's cut in power under
load comes with a like cut in idle power.

B0 on the new A0
----------------

``make layout-b0`` built B0 on these databases. The slice's ECO stage ran
unchanged; the top's needed two changes, each recorded with its cause in
*Revision B0 ECOs*, section "Release 1.1". Both B0 levels signed off at A0's
figures (record runs: slice +46.4 ps setup and +12.4 ps hold, top +86.3 and
+15.8 ps), with no cell added, removed, resized or moved and 36 and 31 nets
routed again.

What went wrong
---------------

The first rebuild of this session started from an empty ``build/``. The
top's synthesis then ran before the slice's views existed, since make read
the view's name once, when it started; the next make synthesized the top
again with the view and rebuilt its layout, but not its GDS, which no later
target needed. The top's record run read that database and the older GDS,
and failed ``drc`` and ``lvs`` on 1,474,996 wires and 1,150,831 cells that
differ; every other check passed, and the recorded figures come from the
database and its extraction. The view is now a prerequisite of the top's
synthesis (tools/synth.mk), the GDS was merged again from the recorded
database, and ``signoff run signoff/gcu_top.toml --only drc,lvs`` on it
passed both (``PASS  lvs  7 of 7``, ``PASS  drc  3 of 3``).

The latency table of this record was first filled from the same session's
``make check-clock-latency``, which has no prerequisites by design and, in a
make run with two jobs, read the top's database before the second synthesis
had rebuilt it. The table now holds the figures of the release run, which
read the recorded database (*Release 1.1*).
