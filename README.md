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

![Routed gcu_top of A0, 723.65 x 220.86 um: eight slices around the spine, signal wires M2 to M7, spare groups in red](runs/gcu_top_route.png)

![Routed gcu_top of the compact derivative, 637.25 x 201.96 um, drawn at the same width](runs/gcu_top_compact_route.png)

Release 2.3 (commit e1e098a) lays out the tops of A0 and the compact
derivative again and brings back three figures that release 2.2's layouts had
made worse. A0's top core registers are clocked at 376.4 ps, within the
plan's 350 to 400 ps (release 2.2: 418.9 ps), and its stream inputs carry
1,003 hold cells, within release 1.1's 1,356 (release 2.2: 1,456). The
compact top's first global route leaves no gcell edge over the router's
reserve (release 2.2: 113). A0's trees are built in a stage of their own on
copies of the slice's views whose insertion delay is 20 ps lower, so the top's
registers lead the slices' from the tree builder and no longer wait for slice
pins that are then delayed. The index input gates take the clock one level up
the tree as the vertex ones do, and the compact top keeps cells off the rows
beside the spine's pin edges while it places them (runs/clock_trees_2_3.rst,
runs/compact_closure.rst). `make check-clock-latency`, `make
report-hold-cells` and `make check-overflow-compact` now fail on a layout
worse than these figures, and each failed on release 2.2's layouts
(doc/checks.rst). B0 was built again by its ECO stages on A0's new databases.
The RTL and the slices are release 2.2's, and the grade's top rebuilt
byte-identical to release 2.2's.

One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of e1e098a,
with an empty build folder and home, gave SIGNOFF PASS with the release bars at all eight configurations in 3 h 49 min, and every own check of A0, B0, the grade and the derivative passed, the three new bounds included (runs/release_2_3.rst).
The compact top's wire length, which the new placement moved by 2.8%, was
recorded before it by a sign-off run of the routing check alone. The strips
that clear the compact top's overflow also spread its cells, and five of its
figures came out worse than release 2.2's while staying within their limits:
clock power 5.41 mW (4.89), idle ratio 7.91% (7.28%), top SLVT 8.60%
(7.46%), port skew 28.6 ps (25.7 ps) and 1,586 stream-input hold cells
(907). A0's top hold is +14.1 ps (+14.3 ps) and its port skew 34.6 ps
(34.3 ps); its other figures are equal or better (runs/release_2_3.rst).

Release 2.2 (commit fecdbea) mended the reset path between the two clock
domains and the SRAM derate of flat timing in every configuration. The fall of
`rst_n` is asynchronous, and it reached registers and both clock gates of the
AXI side through logic. Now it reaches that side only through registers: the
core-ready register, and a register on `axi_clk` that holds back the responses
of core-domain accesses not yet shown (*Aster-GCU interface*, "Resets").
`make check-reset-reach` finds no register input or gate enable reached
through logic on any top apart from the AXI reset's synchronous reset of the
AXI registers, where it found 126 before. Flat timing derates the SRAMs by
their own 10%, and takes the port budgets' clock reference over the top's own
registers, as the top's sign-off does. Its release run gave SIGNOFF PASS with
the release bars at all eight configurations (runs/release_2_2.rst).

Release 2.1 (commit c9ae619) added the compact derivative
(`gcu_slice_compact`, `gcu_top_compact`): revision B0's function built
natively at 943 ps in a smaller outline, a 146.88 x 73.44 um slice and a
637.25 x 201.96 um top, for the GPU's mainstream part (see "The compact
derivative" below). Its release was two make calls, since the first stopped on
a make rule that copied a file into a folder not yet made
(runs/release_2_1.rst).

Release 2.0 (commit a5b238d) added the 1.2 GHz grade (`gcu_slice_fast`,
`gcu_top_fast`): revision B0's function built natively at 833 ps in release
1.1's outline, for the GPU's higher bins (see "The 1.2 GHz grade" below).
A0 and B0 at 943 ps are those of release 1.1 (commit 927791c). One `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of a5b238d, with an
empty build folder and home, rebuilt A0 at both levels to GDS, built B0 by
its ECO stages on A0's final databases, built the grade from B0's patched
RTL, and gave SIGNOFF PASS with the release bars at all six configurations,
every figure equal to the record runs. In the same run every own check
passed on A0, B0 and the grade, the layer XOR showed no change through M1
between A0 and B0, all four B0 and grade netlists were proved equal to the
patched RTL, and the hand-off views of A0, B0 and the grade were built
(runs/release_2_0.rst). The RTL of A0 is frozen (runs/rtl_freeze.rst),
and B0 is A0 with the patches of eco/ (doc/revision_b0.rst, runs/b0_eco.rst).

Release 1.1 rebuilt the clock trees of both levels of A0 to the insertion
delay derived in the plan (doc/plan.rst, "Clock trees"), and built B0 again
by its ECO stages on the new databases (runs/clock_trees_1_1.rst). Its RTL,
ports, budgets, outline, floorplan and spare groups are those of release 1.0.

| release | commit | headline figures (A0 slice / top, B0 slice / top) |
|---|---|---|
| 1.0 | 0284344 | SIGNOFF PASS at all four levels with the release bars; setup +27.7 / +40.1 ps (SS), hold +9.0 / +12.9 ps (FF); B0 slice setup +21.5 ps; flat timing +21.1 ps; idle power 7.4%; clock power 1.35 / 4.97 mW (runs/release_1_0.rst) |
| 1.1 | 927791c | SIGNOFF PASS at all four levels with the release bars; setup +46.4 / +86.3 ps (SS), hold +12.4 / +15.8 ps (FF); B0 setup +46.4 / +86.3 ps, hold +12.4 / +15.8 ps; flat timing +41.0 ps; idle power 7.40%; clock power 1.10 / 4.79 mW (runs/release_1_1.rst) |
| 2.0 | a5b238d | A0 and B0 as in 1.1, rebuilt to its figures; 1.2 GHz grade SIGNOFF PASS at both levels with the release bars: setup +32.9 / +15.2 ps (SS), hold +12.3 / +13.3 ps (FF), port skew 17.5 / 25.4 ps, flat timing +12.8 ps, idle power 7.45% (runs/release_2_0.rst) |
| 2.1 | c9ae619 | A0, B0 and the grade as in 2.0, rebuilt to its figures; compact derivative SIGNOFF PASS at both levels with the release bars: setup +29.7 / +94.6 ps (SS), hold +12.2 / +17.1 ps (FF), port skew 7.9 / 34.9 ps, IR 0.46 / 1.52%, die 10,787 / 128,700 um2, flat timing +29.2 ps, idle power 7.45%; two make calls (runs/release_2_1.rst) |
| 2.2 | fecdbea | reset path into the AXI side and the SRAM derate of flat timing mended in every configuration, tops laid out again; SIGNOFF PASS at all eight configurations with the release bars; A0 top +95.2 / +14.3 ps, B0 top +95.0 / +14.3 ps, grade top +3.7 / +8.6 ps, derivative top +99.7 / +16.9 ps; flat timing A0 +41.0 ps, grade +3.3 ps, derivative +29.2 ps, B0 +41.0 ps; idle power 7.26% (runs/release_2_2.rst) |
| 2.3 | e1e098a | A0's and the compact top laid out again: A0 top core registers 376.4 ps (2.2: 418.9), stream-input hold cells 1,003 (1,456), compact top no gcell edge over the router's reserve (113); SIGNOFF PASS at all eight configurations with the release bars; A0 and B0 top +95.1 / +14.1 ps, compact top +111.8 / +17.0 ps, grade as in 2.2; idle power 7.19% (runs/release_2_3.rst) |

Closed in 1.1: the top's setup slack is back above the third run's +73.9 ps
(+86.3 ps), the cause of the `rec_ready` path's growth is found (its port
buffering, into a clock gate clocked early with the smallest gate's setup
time), and the clock power of both levels and the idle ratio are lower than
in 1.0. Left open: the stream inputs' hold cells stay above the target of
861, half of 1.0's 1,723 (1,356 after three tries in 1.1, 1,003 in 2.3;
runs/clock_trees_1_1.rst, runs/clock_trees_2_3.rst); the B0 slice catches 26 of 30 mutants, which is
the bar itself. The part of the B0 bench added after release 1.0 (commit
2eb3e5e), which catches a wrong write rule that counts losses across banks,
is in the locked bench and ran in every B0 sign-off of 1.1.

## Targets and results

Figures of A0 are from the release run of 2.3 (runs/release_2_3.rst), unless
the last column names another. The slice is release 1.1's, rebuilt to the same
layout. Figures of 1.1 and 1.0 are kept where a goal compares with them.

| target | specification | measured | from |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS with the release bars, both modes, three corners | `make signoff` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS with the release bars, both modes, three corners | `make signoff`, runs/release_2_3.rst |
| core clock, slice (routed) | 943 ps | setup +46.4 ps at SS, hold +12.4 ps at FF | slice sign-off |
| core clock, top (routed) | 943 ps | setup +95.1 ps at SS, hold +14.1 ps at FF, both modes | top sign-off |
| gather loop setup slack | 150 ps or more (room for revision B0) | +197.5 ps A0, +194.0 ps B0 (flow's extraction) | `make final-slice`, `make gds-slice-b0` |
| sustained throughput | 4.0 records a cycle | 4.0000 | bench `+test=workload` |
| latency, idle block | 22 cycles at the top ports | 20 | bench `+test=latency` |
| latency at the slice pins | 12 cycles, written vertices, no conflict | 11 (109 triangles judged; release 1.0's run, RTL unchanged) | `make sim-slice-latency` |
| SLVT share | 35% of cells at most | slice 5.51%, top 11.40%, block 6.89% (routed, fill and taps aside; 1.1: top 7.78%) | `make check-vt-routed` |
| idle power | 15% of full-load standard-cell power | 7.19% (4.823 mW idle against 67.047 mW, routed netlists with trees and extracted wires, TT) | `make check-idle-power`, doc/checks.rst |
| clock power (sign-off, TT workload) | lower than release 1.0 (goal) | slice 1.10 mW (1.0: 1.35), top 4.64 mW (1.0: 4.97) | both sign-off runs |
| static IR drop | 1% slice, 2% top | slice 0.46%, top 1.32% | both sign-off runs |
| slice outline | 1:2, 52% utilization | die 168.48 x 84.24 um, core 164.16 x 79.92 um, 51.1% routed | slice sign-off |
| top outline | two rows of four slices, channels of 10 um at most | die 723.654 x 220.86 um, widest channel 9.99 um | `make check-floorplan-top` |
| spare cells | 2% of cell area, every point within 25 um | slice 2.68% of routed cell area, 20.9 um; top 2.17%, 19.4 um | `make check-spares-routed` |
| scan | four chains a slice, sixteen core and one AXI chain at the top | every chain shifts on the routed netlists (AXI chain 222 flops) | `make check-scan` |
| no unknown control output after reset | none | none (RTL and routed netlists) | `make check-xprop` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 27 of 30 and 18 of 20 (slice), 27 of 30 and 17 of 20 (top) | `make bench` |
| clock latency (slow, late derate) | derived in the plan: about 200 ps slice, 350 to 400 ps top | slice registers 200.1 ps; top core registers 376.4 ps, slice pins 200.7 ps (2.2: 418.9 ps; 1.1: 397.3 ps; 1.0: 269.8 and 535.5 ps) | `make check-clock-latency`, which fails outside 350 to 400 ps |
| top hold cells on the stream inputs | at most 1,356 (1.1's figure); half of 1.0's 1,723 (goal of 1.1) | 1,003 (791 vertex, 212 index; 3,511 in the whole top; 2.2: 1,456); the goal of 861 is missed | `make report-hold-cells`, which fails above 1,356; runs/clock_trees_2_3.rst |
| flat timing across the hierarchy, SRAMs derated 10% | no negative slack | func: setup +41.0 ps (slow), hold +11.8 ps (fast); shift: +925.2 and +12.4 ps | `make check-flat-timing` |
| reset reach | no register or gate enable reached through logic from a reset synchronizer's output, apart from the AXI reset's synchronous reset of the AXI registers | none apart from the AXI reset's synchronous reset of the AXI registers (130 registers), synthesized and routed top | `make check-reset-reach` |

Timing of paths into the SRAMs rests on their typical-only views with a 10%
derate, so those figures are estimates.

Revision B0, built by `make layout-b0` on the same A0 databases. Figures are from release 2.3's run, in which B0 was built again on A0's new databases, unless the last column names another:

| target | specification | measured | from |
|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS | SIGNOFF PASS with the release bars at `gcu_slice_b0` and `gcu_top_b0` | `make signoff`, runs/release_2_3.rst |
| core clock (routed) | 943 ps | slice +46.4 ps setup, +12.4 ps hold; top +95.1 ps and +14.1 ps | B0 sign-off |
| metal only | no cell added, moved or resized, clock tree frozen | 0 cells added, removed, resized or moved; 36 and 28 nets routed again | sign-off's frozen check |
| layers through M1 | equal to A0 by layer XOR | slice 16, top 17 base layers equal | `make check-xor-slice check-xor-top` |
| gather loop | closes in one cycle at the slow corner | +194.0 ps (flow's extraction) | `make gds-slice-b0` |
| spares used | spare cells only | slice 6 flops and 17 gates; top 2 flops, 11 gates and one buffer for a distant tap (2.3's ECO log) | runs/b0_eco.rst |
| spares left | 2% of cell area, every point within 25 um | slice 2.58%, 20.9 um; top 2.15%, 19.4 um | `make check-spares-routed-b0` |
| SLVT share | 35% of cells at most | slice 5.51%, top 11.40%, block 6.89% (routed, fill and taps aside) | `make check-vt-routed-b0` |
| idle power | 15% | 7.19% (4.824 mW idle against 67.087 mW, routed B0 netlists under B0's bench, TT) | `make check-idle-power-b0` |
| sustained throughput, latency | 4.0 records a cycle, 22 cycles | 4.0000, 20 | `make sim-b0` |
| equivalence with the patched RTL | proved by the equivalence tool, seen to fail on a wrong patch | equivalent at both levels (slice from the end of reset); both wrong patches fail, on `ce_in` of a bank and on `axi_rdata[3]` (2.2) | `make eq-slice-b0 eq-top-b0 eq-slice-b0-wrong eq-top-b0-wrong` |
| flat timing across the B0 hierarchy, SRAMs derated 10% | no negative slack | func: setup +41.0 ps (slow), hold +11.8 ps (fast); shift: +925.2 and +12.4 ps | `make check-flat-timing` on B0 |
| clock latency, stream input hold cells | as A0's | top core registers 376.4 ps; 1,003 hold cells on the stream inputs | `make check-clock-latency-b0 report-hold-cells-b0` |


## The 1.2 GHz grade

The 833 ps grade (`gcu_slice_fast`, `gcu_top_fast`) is revision B0's function, the RTL of rtl/ with the
two RTL patches of eco/, built natively on a full mask set in release 1.1's outline: the same die, slice
places and pins (doc/plan.rst, "The 1.2 GHz grade"; doc/integration.rst, "The 1.2 GHz grade"). It is
built by `make signoff-fast` under build/fast with the settings of flow/fast.mk, and judged by B0's
bench. Figures are from release 2.3's run (runs/release_2_3.rst), whose top rebuilt byte-identical to release
2.2's layout; the slice is release 2.0's, rebuilt to the same layout (runs/grade_1_2ghz.rst).

| target | specification | measured | from |
|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS, both modes | SIGNOFF PASS with the release bars at `gcu_slice_fast` and `gcu_top_fast` | `make signoff`, runs/release_2_3.rst |
| core clock, slice (routed) | 833 ps | setup +32.9 ps at SS, hold +12.3 ps at FF | slice sign-off |
| core clock, top (routed) | 833 ps, `axi_clk` 1,666 ps | setup +3.7 ps at SS, hold +8.6 ps at FF, both modes (2.1: +15.2 and +13.3 ps) | top sign-off |
| port skew | 5% of the period (41.7 ps) | slice 17.5 ps, top 20.3 ps (2.1: 25.4 ps) | both sign-off runs |
| flat timing across the hierarchy, SRAMs derated 10% | no negative slack | func: setup +3.3 ps (slow), from `vtx_valid` to `u_vtx_input.boundary_q`, hold +8.2 ps (fast); shift: +743.0 and +8.2 ps | `make check-flat-timing-fast` |
| reset reach | no register or gate enable reached through logic from a reset synchronizer's output, apart from the AXI reset's synchronous reset of the AXI registers | none apart from the AXI reset's synchronous reset of the AXI registers (130 registers), synthesized and routed top | `make check-reset-reach-fast` |
| gather loop | one cycle, its group of 159 endpoints | +83.8 ps at SS, 159 endpoints counted at every stage (flow's extraction) | `make final-slice-fast` |
| SLVT share | 35% of cells at most | slice 9.52%, top 10.70%, block 9.79% (routed, fill and taps aside) | `make check-vt-routed-fast` |
| idle power | 15% of full-load standard-cell power | 7.54% (5.831 mW idle against 77.287 mW, TT, at 833 ps) | `make check-idle-power-fast` |
| spare cells | 2% of cell area, every point within 25 um | slice 2.68%, 20.9 um; top 2.14%, 19.4 um | `make check-spares-routed-fast` |
| static IR drop, SRAMs at 1.7 mW | 1% slice, 2% top | slice 0.52%, top 1.49% | both sign-off runs |
| outline | release 1.1's die, slice places and pins | equal to the record: 8 slice places, 4,673 pin shapes | `make check-outline-fast` |
| scan shift, four-state reset | on the routed netlists | every chain shifts (AXI chain 222 flops); no unknown control output | `make checks-fast` |
| equivalence | routed netlists equal to B0's patched RTL | equivalent at both levels | `make eq-slice-fast eq-top-fast` |
| clock latency (slow, late derate) | reported | slice registers 213.6 ps, top core registers 393.9 ps, `axi_clk` registers 396.5 ps | `make check-clock-latency-fast` |
| hold cells at the top | reported | 4,580, 1,307 on the stream inputs (2.1: 3,236 and 675) | `make report-hold-cells-fast` |
| cell area on A0 | reported | slice +0.25% (51.1% of the core), top +1.16% | `make report-area-fast` |
| power, sustained workload | reported | 268.5 mW for the block, clock 1.26 mW slice and 5.51 mW top | both sign-off runs |

The hand-off views are under build/handoff/FAST (`make handoff-fast`).

## The compact derivative

The compact derivative (`gcu_slice_compact`, `gcu_top_compact`) is revision B0's function, the RTL of
rtl/ with the two RTL patches of eco/, built natively at 943 ps in a smaller outline for the GPU's
mainstream part (doc/plan.rst, "The compact derivative"; doc/integration.rst, "The compact derivative").
It is built by `make signoff-compact` under build/compact with the settings of flow/compact.mk, and
judged by B0's bench. Figures are from release 2.3's run (runs/release_2_3.rst), whose top was laid
out again with cells held off the spine's pin edges during placement; the slice is release 2.1's
(runs/compact_closure.rst).

| target | specification | measured | from |
|---|---|---|---|
| sign-off, slice and top | SIGNOFF PASS, both modes | SIGNOFF PASS with the release bars at `gcu_slice_compact` and `gcu_top_compact` | `make signoff`, runs/release_2_3.rst |
| core clock, slice (routed) | 943 ps | setup +29.7 ps at SS, hold +12.2 ps at FF | slice sign-off |
| core clock, top (routed) | 943 ps, `axi_clk` 1,886 ps | setup +111.8 ps at SS, hold +17.0 ps at FF, both modes | top sign-off |
| slice outline | 1:2 die of 146.88 x 73.44 um, about 68%, 11,300 um2 at most | 146.88 x 73.44 um (10,787 um2, 24% less than A0), 68.1% routed, 16.2 um west rows, 14.11 um east rows | `make check-floorplan-compact`, slice sign-off |
| top outline | two rows of four slices, channels of 10 um at most, 132,000 um2 at most | 637.25 x 201.96 um (128,700 um2, 19% less than A0), widest channel 9.99 um | `make check-floorplan-compact`, top sign-off |
| spine | derived by the estimate script (about 54.5 um) | 54.54 um from the compact slice's abstract and the top's netlist | `make spine-top-compact` |
| slice pins | every signal pin on M5, facing the spine | 604 on M5, 0.144 um apart at least (three tracks); pins, layers, sizes and edges equal to A0's | `make check-floorplan-compact check-pins-compact` |
| port skew | 47.15 ps at most | slice 7.9 ps, top 28.6 ps (2.2: 25.7 ps) | both sign-off runs |
| gather loop | one cycle, 159 endpoints, 150 ps or more at SS (flow's extraction) | +191.3 ps, 159 endpoints | `make final-slice-compact` |
| flat timing across the hierarchy, SRAMs derated 10% | no negative slack | func: setup +29.2 ps (slow), hold +10.5 ps (fast); shift: +876.9 and +12.2 ps | `make check-flat-timing-compact` |
| reset reach | no register or gate enable reached through logic from a reset synchronizer's output, apart from the AXI reset's synchronous reset of the AXI registers | none apart from the AXI reset's synchronous reset of the AXI registers (130 registers), synthesized and routed top | `make check-reset-reach-compact` |
| SLVT share | 35% of cells at most | slice 7.60%, top 8.60%, block 7.83% (routed, fill and taps aside; 2.2: top 7.46%) | `make check-vt-routed-compact` |
| idle power | 15% of full-load standard-cell power | 7.91% (5.403 mW idle against 68.349 mW, routed netlists with trees and extracted wires, TT; 2.2: 7.28%) | `make check-idle-power-compact` |
| spare cells | 2% of cell area, every point within 25 um | slice 2.67%, 20.6 um; top 2.16%, 19.7 um | `make check-spares-routed-compact` |
| static IR drop, SRAMs at 1.5 mW | 1% slice, 2% top | slice 0.46%, top 1.52% | both sign-off runs |
| scan shift, four-state reset | on the routed netlists | every chain shifts (slice 1,373 and 1,374 flops, top up to 4,028, AXI 222); no unknown control output | `make checks-compact` |
| equivalence | routed netlists equal to B0's patched RTL | equivalent at both levels | `make eq-slice-compact eq-top-compact` |
| clock latency (slow, late derate) | reported | slice registers 216.9 ps, top core registers 377.5 ps, `axi_clk` registers 387.2 ps | `make check-clock-latency-compact` |
| hold cells at the top | reported | 3,971, 1,586 of them on the stream inputs (2.2: 3,633 and 907) | `make report-hold-cells-compact` |
| cell area on A0 | reported | slice +0.68%, top +0.14% | `make report-area-compact` |
| power, sustained workload | reported | 237.8 mW for the block, clock 1.11 mW slice and 5.41 mW top (2.2: 4.89 mW) | both sign-off runs |
| congestion | no overflow at global route before detailed routing | none at either level: the top's route stage reports no gcell edge over the router's reserve at the first global route, at the start of detailed routing or after it (2.2: 113, 85 and 67); detailed route and DRC clean | `make check-overflow-compact`, which fails above 32 and 24; runs/compact_closure.rst |

The hand-off views are under build/handoff/COMPACT (`make handoff-compact`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the bench at both levels through the sign-off command
(`--only lock,design,bench`, with coverage and mutants), synthesis of both
levels (the top's reads the slice's slow timing view, so the slice is first
laid out and its view written), the flow through placement of `gcu_slice`,
equivalence of the placed
slice with its RTL, the early sign-off checks of both levels, the model's
unit tests, the vector check, the slice latency monitor, and the project's own
floorplan, scan, four-state, idle power, flat timing and SLVT checks on their
bad inputs. For the 1.2 GHz grade it adds the lock and design checks of both
grade configurations, the grade's early sign-off checks at both levels (the slice's on its placed
layout; the top's on its synthesis, which reads the grade slice's views, so
the grade slice is routed first), the
outline check on its bad inputs and the area report's cases. For the compact
derivative it adds the lock and design checks of both configurations, the
early sign-off checks of both levels on their placed layouts (the compact
slice is routed first, for the top's views), the floorplan checks of both
levels on their six bad inputs and the comparison of the compact slice's
abstract pins with the cases of the pin comparison. It also runs the stage
settings case, the reset reach check on the synthesized top and on its two
bad netlists, the cases of the route overflow check and of the hold cell
bound, and the tree view script's refusal of a view without clock tree
paths. `.ci/run` on a clean clone of commit e1e098a, with an empty home,
passed 39 targets in 44 min, at the lowest priority beside the release run of
2.3. `make` redoes a
stage only when the content of its inputs or its settings changes. Each
stage's settings are kept in a file beside its output (for example
`settings/3_place.odb.env`) that is rewritten only when they change, so a
changed setting in flow/fast.mk or flow/compact.mk redoes that stage and those
after it without `make -B`; `make check-stamp-settings` in CI shows it, and
fails on the rule without the settings file.

`make signoff` rebuilds everything from a clean checkout. `make signoff-a0`
takes both levels of A0 to GDS, runs the whole sign-off of each and then the
project's own checks on the routed layouts (scan shift, four-state reset,
idle power, flat timing and its case without the SRAM derate, reset reach,
floorplan, spares, SLVT and the clock latency report). `make signoff-b0` then
builds B0 with `make layout-b0` (the ECO stages of both levels on A0's final
databases, the final stages, the GDS and the slice's views), runs the B0
bench and synthesis, the sign-off of `gcu_slice_b0` and `gcu_top_b0`, the
layer XOR of A0 and B0 (`make check-xor-slice check-xor-top`), scan shift and
four-state reset on B0, equivalence with the patched RTL (`make eq-slice-b0
eq-top-b0`), the hand-off views of both levels and revisions (`make handoff`,
doc/integration.rst), SLVT share, spare share and reach, idle power and the
clock latency report on B0, and flat timing across the B0 hierarchy.
`make signoff-fast` builds the 1.2 GHz grade under build/fast from B0's
patched RTL (synthesis, both levels to GDS, the slice's views), runs the
sign-off of `gcu_slice_fast` and `gcu_top_fast` and the grade's own checks
(`make checks-fast-all`: area, SLVT, spares, hold cells, clock latency, flat
timing, equivalence, scan shift, four-state reset and idle power), its
floorplan and outline checks and its hand-off views (`make handoff-fast`).
`make signoff-compact` does the same for the compact derivative under
build/compact (`make checks-compact-all`, its floorplan checks, the pin
comparison with A0's abstract and `make handoff-compact`). Once B0's RTL is
patched, `make signoff` runs A0 then B0, the grade and the derivative as
three chains side by side (`make -j 3`), with each layout stage on four
threads, each sign-off run on five cores (`SIGNOFF_CORES`) and at most two
tops' sign-off runs at once, since one takes about 10 GB.
`SIGNOFF_ARGS=--release` applies the release bars to all eight sign-off runs.
The stages before them are stamped and are not redone when their inputs are
unchanged, but `make signoff` starts every sign-off run again each time it
is called, and a sign-off run empties its folder first. To go on after a
stop, call the stopped chain's remaining targets, as in release 2.1.
After a change of layout, write the record first, in sign-off runs of their
own with `--record` (the sign-off refuses it beside `--release`); a top's
runs need the slice's sign-off report for its power check. Building every
level from RTL takes about four minutes; the sign-off runs set the wall time.
Release 2.3's run took 3 h 49 min for all eight configurations and every own
check in one call (runs/release_2_3.rst), and release 2.2's 3 h 32 min
(runs/release_2_2.rst). Release 2.1's run took 3 h 18 min for every sign-off run and the chains of
A0, the grade and the derivative, with the chains side by side, and 19 min
more for the rest of B0's (runs/release_2_1.rst); release 2.0's took
3 h 51 min for six configurations, one chain after another.

Other targets: `make sim` and `make sim-verilator` run the bench in the
simulator and in Verilator, and `make gds-slice` and `make gds-top` build
each level of A0 to GDS.

Needed on the machine: the installed `signoff` command (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD's `sta` for the idle
power check, Verilator, KLayout and its Python module for the pictures, GNU
patch, `flock` (util-linux) for `make signoff`, Python 3 with pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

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
