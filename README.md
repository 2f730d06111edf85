# Aster-GCU

Aster-GCU is the geometry capture unit of a ray-tracing GPU. It takes meshlets
from shader stream-out on a 256-bit vertex stream and a 128-bit index stream,
quantizes each vertex to a 16-bit scene grid, gathers three vertices per
triangle from a window of single-port SRAMs, and sends one 160-bit record per
triangle (bounds, Morton code of the centroid, flags and tags) to the BVH
builder on a 640-bit stream, four a cycle. It is built in ASAP7 at 943 ps
(1.06 GHz) as two levels: `gcu_slice`, hardened once and placed eight times,
and `gcu_top`, which holds the input, dealer, merge, output and AXI4-Lite
register logic around the eight slices. The block has 40 SRAM macros.

![Routed gcu_top: eight slices around the spine, M1 to M7](runs/gcu_top_route.png)

Release 1.0 is commit 0284344, and both revisions are **signed off** there.
One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that
commit rebuilt A0 at both levels to GDS, built B0 by its ECO stages on A0's
final databases, and gave SIGNOFF PASS with the release bars at all four
levels (`gcu_slice`, `gcu_top`, `gcu_slice_b0`, `gcu_top_b0`). In the same run
the layer XOR showed no change through M1 at either level, both B0 netlists
were proved equal to the patched RTL, the hand-off views were built and every
own check passed (runs/release_1_0.rst). Nothing is open in
`signoff/pending`. The RTL of A0 is frozen (runs/rtl_freeze.rst), and B0 is
A0 with the patches of eco/ (doc/revision_b0.rst, runs/b0_eco.rst).

Left open, with the release signed off: the B0 slice catches 26 of 30
mutants, which is the bar itself; the top's setup slack is
33.8 ps below an earlier run's for a cause not found; and the stream inputs
keep 1,723 hold cells (runs/release_1_0.rst). After the release, a B0
bench case was added for a wrong write rule that counts losses across banks,
which the release's bench let pass. The case changes the bench only, and was
run with the bench, coverage and mutant checks but not in a whole sign-off.

## Targets and results

Figures are from the release run at 0284344 unless the last column names
another. The A0 closure run at 215bc0c gave the same figures.

| target | specification | measured | from |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS with the release bars, both modes, three corners | `make signoff` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS with the release bars, both modes, three corners | `make signoff` |
| core clock, slice (routed) | 943 ps | setup +27.7 ps at SS, hold +9.0 ps at FF | slice sign-off |
| core clock, top (routed) | 943 ps | setup +40.1 ps at SS, hold +12.9 ps at FF, both modes | top sign-off |
| gather loop setup slack | 150 ps or more (room for revision B0) | +209.1 ps A0, +192.6 ps B0 (flow's extraction) | `make final-slice`, `make gds-slice-b0` |
| sustained throughput | 4.0 records a cycle | 4.0000 | bench `+test=workload` |
| latency, idle block | 22 cycles at the top ports | 20 | bench `+test=latency` |
| latency at the slice pins | 12 cycles, written vertices, no conflict | 11 (109 triangles judged) | `make sim-slice-latency` |
| SLVT share | 35% of cells at most | slice 5.06%, top 7.40%, block 5.58% (routed, fill and taps aside) | `make check-vt-routed` |
| idle power | 15% of full-load standard-cell power | 7.4% (5.18 mW idle against 69.48 mW, routed netlists with trees and extracted wires, TT) | `make check-idle-power`, doc/checks.rst |
| static IR drop | 1% slice, 2% top | slice 0.46%, top 1.33% | both sign-off runs |
| slice outline | 1:2, 52% utilization | die 168.48 x 84.24 um, core 164.16 x 79.92 um, 51.7% routed | slice sign-off |
| top outline | two rows of four slices, channels of 10 um at most | die 723.654 x 220.86 um, widest channel 9.99 um | `make check-floorplan-top` |
| spare cells | 2% of cell area, every point within 25 um | slice 2.57% of routed cell area, 20.9 um; top 2.19%, 19.4 um | `make check-spares-routed` |
| scan | four chains a slice, sixteen core and one AXI chain at the top | every chain shifts on the routed netlists | `make check-scan` |
| no unknown control output after reset | none | none (RTL and routed netlists) | `make check-xprop` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 17 or 18 of 20 | `make bench` |
| cells of the block | about 194,000 | 199,221 placed, 238,701 routed (8 slices) | runs/gcu_top_hold_recovery.rst |
| top hold cells | recovered at their cause | 3,463, from 9,319 | runs/gcu_top_hold_recovery.rst |
| flat timing across the hierarchy | no negative slack | func: setup +21.1 ps (slow), hold +9.0 ps (fast); shift: +924.2 and +9.0 ps | `make check-flat-timing` |

Timing of paths into the SRAMs rests on their typical-only views with a 10%
derate, so those figures are estimates.

Revision B0, built by `make layout-b0` on the same A0 databases in the release run:

| target | specification | measured | from |
|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | SIGNOFF PASS with the release bars at both (`gcu_slice_b0`, `gcu_top_b0`) | `make signoff` |
| core clock (routed) | 943 ps | slice +21.5 ps setup, +9.0 ps hold; top +40.1 and +12.9 ps | B0 sign-off |
| metal only | no cell added, moved or resized, clock tree frozen | 0 cells added, removed, resized or moved; 36 and 26 nets routed again | sign-off's frozen check |
| layers through M1 | equal to A0 by layer XOR | slice 16, top 17 base layers equal | `make check-xor-slice check-xor-top` |
| gather loop | closes in one cycle at the slow corner | +192.6 ps (flow's extraction) | `make gds-slice-b0` |
| spares used | spare cells only | slice 6 flops and 17 gates, top 2 flops and 11 gates | runs/b0_eco.rst |
| sustained throughput, latency | 4.0 records a cycle, 22 cycles | 4.0000, 20 | `make sim-b0` |
| equivalence with the patched RTL | proved by the equivalence tool, seen to fail on a wrong patch | equivalent at both levels (slice from the end of reset); both wrong patches fail | `make eq-slice-b0 eq-top-b0 eq-slice-b0-wrong eq-top-b0-wrong` |


## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the bench at both levels through the sign-off command
(`--only lock,design,bench`, with coverage and mutants), synthesis of both
levels, the flow through placement of `gcu_slice`, equivalence of the placed
slice with its RTL, the early sign-off checks of both levels, the model's
unit tests, the vector check, the slice latency monitor, and the project's own
floorplan, scan, four-state, idle power, flat timing and SLVT checks on their
bad inputs. `make` redoes a stage only when the content of its inputs changes.

`make signoff` rebuilds everything from a clean checkout. `make signoff-a0`
takes both levels of A0 to GDS, runs the whole sign-off of each and then the
project's own checks on the routed layouts (scan shift, four-state reset,
idle power, flat timing, floorplan, spares and SLVT). `make signoff-b0` then
builds B0 with `make layout-b0` (the ECO stages of both levels on A0's final
databases, the final stages, the GDS and the slice's views), runs the B0
bench and synthesis, the sign-off of `gcu_slice_b0` and `gcu_top_b0`, the
layer XOR of A0 and B0 (`make check-xor-slice check-xor-top`), scan shift and
four-state reset on B0, equivalence with the patched RTL (`make eq-slice-b0
eq-top-b0`), the hand-off views of both levels and revisions (`make handoff`,
doc/integration.rst) and flat timing across the B0 hierarchy.
`SIGNOFF_ARGS=--release` applies the release bars to all four sign-off runs.
The release run took 3 h 43 min.

Other targets: `make sim` and `make sim-verilator` run the bench in the
simulator and in Verilator, and `make gds-slice` and `make gds-top` build
each level of A0 to GDS.

Needed on the machine: the installed `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator,
KLayout, GNU patch, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| models/ | behavioural models of the two SRAM macros |
| model/ | bit-exact reference model in Python and its tests |
| tb/ | the top-level testbench and its vector generator |
| tests/cases/ | generated vectors and the checks' bad inputs |
| constraints/ | SDC of each level and mode |
| flow/ | layout scripts of each level and the shared procs |
| tools/ | everything that names the tools |
| checks/, scripts/ | the project's own checks and build helpers |
| designs/, signoff/ | sign-off configuration, locked limits and open items |
| eco/ | revision B0's changes as patches to the frozen RTL and bench |
| doc/ | specification, interface, review table, test plan, B0 notes, integration notes |
| runs/ | run records, the runs table and layout pictures |
