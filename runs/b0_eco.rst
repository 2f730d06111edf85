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

Release 1.1
-----------

Release 1.1 rebuilt both clock trees of A0 (runs/clock_trees_1_1.rst), and
``make layout-b0`` built B0 again on those databases. The slice's ECO stage
ran unchanged. It took the same 6 spare flops and 17 gates, from the dense
group in the gather channel and the group 2.2 um from the ready flag's
inverter, and routed 36 nets again. The top's ECO stage needed two changes:

- The new A0 top is synthesized against the new slice view, and synthesis
  built the decodes of the held write word in other forms: bits 9 and 8 and
  bits 7 to 4 as OR terms of the true bits, with no gate for bits 3 and 2,
  and the STATUS read select beside the inverted ``reset_done`` in an OR
  term. The stage now looks for each decode in either form and makes a
  missing term from spares: an inverter after the OR4 of bits 7 to 4, and
  an AOI22 with its inputs paired for bits 3 and 2, since the group's NOR2s
  are all taken by the rest of the change.
- The nearest copy of ``sent_clamped[2]`` was 121.6 um from the group. With
  that wire on its net, the ``CLAMPED`` counter's carry became the top's
  worst path at +41.5 ps in the flow's extraction, against A0's +110.6 ps.
  A copy further than 30 um from the group is now tapped through a spare
  BUFx2 of the group nearest that copy (``spare_g111``, 11.2 um away), and
  B0's worst path is A0's again, at +110.6 ps.

The top takes 2 spare flops and 13 gates of the dense group (an INVx1, an
AOI22x1, 4 NAND2x1, 4 NOR2x1, 2 AOI21x1 and an XOR2x1) and one BUFx2 of
``spare_g111``: 16 cells, where release 1.0 took 13. The stage changes 31
nets.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction, ``6_final``)
     - A0 slice
     - B0 slice
     - A0 top
     - B0 top
   * - setup, slow corner
     - +38.4 ps
     - +38.4 ps
     - +110.6 ps
     - +110.6 ps
   * - hold, fast corner
     - +9.9 ps
     - +9.9 ps
     - +18.0 ps
     - +18.0 ps
   * - gather loop, slow corner
     - +197.5 ps
     - +194.0 ps
     -
     -
