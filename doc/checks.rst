Aster-GCU own checks
====================

The sign-off command judges timing, layout, power and function on each level
alone. A few targets of the statement of work fall outside it: the scan chains,
unknown values after reset, idle power, timing across the boundary between the
top and its eight slices, and the spare and channel rules of the floorplan. We
cover these with short scripts of our own in ``checks/``, run by make targets in
``tools/checks.mk``. Each script fails when it cannot read or run its input, and
each has a bad input under ``tests/cases/`` on which it must fail.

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
       through the placed netlist
     - 4 chains, every scan flop on one, each flop inverts
     - 4 chains of 1,365 to 1,366 flops, 5,463 of 5,463 flops, pass
     - ``make check-scan-slice``
   * - scan shift, top
     - the same through the placed top with the placed slice in all eight
       places
     - 16 core chains through the slices and one AXI chain
     - 16 chains of 4,008 to 4,010 flops, AXI chain of 216, 20,656 of
       20,656 top flops, pass, on the earlier placement whose top flops came
       ahead of the slice chains; not run again since the top's flops moved
       behind them
     - ``make check-scan-top``
   * - four-state reset
     - unknown values on control outputs after reset, in the RTL and in the
       placed netlists
     - none
     - none in 133 cycles after reset, RTL and placed netlists, pass
     - ``make check-xprop``
   * - idle power
     - standard-cell power with the clocks running and nothing queued, against
       the workload's measurement window
     - 15%
     - 5.8% (1.78 mW idle against 30.9 mW under load, placed netlists,
       typical corner, pass)
     - ``make check-idle-power``
   * - flat timing
     - setup and hold of the routed top with each slice's routed netlist and
       parasitics, at the slow and fast corners in both modes
     - no negative slack
     - pass: func setup +42.2 ps at slow, hold +6.0 ps at fast; shift setup
       +840.4 ps, hold +6.0 ps (third whole run of the top, slice's last
       whole run)
     - ``make check-flat-timing``
   * - spare area
     - spare cells as a share of each level's cell area
     - 2% per level
     - slice 2.13% (pass), top 1.94% of 10,007 um2 (miss)
     - ``make check-floorplan-slice check-floorplan-top``
   * - spare reach
     - distance from any core point to the nearest spare group, points inside
       a slice counted at the slice
     - 25 um
     - slice 21.8 um, top 19.3 um, pass
     - ``make check-floorplan-slice check-floorplan-top``
   * - channels
     - widest channel between slices and to the die edge at the top
     - 10 um
     - 9.99 um, pass
     - ``make check-floorplan-top``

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

Both runs use the placed netlists of both levels in the simulator, with the
kit's cell models, and ``checks/power_window.sv`` wraps the testbench:

- The workload run is the testbench's sustained workload, and activity is
  recorded over its measurement window of 1,400 cycles.
- The idle run starts the same workload but forces both stream valids low, so
  the block sees reset and configuration and then idle ports with the clocks
  running. Activity is recorded for 2,048 cycles, once the streams are ready
  and 256 more cycles have passed.

Each run writes a VCD of its window, and OpenSTA reads both in one session
(``checks/power.tcl``) and gives the power at the typical corner. Standard-cell
power is the total less the SRAM macros. Nets carry pin loads alone, because a
placed netlist has no parasitics, and there is no clock tree yet, so the figure
leaves out the tree's own power in both runs. Activity must reach 95% of the
pins. The case ``idle_power_over`` is a pair of reports at 20%.

.. list-table::
   :header-rows: 1

   * - run (mW)
     - sequential
     - combinational
     - clock
     - standard cells
     - SRAM macros
   * - idle
     - 1.504
     - 0.219
     - 0.060
     - 1.783
     - 5.156
   * - workload
     - 19.024
     - 9.555
     - 2.330
     - 30.905
     - 24.128

Both runs annotated all 895,384 pins.

We first built these runs in Verilator with a SAIF trace. At the size of the
whole block its build had not finished after 40 minutes, while the simulator
runs the workload in under three minutes, so the simulator's VCD is used.

Flat timing
-----------

``checks/flat_timing.tcl`` reads the final netlist of each level as the sign-off
writes it, links the top, reads the top's SPEF and the slice's SPEF once for
each slice with ``read_spef -path``, and reads the top's constraints of the
mode. Each corner and mode runs in a session of its own. It fails when a file
is missing, when a SPEF names another design, when any driver lacks
parasitics, and on negative setup or hold slack. Until both levels have had a
whole sign-off run it fails on the missing files. The case
``flat_timing_wrong_design`` gives a SPEF of another design for both levels.

Spare cells and channels
------------------------

The floorplan check (``checks/floorplan_check.py``) already measures spare
area, spare reach and the top's channel widths. We add only its bad inputs at
the top: ``make check-spares-cases`` moves one slice 2 um east, which must fail
``macros/channels``, and removes forty spare groups, which must fail
``spares/reach``.
