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

![Placed gcu_slice](runs/gcu_slice_place.png)

The design is **not signed off**: both levels are placed, and the clock tree,
routing, GDS and the full sign-off run are the next stage.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, slice | 943 ps, WNS -47 ps or better when placed | +41.0 ps (ideal clocks, estimate) | `make place-slice`, runs/gcu_slice_gather_recheck.rst |
| core clock, top | 943 ps, WNS -47 ps or better when placed | +47.7 ps (ideal clocks, estimate) | `make place-top`, runs/gcu_top_place.rst |
| gather loop setup slack | 150 ps or more (room for revision B0) | +184.2 ps | `make place-slice` |
| sustained throughput | 4.0 records a cycle | 4.0000 | bench `+test=workload` |
| latency, idle block | 22 cycles at the top ports | 19 | bench `+test=latency` |
| SLVT share | 35% of cells at most | 4.8% slice, 1.4% top | `make synth-slice synth-top` |
| slice outline | 1:2, 52% utilization | 164.16 x 82.08 um, 51.6% | `make place-slice` |
| top channels | 10 um at most | 9.94 um | `make place-top` |
| spare cells | 2% of cell area, every point within 25 um | slice 2.24%, 21.8 um; top 2.0%, 19.3 um | `make check-floorplan-slice`, `make place-top` |
| static IR drop | 1% slice, 2% top | slice 0.63% (placed estimate); top not measured | `make place-slice` |
| cells of the block as placed | about 194,000 | 202,546 (8 slices) | runs/synthesis.rst |
| idle power | 15% of full-load standard-cell power | not measured yet | |
| sign-off | SIGNOFF PASS at every level | not run: no routed layout yet | |

Timing figures before the clock tree rest on ideal clocks and on the SRAMs'
typical-only views, so they are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the bench at both levels through the sign-off command
(`--only lock,design,bench`), synthesis of both levels, the flow through
placement of `gcu_slice`, equivalence of the placed slice with its RTL, the
early sign-off checks of both levels, the model's unit tests, the vector
check and the project's own floorplan and SLVT checks with their negative
cases. It takes about four minutes. `make` redoes a stage only when the
content of its inputs changes.

Other targets: `make sim` and `make sim-verilator` run the bench in the
simulator and in Verilator, `make place-top` places the top, and
`make signoff` runs the full sign-off of each level.

Needed on the machine: the installed `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator,
KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`.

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
| doc/ | specification, interface, review table, test plan |
| runs/ | run records, the runs table and layout pictures |
