Clock trees of release 2.3
==========================

Release 2.2 laid A0's top out again from its changed RTL, and three of its
figures came out worse than those stated before: the top's core registers at
418.9 ps against the plan's 350 to 400 ps (*Aster-GCU design plan*, "Clock
trees"), 1,456 hold cells on the stream inputs against release 1.1's 1,356,
and a top SLVT share of 15.02% against 7.78%. The floorplan, placement
settings and tree settings were those of release 1.1; only the netlist of
the register block differed. This record gives the cause of the first two
and the fix. The compact top's overflow is in *Closure of the compact
derivative*.

Unless a line says otherwise, the trials below ran the tree stage alone on
release 2.2's placed database of A0's top, with placement estimates, so
their latencies are the tree stage's and not the latency report's. Full
layouts ran in a scratch build from the same placement.

Cause of the latency
--------------------

The builder balances every sink of ``core_clk`` to the latest one, and the
slice clock pins are sinks with the insertion delay of the slice's view
(185 to 215 ps with the slew at the pin). The tree stage then put two BUFx4
ahead of each slice pin, so that the record outputs meet hold at the merge
queues by 20 ps at the fast corner. The slices were therefore balanced to
the top's registers first and delayed by about 48 ps afterwards, and the
top's registers could be no earlier than the slice pins' own latency plus
the slice's insertion delay.

The slice pins set that latency. Lowering the insertion delay that the
builder reads, with everything else as in release 2.2, moved the whole tree:

.. list-table::
   :header-rows: 1

   * - trial (tree stage, release 2.2's placement)
     - latest sink
     - delay buffers ahead of each slice pin
   * - release 2.2's settings
     - 440.5 ps
     - 2
   * - slice insertion delay read 20 ps lower
     - 396.6 ps
     - 0 (hold at the slice outputs 23.1 ps)
   * - slice insertion delay read 40 ps lower
     - 373.7 ps
     - 1 (30.7 ps)

On release 2.1's placement of the same top the trunk reached the slice pins
at 210 to 214 ps, and on release 2.2's at 226 to 233 ps (the input of each
pin's delay chain, read on the tree stage's databases). The first trunk buffer, which every sink passes, was a
BUFx12 at 60 ps of output slew where release 2.1 had a BUFx16f at 45 ps,
and the east half of the spine held 720 more registers within 60 um of the
die's east edge (merge queues of column 3 beside the output). So the new
placement made the trunk about 16 ps slower to the slices, and the balance
with the slices' insertion delay carried that to every register.

Attempts that were tried and not kept:

- Stronger trunk cells, BUFx24 in the builder's list and as the root: latest
  sink 435.3 ps, and three delay buffers ahead of each slice pin.
- The two buffers that every sink shares sized up to BUFx24 after the tree:
  the core registers that the ``axi_clk`` registers feed moved from 456.3 to
  453.0 ps.
- A slew bound of 60 ps in place of 70: 469.6 ps, one level more.
- Without the data paths (the builder's timing off): 439.7 ps, so no skew on
  purpose added to the latency.
- A 40 ps latency on the slice pins that the builder builds as skew (an
  option of the router's own). The full layout read 371.0 ps at the core
  registers in the latency report, but the builder then balanced without
  skew on purpose, with 2,021 tree buffers against 1,091 and 1,430 leaves
  against 868, and an estimate of the clock network's power at the slow
  corner rose from 9.40 to 15.4 mW (11.6 mW with the leaves limited to 20
  sinks). That would break the clock power goal, so it was not kept.

Fix
---

The trees are built in a stage of their own (``4_1_tree``) on copies of the
slice's views whose clock insertion delay is lowered by 20 ps
(``scripts/slice_tree_view.py``, ``TOP_SLICE_LEAD`` in
``flow/gcu_top/top.mk``). The builder then places the top's registers 20 ps
ahead of the slices' from the start, the clock stage reads the real views,
and its loop finds the record outputs inside hold without delay buffers
(23.1 ps at the fast corner). A lead of 40 ps lowered the tree further, but
the loop still put a buffer ahead of each slice pin, and no smaller lead was
tried. The tree has 1,030 buffers at the tree stage (release 2.2: 1,077),
and in the trial layouts the slice pins were reached at about 200 ps, the
plan's split.

Cause of the hold cells
-----------------------

A stream input's minimum delay is 0 from the reference register, the one
nearest the mean clock arrival, so an input register clocked later than that
register at the fast corner needs hold delay. Before hold repair, the vertex
input registers read a mean hold slack of -14.8 ps on release 2.2's tree
(385 of 392 data pins below 5 ps, 7,997 ps short in all) against -5.8 ps on
release 2.1's (298 pins, 4,820 ps). On release 2.2's layout the reference
register was a merge queue flop of column 2, on the east trunk, where
release 2.1's was one of column 1 on the same west trunk as the inputs, and
the vertex skid gate's subtree ended in a leaf of 48.9 ps at the fast
corner. The index input gates stayed on the leaves, so the index registers
sat at the mean.

Fix: the index input gates take the clock one level up the tree, as the
vertex ones have since release 1.1 (``STREAM_GATES_UP``); release 1.1 named
this step and did not try it. With the shorter tree the vertex registers
then led the mean by 58 ps on the trial route, more than the port skew
limit of 47.15 ps allows, so the clock stage bounds their lead at 40 ps with
buffers ahead of the vertex gates, read on a trial global route as the
compact top does (``STREAM_LEAD``, ``STREAM_LEAD_READING``).

.. list-table::
   :header-rows: 1

   * - full layout from release 2.2's placement (flow's extraction)
     - core registers (latency report)
     - stream input hold cells
     - flow setup / hold
     - top SLVT
   * - release 2.2
     - 418.9 ps
     - 1,456 (1,056 vertex, 400 index)
     - +104.7 / +15.5 ps
     - 15.02%
   * - index gates up, release 2.2's tree
     - 418.8 ps
     - 689 (460, 229)
     - +107.6 / +17.2 ps
     -
   * - tree on the lowered views, both gates up
     - 373.7 ps
     - 961 (691, 270)
     - +92.9 / +17.8 ps
     - 12.14%
   * - the same, vertex lead bounded at 40 ps (kept)
     - 376.4 ps
     - 1,003 (791, 212)
     - +108.3 / +16.3 ps
     - 11.56%

The SLVT share follows the setup repair at global route. On release 2.2's
layout that repair, which sizes every cell together before detailed
routing, swapped 2,110 cells to a faster flavour with a worst slack already
at +7.3 ps against its 30 ps margin, and the top's share rose from 7.83% at
the tree stage to 13.21%.

Release figures
---------------

Release 2.3's run (*Release 2.3*) built these layouts from a clean checkout
and judged them; its figures stand there.
