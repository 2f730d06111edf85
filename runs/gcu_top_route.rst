Clock tree, routing and GDS of the top
======================================

This run took the top from its floorplan to the merged GDS with ``make
gds-top``, on the slice's routed views and routed GDS. The views were copied
aside before the run (``SLICE_VIEWS_DIR``, ``SLICE_GDS``), because the slice
was still being worked on. The slices are timed by their views, so every
slack below leaves out the paths inside them. A partial sign-off ran on the
first of the two final layouts below, and the whole sign-off has not been
run.

Clock tree
----------

One tree serves ``core_clk`` from its pin at the middle of the south edge,
and a small one serves ``axi_clk`` beside it. The builder balanced each
slice clock pin to the insertion delay in the slice's view (299 ps at the
slow corner), so the slice pins are clocked about 270 ps ahead of the top's
registers. The 200 spare flops hang on leaves that no clock gate drives
(checked in ``clock.tcl``), and ``scan_en`` has a buffer tree whose widest
net drives 64 pins.

.. list-table::
   :header-rows: 1

   * - figure (checked layout)
     - value
   * - ``core_clk`` latency, slow corner
     - 200 ps at the slice pins to 530 ps at the top's registers
   * - skew of the top's registers, as built
     - 22.6 ps (the builder's estimate, 30 ps more for routing)
   * - largest slew at a register
     - 45 ps
   * - ``axi_clk`` latency
     - 397 to 399 ps, waiting for the core tree where the clocks meet
   * - tree wire
     - 64,900 um

What failed on the way:

- On the placed slice views, which give the slice no clock latency, the
  gates of the stream input clocks missed their enable by 28 ps after the
  tree, and setup repair closed them. ``-useful_skew 60`` built the same
  tree and was dropped.
- On the routed views, the record outputs reached the merge queues 17 ps
  inside hold at the fast corner, because the slice's own tree is quicker
  there in proportion than the top's. Repair put a hold buffer on 10,400
  queue bits. Four buffers ahead of each slice clock pin, about 25 ps at the
  fast corner, took these to 95 queue bits (``cts4`` below). The record
  paths have setup slack for it.
- A hold margin of 10 ps at the tree took 7,900 buffers on the placed slice
  views, mostly on scan links, and was lowered to 5 ps.

Routing
-------

Routing runs on M2 to M7, with a 25% global routing adjustment. Hold is not
repaired on the global routes' estimate: there it took 8,600 buffers on 600
endpoints, most of them stream inputs, and lost 30 ps of setup. After
detailed routing, ``repair_routed_timing`` repairs on the extracted wires
and routes its changes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global routing
     - 145 gcell edges over the adjusted capacity, none over the full one
   * - detailed routing
     - 0 violations, 0 antenna violations, no signal wire on M1
   * - signal wire
     - 929,800 um: M2 147,200, M3 125,900, M4 254,800, M5 87,700,
       M6 255,600, M7 58,600
   * - busiest layer
     - M6 at 51% of its tracks, M4 at 43%

Final database
--------------

The layout below was checked by a partial sign-off run (next section). Its
only failure, ports without a buffer of their own, was then mended in the
placement (``buffer_ports`` after the scan chains), and the flow was run
again. Both runs are listed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - setup TNS slow (ps)
     - hold WNS slow (ps)
     - hold WNS fast (ps)
   * - placement (before the tree)
     - +41.8
     - 0
     -
     - -11.1
   * - clock tree and repair
     - -18.4
     - -36.2
     - +25.2
     - +5.0
   * - global route
     - -47.0
     - -117.8
     - +6.4
     - -21.1
   * - final, extracted
     - +6.2
     - 0
     - +26.4
     - +7.0
   * - with port buffers: placement
     - +30.9
     - 0
     - +15.0
     - +0.5
   * - with port buffers: clock tree and repair
     - -22.2
     - -31.4
     - +24.3
     - +5.2
   * - with port buffers: global route
     - -26.0
     - -42.9
     - -4.6
     - -18.0
   * - with port buffers: final, extracted
     - +9.6
     - 0
     - +24.6
     - +7.8

.. list-table::
   :header-rows: 1

   * - figure
     - checked layout
     - with port buffers (current flow)
   * - top cells (no taps, end caps or fill)
     - 58,814
     - 56,324
   * - of which from synthesis, spares
     - 37,683, 1,499
     - 37,655, 1,499
   * - of which repair and port buffers
     - 6,692
     - 7,797 (1,065 port buffers)
   * - of which hold buffers, clock cells
     - 11,456, 1,484
     - 7,774, 1,599
   * - design area with the slices (um2)
     - 125,299
     - 124,987
   * - global routing over the adjusted capacity
     - 145 gcell edges, none over the full one
     - 92 gcell edges, none over the full one
   * - detailed routing, antennas, wire on M1
     - 0, 0, none
     - 0, 0, none
   * - flow from the floorplan, four threads
     - 2 min 42 s, 2.7 GB
     - 2 min 53 s, 2.6 GB

Setup at the fast corner is +175.6 ps (+179.5 ps with port buffers). The
port buffers also ended most hold misses at the ports, which cut the hold
buffers by a third. The GDS merge takes 22 s and 1.3 GB. The GDS
holds the top and the slice's routed GDS, which the merge script reads by
cell name. The SRAMs inside the slices stay empty cells, as the kit has no
layout for them. The merged top cell ends exactly at the die.

Partial sign-off
----------------

``signoff run signoff/gcu_top.toml --only slack,clocks,electrical,corners,
parasitics,placement,routing,antenna,macros,grid`` ran on the first layout
above in 25 minutes, beside other checks on the machine:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros, parasitics, corners
     - pass
   * - slack (42 items)
     - pass: setup +1.4 ps slow, +168.2 ps fast; hold +27.6 ps slow,
       +5.9 ps fast; shift mode setup +696.6 ps, hold +5.9 ps
   * - clocks (16 items)
     - pass: latency 500 ps, skew 35.7 ps, port skew 18.4 ps, clock slew
       32.7 ps
   * - routing (5 items)
     - pass: no router violation, 929,833 um of wire
   * - electrical
     - fail: 266 ports meet logic with no buffer of their own
   * - antenna
     - not applicable, the kit has no antenna rules

Sign-off's setup slack at the slow corner (+1.4 ps) is 4.8 ps below the
flow's own figure. The run left out drc, lvs, power, ir, the bench and the
other checks of a whole run, and the layout with port buffers was not
checked.

Faults found in the flow
------------------------

- ``final.tcl`` wrote the SPEF file but timed without it, because the
  timer takes extracted parasitics only from a SPEF file. Its first figures
  (setup -27.7 ps, hold -33.5 ps) had no wire delay at all. It now reads the
  SPEF back.
- Behind the tree the port delays refer to the register nearest the mean
  clock arrival, which the constraints find when they are read. Read before
  any parasitics, they picked a register far from the mean. The stages after
  the tree now read the constraints once the wires have parasitics.
- The clock pins were placed by their centres on the die edge, so half of
  each pin and its wire lay outside the die. They now stand half a pin
  length inside.
- With a relative LEF path, the GDS reader could not find the slice's
  abstract and placed the mirrored slices a slice height too low. The
  paths are now given whole.

Open
----

- 7,774 hold buffers remain, most of them on scan links. The chains are
  stitched by place before the tree, so neighbours in a chain often sit on
  different leaves. Stitching by leaf after the tree would remove most of
  them.
- The stream input registers are clocked about 40 ps (fast corner) after
  the register that the port delays refer to, which costs hold buffers on
  every stream input bit.
- The whole sign-off of the top has not been run. The slice's own run
  fails on routing spacing and clock slew, which leaves the top's levels
  check open, and a whole run of the slice was going on at the time.
- Setup at the slow corner has 1.4 ps to spare in sign-off, from
  ``vtx_valid`` and ``idx_valid`` (470 ps outside the block) to the enables
  of the stream inputs' clock gates, which the tree clocks about 150 ps
  ahead of their registers.

Trials of the slice clock delay (clock tree stage only, then repair):

.. list-table::
   :header-rows: 1

   * - buffers ahead of each slice pin
     - hold buffers at the tree
     - setup WNS slow after repair (ps)
   * - none
     - 10,688
     - +3.2
   * - two
     - 9,063
     - +3.1
   * - four (kept)
     - 6,763
     - +7.7
   * - six
     - 6,866
     - +1.8
