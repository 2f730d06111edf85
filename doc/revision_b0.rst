Revision B0 logic
=================

Revision B0 makes two changes to the frozen A0 RTL: the write priority in the
gather of every slice and the sticky ``STATUS.CLAMPED_SEEN`` bit at the top.
Their rules at the ports and registers are in *Aster-GCU interface*, section
"Revision B0". The RTL changes stand as patches against the frozen files,
``eco/b0_gather.patch`` and ``eco/b0_status.patch``, and ``make rtl-b0``
applies them to a copy in ``build/b0/rtl``. These notes give the new registers,
their next-state equations and the gates that the ECO builds from spare cells.

Both changes have to be built on the routed A0 databases from existing spare
cells, so every new register maps to one spare ``SDFHx1``. That flop has only a
``QN`` output and no reset. The new registers therefore have no asynchronous
reset, and the sketches below read every new register through ``QN``.

Gather arbitration
------------------

Each bank ``b`` of ``gcu_gather`` gets a two-flop wait count in thermometer
code (00, 01, 11). Both flops are on ``clk_root``, the slice clock below the
root gate with no group gate, which is where the gather's own registers are and
where the slice's spare flops hang.

.. list-table::
   :header-rows: 1

   * - register
     - next state
     - reset
   * - ``u_gather.waited_once[b]``
     - ``write_lost[b]``
     - none
   * - ``u_gather.waited_twice[b]``
     - ``write_lost[b] & waited_once[b]``
     - none

with these terms:

.. code-block:: text

   contest[b]      = request[b] & !waited_twice[b]
   write_select[b] = head_valid[b] & !contest[b]          (bank_write, head address select)
   write_lost[b]   = head_valid[b] & contest[b]
   write_wait      = |write_lost                           (sts_write_wait, WRITE_WAITS)
   blocked[k]      = |(c_bank[k] & waited_twice)           (vertex k, one-hot bank)
   grant[k]        = claim[k] & !blocked[k]                (claim is A0's grant)
   done            = c_valid & c_ready & ((live & ~grant) == 0)

``bank_enable`` keeps A0's ``request | head_valid``. ``waited_twice[b]`` is 1
only after two lost cycles, so the head is still valid and the write goes. The
only exception is the cycle after the first reset edge, where the queue has
just been emptied, and ``write_select`` then stays low because it includes
``head_valid``.

The counts need no reset. The first reset edge empties the write queues, so
``write_lost`` is 0 from then on and both flops are 0 from the second edge. The
slice's reset lasts at least 8 cycles (the minimum of ``rst_n``) and the root
gate is forced open during it.

The new terms stay off the loop's own path where they can. ``blocked`` comes
from registers alone (the wait counts and ``c_bank``), so it is ready early and
masks the grant last. The write side takes ``waited_twice`` into the request
that selects the write. The loop therefore gains two gate levels after the
grant (to the mask update, ``done`` and the bank address select) and one after
the request (to ``bank_write`` and the head address select).

Gates for the gather
~~~~~~~~~~~~~~~~~~~~

The dense spare group in the gather channel holds four sets: 8 ``SDFHx1``, 8
each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, and 4 each of ``AOI22x1``,
``OAI22x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1`` and ``BUFx2``. The sketch
uses 8 flops and 34 gates. ``tw[b]`` is ``waited_twice[b]`` and ``QN`` the
inverted output of a new flop. Signals named after A0's RTL (``request``,
``head_valid``, ``c_bank``, ``grant``, ``live``, ``done``) stand for the nets
that carry them in the A0 netlist, in the polarity given. In A0 ``grant[0]`` is
``live[0]`` itself, so the new ``grant[0]`` goes only to the loads that select
the bank address, update the mask and mark vertex 0 served, while the request
and ``done`` keep ``live[0]``.

.. list-table::
   :header-rows: 1

   * - new net
     - function
     - cell
     - count
   * - ``tw[b]``
     - ``INV(QN of waited_twice[b])``
     - ``INVx1``
     - 4
   * - ``contest[b]``
     - ``NOR2(!request[b], tw[b])``, takes the place of ``request[b]`` at the
       write select and the write-wait logic
     - ``NOR2x1``
     - 4
   * - ``write_lost_n[b]``
     - ``NAND2(head_valid[b], contest[b])``
     - ``NAND2x1``
     - 4
   * - ``write_lost[b]``
     - ``INV(write_lost_n[b])``, D of ``waited_once[b]``
     - ``INVx1``
     - 4
   * - D of ``waited_twice[b]``
     - ``NOR2(write_lost_n[b], QN of waited_once[b])``
     - ``NOR2x1``
     - 4
   * - ``blocked01[k]``
     - ``OAI22(!c_bank[k][0], QN of waited_twice[0], !c_bank[k][1], QN of waited_twice[1])``
     - ``OAI22x1``
     - 3
   * - ``blocked23_n[k]``
     - ``AOI22(c_bank[k][2], tw[2], c_bank[k][3], tw[3])``
     - ``AOI22x1``
     - 3
   * - ``half_grant_n[k]``
     - ``NAND2(grant[k], blocked23_n[k])``
     - ``NAND2x1``
     - 3
   * - new ``grant[k]``
     - ``AOI21`` with A1 and A2 joined to ``half_grant_n[k]`` and B on
       ``blocked01[k]`` (a NOR2), replaces ``grant[k]`` at all its loads
     - ``AOI21x1``
     - 3
   * - ``done_n``
     - ``OAI21(!live[0], new grant[0], done)``
     - ``OAI21x1``
     - 1
   * - new ``done``
     - ``NAND2`` with joined inputs (an inverter), replaces ``done``
     - ``NAND2x1``
     - 1

That leaves 14 gates of the group (one each of ``AOI22x1``, ``OAI22x1`` and
``AOI21x1``, three ``OAI21x1``, the ``XOR2x1`` and ``BUFx2``) for polarity the
A0 netlist does not offer and for repeaters. An ``AOI21`` or ``OAI21`` with one
input tied low is a NAND2, and any two-input gate with joined inputs an
inverter.

Clamped status
--------------

``gcu_regs`` decodes the clearing write from registers it already has, the
write response flag ``bvalid_q`` and the held write (word, strobes and data),
because every spare flop of the top is on ``core_clk`` and none is on
``axi_clk``. The request rises at the ``axi_clk`` edge where the counters' clear
requests rise and stays high until the response is taken. ``gcu_regs_core``
takes its rising edge, so the clear acts in exactly one core cycle, at the same
edge as a counter clear.

.. list-table::
   :header-rows: 1

   * - register
     - next state
     - reset
   * - ``u_regs_core.status_clear_seen``
     - ``status_clear_request``
     - none, it follows the request in reset as well
   * - ``u_regs_core.clamped_seen``
     - ``(sent_clamped != 0) | (clamped_seen & !status_clear_pulse)``
     - synchronous, from ``top_rst_n_q`` (the top's registered core reset)

with

.. code-block:: text

   status_clear_request = bvalid_q & (write_word_q == 0x003) & write_strobe_q[0] & write_data_q[3]
   status_clear_pulse   = status_clear_request & !status_clear_seen
   STATUS read value    = {28'b0, clamped_seen, commit pending, reset done, busy}

Both flops are on ``core_clk``, ungated. ``top_rst_n_q`` is low for at least 8
cycles for the shortest ``rst_n``, and the bit needs one edge. Because
``status_clear_seen`` has no reset, a request still high when the core leaves
reset (a response held by ``axi_bready``) makes no second clear.

Gates for the status bit
~~~~~~~~~~~~~~~~~~~~~~~~

The group beside the registers holds two sets: 4 ``SDFHx1`` and 24 gates. The
sketch uses 2 flops and 20 gates. The decode of word 0x003 is written out in
full, and it shrinks where the A0 netlist already has a decode of
``write_word_q`` to tap.

.. list-table::
   :header-rows: 1

   * - new net
     - function
     - cells
     - count
   * - ``status_clear_request``
     - AND of ``bvalid_q``, ``write_word_q[1:0]``, ``write_strobe_q[0]``,
       ``write_data_q[3]`` and the inverted ``write_word_q[9:2]`` (13 inputs):
       four NAND2 on pairs of inverted word bits, two NOR2, then NAND2 on
       ``word[1:0]``, on strobe and data and on the two zero terms, a NOR2, a
       NAND2 with ``bvalid_q`` and a last NOR2
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1`` and ``OAI21x1`` with one input
       tied low as NAND2
     - 12
   * - ``clear_pulse_n``
     - ``NAND2(status_clear_request, QN of status_clear_seen)``
     - ``AOI22x1`` with one pair tied low
     - 1
   * - ``seen``
     - ``INV(QN of clamped_seen)``
     - ``INVx1``
     - 1
   * - ``keep_n``
     - ``NAND2(seen, clear_pulse_n)``
     - ``OAI22x1`` with one input of each pair tied low
     - 1
   * - ``set_n``
     - ``NOR2(sent_clamped[0], NAND2(!sent_clamped[1], !sent_clamped[2]))``
     - ``OAI22x1`` as NAND2, and a ``NOR2x1`` from another group
     - 2
   * - D of ``clamped_seen``
     - ``AOI22(set_n, keep_n, !top_rst_n_q, !top_rst_n_q)``
     - ``AOI22x1``
     - 1
   * - read bit 3
     - ``NAND2(!read_value[3], NAND2(STATUS read select, seen))`` into the D
       of ``rdata_q[3]``, with the select that A0 uses for bits 2:0
     - two ``NAND2x1`` from another group
     - 2

The group covers 17 of the 20 gates. The other three come from the one-set
group nearest to the registers, within 25 um, unless the decode can tap an
existing decode of ``write_word_q`` in the A0 netlist and so frees gates of
the group.

What was run
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make rtl-b0``
     - both patches apply to the frozen ``rtl/`` without offset or fuzz
   * - ``make rtl-b0-cases``
     - the apply step refuses ``tests/cases/b0_offset.patch`` (offset) and
       ``tests/cases/b0_stale.patch`` (changed context)
   * - ``make lint-b0``
     - Verilator ``-Wall`` lint of both levels is clean, and the bench
       elaborates around the B0 top
   * - ``make sim-verilator-b0``, A0's bench on the B0 RTL
     - 8 of 11 runs pass. ``+test=random +seed=1``, ``+seed=2`` and
       ``+test=config`` fail where they compare ``STATUS`` with an A0 value
       after clamped records have left (0xF read, 0x7 expected). The workload
       prints ``FIGURE triangles_per_cycle 4.0000``
   * - ``signoff run --only lock,design,bench`` on copies of both levels'
       configurations that name the B0 design files
     - lock and design pass. The bench passes 12 of 15 items at the top and
       11 of 14 at the slice, failing the same three runs, with
       ``bench_triangles_per_cycle`` 4 and ``bench_latency_cycles`` 20
   * - the same bench in the simulator, run by hand with the command of
       ``make sim`` on the B0 file list
     - the same 8 passes and 3 failures
   * - the four-state reset check on the B0 RTL, run by hand with the
       command of ``make check-xprop-rtl``
     - ``XPROP PASS``, 0 unknown control outputs in 133 cycles after reset
   * - ``make model-test``
     - the model's A0 tests and its B0 tests (status bit, arbitration bounds)
       pass
   * - ``make synth-b0``
     - slice 16,535 cells with 5,399 registers, top 37,658 cells with 20,462
       registers, against 16,625 and 5,391, and 38,515 and 20,460 for A0 from
       the same script. The registers grow by exactly the 8 and 2 new flops.
       The cell counts move by restructuring and do not measure the change

The bench has no B0 runs yet, so the write priority and the status bit are not
checked by it, and the A0 runs above that stop at a ``STATUS`` comparison do
not reach their later checks. Neither the B0 equivalence proof nor B0 timing
has been run. The gather loop's timing in B0 must be measured on the database
the ECO builds, since synthesis of the B0 RTL restructures the loop (its
worst gather end moved from 7.2 ps to -15.2 ps against the 150 ps margin, on a
path from the pending queue that does not pass the new terms).
