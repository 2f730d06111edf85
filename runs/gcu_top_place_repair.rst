Repair buffers of the top's placement
=====================================

The first placement of the top (see the record of that run) ended with
52,050 cells of the top's own against 37,704 synthesized. The spares make
1,499 of the difference. The repair steps added 13,261 cells, almost all of
them buffers and inverter pairs on the spine, and took out 414 of the
synthesized buffers. This run found where they came
from and changed the repair settings. The RTL is unchanged.

.. image:: gcu_top_place_layout.png

The picture shows the placed top as the flow now leaves it, with a buffer at
each port as well (see the record of the routed top): slices in grey-blue,
flops in blue, other logic in grey, buffers in orange and spare groups in
red. The record queues of each column sit under its slices' record pins, and
the buffers run along the spine between them.

Cause
-----

We traced every buffer tree back to its driver on the placed database. The
spine's shared buses carry most of them. A bit of the dealer's vertex bus
(``u_dealer.spine_vtx_data``) runs from the dealer at the west edge to the
four slice columns, 600 um in all, and feeds eight slice pins. It had 13
repeaters, one every 59.5 um, and their output slews were 57 to 66 ps
against a limit of 320 ps. So the spacing was not set by slew or by load:

.. list-table::
   :header-rows: 1

   * - source of the buffers
     - buffers saved by the change
     - finding
   * - the placer's own repair passes
     - 3,200 to 4,400
     - ``global_placement -timing_driven`` repairs at overflows of 0.3 and
       0.18, where the cells are still far from their places. Those passes
       cut every long spine net into 60 um pieces and the buffers were kept
       (``GPL-0107``, 971 um2). The savings of the first two rows overlap,
       so each is given alone and with the other change made.
   * - the router's cures of switching neighbours
     - 1,400 to 2,600
     - 207 nets into or over the slices were given sharper edges
       (``RSZ-9972``) and 62 were cut for length. No limit of the
       specification asks for these.
   * - the estimate of wire resistance
     - about 600
     - The platform's estimate prices every wire at the mean of M1 to M7
       (32 ohm/um). The spine's long nets are routed on M4 and M6 (12 to
       20 ohm/um), so slew repair spaced their buffers too closely.
   * - slew repair and setup repair on the final placement
     - none (about 6,100 remain)
     - These are needed: each bus bit to eight slices is a net of 600 um
       or more, and about 750 buffers form the scan_en tree.

The top's fanout is part of the cause too. Each of the 330 stream and
configuration bits leaves one flop for eight slice pins at four places along
the spine, so every such net spans the spine. A copy of each spine register
per column would shorten them to one column each, but it is an RTL change
and was not made here.

Changes
-------

- ``global_placement -keep_resize_below_overflow 0`` keeps the placer from
  repairing. Slew repair and setup repair run once on the final placement.
- ``set_signoff_parts -noise_cures 0`` ends the cures against neighbours.
- ``set_wire_rc -signal -layers {M4 M5}`` and ``set_wire_rc -clock -layer
  M5`` price estimates by the layers that carry the long nets and the tree.
- ``set_opt_config -disable_buffer_pruning 1`` lets repair choose among all
  buffer sizes.

Each setting was tried alone and added one at a time on the placement-based
slice views (``make place-top`` less the floorplan, 40 to 60 s each):

.. list-table::
   :header-rows: 1

   * - settings
     - repair cells
     - slow setup WNS (ps)
   * - committed flow
     - 13,261
     - +47.7
   * - cures off
     - 11,841
     - +55.8
   * - placer repair off
     - 10,021
     - +45.9
   * - both
     - 7,417
     - +49.9
   * - both, all buffer sizes
     - 7,209
     - +51.5
   * - both, all buffer sizes, M4 and M5 estimates (kept)
     - 6,632
     - +57.9
   * - the same with ``repair_design -max_wire_length 300``
     - 6,177
     - +51.0

The wire limit saved another 450 buffers but cost 7 ps, and was not kept.
After routing, 505,000 um of the 929,000 um of signal wire lie on M4 and M6,
which bears out the estimate by those layers.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after, placed slice views
     - after, routed slice views
   * - top cells as placed (no taps or end caps)
     - 52,050
     - 45,666
     - 45,238
   * - of which repair cells
     - 13,261
     - 6,518
     - 6,073
   * - design area (um2, slices included)
     - 124,591
     - 124,049
     - 124,021
   * - setup WNS at the slow corner (ps)
     - +47.7
     - +43.0
     - +60.5
   * - hold WNS at the fast corner, before the tree (ps)
     - -10.9
     - -10.9
     - -11.0
   * - run time of the placement, peak memory
     - 41 s, 1.3 GB
     - 83 s, 1.8 GB
     - 83 s, 1.8 GB

The timing-driven placement now takes about 40 s longer, because without its
repair passes it runs more iterations. The cell area of the top falls by
about 570 um2 (5%). Power was not measured, because the top's workload has
not been run on a routed netlist.
