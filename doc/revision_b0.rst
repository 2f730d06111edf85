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

``gcu_gather`` gets one flop for each bank and one for the whole gather. They
are on ``clk_root``, the slice clock below the root gate with no group gate,
which is where the gather's own registers are and where the slice's spare
flops hang.

.. list-table::
   :header-rows: 1

   * - register
     - next state
     - reset
   * - ``u_gather.waited_once[b]``
     - ``write_lost[b]``
     - none
   * - ``u_gather.write_free``
     - ``!(|(waited_once & write_lost))``
     - none

with these terms, where A0's own are unchanged:

.. code-block:: text

   write_select[b] = head_valid[b] & !request[b]         (A0: bank_write, head address select)
   write_lost[b]   = head_valid[b] & !write_select[b]    (the head did not get its bank)
   ready_now       = c_ready & write_free
   live            = c_mask & {3{ready_now}}             (A0 used c_ready)
   done            = c_valid & ready_now & (!live[1] | grant[1]) & (!live[2] | grant[2])
   write_wait      = |(head_valid & request)             (A0: sts_write_wait, WRITE_WAITS)

In A0's arbitration a head loses its bank only when a gather asks for it, so
``write_lost[b]`` is ``head_valid[b] & request[b]``. A cycle in which
``write_free`` is 0 is forced: ``live`` is 0, so the triangle asks for no bank
(``request`` is 0), gets no grant and is not done, and ``write_select`` gives
every valid head its bank. The ready flag's recheck
(``c_valid & !c_ready & held``) and its next state read the register
``c_ready``, not ``ready_now``, and the mask keeps its value because ``grant``
is 0. The triangle therefore
goes on in the next cycle where it stood. A forced cycle has no lost cycle, so
``write_free`` is 0 for one cycle at a time and at most once in three. The
register holds the inverse of the forced state because the spare flop has only
``QN``: its ``QN`` is then the forced state that the gates below need.

The two registers need no reset. The first reset edge empties the write queues,
so ``write_lost`` is 0 from then on, and from the second edge ``waited_once``
is 0 and ``write_free`` is 1. The slice's reset lasts at least 8 cycles (the
minimum of ``rst_n``) and the root gate is forced open during it.

The new logic stays off the loop's own path. ``write_lost`` feeds only the new
flops, and ``ready_now`` is the ready flag combined with a register, so it
takes the place of the inverter that buffers the flag in A0 and adds no gate
level to the loop.

Gates for the gather
~~~~~~~~~~~~~~~~~~~~

``flow/gcu_slice/eco.tcl`` builds the change on the routed A0 slice from two
spare groups: the dense group in the gather channel and the group nearest the
inverter that buffers the ready flag. The dense group holds four sets: 8
``SDFHx1``, 8 each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, and 4 each of
``AOI22x1``, ``OAI22x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1`` and
``BUFx2``. The script finds the A0 nets through register names and macro
pins, which synthesis keeps:

- ``queue_empty[b]``, the ``AND4`` that reads the inverted outputs of the
  four bits of ``u_vertex_write.occupancy`` of bank ``b``, so that
  ``head_valid[b]`` is its inverse
- the net on ``we_in`` of bank ``b``'s macro, which is ``write_select[b]``
- ``QN`` of ``u_gather.c_ready``, and the inverter that is its one load apart
  from scan inputs, whose output carries the flag to the gather

.. list-table::
   :header-rows: 1

   * - new net
     - function
     - cell
     - count
   * - ``write_lost[b]``
     - ``AOI21`` with A1 and A2 on ``queue_empty[b]`` and B on ``we_in`` of
       bank ``b``, that is ``!queue_empty[b] & !write_select[b]``
     - ``AOI21x1``
     - 4
   * - ``QN`` of ``waited_once[b]``
     - spare flop with D on ``write_lost[b]``
     - ``SDFHx1``
     - 4
   * - ``waited_once[b]``
     - ``INV`` of that ``QN``
     - ``INVx1``
     - 4
   * - ``lost_twice_n[b]``
     - ``NAND2(waited_once[b], write_lost[b])``
     - ``NAND2x1``
     - 4
   * - ``lost_twice_01``, ``lost_twice_23``
     - ``NAND2`` of ``lost_twice_n`` of banks 0 and 1, and of banks 2 and 3
     - ``NAND2x1``
     - 2
   * - ``write_forced_next_n``
     - ``NOR2(lost_twice_01, lost_twice_23)``, the next state of
       ``write_free``
     - ``NOR2x1``
     - 1

These 4 flops and 15 gates come from the dense group. The rest comes from the
group nearest the ready flag's inverter:

.. list-table::
   :header-rows: 1

   * - new net
     - function
     - cell
     - count
   * - ``QN`` of ``write_free``
     - spare flop with D on ``write_forced_next_n``, which is the next state
       of ``write_free``, so that its ``QN`` is 1 in a forced cycle; a second
       flop on the same D is a copy
     - ``SDFHx1``
     - 2
   * - ``ready_now``
     - ``NOR2(QN of c_ready, QN of write_free)``, which takes every load of the
       inverter's output but four kinds: the recheck gate (the one cell that
       also reads ``QN`` of ``held`` and of ``c_valid``), the gate of
       ``c_ready``'s next state, scan inputs, and the inverters that buffer the
       flag for the bank requests
     - ``NOR2x1``
     - 1
   * - ``ready_now`` for the requests
     - ``NOR2(QN of c_ready, QN of the copy)``, which drives those
       inverters alone
     - ``NOR2x1``
     - 1

The request inverters lie on the path from the flag through the write enables
to ``vtx_ready``, which had only 19 ps of setup slack in A0, so they get a NOR2
and a flop of their own rather than a further stage. Their outputs now carry
``!ready_now``. The next-state gate of ``c_ready``, and any scan input, that
read those outputs are moved to ``QN`` of ``c_ready``, which carries the same
value as the flag's inverse did, so the next state and scan shift keep the
register's own value.

In all the change takes 6 flops and 17 gates. In the run of
``make eco-slice-b0`` on the A0 slice (``build/b0/gcu_slice/5_eco.log``) the
dense group was ``spare_g00`` and the group near the inverter ``spare_g22``,
1.8 um from it. Five loads moved to ``ready_now``, one request inverter to its
own NOR2, and one pin of the next-state gate to ``QN`` of ``c_ready``, with 36
nets changed.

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

The group beside the registers (``spare_g00``) holds two sets: 4 ``SDFHx1``
and 24 gates. The top's ECO script builds the bit from 2 flops and 11 gates of
that group and takes nothing from other groups. It finds its inputs through
register names, and it reuses three decodes of ``write_word_q`` that A0 already
has, so the word compare costs one gate. These are release 1.0's figures. On
release 1.1's A0, which synthesis maps differently, the script makes two
decode terms from the group's spares and taps ``sent_clamped[2]`` through a
spare buffer of another group: 2 flops and 14 gates, 31 nets (*Revision B0
ECOs*, "Release 1.1").

.. list-table::
   :header-rows: 1

   * - register
     - spare flop
   * - ``u_regs_core.clamped_seen``
     - ``spare_g00_sdfhx1_0_0``
   * - ``u_regs_core.status_clear_seen``
     - ``spare_g00_sdfhx1_0_1``

Both flops keep their ``core_clk`` leaf, scan enable, scan input and ``QN``
net, so the scan chain passes through ``status_clear_seen`` and then
``clamped_seen`` as in A0. ``QN`` stands for a flop's inverted output and
``word`` for ``write_word_q``.

.. list-table::
   :header-rows: 1

   * - new net
     - function
     - cell
   * - ``b0_response_strobe_n``
     - ``NAND2(bvalid_q, write_strobe_q[0])``
     - ``NAND2x1``
   * - ``b0_write_one``
     - ``NOR2(QN of write_data_q[3], b0_response_strobe_n)``
     - ``NOR2x1``
   * - ``b0_write_one_middle_n``
     - ``NAND2(word[3:2] == 0, b0_write_one)``
     - ``NAND2x1``
   * - ``b0_word_low_upper_n``
     - ``NAND2(word[1:0] == 3 & word[9:8] == 0, word[7:4] == 0)``
     - ``NAND2x1``
   * - ``b0_status_clear_request``
     - ``NOR2(b0_word_low_upper_n, b0_write_one_middle_n)``, D of
       ``status_clear_seen``
     - ``NOR2x1``
   * - ``b0_clamped_keep``
     - ``AOI21(status_clear_request, QN of status_clear_seen, QN of
       clamped_seen)``, which is ``clamped_seen & !status_clear_pulse``
     - ``AOI21x1``
   * - ``b0_sent_clamped_01``
     - ``NAND2(!sent_clamped[0], !sent_clamped[1])``
     - ``NAND2x1``
   * - ``b0_clamped_idle_01_n``
     - ``NOR2(b0_sent_clamped_01, b0_clamped_keep)``
     - ``NOR2x1``
   * - ``b0_clamped_seen_next``
     - ``AOI21(b0_clamped_idle_01_n, !sent_clamped[2], !top_rst_n_q)``, D of
       ``clamped_seen``
     - ``AOI21x1``
   * - ``b0_clamped_read``
     - ``NOR2(!STATUS read select, QN of clamped_seen)``
     - ``NOR2x1``
   * - ``b0_read_value_3``
     - ``XOR2(A0 read value bit 3, b0_clamped_read)``, D of ``rdata_q[3]``
     - ``XOR2x1``

The A0 nets that the gates read are found as follows:

- ``word[9:8] == 0`` is the AND2 of the ``QN`` outputs of bits 9 and 8, and
  its AND3 with bits 1 and 0 (the inverters on their ``QN``) gives
  ``word[1:0] == 3``. ``word[7:4] == 0`` is the AND4 of the ``QN`` outputs of
  bits 7 to 4, and ``word[3:2] == 0`` the NOR2 of bits 3 and 2, again taken
  from the inverters on their ``QN``.
- ``bvalid_q`` and ``write_strobe_q[0]`` come from the one inverter on each
  register's ``QN``.
- The STATUS read select is the input that meets ``reset_done`` (``status_q[1]``
  through its inverter) at the gate that drives ``rdata_q[1]``, and its
  inverter gives the low-active select.
- ``sent_clamped`` and ``top_rst_n_q`` are tapped at the buffered copy with a
  pin nearest the group, which is where the counts reach the clamped counter
  and where the reset tree starts (an ``INVx6``). A load on the reset
  register's own output delayed the whole reset tree by 18 ps.

Bit 3 of the A0 read value is 0 whenever the STATUS select is high, because
STATUS reads back only three bits in A0, so the XOR2 adds the new term as an
OR would. A SAT check on the routed A0 netlist, with every register free,
confirmed it. The B0 equivalence proof (see Equivalence) covers it as well.

The only A0 pin that moves is the D input of ``u_regs.rdata_q[3]``. Every other
change adds a load to an A0 net or takes a spare input off its tie net. That
leaves 2 ``SDFHx1``, 4 ``INVx1``, 2 each of ``AOI22x1``, ``OAI22x1``,
``OAI21x1`` and ``BUFx2``, and 1 ``XOR2x1`` in the group.

ECO of the top
~~~~~~~~~~~~~~

The script changes 26 nets (11 new) and routes them again on M2 to M7 with
no router violation and no antenna violation. No signal wire lies on M1. A
comparison of the DEF files shows the same components and pins as A0, no other
net changed, and every M1 landing of a via on the changed nets inside the M1
shape of its pin, in A0 and in B0. The layer XOR of the GDS finds the 17 base
layers of the top equal (``make check-xor-top``).

Timing below is from the final stage (extraction, one session with both
corners) run on the ECO's output and, for A0, on the same A0 database.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - A0
     - B0
   * - worst setup slack, slow corner
     - 37.2
     - 37.2
   * - worst hold slack, fast corner
     - 13.9
     - 13.9
   * - setup slack at D of ``clamped_seen``, slow
     - none
     - 420.8
   * - setup slack at D of ``status_clear_seen``, slow
     - none
     - 480.0
   * - setup slack at D of ``rdata_q[3]``, slow
     - 411.3
     - 365.6
   * - hold slack at D of ``clamped_seen``, fast
     - none
     - 50.2
   * - hold slack at D of ``status_clear_seen``, fast
     - none
     - 37.3
   * - hold slack at D of ``rdata_q[3]``, fast
     - 57.7
     - 37.6
   * - setup slack of the clamped counter (``count_q[31]``), slow
     - 72.8
     - 65.8

The counter loses 7 ps because its tapped copy of ``sent_clamped[0]``
carries the new branch. The ECO script's own report uses global route
estimates, which put hold at ``status_clear_seen`` 13 ps short where the
extracted wires leave 37 ps, hold at ``rdata_q[3]`` 54 ps better than
extracted, and the counter 4.8 ps short of setup. These are the flow's
figures. At sign-off the B0 top gives +40.1 ps of setup at the slow corner and
+12.9 ps of hold at the fast one, as A0 does (runs/b0_eco.rst). In release
1.1 both give +86.3 and +15.8 ps.

Equivalence
-----------

``make eq-slice-b0`` and ``make eq-top-b0`` compare the routed B0 netlist of
each level (``build/b0/LEVEL/6_final.v``) with the patched RTL in the
equivalence checker, with the job files that ``tools/eq.mk`` writes. As in A0,
``scan_en`` is held at 0, the scan outputs are left out, the SRAMs (and at the
top the slices) are compared at their pins, and every output and macro pin is
compared in every cycle. The ECOs' logic matched the RTL at both levels, so
neither ECO script nor patch was changed. The first B0 runs stopped without an
answer for two reasons, neither of them a fault in the ECO's logic.

- The new registers are spare flops that keep their spare names
  (``spare_g00_sdfhx1_0_0``), so the checker found no partner for them and no
  relation between the designs. The copy of the netlist that it reads now
  names each of these flops after the register it holds, as synthesis names a
  flop. ``scripts/name_eco_registers.py`` finds each flop by the net on its D
  pin, which the ECO scripts name (``b0_write_lost_0`` for
  ``u_gather.waited_once[0]``). The names only guide the pairing, so a wrong
  name makes a job fail and cannot make it pass.
- The slice's ``write_free`` has a copy, the second spare flop on the same D,
  which drives the inverter of the bank requests alone. Before the first clock
  edge the two can differ, and while the root clock gate stays shut the bank
  pins can then show a gather address with no bank enable, which no power-up
  of the RTL gives. The routed slice therefore does not act as the RTL from
  every power-up, and the copy has to be handled as synthesis handles copies
  of registers.

A0's synthesis stages, which guide the A0 jobs, lead from the A0 RTL and are
not used in B0. The slice is proved in three steps and the top in one.

.. list-table::
   :header-rows: 1

   * - step
     - compared
     - settings
     - result
   * - slice, ``eq_final``
     - the RTL against the routed netlist with the loads of the copy moved
       to its source
     - A0's: from any power-up, registers free
     - equal, 10.0 s
   * - slice, ``eq_copy``
     - the routed netlist against that netlist, with the copy mapped to its
       source
     - from any power-up, registers free
     - equal, 1.0 s
   * - slice, ``eq_copy/resets.txt``
     - what a reset of ``rst_n`` for 8 cycles, the shortest in *Aster-GCU
       interface*, sets in the routed netlist
     - the same job with that reset
     - ``write_free`` and its copy are set alike, under a second
   * - top, ``eq_final``
     - the RTL against the routed netlist
     - A0's: from any power-up, registers free, both clocks, glitches on
       clocks and resets not looked for
     - equal, 11.0 s

The second step shows that the routed slice acts as the first step's netlist
from every state in which the copy holds its source's value, and the third
that the reset leaves it in such a state. Together they prove the routed slice
equal to the RTL from the end of a reset of 8 cycles. The bank pins
during the first cycles of the reset, before the copy takes its source's
value, are not covered. Jobs that took the copy's whole power-up into one
comparison, with the reset or with the reset's cycles left unseen, found
neither a proof nor a difference within the job's budget of 30 minutes.

Each job is seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
   * - ``make eq-slice-b0-wrong``
     - ``tests/cases/b0_gather_wrong.patch``, in which ``done`` still reads
       ``c_ready``
     - unequal, a difference at ``we_in`` of bank 0 in cycle 28, 15.2 s
   * - ``make eq-top-b0-wrong``
     - ``tests/cases/b0_status_wrong.patch``, in which a clear wins over a set
     - unequal, a difference at ``axi_rdata[3]`` in cycle 240, 23.9 s
   * - ``make eq-slice-b0-short-reset``
     - the listing of the third step for a reset of 2 cycles
     - ``write_free`` and its copy are not set, so the step fails

The first two run the job of ``eq_final`` on a copy of ``rtl/`` patched with
the faulty patch in place of the real one, and pass only where the checker
reports a difference. The times are the checker's own wall times on four
threads in the last run of each target. ``make eq-slice-b0`` took 15 s in all
and ``make eq-top-b0`` 14 s, with the references already written.

Bench
-----

The bench of B0 is A0's bench with ``eco/b0_bench.patch``, which
``make bench-b0`` applies to a copy in ``build/b0/tb``, so that
``tb/gcu_tb.sv`` stays A0's. The vector generator is patched with it and
reads a copy of the model beside it. ``designs/gcu_*_b0.json`` list the copy
and twelve runs, A0's eleven and ``+test=revision_b0 +cases=tests/cases/b0``,
which is the sign-off's limit. The vectors of the new run are in
``tests/cases/b0``, where A0's vector check does not look. ``make vectors-b0``
writes them, and ``make vectors-check-b0`` compares both folders with the
output of the patched generator.

All the bench sees is at the top's ports. The patch changes A0's runs in one
way: every read of ``STATUS`` has its bit 3 judged against a model of
``CLAMPED_SEEN`` that the bench keeps from the ports, with the edges of the
timing table of *Aster-GCU interface*, section "Clamped status bit". The
transfer edge of each clamped record, the edge at which a clearing write's
``axi_bvalid`` rises and the edges with ``rst_n`` low give the bit after any
edge, and a read whose ``axi_rvalid`` rises at edge ``R`` must return it as it
stood after ``R - 1``. A0's comparisons of a whole ``STATUS`` value leave bit
3 to this model.

``+test=revision_b0`` runs with slice 0 alone enabled. Its write priority part
is run once for each bank:

- Meshlet A has 128 triangles whose three vertices lie in the bank at three
  addresses, so the gather asks for the bank in every cycle and A's records
  leave every third cycle.
- Meshlet B is sent while A is gathered and brings sixteen writes to the
  bank. Each loses the bank twice and then takes it in a forced cycle, so it
  adds exactly one cycle to the gaps between A's records and two to
  ``WRITE_WAITS``. For bank 0 a meshlet D of one vertex comes before B, and its
  cycle must show before B is sent.
- The run checks that every gap is 3 to 5 cycles, that the extra cycles add
  up to the number of writes (17 for bank 0, 16 for the others), that
  ``WRITE_WAITS`` reads twice that, and every record against the model.

A second part checks that losses of different banks in consecutive cycles
force nothing. Meshlets R and A are the same 64 vertices and 128 triangles,
triangle ``t`` being ``(t mod 64, t mod 64, t mod 64)``. Each triangle reads
one vertex in one cycle, so the gather asks for bank ``t mod 4`` alone and
never for one bank in two cycles running.

- R is gathered with no write queued, and the cycle of each of its records
  after the first is kept.
- A is gathered while the 32 beats of meshlet B are sent, so writes to every
  bank lose their bank for one cycle at a time. A's records must leave at
  exactly R's cycles, and the run fails at the first that does not.
- ``WRITE_WAITS`` must then read 1 to 64, because each of B's 64 writes loses
  at most one cycle. It reads 16.

Its status part, all judged at the ports:

- ``CLAMPED_SEEN`` reads 0 after records without a clamp and 1 after clamped
  ones, and stays 1 through 400 idle cycles, a write with bit 3 at 0 and a
  write without byte 0.
- A write of 1 clears it, with a read of ``STATUS`` in the same cycle that
  returns the value from before the write.
- With records held at the port, one beat of clamped records is released at a
  chosen edge beside a clearing write, a read of ``STATUS`` posted with each
  write. The edges cover two cycles before ``axi_bvalid`` rises to three after
  it, and the run fails unless the cycle before, the same cycle and the cycle
  after were each met. The bit must read 0 when the record left before
  ``axi_bvalid`` rose and 1 otherwise, so a set wins over a clear.
- ``axi_rst_n`` alone keeps the bit. A read of ``STATUS`` stalled by ``rst_n``
  returns it cleared, and after ``rst_n`` it is set again by the next clamped
  record and cleared by a last write of 1.

Each fault below was put into a scratch copy of the B0 RTL, and the twelve runs
were made in Verilator with the bench of B0.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - a clear wins over a set at the same edge
     - ``+test=revision_b0``, at a read of ``STATUS`` during the release of
       clamped records
   * - a clear in every cycle of the clear request, not in its first alone
     - ``+test=revision_b0``, at the same read
   * - a cycle forced after a single lost cycle
     - ``+test=revision_b0``, a gap of 6 cycles between records on bank 0
   * - a forced cycle in which the triangle still reads (``live`` from
       ``c_ready``)
     - ``+test=revision_b0``, 2 cycles held by meshlet D's one write
   * - the recheck taken from ``ready_now`` instead of ``c_ready``
     - ``+test=revision_b0``, a gap of 50 cycles, and ``+test=backpressure``,
       3.9854 records a cycle after the hold
   * - a cycle forced after two lost cycles of any banks
     - ``+test=revision_b0``, meshlet A 10 cycles behind R from its record 21

The bench does not check these rules:

- A forced cycle that falls on a triangle asking for none of the waiting
  banks. In the run every forced cycle falls on a triangle of A. The model's
  unit tests cover it.
- How ``vtx_ready`` behaves while writes wait. The run prints how many cycles
  B's 32 vertex beats took to be accepted (33 for every bank), which the
  interface does not bound.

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
     - Verilator ``-Wall`` lint of both levels is clean, and the bench of B0
       elaborates around the B0 top
   * - ``make sim-verilator-b0``, the bench of B0 on the B0 RTL
     - all 12 runs pass. The workload prints
       ``FIGURE triangles_per_cycle 4.0000``, the latency run a worst case of
       20 cycles, and ``+test=revision_b0`` 17, 16, 16 and 16 forced cycles
       for banks 0 to 3
   * - the same bench in the simulator, run by hand with the command of
       ``make sim`` on the B0 file lists
     - all 12 runs pass with the same figures
   * - ``make sim-slice-latency-b0``, with the monitor at the slice pins
     - all 12 runs pass. The latency run judges 109 triangles with a worst
       case of 11 cycles at the slice pins, as in A0
   * - ``make bench-b0-on-a0``, the bench of B0 on the A0 RTL
     - ``+test=revision_b0`` fails on bank 0, whose writes hold the gather
       for 0 cycles, and ``+test=random +seed=1`` at its first read of
       ``STATUS`` after a clamped record, as both must
   * - ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on
       copies of both levels' configurations that name the B0 design files
     - every check passes. Top: bench 16 of 16 items, lines 783 of 783 and
       branches 335 of 335 covered, mutants 27 of 30 and 17 of 20 caught.
       Slice: bench 15 of 15, lines 380 of 380 and branches 167 of 167,
       mutants 26 of 30 and 18 of 20. Of the 100 mutants only one fell on
       the lines that B0 adds (``ready_now`` stuck at 0 in ``live``, caught
       by ``+test=reset_axi``)
   * - the four-state reset check on the B0 RTL, run by hand with the
       command of ``make check-xprop-rtl``
     - ``XPROP PASS``, 0 unknown control outputs in 133 cycles after reset
   * - ``make model-test``
     - 69 tests pass, the model's B0 tests of the status bit and of the
       write priority among them
   * - ``make vectors-check-b0`` and ``make vectors-check``
     - ``tests/cases`` and ``tests/cases/b0`` match the patched generator,
       and ``tests/cases`` matches A0's
   * - ``make synth-b0``
     - slice 16,535 cells with 5,399 registers, top 37,658 cells with 20,462
       registers, against 16,625 and 5,391, and 38,515 and 20,460 for A0 from
       the same script. The registers grow by exactly the 8 and 2 new flops.
       The cell counts move by restructuring and do not measure the change.
       This row was made with an earlier gather patch of eight new flops. The
       run was repeated with the final patch for the sign-off's
       ``files.synth``, and its counts were not recorded here

The bench runs above were made on the gather patch with ``write_free``. The
gather loop's timing in B0 is measured on the database that the ECO builds,
since synthesis of the B0 RTL restructures the loop: the ECO leaves it at
+192.6 ps at the slow corner (flow's extraction), and the B0 slice signs off
with +21.5 ps of setup (runs/b0_eco.rst). In release 1.1 the loop keeps
+194.0 ps in B0 and the B0 slice signs off at A0's +46.4 ps.
