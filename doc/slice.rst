Aster-GCU capture slice
=======================

The capture slice takes whole meshlets from the top, quantizes their vertices
into a window of four single-port banks and gathers their triangles from it
into 160-bit records. It is hardened once and placed eight times. Its ports,
formats and the behaviour seen at its pins are those of *Aster-GCU interface*,
sections "Slice ports", "Quantization", "Limits and errors" and "Records".
These notes fix everything inside.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``gcu_quantize``
     - two vertices a cycle, FP32 to 16-bit grid coordinates and clamp flags
   * - ``gcu_vertex_write``
     - window slot ring, one write queue per bank, written marks, ``vtx_ready``
   * - ``gcu_pending``
     - staging register, pending macro, issue registers h0 and h1, ``idx_ready``
   * - ``gcu_gather``
     - the gather loop and the bank arbitration
   * - ``gcu_collect``
     - bank read data to the three vertex registers
   * - ``gcu_bounds``
     - minimum, maximum and the upper bits of the vertex sum per axis
   * - ``gcu_morton``
     - centroid, Morton code, record assembly
   * - ``gcu_record``
     - output register and credit counter
   * - ``gcu_bank_ram``, ``gcu_pending_ram``
     - wrappers of ``fakeram7_128x64`` (four) and ``fakeram7_64x256`` (one)

Index path
----------

We count clock edges from the edge that accepts an index beat at the pins
(edge 1). Without bank conflicts, with written vertices and a free credit, the
first triangle of a beat passes these registers:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the cycle before
   * - 1
     - index input register
     -
   * - 2
     - gather register
     - triangle 0 taken straight from the input register (bypass), decoded
       and checked for issue
   * - 3
     - bank address in the macros, triangle done
     - grant and bank address select
   * - 4
     - vertex registers (collect)
     - read data of the right bank for each vertex
   * - 5
     - bounds register
     - minimum, maximum, sum of the three vertices
   * - 6
     - record register
     - centroid, Morton code, record fields
   * - 7
     - output register (``rec_valid``, ``rec_data``)
     -

The record is on the slice pins in the cycle after edge 7. Counting the cycle
in which the beat is at the pins as cycle 1, the first record leaves in cycle
8. Triangles 1 to 3 of the beat enter the gather register at edges 3, 4 and 5,
so the fourth record leaves in cycle 11, one cycle inside the 12-cycle limit.
A beat that has to queue behind other beats is not bound by this count.

Vertex path
-----------

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 1
     - vertex input register, and the configuration register with a first beat
   * - 2
     - quantizer stage 1 (alignment), and the origin copy with a first beat
   * - 3
     - write queue entry (offset and clamp)
   * - 4
     - earliest bank write
   * - 5
     - registered write grant
   * - 6
     - written mark

A triangle whose last vertex is written at edge 4 can read it at edge 7.
``cfg_*`` are sampled at edge 1 of a first beat only. The shift is used in
stage 1 from the configuration register, and the origin travels into stage 1
as its own copy, so the last beat of a meshlet still finds its origin while
the input register already holds the next meshlet's first beat.

Quantizer
---------

Stage 1 computes ``k = e - 150 - shift`` from the biased exponent ``e`` (1 for
denormals, whose mantissa has no hidden bit) and shifts the 24-bit mantissa
into ``u = floor(|v| * 2^-shift)`` below 2^33, with a sticky bit for the bits
shifted out. For ``k`` above 9 a normal value is at least 2^33, and it is kept
as a saturation flag instead. Stage 2 forms ``r = -(u + sticky)`` for negative
values and ``r = u`` otherwise, then ``d = r - origin`` on 36 bits, and clamps.
A saturated value clamps whatever the origin, since the origin is below 2^31
in magnitude. Infinity is a saturated value, and NaN gives 0 with the clamp
flag. The vertex's clamp flag is the OR over its three axes.

Window and slots
----------------

The window has eight slots of 64 vertices in four 128x64 banks. A vertex with
local index ``i`` in slot ``s`` is in bank ``i mod 4`` at address
``{s, i[5:2]}``, as a word with x in bits 15:0, y in 31:16, z in 47:32 and the
clamp flag in bit 48. Bits 63:49 are written as zero.

Three 4-bit counters, counted modulo 16, keep the ring:

- ``allocated`` counts meshlets whose first vertex beat has entered the write
  queues. Meshlet ``m`` takes slot ``m mod 8``.
- ``complete`` counts meshlets whose vertices are all written. It advances
  when the oldest incomplete meshlet has seen its last vertex beat and every
  mark below its vertex count is set.
- ``gathered`` counts meshlets whose last triangle has left the gather.
  A meshlet without triangles counts when its empty beat leaves the gather.

A slot is in use by ``max(allocated - complete, allocated - gathered)``
meshlets, at most 8, so a slot is freed once both of its meshlet's counts
have passed. A first beat waits in stage 1 while all eight slots are in use.
Both counts advance in order, so the freed slots are always the oldest.

Each slot has 64 written marks, a vertex count and a flag that the count is
known, which is set when the meshlet's last beat enters the queues. The next
slot to be allocated has its marks and flag cleared in every cycle while it is
free, so allocation itself clears nothing.

Index beats may run any number of meshlets ahead of the vertices. The gather
always works on meshlet ``gathered``, the oldest meshlet not yet done, and it
waits until ``allocated`` differs from that meshlet's number. Its slot then
belongs to it and not to the meshlet eight before, whose marks may still be
set. A meshlet without triangles waits in the same way, so ``gathered`` never
passes ``allocated`` and the counters stay within 8 of each other.

Vertex write queues
-------------------

Each bank has a queue of ``WRITE_DEPTH`` entries (12) of 56 bits, the 7-bit
bank address and the 49-bit word. The entries are written through their own
clock gates and read through a multiplexer by a read pointer. A beat enters
the queues as a whole, once both of its banks have a free entry (taken from
registers, without the write grant of the cycle) and, for a first beat, a slot
is free. Otherwise stage 1 holds the beat and the input register holds the
next one.

``vtx_ready`` is a register, so a beat may still arrive in the cycle after it
falls. It stays high while the input register will be free for that beat,
which is the case when the input register is empty next cycle, when stage 1
is empty next cycle, or when the beat that stage 1 holds next cycle is sure to
enter its queues (both queues below ``WRITE_DEPTH`` and, for a first beat, a
slot free).

The two vertices of beat ``j`` go to banks ``2j mod 4`` and ``2j+1 mod 4``, so
in the 32 cycles of a full meshlet each bank receives a write every second
cycle, 16 in all. In revision A0 the gather takes every bank it asks for. At
half a triangle a cycle it reads about 1.4 banks a cycle, and triangles that
become ready as their last vertex lands read in the bank pair that is being
written. Write arrival and the free bank cycles are then close, so the backlog
of a burst is set by chance and must be measured.

We measured it in a slice-level bench run during design (not kept in the
repository). A full meshlet arrives every 256 cycles on both streams with
uniformly random local indices, and the records are drained at 0.5 a cycle,
either at random (each cycle with probability 0.5) or on alternate cycles.
Each run has 300 meshlets, measured from the sixth on, with eight seeds.

.. list-table::
   :header-rows: 1

   * - ``WRITE_DEPTH``
     - drain
     - cycles with ``vtx_ready`` low
     - highest queue occupancy
   * - 8
     - random
     - 31
     - 8
   * - 8
     - alternate
     - 1
     - 8
   * - 10
     - random
     - 2
     - 10
   * - 10
     - alternate
     - 0
     - 8
   * - 12
     - random
     - 0
     - 11
   * - 12
     - alternate
     - 0
     - 8

We take 12, the least depth with no fall under either drain. That is 48
entries over the four banks, three quarters of a meshlet, and about 2,700
registers. A whole-meshlet buffer is not needed. With records drained as soon
as they are made the gather keeps ahead of the vertices and no queue holds more
than 3 entries.

Pending queue
-------------

An index beat is queued as 125 bits (96 index bits, 4 keep, 1 last, 24
meshlet number). The queue order is the read port of the macro, the macro
rows, the staging register, then the input register. Each cycle the input
register's beat moves on:

- to the issue registers, when everything ahead of it is empty,
- to the staging register, when that is empty or its beat moves on,
- else into a macro row together with the staged beat (staged beat in bits
  124:0, the newer one in 249:125).

A row is written only when two beats are waiting, so writes take at most every
other cycle. A row is read when both beats of the last row read have left the
read port, the macro holds rows and no write takes the port in that cycle. The
macro's read data holds until the next read, so the read port serves as a
two-beat buffer. ``idx_ready`` stays high while the rows, the staging and input
registers and the beat at the pins come to at most 127 beats, so the next
beat still fits in the 128.

Two issue registers take beats from the head. h0 holds the beat being issued
and a pointer to its next triangle, and h1 holds the beat after it. A beat
that finds both empty goes to h0, and when it comes from the input register
its triangle 0 may enter the gather register in the same cycle. This is the
bypass of the index path.

A last beat may carry no triangle. If it follows a beat of its own meshlet,
it is not issued and only marks that beat as the meshlet's last. The last
triangle of a beat that is not a last beat therefore waits in h0 until the
next beat has reached h1, because only then is it known whether it is the
meshlet's last triangle. If the last beat is the meshlet's only beat, it is
issued as an empty entry that passes the gather without a read, a record or a
credit and advances ``gathered``.

Gather loop
-----------

The gather register holds one triangle: three local indices, their one-hot
banks and bank addresses, flags for vertices at one address (which share one
read) and for distinct vertices in one bank, a 3-bit mask of vertices still
to be read, a ready flag and the record tag. The ready flag is set when the
slot belongs to the triangle's meshlet and each vertex is written or out of
range. Until then the flag and the out-of-range flags are computed again every
cycle and the triangle reads nothing.

Every input of the loop is a register. In a cycle with the ready flag set:

- each vertex in the mask requests its bank, vertex 0 first, then 1, then 2,
  and a bank goes to the first requester,
- a vertex at the address of an earlier one is served by that read,
- a bank that no vertex requests goes to the head of its write queue,
- each macro address is an AND-OR of the three vertex addresses and the write
  address, selected by the grant,
- the granted vertices leave the mask, and the triangle is done when none is
  left.

The next triangle is loaded in the cycle in which the current one is done, so
a triangle without conflicts takes one cycle.

In revision B0 a queued write that has lost its bank in each of the last two
cycles forces one cycle in which the gather's triangle reads as not ready, so
that no vertex requests a bank and every queued write takes its own. Each
bank keeps one flop (``waited_once``) for a loss in the last cycle, and ``write_free`` is
their joint term on the triangle's ready. This is why the loop is kept this
shallow (see Timing below).

Credits
-------

The credit counter runs on the free clock. It starts at 12 after reset, loses
one when a triangle is done (it then enters the pipeline behind the gather,
which never stalls) and gains one for each registered ``rec_credit`` pulse. A
triangle is loaded into the gather register only if a credit is left for it
once the current triangle has taken its own, that is with at least two credits
when the current triangle is done in the same cycle and at least one
otherwise. Returned credits of the same cycle are not counted, which costs at
most a cycle.

Out-of-range vertices, NaN, infinity and empty meshlets
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - handling
   * - local index 64 to 255
     - out of range at once, no read
   * - local index at or above the vertex count
     - out of range once the meshlet's last vertex beat has entered the
       queues, until then the triangle waits
   * - out-of-range vertex
     - the vertex register is loaded with zero (x, y, z and clamp flag), and
       the record's index error bit is set
   * - meshlet with no vertices
     - its single beat sets the vertex count to 0, every index is out of range
   * - vertex beat ``vtx_keep`` of ``00`` or ``10`` on a last beat
     - no vertex is written from that beat
   * - meshlet with no triangles
     - an empty entry passes the gather, no record
   * - NaN in an axis
     - the axis is 0 and the vertex is clamped
   * - infinity
     - 65535 or 0 by its sign, clamped

The record's clamped bit is the OR of the clamp flags of the vertex registers,
so out-of-range vertices never set it.

Clocks and gating
-----------------

The registers on the free-running ``clk`` are the reset register, the input
registers of both streams and of ``rec_credit``, the vertex beat counter, the
configuration register, the credit counter, ``vtx_ready``, ``idx_ready``,
``sts_busy``, ``sts_write_wait`` and ``sts_reset_done``. The data parts of the
input registers and the configuration register have their own clock gates on
``clk``, opened by an accepted beat (a first beat for the configuration), so a
gated slice still receives beats and credits.

Everything else, the five macros included, runs on the root clock behind one
``gcu_clock_gate``. Its enable is the OR of

- the internal reset,
- a beat in either input register, or in quantizer stage 1,
- a write queue entry, a registered write grant, or a meshlet whose vertices
  are not all written,
- a beat in the staging register, the macro rows, the read port, h0 or h1,
- a triangle in the gather register, or a valid token in collect, bounds,
  record or output registers,
- fewer than 12 credits at the slice.

A slot that only waits for its triangles does not keep the gate open. Below
the root, register groups with an enable have their own gates: stage 1, the
origin copy, each write queue entry, the staging register, h0, h1, the gather
register, the collect read and token registers, each vertex register, the
bounds, record and output data. Every gate is forced open by the internal
reset, and its test enable is ``scan_en``.

Reset
-----

``rst_n`` comes synchronized from the top. The slice registers it once on
``clk`` and uses that register as the synchronous reset of every control
register, in both clock domains. Datapath registers have no reset. Because the
reset is in every gate enable, the gates are open in the edge where it acts.
``vtx_ready``, ``idx_ready`` and ``rec_valid`` also clear on ``rst_n`` at the
pin, so no transfer is made while the registered reset is on its way.

.. list-table::
   :header-rows: 1

   * - edge
     - with ``rst_n`` low at edge e0 only
   * - e0
     - reset register low, ``vtx_ready``, ``idx_ready`` and ``rec_valid`` low
   * - e1
     - every control register cleared, ``sts_reset_done`` low, credits 12
   * - e2
     - ``sts_reset_done`` high, readies may rise, so a beat can be accepted at
       e3

The slice therefore needs ``rst_n`` low at one rising edge of ``clk``. A
longer low time keeps the slice in reset, and ``sts_reset_done`` rises at the
second edge after ``rst_n`` rises. Every beat, triangle, record and credit in
the slice is dropped. Macro contents are not cleared, since the written marks,
the row and read counts and the slot counters that guard them are.

Status
------

``sts_busy`` is registered from: a slot in use, any of the enable terms above
but the reset, or credits below 12. ``sts_write_wait`` is registered from a
queued write at the head of a bank's queue that lost its bank to the gather,
so it is high in the cycle after that loss. ``scan_out`` is tied low in the
RTL, since the chains are stitched after synthesis.

Timing
------

The figures come from synthesis alone (RVT, slow corner, 943 ps), with buffer
trees built on wide nets, and from a timing run on that netlist without wires
and with ideal clocks. The macro timing is typical only, so these are
estimates.

.. list-table::
   :header-rows: 1

   * - path
     - setup slack
   * - gather register to bank macro pins
     - 410 ps
   * - gather register to any register
     - 253 ps
   * - write queue head to bank macro pins
     - 350 ps
   * - worst of the slice (Morton code into the record register)
     - 121 ps

The 150 ps that revision B0 needs at the slow corner is to be confirmed after
routing, where the wire to the four macros is added.

Measured results
----------------

All figures below come from the slice-level bench and the synthesis runs named
above. The bench ran in Verilator and, for single seeds, in the four-state
simulator. It checked every record against a reference model, reset in
mid-traffic with one cycle of ``rst_n`` low from a random start state, and
closed the root gate when idle. The committed testbench has not been run on
this RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - triangles a cycle, random indices, both streams always valid,
       records drained at once (three seeds, 88 meshlets each)
     - 0.607 to 0.609
   * - ``vtx_ready`` and write queue occupancy at a meshlet every 256 cycles
     - see the table under Vertex write queues
   * - latency of an isolated beat, cycles to the first and fourth record
     - 8 and 11
   * - cells after synthesis, before scan and clock tree
     - 18,809, of which 5,365 registers
   * - cell area after synthesis, macros excluded
     - about 2,660 um2

With the random drain one seed of eight filled the pending queue and dropped
``idx_ready`` for 477 cycles. At exactly the arrival rate the triangle backlog
is a random walk, and in that run it reached 128 beats. With the alternate
drain ``idx_ready`` never fell.
