Top sign-off
============

Three whole runs of ``signoff run signoff/gcu_top.toml`` on the routed top,
each after the slice's own whole run had passed on the same RTL.

First run
---------

On the layout of ``runs/gcu_top_route.rst`` rebuilt on the routed slice::

  FAIL  structure    4 of 6 items passed
  FAIL  equiv        5 of 6 items passed
        fail macros: 16 of 3472 macro inputs differ from the synthesised netlist:
        gen_slice[7].u_slice/scan_in[0], gen_slice[7].u_slice/scan_in[2], ...
  FAIL  rtl          4 of 6 items passed
  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.086821 ns, vtx_valid to u_vtx_input.u_main_gate.u_icg/ENA
  SIGNOFF FAIL gcu_top: 23 passed; failed: equiv, rtl, structure, slack, electrical, record; open: levels

Causes and fixes:

- Structure: the always-OKAY AXI responses and the port bits that the
  interface ignores (address bits 1:0, byte 3 of each triangle, the unused
  quarter of each vertex) are listed under ``[[allow]]`` with that reason.
- Equivalence: the top's flops were stitched ahead of the slices' chains, so
  every slice's ``scan_in[0]`` and ``scan_in[2]`` came from a top flop, where
  the RTL drives them from the port. The top's flops now follow the slices'
  chains (``flow/gcu_top/place.tcl``).
- Setup: ``vtx_valid`` arrives 470 ps into the cycle and fed the enable of the
  input register's clock gate, whose clock arrives 227 ps before the mean.
  The input stages' gates now open on the registered ready
  (``rtl/gcu_input.sv``). The rebuilt top then missed by 13.9 ps from a
  slice's ``vtx_ready``, across the spine, to the dealer's skid gate; the
  dealer's gates now open whenever a beat is on offer (``rtl/gcu_dealer.sv``).

Second run
----------

Every check passed but structure::

  FAIL  structure    6 of 7 items passed
        fail drivers: 16 nets with drivers that can fight: scan_out[0], scan_out[10], ...
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  levels
  SIGNOFF FAIL gcu_top: 28 passed; failed: structure

The net between each slice's last scan output and the first top flop kept
the name of the port that had been moved off it, so the written netlist
showed it as a second driver of ``scan_out``. The flow now renames it. The
rebuilt layout has the same cells, places and wires, and
``--only structure`` passes on it (7 of 7).

.. list-table::
   :header-rows: 1

   * - figure (second run)
     - value
   * - setup slack, SS, func
     - +73.9 ps
   * - setup slack, SS, shift
     - +840 ps
   * - hold slack, FF, both modes
     - +6.0 ps
   * - clock latency, skew, slew, port skew
     - 442 ps, 33.8 ps, 35.3 ps, 15.4 ps
   * - static drop (top's own share is 2%)
     - 1.33%
   * - power on the workload, eight slices included
     - 239.0 mW
   * - placed cells, top's own
     - 58,438
   * - cells of both levels
     - 171,326 (sign-off's count of logic cells)
   * - utilization
     - 78.6%

DRC counts 165,549 markers in 14 rules that stock ASAP7 blocks break too,
which the command does not judge. Macro timing rests on the slices' views
and on the SRAMs' typical-only views, so those paths are estimates; flat
timing across the hierarchy (``make check-flat-timing``) has not been run.

Third run
---------

On the rebuilt layout with the renamed nets (``signoff run
signoff/gcu_top.toml --record``)::

  PASS  structure    7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      5 of 5 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS gcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the second run's to the table above, and
``runs/signoff.csv`` holds them. Flat timing of this layout with the
slice's routed netlist and parasitics passes (``make check-flat-timing``).
