ECO patches
===========

Revision B0 changes the frozen A0 RTL through the patches in this folder,
which ``make rtl-b0`` applies to a copy of ``rtl/`` in ``build/b0/rtl``. The
files under ``rtl/`` stay as frozen, so that make still rebuilds A0.

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``b0_gather.patch``
     - ``rtl/gcu_gather.sv``
     - a write that has lost its bank for two cycles takes it ahead of the
       gather
   * - ``b0_status.patch``
     - ``rtl/gcu_regs.sv``, ``rtl/gcu_regs_core.sv``, ``rtl/gcu_top.sv``
     - ``STATUS.CLAMPED_SEEN``, set by clamped records and cleared by writing 1
   * - ``b0_bench.patch``
     - ``tb/gcu_tb.sv``, ``tb/gen_vectors.py``
     - the bench's checks of both changes and the run ``+test=revision_b0``
       with its vectors

The patches are unified diffs made with ``diff -u`` between ``a/rtl/FILE`` and
``b/rtl/FILE``, so they apply with ``patch -p1`` from the repository root or
from any folder that holds a copy of ``rtl/``. The two patches touch different
files and apply in either order. ``make rtl-b0`` fails when a patch needs an
offset or fuzz, because both were made against the frozen files, and
``make rtl-b0-cases`` shows it refusing two bad patches from ``tests/cases/``.

``make bench-b0`` applies ``b0_bench.patch`` in the same way to copies of
``tb/`` and ``model/`` in ``build/b0``, so that the bench of A0 stays as it is.
``designs/gcu_slice_b0.json`` and ``designs/gcu_top_b0.json`` list the
patched copies. The new registers, their equations and the spare-cell sketch of
each change are in *Revision B0 logic*.
