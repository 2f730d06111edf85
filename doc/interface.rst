Aster-GCU interface
===================

The geometry capture unit takes meshlets on two input streams and sends one
160-bit record per triangle on the record stream. All stream ports are on
``clk`` (``core_clk``, 943 ps). The register slave is AXI4-Lite on ``axi_clk``,
which is ``clk`` divided by two outside the block with its rising edges on
every other ``clk`` rising edge. This page specifies what is seen at the ports
of ``gcu_top`` and ``gcu_slice``. Everything here is checked by the testbench
and the reference model (``model/gcu_model.py``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asserted asynchronously
   * - ``axi_clk``
     - in
     - 1
     - 
     - register clock, 1,886 ps, in phase with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - 
     - register reset, active low, asserted asynchronously
   * - ``vtx_valid``, ``vtx_ready``
     - in, out
     - 1
     - core
     - vertex stream handshake
   * - ``vtx_data``
     - in
     - 256
     - core
     - two vertices
   * - ``vtx_keep``
     - in
     - 2
     - core
     - valid vertices of a last beat
   * - ``vtx_last``
     - in
     - 1
     - core
     - last beat of a meshlet
   * - ``idx_valid``, ``idx_ready``
     - in, out
     - 1
     - core
     - index stream handshake
   * - ``idx_data``
     - in
     - 128
     - core
     - four triangles
   * - ``idx_keep``
     - in
     - 4
     - core
     - valid triangles of a last beat
   * - ``idx_last``
     - in
     - 1
     - core
     - last beat of a meshlet
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - core
     - record stream handshake
   * - ``rec_data``
     - out
     - 640
     - core
     - four records
   * - ``rec_keep``
     - out
     - 4
     - core
     - valid records, from record 0 up
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - 
     - 
     - axi
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - axi
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - axi
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - 
     - 
     - axi
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - axi
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - shift
     - chains 0 to 15 on ``clk``, chain 16 on ``axi_clk``

The top has the parameter ``SLICES`` (6 to 8). Scan chains are stitched after
synthesis. In the RTL core chain ``c`` runs from ``scan_in[c]`` through chains
``2(c mod 2)`` and ``2(c mod 2) + 1`` of slice ``c/2`` to ``scan_out[c]``, and
``scan_out[16]`` is tied low, so that the hierarchy of the chains is fixed
before layout. The top's own flops are stitched in by the layout flow.

Streams
-------

All three streams transfer a beat on a rising edge of ``clk`` where valid and
ready are both high. A source must hold valid and its data until the transfer.
``vtx_ready`` and ``idx_ready`` may change in any cycle and do not wait for
valid.

Vertex beats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:0, 63:32, 95:64
     - vertex 0 x, y, z (FP32)
   * - 127:96
     - ignored
   * - 159:128, 191:160, 223:192
     - vertex 1 x, y, z (FP32)
   * - 255:224
     - ignored

Vertices arrive in local index order, two a beat. Every beat before the last
carries two vertices and its ``vtx_keep`` is ignored. The last beat carries
vertices as ``vtx_keep`` says: ``11`` two, ``01`` one, and ``00`` or ``10``
none. A meshlet therefore has 0 to 64 vertices as received.

Index beats
~~~~~~~~~~~

Triangle ``j`` (0 to 3) is in bits ``32j+31:32j``, with local index 0 in byte
0, index 1 in byte 1, index 2 in byte 2, and byte 3 ignored. Every beat before
the last carries four triangles and its ``idx_keep`` is ignored. On the last
beat the triangle count is the number of ones in ``idx_keep`` counted from bit 0
up to the first zero (``0111`` is three triangles, ``0101`` is one).

Meshlet ``k`` on the vertex stream and meshlet ``k`` on the index stream are the
same meshlet. The two streams are independent otherwise. Either may run up to
eight meshlets ahead of the other, plus up to two beats held in its input
stage, and the stream ahead then waits at its meshlet boundary until the other
catches up. A source must therefore never hold one stream back until the other
has sent later meshlets.

Limits and errors
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a local index at or above the meshlet's vertex count (including 64 to
       255)
     - that vertex reads as x = y = z = 0, not clamped; the record's index
       error bit is set; the triangle is still sent
   * - a vertex meshlet longer than 32 beats
     - beats 33 onwards are accepted and dropped up to and including the
       ``vtx_last`` beat; the meshlet keeps its first 64 vertices and counts
       once in ``OVERLONG``
   * - an index meshlet longer than 32 beats
     - beats 33 onwards are accepted and dropped up to and including the
       ``idx_last`` beat; the meshlet keeps its first 128 triangles and counts
       once in ``OVERLONG``
   * - a meshlet with no triangles
     - no record; its window slot is freed once its vertices are written
   * - a meshlet with no vertices
     - every index is out of range
   * - a vertex coordinate that is NaN (any sign or payload)
     - the axis reads 0 and the vertex is clamped
   * - plus or minus infinity
     - as a value beyond any grid: 65535 or 0, clamped

Quantization
~~~~~~~~~~~~

Each axis is quantized exactly, with no rounding error:

``r = floor(v * 2^-shift)`` as an unbounded integer, ``d = r - origin``, then
``q = 0`` and clamped if ``d < 0``, ``q = 65535`` and clamped if
``d > 65535``, else ``q = d``.

``v`` is the FP32 value (denormals included, -0 equals 0), ``shift`` is the
signed 8-bit ``SHIFT`` register (-128 to 127) and ``origin`` the signed 32-bit
``ORIGIN`` register of the axis. A vertex is clamped if any of its three axes
is clamped or NaN.

Records
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - minimum x, y, z of the three vertices, 16 bits each, x lowest
   * - 95:48
     - maximum x, y, z
   * - 125:96
     - Morton code of the centroid: bit ``3i+2`` is x bit ``6+i``, bit
       ``3i+1`` is y bit ``6+i``, bit ``3i`` is z bit ``6+i``, for ``i`` 0 to 9
   * - 126
     - clamped: an in-range vertex of the triangle was clamped
   * - 127
     - index error: a local index was out of range
   * - 134:128
     - triangle number in its meshlet, 0 to 127
   * - 135
     - last triangle of the meshlet
   * - 159:136
     - meshlet sequence number, counted from 0 after the core reset, modulo
       2^24

The centroid is ``floor((a + b + c) / 3)`` per axis, with ``a``, ``b`` and
``c`` the three quantized coordinates (out-of-range vertices as 0).

Record beats carry four records, record 0 in bits 159:0, packed from record 0
up. ``rec_keep`` is ``1111`` on a full beat and ``0001``, ``0011`` or ``0111`` on
a partial beat; a beat with ``rec_valid`` high always carries at least one
record, and unused record places are zero. A partial beat is sent only when no
further record is ready to fill it.

Order
~~~~~

Records of one meshlet leave in triangle order. Records of different meshlets
may interleave in any order. Every triangle received produces exactly one
record. No record is lost or repeated under any backpressure on any stream.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With eight slices, full meshlets, uniformly random local indices, both input
streams always valid and ``rec_ready`` always high, the block sends 3.999
records a cycle or more on average from the 5,000th cycle after it was empty,
and ``vtx_ready`` and ``idx_ready`` stay high from then on. Until every slice
holds a backlog of pending triangles, the easternmost column, which alone may
fill its own lane, leaves a place empty whenever both of its slices are
between meshlets. After that a single place can still stay empty now and
then, less often as the backlogs grow.

With six or seven slices the same workload gives 0.5 records a cycle for each
slice, and ``vtx_ready`` and ``idx_ready`` fall whenever the slices are full.

The latency bound holds for a triangle that meets no queue. Its meshlet's
vertices have all been received at least 64 cycles earlier, its three local
indices fall in three different banks (index modulo 4), its slice holds no
earlier triangle, and, unless its beat is the meshlet's last, the next index
beat follows within one cycle (the fourth triangle of a beat waits for that
beat, which tells whether it is the meshlet's last). Such a record leaves the
top at most 22 cycles after its index beat was accepted: at most 3 from the
``idx_`` ports to the slice pins, 12 inside the slice, and 7 from the slice
pins to the ``rec_`` ports. Beats that arrive faster than the slice gathers,
one triangle a cycle, queue in the slice, and their records wait accordingly.

Registers
---------

Addresses are byte addresses of 32-bit registers; bits 1:0 of an address are
ignored. Reads of unmapped addresses return 0, writes to them are ignored, and
every response is OKAY. Bits that no field names read 0 and ignore writes.
``axi_wstrb`` enables byte lanes of writable fields. A write to a counter
clears it whatever the data and strobes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - axi
     - 0x4743_55\ *ss*
     - ``ss`` is ``SLICES``
   * - 0x004
     - ``CTRL``
     - RW
     - axi / core
     - 0x0000_0002
     - bit 0 ``COMMIT``: write 1 to request a commit, reads 1 until it is
       applied; bit 1 ``RUN``: the dealer starts new meshlets only while it is
       1
   * - 0x008
     - ``ENABLE``
     - RW
     - axi
     - all ``SLICES`` bits set
     - bit ``s`` enables slice ``s``; bits at or above ``SLICES`` read 0
       and ignore writes
   * - 0x00C
     - ``STATUS``
     - RO
     - core
     - 
     - bit 0 ``BUSY`` (a meshlet or record is anywhere in the block), bit 1
       ``RESET_DONE`` (every slice has left reset), bit 2 ``COMMIT_PENDING``
   * - 0x00C, bit 3
     - ``STATUS.CLAMPED_SEEN``
     - W1C
     - core
     - 0
     - revision B0 only: a record has left with its clamped bit set since the
       bit was last cleared; writing 1 to bit 3 with ``axi_wstrb[0]`` set
       clears it. In A0 the bit reads 0 and writes to ``STATUS`` are ignored
   * - 0x010, 0x014, 0x018
     - ``ORIGIN_X``, ``_Y``, ``_Z``
     - RW
     - axi
     - 0
     - signed 32-bit origin in grid units, shadow copy
   * - 0x01C
     - ``SHIFT``
     - RW
     - axi
     - 0
     - bits 7:0, signed grid exponent, shadow copy
   * - 0x020
     - ``MESHLETS``
     - RW0
     - core
     - 0
     - meshlets whose first vertex beat the dealer has taken
   * - 0x024
     - ``RECORDS``
     - RW0
     - core
     - 0
     - records sent on the record stream
   * - 0x028
     - ``CLAMPED``
     - RW0
     - core
     - 0
     - records sent with the clamped bit
   * - 0x02C
     - ``INDEX_ERRORS``
     - RW0
     - core
     - 0
     - records sent with the index error bit
   * - 0x030
     - ``OVERLONG``
     - RW0
     - core
     - 0
     - overlong meshlets, counted once on each stream where they are overlong
   * - 0x034
     - ``WRITE_WAITS``
     - RW0
     - core
     - 0
     - slice cycles in which a queued vertex write lost its bank to a gather

RW0 is a counter that any write clears. Counters are 32 bits and wrap.

Edges on this page are rising edges of ``clk``, and every second one is also
an ``axi_clk`` edge. A read of a core-domain register (``CTRL``, ``STATUS`` or
a counter) whose ``axi_rvalid`` rises at edge ``R`` returns the register as it
stood after edge ``R - 1``, unless ``rst_n`` held its response back (see
"Resets").

Configuration commit
~~~~~~~~~~~~~~~~~~~~

The origin and shift registers are shadow copies. Writing 1 to ``CTRL.COMMIT``
requests a commit. A ``COMMIT`` write, like a counter clear, reaches the core
at edge ``B + 1`` when its ``axi_bvalid`` rises at edge ``B``, so a first
vertex beat accepted at edge ``B + 1`` or earlier uses the values from before
the commit. The commit is applied at the next meshlet boundary of the
``vtx_`` port: the first beat of the next meshlet is not accepted until the
shadow values have been copied into the active configuration, and every
meshlet whose first beat was accepted earlier is quantized with the values
that were active when that beat was accepted. If the vertex port is between
meshlets when the request arrives, the commit is applied before any further
beat is accepted. ``COMMIT`` and ``COMMIT_PENDING`` read 1 from the write until
the values are applied. The values applied are those in the shadow registers in
the cycle of the copy, so software waits for ``COMMIT`` to read 0 before
writing the shadows again.

Enables
~~~~~~~

The dealer assigns each meshlet, when its first beat arrives on either stream,
to the next enabled slice after the one that took the previous meshlet, in
slice order and wrapping. A slice that is disabled finishes every meshlet
already assigned to it. A slice that is enabled takes part from the next
assignment. With ``RUN`` at 0 or no slice enabled, no new meshlet is assigned.
Each stream still takes up to two beats of meshlets that cannot be assigned,
which its input stage holds, and then stops. Meshlets already assigned
finish. ``ENABLE`` and ``RUN`` are read by the dealer in every cycle and act
one cycle after they change. A first vertex beat accepted while no meshlet can
be assigned waits at the dealer, and a commit requested meanwhile is applied
only after that beat has been taken by its slice, so ``COMMIT`` reads 1 until
dealing resumes.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an AXI read and write of the same register accepted in the same cycle
     - the read returns the value from before the write
   * - a counter increment and a clearing write in the same core cycle
     - the counter holds the increment: the clear acts on the old value only
   * - an AXI write on the write channel without its address (or the
       reverse)
     - the slave waits for both; one write and one read are outstanding at
       most
   * - ``COMMIT`` written while a commit is pending
     - one commit, applied once
   * - a gather and a vertex write on one bank in one cycle (revision A0)
     - the gather takes the bank; the write waits in the slice's write queue
   * - a gather and a vertex write on one bank in one cycle (revision B0)
     - as in A0, unless a queued write of the slice has lost its bank in each
       of the two cycles before; then the gather reads no bank in this cycle,
       every queued write takes its bank, and the triangle goes on in the next
       cycle (see *Revision B0*)
   * - a clamped record and a clearing write of ``STATUS.CLAMPED_SEEN`` in the
       same core cycle (revision B0)
     - the bit stays 1: the set wins
   * - two or three vertices of a triangle at one window address
     - one bank read serves them all

A write to a core-domain register reaches the core domain as a pulse exactly
one ``clk`` cycle long, so it acts once.

Resets
------

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released through
two-flop synchronizers inside the top. Each must be held low for its minimum
length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every meshlet, triangle and record in the block is dropped. The meshlet
       sequence, the counters, the active configuration (origin 0, shift 0)
       and ``COMMIT`` return to reset values, and the next meshlet goes to the
       lowest enabled slice. ``vtx_ready``, ``idx_ready`` and ``rec_valid``
       stay low until every slice reports that it has left reset. After
       ``rst_n`` both sources must start again with the first beat of a
       meshlet, since the block takes the next beat of each stream as a
       first beat (a stream continued in mid-meshlet pairs every later vertex
       meshlet with the wrong index meshlet).

       For AXI accesses to core-domain registers (``CTRL``, ``STATUS`` and
       the counters), ``axi_rvalid`` and ``axi_bvalid`` stay low from the
       first ``axi_clk`` edge after ``rst_n`` falls (the second when
       ``rst_n`` falls within a register's setup time of the first) until
       the core reset has been released inside the block, two ``clk`` edges
       after ``rst_n`` rises. A response that was already high at that edge
       stays high until it is taken. A core-domain access whose address,
       and for a write its data, were taken before ``rst_n`` fell is
       performed at the first ``axi_clk`` edge after the fall, before the
       reset acts, and is answered after the release: a read returns the
       register as it stood after the edge before that one, and a write has
       acted. When ``rst_n`` falls within a register's setup time of that
       edge, an access taken at it may also be performed, at the next one.
       The other accesses stall and complete once the top has left reset,
       which can be before every slice has, so ``STATUS`` can still read
       ``RESET_DONE`` 0 then. ``CTRL.RUN`` keeps a written value through
       ``rst_n``. A ``COMMIT`` or counter clear performed before the reset
       acts has no lasting effect, because the reset returns the active
       configuration, ``COMMIT`` and the counters to reset values. The other
       registers still answer.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - outstanding AXI transfers are dropped (no valid output), and ``ENABLE``,
       ``CTRL.RUN``, the origin and shift shadows return to reset values;
       a write to a core-domain register that has not yet reached the core is
       lost; the streams, the active configuration and the counters are not
       affected

While a reset is low, the ports behind it accept no transfer: ``vtx_ready``,
``idx_ready`` and ``rec_valid`` are low during ``rst_n``, and ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low
during ``axi_rst_n``. An access in the first cycle after a reset ends is
served normally once the port is ready.

Slice ports
-----------

``gcu_slice`` is hardened once and placed eight times. Every output is driven
by a register and every input is registered first. Its pins are on its bottom
edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - slice clock (``core_clk``), free running
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low
   * - ``sts_reset_done``
     - out
     - 1
     - high once the slice has left reset
   * - ``vtx_valid``, ``vtx_ready``
     - in, out
     - 1
     - vertex handshake; ``vtx_ready`` is a register
   * - ``vtx_data``
     - in
     - 192
     - vertex 0 x, y, z in bits 95:0, vertex 1 in bits 191:96, x lowest
   * - ``vtx_keep``, ``vtx_last``
     - in
     - 2, 1
     - as on the top's port, at most 32 beats a meshlet
   * - ``idx_valid``, ``idx_ready``
     - in, out
     - 1
     - index handshake; ``idx_ready`` is a register
   * - ``idx_data``
     - in
     - 96
     - triangle ``j`` in bits ``24j+23:24j``, index 0 in the low byte
   * - ``idx_keep``, ``idx_last``
     - in
     - 4, 1
     - as on the top's port, at most 32 beats a meshlet
   * - ``idx_meshlet``
     - in
     - 24
     - meshlet sequence number, constant over the meshlet's index beats
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 160
     - one record a cycle at most, in the top-level record format
   * - ``rec_credit``
     - in
     - 1
     - one pulse for each record place freed in the top's queue for this slice
   * - ``cfg_origin_x``, ``_y``, ``_z``, ``cfg_shift``
     - in
     - 32, 32, 32, 8
     - active configuration, latched with the first vertex beat of each
       meshlet
   * - ``sts_busy``
     - out
     - 1
     - a window slot is in use, a triangle is pending or a record or credit
       is outstanding
   * - ``sts_write_wait``
     - out
     - 1
     - pulses for one cycle, one cycle after each cycle in which a queued
       vertex write lost its bank to a gather
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; four chains

The slice transfers a vertex or index beat on a rising edge where valid and
ready are high at its pins. Because ready is a register, the top sees it one
cycle after the slice decides; the slice keeps room for every beat that can
arrive while its ready is high. The slice starts with 12 credits after reset,
takes one for each record that it will send, and never sends a record without
one. ``rec_credit`` returns one. ``cfg_*`` are sampled in the same cycle as the
first vertex beat of a meshlet at the slice pins, so the top changes them only
when no first beat is in flight.

Revision B0
-----------

Revision B0 changes the gather's bank arbitration in every slice and adds
``STATUS.CLAMPED_SEEN``. Records and their contents, the order rules of
*Order*, the counters, the sustained rate and every other rule on this page
are the same as in A0.

Write priority
~~~~~~~~~~~~~~

Each bank of a slice has its own vertex write queue. A cycle in which the head
of a bank's queue is valid and the gather asks for that bank is a lost cycle
for that head, and the gather keeps the bank, as in A0.

A cycle is forced when the head of some bank has lost each of the two cycles
before it. In a forced cycle the gather asks for no bank, so the head that
waited and every other valid head write to their banks. The triangle in the gather reads no vertex in
that cycle and keeps every vertex it still needs. It goes on in the next cycle
where it stood, and it is done only once all of its vertices have been read.
Every other cycle follows A0's rule: the gather takes the banks it asks for and
a queued write takes a bank the gather does not ask for.

These bounds follow, for one slice:

- a head loses at most two cycles, so a write is written at the latest in the
  third cycle after it reached the head of its queue (in A0 it waits as long
  as the gather asks for the bank)
- no head loses a forced cycle, so at most one cycle in any three consecutive
  cycles is forced
- each forced cycle holds the gather for exactly one cycle, so the triangle in
  the gather and every triangle behind it finish one cycle later. A forced
  cycle can fall on a triangle that asks for none of the waiting banks, when
  the write lost its two cycles to the triangle before
- a triangle that needs ``n`` reads in its busiest bank (``n`` is 1 to 3) is
  done within ``n + ceil(n / 2)`` cycles of its first cycle in the gather,
  that is within two cycles when its vertices lie in three different banks and
  within five at most
- records leave each slice in the order of its gather, as in A0, so only the
  interleaving of records of different meshlets at the top can change

``WRITE_WAITS`` and ``sts_write_wait`` keep their meaning and count the lost
cycles (slice cycles in which some head lost its bank to a gather). A forced
cycle is not a lost cycle. A write that waits for a forced cycle while no other
head loses therefore adds exactly two to ``WRITE_WAITS``.

``rst_n`` empties the write queues at the first ``clk`` edge of the slice's
reset, so no cycle is lost from then on and none is forced after the second
edge, well within the 8-cycle minimum of ``rst_n``.

The latency bound of *Throughput and latency* holds in B0 when, in addition,
no cycle is forced in the slice between the beat's acceptance and the record,
which is certain when the slice's write queues are empty meanwhile. Otherwise
each forced cycle adds one cycle to the record of the triangle it falls on and
of every triangle behind it.

Clamped status bit
~~~~~~~~~~~~~~~~~~

``STATUS.CLAMPED_SEEN`` (bit 3) is set by every record that leaves on the
record stream with its clamped bit, which is the event that ``CLAMPED``
counts. It is cleared by an AXI write to ``STATUS`` with ``axi_wstrb[0]`` high
and data bit 3 at 1. Other bits of the write are ignored, and a write with bit
3 at 0 or ``axi_wstrb[0]`` low changes nothing. Every write to ``STATUS``
receives OKAY, as in A0.

Timing, in edges as defined in "Registers":

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - a clamped record transferred on the ``rec_`` port at edge ``T``
     - the bit is 1 from edge ``T + 1``, the edge at which ``CLAMPED`` counts
       the record
   * - a clearing write whose ``axi_bvalid`` rises at edge ``B``
     - the bit is cleared at edge ``B + 1``, the edge at which a write to a
       counter clears it; a response held back by ``axi_bready`` does not
       repeat the clear
   * - a clamped record transferred at edge ``B``
     - the set and the clear meet at ``B + 1`` and the set wins, so the bit
       stays 1
   * - a clamped record transferred at edge ``B - 1`` or earlier
     - the clear at ``B + 1`` removes it
   * - a read whose ``axi_rvalid`` rises at edge ``R``
     - returns the bit as it stood after edge ``R - 1``, as for every
       core-domain register (see "Registers")

It follows that a read returns 1 for a clamped record transferred at edge
``R - 2`` or earlier, and that a read issued after the clearing write's
response has been taken returns the cleared value, unless a clamped record has
left since edge ``B``. A read whose ``axi_rvalid`` rises at the same edge as
the clearing write's ``axi_bvalid`` returns the value from before the clear.

``rst_n`` clears the bit. The bit is cleared synchronously by the top's
registered core reset at the first ``clk`` edge after it falls, well within the
8-cycle minimum of ``rst_n``. Reads of ``STATUS`` during ``rst_n`` follow the
``rst_n`` row of "Resets", as in A0, and afterwards the bit reads 0 until a
clamped record leaves.
``axi_rst_n`` alone does not change the bit. A clearing write that
``axi_rst_n`` drops before its ``axi_bvalid`` rises does not clear it, and one
whose ``axi_bvalid`` has risen clears it even if the reset then hides the
response.

