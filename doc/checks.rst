Aster-GCU own checks
====================

The sign-off command judges timing, layout, power and function on each level
alone. A few targets of the statement of work fall outside it: the scan chains,
unknown values after reset, idle power, timing across the boundary between the
top and its eight slices, the SLVT share of the whole block, and the spare and
channel rules of the floorplan. We cover these with short scripts of our own in
``checks/`` and ``scripts/``, run by make targets. Each script fails when it
cannot read or run its input, and each has a bad input under ``tests/cases/`` on
which it must fail.

Checks and latest figures
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it measures
     - limit
     - latest figure
     - command
   * - scan shift, slice
     - length, order and inversion of every chain, by shifting a pattern
       through the routed netlist
     - 4 chains, every scan flop on one, each flop inverts
     - 4 chains of 1,372 to 1,373 flops, 5,489 of 5,489 flops, pass
     - ``make check-scan-slice``
   * - scan shift, top
     - the same through the routed top with the routed slice in all eight
       places, on the chains as stitched again after the tree
     - 16 core chains through the slices and one AXI chain
     - 16 chains of 4,024 to 4,026 flops, AXI chain of 222, 20,704 of
       20,704 top flops, pass
     - ``make check-scan-top``
   * - four-state reset
     - unknown values on control outputs after reset, in the RTL and in the
       routed netlists
     - none
     - none in 133 cycles after reset, RTL and routed netlists, pass
     - ``make check-xprop``
   * - idle power
     - standard-cell power with the clocks running and nothing queued, against
       the workload's measurement window, on the routed netlists with their
       clock trees and extracted wires
     - 15%
     - 7.26% (4.955 mW idle against 68.206 mW under load, routed netlists
       of release 2.2, typical corner, pass; 7.40% in release 1.1)
     - ``make check-idle-power``
   * - SLVT share after layout
     - SLVT cells as a share of the logic cells of the final netlists, fill and
       tap cells left out
     - 35%
     - slice 5.51%, top 15.02%, block 7.72% (routed A0 netlists of release
       2.2, pass)
     - ``make check-vt-routed``
   * - flat timing
     - setup and hold of the routed top with each slice's routed netlist and
       parasitics, at the slow and fast corners in both modes
     - no negative slack
     - pass: func setup +41.0 ps at slow, hold +11.8 ps at fast; shift
       setup +925.1 ps, hold +12.4 ps (release 2.2, A0, SRAMs derated 10%)
     - ``make check-flat-timing``
   * - reset reach
     - where each reset synchronizer's output reaches, through cells without
       state, in the synthesized and routed tops
     - no clock-gate enable, no register of the other clock and no core
       register through logic
     - core reset: one core and one AXI register directly, three ports; AXI
       reset: one register directly, 130 AXI registers through their
       synchronous reset, five ports; pass on the synthesized and routed tops
       of A0, B0, the grade and the derivative (126 endpoints on the top of
       258062e)
     - ``make check-reset-reach``
   * - spare area
     - spare cells as a share of each level's routed cell area
     - 2% per level
     - slice 2.68%, top 2.15%, pass (release 2.2, A0)
     - ``make check-spares-routed``
   * - spare reach
     - distance from any core point to the nearest spare group, points inside
       a slice counted at the slice
     - 25 um
     - slice 20.9 um, top 19.4 um, pass
     - ``make check-spares-routed``
   * - channels
     - widest channel between slices and to the die edge at the top
     - 10 um
     - 9.99 um, pass
     - ``make check-floorplan-top``
   * - slice latency at its pins
     - cycles from an index beat at the slice's pins to each of its records
       there, when the vertices are written, credits are free and no bank
       conflicts
     - 12 cycles
     - 11 at worst over 109 triangles of the latency run, pass
     - ``make sim-slice-latency``
   * - layer XOR of A0 and B0
     - every layer through M1 of both revisions' GDS
     - no difference
     - slice 16 and top 17 base layers equal, pass
     - ``make check-xor-slice check-xor-top``
   * - clock latency of the top's core registers
     - mean late arrival at the ``core_clk`` register clock pins of the A0
       and B0 tops, slow corner
     - 350 to 400 ps
     - 418.9 ps on both tops of release 2.2, fail
     - ``make check-clock-latency check-clock-latency-b0``
   * - hold cells on the stream inputs
     - hold cells whose chains feed the data pins of ``u_vtx_input`` and
       ``u_idx_input``, A0 and B0 tops
     - 1,356
     - 1,456 (1,056 and 400) on both tops of release 2.2, fail
     - ``make report-hold-cells report-hold-cells-b0``
   * - global-route overflow of the compact top
     - gcell edges over the router's reserve at the first global route and in
       the last report of the route stage
     - 32 and 24
     - 113 and 67 (85 at the start of detailed routing), release 2.2, fail
     - ``make check-overflow-compact``

Figures without a run named are from the release run of 2.2
(runs/release_2_2.rst). The last three rows are bounds added after it, and
their figures come from our runs of each check on release 2.2's layouts.

Scan shift
----------

``checks/scan_shift.py`` writes a testbench for a level from its netlist. It
holds ``scan_en`` high, runs both clocks at the shift period of 10 ns and shifts
a pseudo-random pattern into every chain at once, for twice the mean chain
length. The simulator runs it in four states with the kit's cell models. The
script then finds, for each scan output, the scan input and the delay that
explain its whole stream once the unknown start state has been flushed.

- A chain's delay is its length in flops. The sum over the chains must equal the
  count of scan flops in the netlist, so that every flop shifts.
- The kit's scan flop has only an inverted output, so a chain of L flops inverts
  when L is odd. Any other inversion fails.
- At the top, the slices' ``scan_in`` and ``scan_out`` pins are sampled too.
  Chain c must pass the top's own flops and then slice c / 2's chains
  2 (c mod 2) and 2 (c mod 2) + 1, in that order. The AXI chain stays in the
  top.

The clock tree is not built in a placed netlist, so the cell models are copied
at run time with 10 ps on every flop output. Without it a flop behind a clock
gate takes its neighbour's new value in the same time step, and the chains
appear short. Verilator, with the same models, gave the same chain lengths and
inversions on the placed slice. ``make check-scan-cases`` runs two small slice
netlists, one with a chain cut and one with two chain ends swapped.

Four-state reset
----------------

``checks/xprop_tb.sv`` starts the top from unknown registers with unknown data
and scan inputs. It holds both resets low for 16 core cycles, then runs an
idle spell, an AXI read of ``STATUS`` and one meshlet of three vertices and one
triangle. From the first cycle after reset, every ``vtx_ready``, ``idx_ready``,
``rec_valid``, ``rec_keep``, AXI valid and ready is checked on each falling edge.
In the RTL the slices' ``vtx_ready``, ``idx_ready``, ``rec_valid`` and ``sts_``
outputs are checked as well. The run fails when any is unknown, or when the
meshlet gives no record.

The registers without a reset (``u_dealer.order_q`` and
``u_idx_input.main_entry_q``) made no control output unknown. The case
``xprop_rec_valid_unreset`` takes the reset off the output register behind
``rec_valid``, and the check must name ``rec_valid``.

Idle power
----------

With the clocks running and nothing queued, most of the block's power is in
its clock trees and the clock pins of the flops that no gate stops. We
therefore measure the ratio on the routed netlists of both levels
(``build/gcu_top/6_final.v`` and ``build/gcu_slice/6_final.v``), with their
clock trees, hold buffers and spare cells, and with the wires that the flow
extracted.

Both runs simulate these netlists in the simulator with the kit's cell models,
and ``checks/power_window.sv`` wraps the testbench:

- The workload run is the testbench's sustained workload, and activity is
  recorded over its measurement window of 1,400 cycles.
- The idle run starts the same workload but forces both stream valids low, so
  the block sees reset and configuration and then idle ports with the clocks
  running. Activity is recorded for 2,048 cycles, once the streams are ready
  and 256 more cycles have passed.

Each run writes a VCD of every net of the block, clock tree nets included.
OpenSTA then reads both netlists in one session (``checks/power.tcl``), links
the top, and reads the top's functional constraints with the clocks
propagated, so the trees' slews and wire loads count. The parasitics are the
flow's own extraction, ``6_final.spef`` of each level, written by
``extract_parasitics`` with the platform's ``rcx_patterns.rules``, which holds a
single RC corner. The slice's SPEF is read once for each of the eight slices
with ``read_spef -path``. Power is taken at the typical corner only (the kit's
TT libraries of the three flavours, 0.7 V, 25 C). Standard-cell power is the
total less the 40 SRAM macros.

On the part of a tree that no gate stops, OpenSTA takes the clock's own rate of
two edges a period. Below a clock gate it takes the simulated toggles, which we
checked in the idle run's clock pin list: the root gate of every slice and all
gates of the slices show no edge on their outputs.

The check fails when:

- an input is missing or a SPEF names another design, before anything loads
- a driver with a load has no parasitics (drivers without a load have no wire:
  unread input bits, spare gates and unused SRAM outputs)
- the activity reaches fewer than 95% of the pins
- a report has no power table with its ``Total`` and ``Macro`` rows
- idle power is above 15% of the workload's

``make check-idle-power-b0`` runs the same check on B0's routed netlists and
SPEF under B0's own bench, and keeps its files in ``build/checks/b0/power``. It
has not been run yet.

``make check-idle-power-cases`` runs the bad inputs, and each must fail on the
fault named in its first line:

- ``idle_power_over``, a pair of reports at 20%
- ``idle_power_unwired``, a pair at 4% in which two loaded drivers lack
  parasitics
- ``idle_power_unannotated``, a pair at 4% whose idle activity reaches 90% of
  the pins
- the SPEF of another design for both levels, which must be refused before
  anything loads

Results
~~~~~~~

The figures below come from ``make check-idle-power`` on the routed A0
netlists and SPEF of commit 97c9d92, given through ``POWER_TOP_NETLIST``,
``POWER_SLICE_NETLIST``, ``POWER_TOP_SPEF`` and ``POWER_SLICE_SPEF``. On the
closure's layouts (clean ``make signoff`` at commit 215bc0c) it gave 7.4% again,
5.18 mW idle against 69.48 mW under load. Both runs annotated all 989,900 pins, and
every driver with a load had parasitics (5,289 drivers without a load had
none).

On the layouts of release 1.1, whose clock trees were rebuilt, it gave
4.989 mW idle against 67.417 mW under load, 7.40%: sequential 1.885,
combinational 0.124 and clock 2.981 mW idle, and 28.224, 24.966 and 14.249 mW
under load (962,149 pins annotated in both runs). The always-running part of
the top's tree, 216 cells and 2.15 mW, is 43% of the idle figure
(*Clock trees of release 1.1*). ``make check-idle-power-b0`` runs the same
check on B0's routed netlists under B0's bench.

.. list-table::
   :header-rows: 1

   * - run (mW)
     - sequential
     - combinational
     - clock
     - standard cells
     - SRAM macros
   * - idle
     - 1.836
     - 0.109
     - 3.214
     - 5.156
     - 5.156
   * - workload
     - 28.087
     - 25.256
     - 16.054
     - 69.373
     - 119.541

The ratio is 7.4% against 15%. On the placed netlists, without trees or wires,
it was 5.8% (1.78 mW against 30.9 mW). The trees and wires add 3.4 mW in idle
and 38.5 mW under load, which makes the idle figure 2.9 times and the load 2.2
times what the placed netlists gave, so the ratio rises. The SRAMs' figure
rests on their typical-only views and is an estimate, and it does not enter
the ratio.

The simulator took under a minute for the idle run and about three minutes for
the workload run, on four threads. The OpenSTA session took 16 minutes and
6.1 GB, of which the two VCD files and their power reports took about 12
minutes.

Where the idle power goes
~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/idle_power.py`` also writes ``breakdown.txt`` beside the reports. It
sorts every cell by level and kind, and shares each clock buffer's idle power
over the flops, clock gates and SRAMs below it, so that each group of
registers carries the tree that serves it. Of the 5.16 mW:

.. list-table::
   :header-rows: 1

   * - where
     - cells
     - idle (uW)
   * - top, clock tree running in idle
     - 194 buffers
     - 2,069
   * - top, flops on running clocks, spares aside
     - 1,016
     - 1,256
   * - slices, clock tree running in idle, ahead of the root gates (8 slices)
     - 152 buffers
     - 888
   * - slices, flops on the free-running clock (8 slices)
     - 224
     - 292
   * - top, spare flops on ungated leaves
     - 202
     - 260
   * - leakage of the stopped trees, top and slices
     - 5,584 buffers
     - 198
   * - everything else (logic, hold buffers, closed gates, stopped flops)
     - 
     - 195

The register groups that cost most, with the tree above them:

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - flops
     - own clock pins (uW)
     - share of the tree (uW)
   * - top
     - spare flops (``spare_g*_sdfhx*``)
     - 202
     - 260
     - 525
   * - top
     - ``u_regs_core`` event counters, on the running clock
     - 192
     - 246
     - 169
   * - top
     - ``u_vtx_input`` main entry, its gate open while idle
     - 196
     - 252
     - 162
   * - top
     - merge queue read and write selects, on the running clock
     - 192
     - 247
     - 282
   * - top
     - ``u_idx_input`` main entry, its gate open while idle
     - 102
     - 131
     - 97
   * - top
     - clock pins of the 96 merge entry gates, closed
     - 96
     - 35
     - 161
   * - slices
     - input registers, credits and handshakes on the free-running clock
       (``vin_*``, ``vtx_next_beat``, ``u_record.credits`` and others)
     - 224
     - 292
     - 772
   * - slices
     - the vertex, index and configuration gates (``u_vtx_gate``,
       ``u_idx_gate``, ``u_cfg_gate``), closed
     - 24
     - 9
     - 303

The root gates of the idle slices are closed, so the slices' trees below them
cost only their leakage. The largest single term is the top's spare flops,
which the plan puts on ungated leaves. The two input gates of the top
(``u_vtx_input.u_main_gate`` and ``u_idx_input.u_main_gate``) are the only gates
open in the idle run. Hold buffers draw 7 uW in idle.

SLVT share after layout
-----------------------

``scripts/vt_share.py`` counts the standard cells of a netlist by threshold
flavour and fails above 35% SLVT. ``make synth-slice`` and ``make synth-top``
run it on each level's synthesized netlist. Placement repair, the clock trees and hold fixing add cells after that, and the
top's clock tree is built of SLVT buffers, so ``make check-vt-routed`` counts
again on the final netlists: the slice, the top's own cells, and the block as
the top with its eight slices (each slice counted eight times).

Fill, tap and decap cells are left out, because they carry no logic. The
slice alone has 192,039 of them against 22,939 logic cells, so counting them
would halve the slice's share and hide a growth in the logic. The script prints
the share with them as well.

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - SLVT
     - share
     - share with fill and tap cells
   * - slice
     - 22,939
     - 1,085
     - 4.73%
     - 2.47%
   * - top, own cells
     - 58,438
     - 4,007
     - 6.86%
     - 6.86%
   * - block, top and 8 slices
     - 241,950
     - 12,687
     - 5.24%
     - 4.29%

These come from the routed A0 netlists of commit 97c9d92. On the closure's
layouts (commit 215bc0c) the shares are 5.06% (slice), 7.40% (top) and 5.58%
(block). After synthesis the
shares were 4.8% for the slice and 1.4% for the top. ``make vt-share-check``
runs two bad inputs: a netlist that is 40% SLVT, and a block whose three slices
take it to 35.3% only when each copy is counted and the slices' fill and tap
cells are left out.

``make check-vt-routed-b0`` counts B0's final netlists the same way. The ECOs
only rewire spare cells, so B0 has the same cells as A0, and on the layouts of
release 1.1 both give 5.51% (slice), 7.78% (top) and 6.04% (block).

Flat timing
-----------

``checks/flat_timing.tcl`` reads the final netlist of each level as the sign-off
writes it, links the top, reads the top's SPEF and the slice's SPEF once for
each slice with ``read_spef -path``, and reads the top's constraints of the
mode. Each corner and mode runs in a session of its own. It fails when a file
is missing, when a SPEF names another design, when the constraints take no port
reference from ``at_mean_arrival``, when any driver lacks parasitics, and on
negative setup or hold slack. Until both levels have had a whole sign-off run it
fails on the missing files. The case ``flat_timing_wrong_design`` gives a SPEF
of another design for both levels, and ``flat_timing_fixed_reference`` gives
constraints whose port budgets count from the clock's source.

The port budgets count from the mean clock arrival at the registers of the
layout being signed off. The top's sign-off leaves the hardened slices out of
that mean, and the design plan's budgets count from the top's own port
registers. Linked flat, the slices' 43,992 registers would outnumber the top's
20,486 and move the reference later by part of the slices' own insertion delay.
The check therefore reads the constraints once the tree and parasitics are in
with each ``at_mean_arrival`` taken over the registers outside the slices, and
prints the reference register, its arrival and both means. On the grade's
routed layouts of release 2.2 the core clock's mean is 377.5 ps over the top's
registers and 394.5 ps over all of them at the slow corner; with the second the
vertex valid input's path to ``u_vtx_input.boundary_q`` read -16.7 ps, and with
the first +3.3 ps, against the top sign-off's +3.7 ps on the same path.

The SRAMs have a typical view only, so their cell delays take 10% either way
instead of the corners' 5%. The slices' constraints say so, but the top's do
not, since the top's own runs see no SRAM and a constraint on one would match
nothing there. The check therefore reads ``constraints/sram_derate.sdc`` after
the top's constraints. Before it times the design it reports the
clock-to-output arc of one instance of each SRAM on a path from it, with the
derate and without it on that cell, and fails unless the ratio is 1.10 late and
0.90 early. ``make check-flat-timing-derate-case``, run in A0's sign-off chain,
gives an SRAM file without the derates and must fail on that ratio (x1.050 and
x0.950).

Reset reach
-----------

``rst_n`` and ``axi_rst_n`` clear their synchronizers asynchronously, so each
synchronizer's output falls at any point of the clock cycle. Registers that see
that fall through logic can disagree about the edge at which it arrived, and a
clock gate's latch can go metastable. ``checks/reset_reach.tcl`` reads a top
netlist with the slice's view, traces each synchronizer's output forward
through cells without state, and lists every register input, clock-gate
enable, macro pin and output port that it reaches, with its clock and whether a
cell of more than one input lies on the way. It fails on:

- any clock-gate enable
- a register of the other clock reached through logic
- for the core reset, any register reached through logic, because every core
  register takes the top's reset register instead

Registers fed directly, as a further stage, and output ports are allowed, and
so is the AXI reset's path through logic into the synchronous reset of the AXI
registers. The check does not prove that each of those registers is in fact
reset by it. It runs on the synthesized and routed tops of A0, B0, the grade
and the derivative (``make check-reset-reach``, ``check-reset-reach-b0``,
``-fast``, ``-compact``), and in CI on the synthesized top and the two bad
netlists of ``make check-reset-reach-cases``. Each case fails on the fault
named in its first line.

Clock latency
-------------

``checks/clock_latency.tcl`` reports the clock trees of one level as built. It
reads the routed database with its extracted SPEF and the functional
constraints at the slow corner, with the clocks propagated, and the top times
its slices by the slice's slow view. For each clock it gives the count of
register clock pins and the mean, standard deviation, minimum and maximum of
their latency, which is the late arrival of the rising edge at the pin with
the constraints' derates and the driving cell on the clock port. The slice's
SRAM clock pins and, at the top, the ``clk`` pins of the eight slices are
reported the same way. The latency inside a slice is left out, and the top
holds no SRAM of its own. The script also follows each tree from its port
through buffers, inverters and clock gates. It gives the number of cells
ahead of every sink, the tree's buffers and clock gates by master, and the
buffers in series from each clock port and ahead of each slice pin, where the
delay buffers of the clock stage show. ``make check-clock-latency`` runs it on
both A0 levels and ``make check-clock-latency-b0`` on both B0 levels, in a few
seconds each.

The mean latency of the core registers of the A0 and B0 tops must lie within
350 to 400 ps, the range of *Aster-GCU design plan*, "Clock trees".
The setting ``LATENCY_REGISTER_RANGE`` gives the check that bound for the
``core_clk`` registers of the level, lower end first. The check refuses a
malformed value before anything loads, prints the mean with the bound and its
verdict, and fails outside it. ``make check-clock-latency`` and
``check-clock-latency-b0`` set it to "350 400" for the tops only, so the
slices, the grade and the derivative are reported without a bound. On release
2.2's layouts both tops read 418.9 ps and fail:

.. code-block:: text

   latency: core_clk registers mean 418.9 ps, bound 350 to 400 ps, outside
   CLOCK LATENCY FAIL: core_clk registers mean 418.9 ps, outside the bound of 350 to 400 ps

The check fails when an input is missing, when the SPEF or the database
belongs to another level, when a clock has no register sinks, when a register
or macro clock pin has no clock arrival, when a clock reaches a register
through anything but buffers, inverters and clock gates, and when a net of a
tree has no parasitics. ``make check-clock-latency-cases`` runs these inputs
on the routed slice, so it stays out of CI:

- the SPEF of another design (``flat_timing_wrong_design``), which must be
  refused before anything loads
- ``clock_latency_clock_on_reset``, the slice's constraints with ``core_clk``
  put on ``rst_n``, which must fail because the register clock pins have no
  clock arrival
- the bound "400 350", which must be refused before anything loads
- the tops' bound of 350 to 400 ps, which the slice's registers must fail
- a bound of 150 to 250 ps around the slice's figure, which must pass

On the routed slice of release 1.1 the first two cases failed as they must
(the first on the SPEF's design, the second on "register clock pins have no
clock arrival"). On release 2.2's routed slice, whose registers read
200.1 ps, all five did as they must. The figures of both trees are in *Clock
trees of release 1.1*.

Hold cells on the stream inputs
-------------------------------

``scripts/hold_cells.py`` counts the top's hold cells by the register pins
that each chain of them feeds. With ``--stream-max`` it adds up the cells on
the data pins of ``u_vtx_input`` and ``u_idx_input``, prints the total with
the bound, and fails above it. It also fails when one of the two blocks has
no cell in the DEF, since its count of 0 would then mean nothing.
``make report-hold-cells`` and ``report-hold-cells-b0`` hold the A0 and B0 tops
to 1,356, release 1.1's count (*Clock trees of release 1.1*). The grade and
the derivative are counted without a bound. Neither target takes the DEF as a
prerequisite, so neither starts a layout stage. On release 2.2's layouts both
tops have 1,456 and fail:

.. code-block:: text

   stream inputs 1456 hold cells (u_vtx_input/D 1056, u_idx_input/D 400), bound 1356
   HOLD CELLS FAIL: 1456 hold cells on the stream inputs, above the bound of 1356

``make report-hold-cells-cases``, in CI, runs ``hold_cells_stream_over``. This
small DEF has three hold cells on ``u_vtx_input`` data pins, one on
``u_idx_input`` and one on another register. It must fail on the bound with
``--stream-max 3`` and pass with ``--stream-max 4``, and it does.

Global-route overflow of the compact top
----------------------------------------

After each global route the router reports how many gcell edges exceed the
capacity that it leaves after its reserve. ``tools/route_overflow.py`` reads
these reports from the log of the compact top's route stage. It takes the
figure at the first global route, at the start of detailed routing and in the
last report of the stage, after the repair on extracted wires. A part of the
log without a report counts 0 only when the stage's lines that mark that part
are there. The first global route's congestion table must agree with its
report, and a missing line or table, or a report in another form, fails the
check (*Tools*, "Route overflow").

``make check-overflow-compact`` holds the top to release 2.1's figures, at
most 32 edges at the first global route and 24 in the last report, and
prints the figure at the start of detailed routing without a bound. On
release 2.2's log the top reads 113, 85 and 67 edges (release 2.1: 32, 25
and 24) and fails both bounds:

.. code-block:: text

   OVERFLOW FAIL: first global route has 113 gcell edges over the reserve, above the bound of 32
   OVERFLOW FAIL: last report of the stage has 67 gcell edges over the reserve, above the bound of 24

``make check-overflow-cases``, in CI, runs nine short excerpts of such a log
under the same bounds. Two must pass, one at both bounds and one without any
report. The others must each fail on their own fault alone: over the first
bound, over the last bound in a report after detailed routing began, over it
with no report after that point, without the end of the repair on global
routes, without the congestion table, with a table that disagrees with the
report, and with a report in another form.

Spare cells and channels
------------------------

The floorplan check (``checks/floorplan_check.py``) already measures spare
area, spare reach and the top's channel widths. We add only its bad inputs at
the top: ``make check-spares-cases`` moves one slice 2 um east, which must fail
``macros/channels``, and removes forty spare groups, which must fail
``spares/reach``.

``make check-spares-routed-b0`` applies the spare rules to B0's routed layouts.
B0's ECOs take spares into the logic, so the option ``--unused-spares`` counts
a spare only while every input but its clock and scan pins is on its group's
tie net and, for a gate, its output has no net. The cells taken count as
logic, and the dense group in the gather channel, which was held for B0's
change, is no longer required. On the layouts of release 1.1 the ECOs take
23 spares in the slice and 16 at the top, which leaves 2.58% (slice) and
2.15% (top), with the farthest point 20.9 um and 19.4 um from a group. On the
A0 layouts the option changes no figure. A slice DEF whose tie nets of groups
0 to 29 are renamed passes the A0 rules, which count spares by name, but fails
``spares/area``, ``spares/reach`` and ``spares/west of pending`` with the
option.

Layer XOR
---------

Revision B0 must leave every layer through M1 as A0 drew it.
``checks/layer_xor.py`` reads both GDS files with KLayout, flattens each top
cell (the top's GDS holds the slice's GDS, the SRAMs are empty cells), and
compares the merged polygons of every base layer of the kit's layer map: all
layers that are not M2 to M9 or V1 to V9, every datatype. Wells, fins, gate,
gate cut, active, implants, LIG, LISD, V0, M1 and SDT must appear in at least
one of the two files, and a layer that the map does not name fails. Text
objects are left out, since on the base layers they are only the kit cells'
labels. A new VIA12 on an M1 pin draws its bottom enclosure inside the pin's
shape, so the merged M1 of a metal-only change is equal.

``make check-xor-slice`` and ``make check-xor-top`` compare A0 and B0, and
``make check-xor-cases`` must see it fail on a slice GDS with one M1 rail moved
by 36 nm (on M1 alone), on a well layer removed from both files, and on a
shape on a layer the map does not name.
