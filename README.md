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

![Placed gcu_top: eight slices around the spine](runs/gcu_top_place_layout.png)

The design is **not signed off** yet. Both levels are routed to GDS with scan
chains and clock trees, and the sign-off command gives SIGNOFF PASS at both
levels. One of the project's own checks still misses (the top's spare cells,
1.93% of its cell area against 2%), listed in `signoff/pending`. The RTL
of revision A0 is frozen (runs/rtl_freeze.rst). Revision B0 is not started.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, both modes, three corners | `make signoff-slice`, runs/gcu_slice_signoff.rst |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, both modes, three corners (third whole run) | `signoff run signoff/gcu_top.toml`, runs/gcu_top_signoff.rst |
| core clock, slice (SS, routed) | 943 ps | setup +46.9 ps, hold +9.9 ps at FF | slice sign-off |
| core clock, top (routed) | 943 ps | setup +73.9 ps at SS, hold +6.0 ps at FF, both modes | top sign-off, runs/gcu_top_signoff.rst |
| gather loop setup slack | 150 ps or more (room for revision B0) | +242.7 ps routed (flow's extraction) | `make final-slice`, runs/gcu_slice_route.rst |
| sustained throughput | 4.0 records a cycle | 4.0000 | bench `+test=workload` |
| latency, idle block | 22 cycles at the top ports | 20 | bench `+test=latency` |
| SLVT share | 35% of cells at most | 4.8% slice, 1.4% top (synthesis) | `make synth-slice synth-top` |
| idle power | 15% of full-load standard-cell power | 5.8% (placed netlists, no wires or tree) | `make check-idle-power`, doc/checks.rst |
| static IR drop | 1% slice, 2% top | slice 0.47%, top 1.33% | both sign-off runs |
| slice outline | 1:2, 52% utilization | 164.16 x 82.08 um, 51.9% | slice sign-off |
| top channels | 10 um at most | 9.99 um | `make check-floorplan-top` |
| spare cells | 2% of cell area, every point within 25 um | slice 2.13%, 21.8 um; top 1.94% (miss), 19.3 um | `make check-floorplan-slice check-floorplan-top` |
| scan | four chains a slice, sixteen core and one AXI chain at the top | all chains shift, every scan flop on a chain | `make check-scan`, doc/checks.rst |
| no unknown control output after reset | none | none (RTL and placed netlists) | `make check-xprop` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 17 or 18 of 20 | `make bench` |
| cells of the block | about 194,000 | 202,546 placed, 243,132 routed (8 slices) | runs/synthesis.rst |
| flat timing across the hierarchy | no negative slack | func: setup +42.2 ps (slow), hold +6.0 ps (fast); shift: +840.4 and +6.0 ps | `make check-flat-timing` on the third top run |

Timing of paths into the SRAMs rests on their typical-only views with a 10%
derate, so those figures are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the bench at both levels through the sign-off command
(`--only lock,design,bench`), synthesis of both levels, the flow through
placement of `gcu_slice`, equivalence of the placed slice with its RTL, the
early sign-off checks of both levels, the model's unit tests, the vector
check and the project's own floorplan and SLVT checks with their negative
cases. It also runs mutants and coverage at both levels, and takes about 14
minutes. `make` redoes a stage only when the content of its inputs changes.

Other targets: `make sim` and `make sim-verilator` run the bench in the
simulator and in Verilator, `make gds-slice` and `make gds-top` build each
level to GDS, and `make signoff` rebuilds both levels from a clean checkout,
runs the whole sign-off of each and then the project's own checks.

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
