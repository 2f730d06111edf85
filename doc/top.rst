Aster-GCU top level
===================

The top level holds the logic that the eight slices share. Two input stages at
the west edge take the vertex and index streams, the dealer gives each meshlet
to a slice and drives the shared buses along the spine, a merge node in each
slice column queues the records of its two slices and puts them on four record
lanes that run east, and the output stage packs the lanes into record beats at
the east edge. The register slave sits on ``axi_clk`` near the middle of the
south edge, with a core-domain half beside it that holds the counters, the
active configuration and the commit logic.

All top registers run on ``clk`` except the AXI half of the registers. What is
seen at the ports of ``gcu_top`` and ``gcu_slice`` is specified in the
Aster-GCU interface, and this note does not repeat it.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - job
   * - ``gcu_input``
     - ``u_vtx_input``, ``u_idx_input``
     - port register with skid, bit stripping, meshlet truncation
   * - ``gcu_dealer``
     - ``u_dealer``
     - slice assignment, order queue, meshlet sequence, spine registers
   * - ``gcu_merge_node``
     - ``gen_column[c].u_merge``
     - two record queues of 12 entries, lane registers of column ``c``
   * - ``gcu_output``
     - ``u_output``
     - beat packing, head and skid registers, record events
   * - ``gcu_regs``
     - ``u_regs``
     - AXI4-Lite slave, settings and shadow registers (``axi_clk``)
   * - ``gcu_regs_core``
     - ``u_regs_core``
     - commit, active configuration, status, counters (``clk``)
   * - ``gcu_slice``
     - ``gen_slice[s].u_slice``
     - slice ``s``, in column ``s/2``, north for even ``s``

Cycle counts
------------

A beat accepted at the ``vtx_`` or ``idx_`` port in cycle 0 is at the slice
pins in cycle 2, one cycle inside the three that the interface allows.

.. list-table::
   :header-rows: 1

   * - cycle
     - stream path
   * - 0
     - transfer at the port, beat written into the input stage's main register
       (or its skid register when the dealer holds the stream)
   * - 1
     - dealer chooses the slice and accepts the beat, head register loads
   * - 2
     - beat, ``idx_meshlet`` and the valid of one slice at the slice pins,
       taken by the slice if its ready is high

A record at the pins of a slice in column ``c`` in cycle 0 reaches the
``rec_`` port in cycle ``6 - c`` when it finds a lane at once and ``rec_ready``
is high, so at most 6 cycles against the 7 that the interface allows.

.. list-table::
   :header-rows: 1

   * - cycle
     - record path
   * - 0
     - record at the slice pins, written into the slice's queue
   * - 1
     - read from the queue into a lane register of column ``c``
   * - 2 to ``4 - c``
     - lane registers of columns ``c + 1`` to 3, one column a cycle
   * - ``5 - c``
     - packed with the other lanes into the head register
   * - ``6 - c``
     - beat on the ``rec_`` port

Input stages
------------

Each stream has a main register and a skid register. ``vtx_ready`` and
``idx_ready`` are registers, high when the skid register will be empty, every
slice has reported ``sts_reset_done`` and no commit holds the vertex port. A
beat that arrives while the dealer holds the main register goes into the skid,
so the port can be ready in every cycle of steady traffic.

The stage keeps only the bits that the slices use, 192 of a vertex beat and 96
of an index beat, and adds two flags. The first flag marks the beat after a
port ``last``. The stage counts the beats of each meshlet, and when a meshlet
reaches its 32nd beat without ``last``, that beat is marked last with a full
``keep`` and every further beat up to the port's own ``last`` is taken and
dropped. The 32nd beat gives one event to ``OVERLONG``, so a meshlet that is
overlong on both streams counts twice.

Dealer
------

The dealer gives each meshlet a slice when the meshlet's first beat reaches it
on either stream. The slice is the next one after the previous assignment
whose ``ENABLE`` bit is set, and no assignment is made while ``RUN`` is 0 or
no slice is enabled. The search for the next slice runs one cycle ahead from
that cycle's ``ENABLE``, so a change of ``ENABLE`` counts from the assignment
after the cycle in which it is seen.

Assignments are kept in an order queue of eight entries with a head pointer
and one read pointer for each stream.

* A first beat whose stream pointer equals the head takes a new assignment and
  moves the head. When both streams wait there in the same cycle, one
  assignment serves both.
* A first beat of the stream that is behind takes the entry at its pointer.
* Later beats of a meshlet follow the slice of its first beat.
* When one stream is eight meshlets ahead, the queue is full and that stream
  waits at its meshlet boundary until the other catches up.

The index stream counts meshlets from 0 after the core reset, modulo 2^24, and
sends the count with every index beat as ``idx_meshlet``. ``MESHLETS`` counts
first vertex beats as the dealer accepts them.

Each stream has one shared bus along the spine and one valid per slice, driven
from the stream's head register. A beat moves on at the rising edge where its
slice's ready is high, as the interface defines the transfer, and the next
beat or nothing takes its place. When the head does not move, the beat that
the dealer accepted in that cycle goes into the stream's skid register, and
the dealer stops on the skid's valid flag from the next cycle. The slice
readies therefore feed only a few gates before the head and skid flags and
their clock gates, and no path crosses the spine and returns in one cycle. A stream waits while the slice of its head beat is not ready, so one
slice that is full stops that stream for all slices.

Configuration commit
--------------------

A write of 1 to ``CTRL.COMMIT`` reaches the core as a one-cycle pulse and sets
the commit flag. From the cycle of the pulse, the vertex input stage does not
raise ``vtx_ready`` at a meshlet boundary, so the next first beat is not taken
at the port. The shadow values are copied to the active configuration in the
first cycle in which

* the vertex port is at a meshlet boundary, and
* no first vertex beat waits in the input stage or in the head or skid
  register, so every earlier one has been taken by its slice.

Every meshlet whose first beat was taken at the port before the copy has then
been taken by its slice, which latched ``cfg_*`` with that beat. The copy
clears the flag, and the port may take the held first beat two cycles later.
The active configuration drives the ``cfg_*`` bus to all slices from
registers, and changes only in the copy cycle.

A first vertex beat that was taken before the commit and waits at the dealer,
because ``RUN`` is 0 or no slice is enabled, delays the commit until it has
been dealt and taken by its slice. ``COMMIT`` then reads 1 until the dealer
runs again.

Record merge
------------

Each merge node holds one queue for each of its slices. A queue has 12 entries
of 160 bits, one for each credit of its slice, and a slice sends a record only
with a credit, so a write always finds a free entry. The entries are written
straight from the slice's ``rec_data`` through a clock gate each. A queue is
read at most once a cycle, and each read returns a credit to its slice through
a register on ``rec_credit``.

The four lanes run east through the lane registers of the columns. Lane ``l``
starts at column ``l``, and column ``c`` holds registers for lanes 0 to ``c``.
The lane rule is this.

* Column ``c`` has first use of lane ``c``, which always arrives empty since no
  column to its west may use it.
* The winner of the column's two queues takes lane ``c``. The winner is the
  queue with more entries, and the queues take turns when the counts are equal.
* When both queues hold a record and a lane from the west arrives empty, the
  other queue takes the lowest such lane in the same cycle.
* A column never writes a lane of a column east of it, and never displaces a
  record already in a lane.

Column 0 therefore has lane 0 alone, while columns further east also fill the
places that western columns leave empty. With full output load every column
needs one lane a cycle on average, and the places that a short gap in one
column leaves free are taken by the columns east of it. With fewer than eight
slices the last column also owns the lanes east of its own, since no column
east of it exists.

All lane registers and queue reads advance together on ``lanes_go``, which is
the inverted valid flag of the output's skid register. It is a register at the
east end and crosses the spine once to reach the lane clock gates and queue
pointers of every column.

Output packing
--------------

In each cycle of ``lanes_go`` the output stage takes every record in the lane
registers of the last column. Record place ``p`` of the beat takes the lane
that has exactly ``p`` valid lanes below it, so the records fill the beat from
record 0 up, ``rec_keep`` is a thermometer code and unused places are zero. A
beat is partial only when fewer than four records arrive at the east end in
the cycle it is formed, and no record is held back to wait for a fuller beat.

The port is driven from the head register. ``rec_ready`` itself reaches only
the head and skid valid flags, the event counts and two clock gates. When the
head does not move, a new beat goes into the skid register and the lanes stop
in the next cycle, when the skid flag is set. The skid moves into the head on
the next transfer.

The output counts the records, clamped bits (bit 126) and index error bits
(bit 127) of each beat as it is formed, and passes the counts to the
core-domain registers in the cycle after the beat's transfer at the port.

Credit loop and queue depth
---------------------------

The loop is counted from the cycle in which a slice takes a credit, when a
gathered triangle enters the pipeline after its gather. The slice's part is
taken from its first allotment, four cycles from the gather to its output
register.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - gather takes the credit
   * - 1 to 3
     - bank read with collect, bounds, centroid with Morton code and record
   * - 4
     - record at the slice pins, written into the queue
   * - 5 + W
     - read into a lane, after W cycles of waiting for a lane (W = 0 when the
       queue was empty and a lane was free)
   * - 6 + W
     - ``rec_credit`` at the slice pins
   * - 7 + W
     - slice's credit input register, counter incremented
   * - 8 + W
     - the credit can be taken again

A credit therefore comes back 8 + W cycles after it was taken, and a slice
with C credits sustains at most C / (8 + W) records a cycle. At the 0.6
triangles a cycle that a slice reaches with random indices, the loop without
waiting holds 5 credits. The other 7 let a slice keep up to 7 records queued
while it waits up to 12 cycles for a lane, which covers the gaps in lane
allocation that the column fairness leaves. The queue depth equals the
credits, 12 entries a slice, and 96 in all.

Each cycle that the slice's pipeline adds to its first allotment comes out of
the 12 cycles of waiting that the credits cover. The sustained rate is
measured by the testbench's workload run.

Registers and clock domains
---------------------------

``axi_clk`` is ``clk`` divided by two outside the block with its rising edges
on every other ``clk`` rising edge, so paths between the two domains are timed
as ordinary synchronous paths and no synchronizer sits between them.

The AXI slave holds a write address and its data in registers until both have
arrived, performs the write, and keeps ``axi_awready`` and ``axi_wready`` low
until the response has been taken. Reads work the same way, so one write and
one read are outstanding at most. A read and a write that act in the same
``axi_clk`` cycle read the old value. An access to ``CTRL``, ``STATUS`` or a
counter waits while the top is in core reset, and not for the slices, which
leave reset later. The core reports that it is ready through a register in
the core domain that the top reset register clears. Because that register
falls only at the second ``clk`` edge after ``rst_n``, a register on
``axi_clk`` also takes the core reset synchronizer's output directly, and
while it is low the response valids of core-domain accesses that have not yet
been shown are held low. Such an access had its address, and for a write its
data, taken before ``rst_n`` fell. It is performed at the first ``axi_clk``
edge after the fall, before the reset acts, because the core-ready register
is still high at that edge, and it is answered after the release. When
``rst_n`` falls within a register's setup time of that edge, an access taken
at it may also be performed, at the next one. No path
from either synchronizer reaches an ``axi_clk`` register or a clock-gate
enable through logic, apart from the AXI reset's own synchronous reset: the
two AXI clock gates open for that reset from a register, one edge late.

.. list-table::
   :header-rows: 1

   * - state
     - where
     - clock
   * - ``ENABLE``, ``CTRL.RUN``, origin and shift shadows, ``ID``
     - ``gcu_regs``
     - ``axi_clk``
   * - commit flag, active configuration, ``STATUS``, counters
     - ``gcu_regs_core``
     - ``clk``

A write to ``CTRL.COMMIT`` or to a counter sets a request register in the AXI
half for exactly one ``axi_clk`` cycle, which is two ``clk`` cycles. The core
half registers the request each ``clk`` cycle and acts on its rising edge, so
the write acts in exactly one core cycle. Only a rising edge acts, so an AXI
reset that clears a request creates no pulse. ``COMMIT`` reads as the request
register or the commit flag, so it reads 1 from the cycle after the write
until the copy.

A counter takes ``(clear ? 0 : count) + increment``, so an event in the
clearing cycle is kept. Events reach the counters from registers: the output's
record counts, the input stages' overlong events, the dealer's first vertex
beat accepted by the dealer and the registered count of slices reporting
``sts_write_wait``. The
clamped count sits next to the registers so that the sticky clamped bit of
revision B0 can be built from spare cells there.

``STATUS.BUSY`` is the registered OR of every slice's ``sts_busy`` (itself
registered), the input stages (a beat held or a meshlet open at the port), the
order queue, the head and skid registers, the record queues, the lanes, the
credit registers and the output registers. ``STATUS.RESET_DONE`` is the registered
AND of the registered ``sts_reset_done`` of every slice.

Resets
------

Both resets assert asynchronously into a ``gcu_reset_sync`` and release two
edges of their clock after the port rises. Every register after the
synchronizers has a synchronous reset, and datapath registers have none.

.. list-table::
   :header-rows: 1

   * - stage
     - reset of
     - edges after the synchronizer
   * - synchronizer output
     - gating of ``vtx_ready``, ``idx_ready`` and ``rec_valid``
     - 0 (asserts at once)
   * - top reset register
     - every top register on ``clk``, among them the core-ready register that
       stalls AXI accesses to core-domain registers
     - 1
   * - core reset register on ``axi_clk``
     - hold of AXI responses to core-domain registers
     - 1 ``axi_clk`` edge
   * - column reset register
     - ``rst_n`` pins of the column's slices
     - 2
   * - slice's own reset register
     - slice logic (see the slice's own notes)
     - 3
   * - AXI synchronizer output
     - every register on ``axi_clk``, gating of the AXI ready and valid
       outputs
     - 0

The ready and valid outputs are ANDed with the synchronizer output, so they
fall as soon as the reset is asserted, ahead of the synchronous reset of their
registers.

When ``rst_n`` is low for N cycles, the synchronizer output is sampled low on
at least N + 1 edges, and each pipeline stage passes the same number of reset
edges to the next one. The top needs the following.

* Every top register needs one reset edge.
* The slices' outputs that the top samples (``rec_valid``, the readies and
  ``sts_reset_done``) must be at their reset values before the top leaves
  reset. The slices take their reset two edges after the top and leave it two
  edges after the top, so this holds for N of 2 or more.
* The slice logic gets N + 1 reset edges, so a slice that needs K reset edges
  needs N of at least K - 1.

The top alone therefore needs 2 cycles of ``rst_n``, and the interface's
minimum of 8 cycles covers a slice that needs up to 9 reset edges. After the
release the top leaves reset first, and ``vtx_ready`` and ``idx_ready`` stay
low until every slice reports ``sts_reset_done``.

The AXI registers see ``axi_rst_n`` for at least N + 1 edges of ``axi_clk``
and need one. A request to the core that is already high when the reset
arrives has been seen by the core, since the core acts on the request's first
``clk`` edge, before the next ``axi_clk`` edge at which the reset can clear
it. The AXI half therefore needs 1 cycle of ``axi_rst_n``, and the interface's
4 cycles leave margin.

Clock gating and scan
---------------------

Register groups with enables are clocked through ``gcu_clock_gate``: the main
and skid registers of both input stages, the head and skid registers of both
spine buses, every record
queue entry, every lane register, the head and skid beat registers, the active
configuration, the origin and shift shadows and the AXI read data. Each gate's
enable includes the inverted reset, so the synchronized reset opens every gate,
and its test enable is ``scan_en``. Valid flags, pointers and counters are on
the free-running clock.

Core chain ``c`` (0 to 15) runs from ``scan_in[c]`` through chains
``2 * (c % 2)`` and ``2 * (c % 2) + 1`` of slice ``c / 2`` in series to
``scan_out[c]``. Chains of slices that are not built pass straight through.
Chain 16 is the AXI chain, tied low in the RTL. The top's own flops are
stitched into these chains after synthesis, the ``clk`` flops into chains 0 to
15 and the ``axi_clk`` flops into chain 16.

Storage
-------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
   * - input stages
     - main and skid, vertex and index
     - 2 x 196 + 2 x 102
   * - dealer
     - head and skid of both spine buses with their valids, order queue
     - 2 x 204 + 2 x 133 + 24
   * - merge nodes
     - record queues
     - 96 x 160
   * - merge nodes
     - lane registers with valid
     - 10 x 161
   * - output
     - head and skid beats with keep and counts
     - 2 x 653
   * - registers
     - shadows, active configuration, counters
     - 104 + 104 + 192
