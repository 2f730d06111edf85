Gather loop: mark lookup taken out of the loop
==============================================

The first placement of the current slice netlist left the gather loop with
+106.6 ps of setup slack at the slow corner, short of the 150 ps that the
specification keeps for revision B0's arbitration change. The worst path
(``make place-slice``, group ``gather_loop`` in ``3_place.log``)::

  u_gather.c_meshlet[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)          68.0
  _19087_/Y (OR3x1_ASAP7_75t_SL), then three rebuffers, fanout 74  317.3
  ... 13 gates of the 512-way mark lookup ...
  u_gather.c_mask[2]$_SDFF_PP0_/D                                 765.8
  slack                                                           106.6

The path is the recheck of a triangle that waits for its vertices: the slot
decode fans out to 512 written marks, and the result loads the pending mask
in the same cycle. We now register that check and use it one cycle later,
only once the triangle has been held for a cycle. Marks, ownership and the
vertex count only move towards ready while a triangle waits, so the late
check never passes a triangle early, and it costs one cycle only when a
triangle has had to wait. The check of a newly issued triangle is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - gather loop, worst setup slack
     - +106.6 ps
     - +184.2 ps
   * - slice setup WNS, slow corner
     - +54.4 ps
     - +41.0 ps
   * - slice hold WNS, fast corner (no tree)
     - -1.4 ps
     - -3.6 ps
   * - triangles a cycle at the slice, random indices (scratch run)
     - 0.6075
     - 0.6075

The loop's worst path now runs from ``u_gather.c_ready`` through the grant
and ``done`` into ``u_gather.c_mask[0]`` (688.5 ps arrival). The slice's
worst path overall starts in ``u_pending.cand_meshlet`` and checks a newly
issued triangle; it lies outside the loop that B0 changes. All eleven bench
runs pass on the changed RTL. Figures rest on ideal clocks and the SRAMs'
typical view, so they are estimates.
