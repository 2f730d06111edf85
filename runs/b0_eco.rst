Revision B0 ECOs
================

Revision B0 was built by ``make layout-b0`` from A0's final databases of the
closure (``top_r5`` and the slice with spares sized for the routed area). Each
level's ECO stage connects spare cells on the routed database, routes the
changed nets again on M2 and above and writes ``build/b0/LEVEL/5_3_fill.odb``;
the final stage, the GDS merge and the slice's views follow as in A0.

Slice: gather arbitration
-------------------------

The first form of the change blocked each vertex whose bank a forced write
took. It needed new terms inside the grant, ``done`` and the address select,
which the A0 netlist does not have as nets, so it was replaced by a forced
cycle that holds the whole triangle (doc/revision_b0.rst). Three tries on the
ECO decided its last form:

.. list-table::
   :header-rows: 1

   * - try
     - slow setup (ps)
     - gather loop (ps)
     - finding
   * - hold only while a forced bank is needed, from the dense group
     - -262.5
     - -76.8
     - the pending mask and bank registers gained loads, and the new gates put
       five levels ahead of the loop
   * - hold on any forced write, gates in the dense group
     - -83.7
     - +99.4
     - the wire from the gather channel to the ready flag's inverter and back
       cost 100 ps on ``c_ready`` to ``vtx_ready`` (19 ps in A0)
   * - the NOR2s beside that inverter, one for its request buffer alone, and a
       copy of ``write_free`` there
     - +16.8
     - +192.6
     - kept

A version whose recheck read the forced flag as well cost 1.1% of the
sustained rate (3.9564 records a cycle), because every forced cycle made the
triangle read its vertices again, and it was not used.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - sign-off setup, slow corner
     - +27.7 ps
     - +21.5 ps
   * - sign-off hold, fast corner
     - +9.0 ps
     - +9.0 ps
   * - gather loop, slow corner (flow's extraction)
     - +209.1 ps
     - +192.6 ps
   * - spare cells used
     - 0
     - 6 flops and 17 gates
   * - spare cells left
     - 686, 2.57% of the cell area
     - 663, 2.48%
   * - cells added, removed, resized or moved; nets routed again (sign-off)
     -
     - 0, 0, 0, 0; 36

Top: clamped status bit
-----------------------

The status change takes two spare flops and eleven gates of the group beside
the registers: the clear decode reuses three of A0's decodes of the held
write word, the read select is the term that meets ``reset_done`` on its way
to ``rdata_q[1]``, and ``rdata_q[3]`` takes the bit through an XOR2, since
A0's read value of bit 3 is 0 whenever STATUS is selected. It left the top's
timing unchanged: +42.3 ps setup at the slow corner and +14.0 ps hold at the
fast one in the flow's extraction, and +40.1 and +12.9 ps at sign-off, as in
A0. 13 spare cells are used and 1,681 left (2.17% of the cell area). The
sign-off counts no cell added, removed, resized or moved, and 26 nets routed
again.

Checks on B0
------------

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - sign-off
     - SIGNOFF PASS (``gcu_slice_b0``, 29 checks, frozen included); with
       ``--release`` too (30 checks, the record compared)
     - SIGNOFF PASS (``gcu_top_b0``, 30 checks, frozen and levels included);
       with ``--release`` too, in the release run (31 checks,
       runs/release_1_0.rst)
   * - layer XOR with A0, every layer through M1
     - 16 layers equal
     - 17 layers equal
   * - scan shift through every chain, routed netlist
     - pass
     - pass
   * - four-state reset, patched RTL and routed netlists
     - pass
     - pass
   * - equivalence with the patched RTL (the equivalence tool)
     - equivalent, in three steps, from the end of the 8-cycle reset (a copy
       of ``write_free`` may power up unlike its source); a wrong patch fails
     - equivalent; a wrong patch fails
   * - flat timing across the B0 hierarchy
     - pass: func setup +21.2 ps (slow), hold +9.0 ps (fast); shift +924.2
       and +9.0 ps
     -
