RTL freeze
==========

The RTL of revision A0 is frozen at the commit that holds this record. Later
changes to rtl/ need a reason from a report, a review finding or a failing
test, and revision B0's two changes are made as patches in eco/ on a copy,
with the frozen RTL left as it is.

The changes made after the first full RTL, each called for by a run:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - run that called for it
   * - ``gcu_gather``
     - a waiting triangle is rechecked from a registered copy of its check
     - first placement of the slice: gather loop +106.6 ps against the 150 ps
       kept for B0 (now +184 ps placed, +243 ps routed)
   * - ``gcu_input``
     - the input stages' clock gates open on the registered ready
     - first routed top: -76.1 ps from ``vtx_valid`` to a gate enable
   * - ``gcu_dealer``
     - the spine registers' gates open whenever a beat is on offer, and the
       head keeps its value unless it loads
     - second routed top: -13.9 ps from a slice's ``vtx_ready`` to a gate
       enable
   * - ``gcu_regs``, ``gcu_top``
     - the core reset reaches the AXI side only through registers, and the
       AXI clock gates open for the AXI reset from a register
     - reset reach check on the synthesized top of 258062e: 126 register
       inputs and gate enables reached through logic (runs/reset_reach.rst)

The last row came after release 2.1, so B0's status patch in eco/ was written
again against the changed files.

At the freeze the bench passes all eleven runs at both levels, mutants catch
27 of 30 and the control draw's 17 and 18 of 20, and line and branch
coverage is 100% at both levels (``make bench``).
