Riobamba-ECE interface
======================

Riobamba-ECE copies source extents into the data members of a Reed-Solomon stripe and computes the three parity members of every 256-byte segment it fills.
Software sets the code over the register ring, then posts one descriptor per source extent.
The engine reads the source on ``m0_``, writes the data to its destination member on ``m0_``, accumulates parity in its own memories, writes each segment's parity on ``m1_`` and posts a 64-bit record for each segment, strictly in zone order.

This document gives every port, register and format, and the outcome wherever two requests can meet on one address or resource.
Times are in ``clk`` cycles unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``clk_ring``
     - in
     - 
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_ring_n``
     - in
     - async
     - ring reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - in, out, in
     - ``clk``
     - descriptor port, valid/ready
   * - ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``
     - out, in, out
     - ``clk``
     - record port, valid/ready
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - ``clk_ring``
     - ring frames from the previous node
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - ``clk_ring``
     - ring frames to the next node
   * - ``ring_node_id[5:0]``
     - in
     - static
     - this node's ring address, a strap
   * - ``m0_ar*``, ``m0_r*``, ``m0_aw*``, ``m0_w*``, ``m0_b*``
     - 
     - ``clk``
     - AXI4 manager for source reads and data writes
   * - ``m1_aw*``, ``m1_w*``, ``m1_b*``
     - 
     - ``clk``
     - AXI4 write-only manager for parity
   * - ``hbi_valid``, ``hbi_data[511:0]``, ``hbi_strb[63:0]``, ``hbi_tag[22:0]``
     - in
     - ``clk``
     - host bus from the west
   * - ``hbo_valid``, ``hbo_data[511:0]``, ``hbo_strb[63:0]``, ``hbo_tag[22:0]``
     - out
     - ``clk``
     - host bus to the east, two cycles later
   * - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, in, out
     - both
     - scan shift; ``scan_en`` is 0 in functional mode and ``scan_out`` is then of no meaning

Both AXI4 managers carry only the signals listed in the plan's port table.
The fabric defaults the rest (``axlock``, ``axcache``, ``axprot``, ``axqos`` and user signals).

Descriptor format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[39:0]``
     - source
     - byte address of the extent's first source byte, any alignment
   * - ``[55:40]``
     - length
     - bytes in the extent, 1 to 4,096
   * - ``[59:56]``
     - member
     - destination data member, 0 to k - 1
   * - ``[63:60]``
     - 
     - reserved, write 0
   * - ``[87:64]``
     - segment
     - destination segment of the first byte
   * - ``[95:88]``
     - offset
     - byte offset of the first byte within that segment
   * - ``[111:96]``
     - tag
     - returned in records
   * - ``[127:112]``
     - 
     - reserved, write 0

Byte ``i`` of the extent (``0 <= i < length``) is read from ``source + i`` and written to member ``member`` at destination address ``base[member] + 256 * segment + offset + i``.
An extent may run on into later segments, up to 16 segments counted from its first (``offset + length <= 4096``).
The descriptor is rejected (see Errors) when its member is k or more, its length is zero, ``offset + length`` exceeds 4,096, or its first segment lies behind the window.

Segment indices are unsigned 24-bit numbers and do not wrap. A zone must end at least 16 segments below 2^24.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[31:0]``
     - pointer
     - retired or discarded: the segment index plus one (the new write pointer). Rejected: the descriptor's segment field.
   * - ``[47:32]``
     - tag
     - retired or discarded: the tag of the last accepted descriptor that contributed bytes to the segment (0 if none). Rejected: the descriptor's tag.
   * - ``[55:48]``
     - flags
     - bit 0 read SLVERR, bit 1 read DECERR, bit 2 data write SLVERR, bit 3 data write DECERR, bit 4 parity write SLVERR, bit 5 parity write DECERR, bit 6 member overflow, bit 7 reserved (0)
   * - ``[59:56]``
     - reason
     - rejected only, otherwise 0: bit 0 member of k or more, bit 1 zero length, bit 2 over 16 segments, bit 3 segment behind the window
   * - ``[61:60]``
     - 
     - reserved, 0
   * - ``[63:62]``
     - kind
     - 0 retired, 1 discarded, 2 rejected

A retired record is posted once the segment's data bytes from all k data members are accumulated, its parity has been written on ``m1_`` and every write response of the segment, data and parity, has returned.
The flags of a retired or discarded record are the OR of the error responses of every read burst, data write burst and parity write burst of that segment. Bit 6 is set for a segment in which a member's count passed 256 or that a piece reached after the segment had closed (see Errors).
Records leave in the order in which they are posted. Retired and discarded records are in zone order.
The record port holds up to four records, and retirement waits while it is full.

Normal operation
----------------

Configuration
~~~~~~~~~~~~~

Software writes k, the coefficients and the 11 member base addresses over the ring, then writes APPLY.
Data member ``j`` (0 to k - 1) uses ``base[j]``, and parity member ``p`` (0 to 2) uses ``base[8 + p]``.
Parity byte ``b`` of parity member ``p`` in a segment is the XOR over ``j < k`` of ``coef[p][j] * D[j][b]`` in GF(2^8) with the polynomial 0x11D, where ``D[j][b]`` is byte ``b`` of data member ``j``'s segment.

The engine takes the applied set (the copy) only when it is idle, that is with the descriptor queue empty, no segment open, no rejected record waiting for the record port and nothing owed on either manager.
``desc_ready`` stays low until the core holds a valid copy.

Window and issue order
~~~~~~~~~~~~~~~~~~~~~~

Segments are processed in a window of 16 consecutive segment indices.
The first descriptor accepted after a core reset or after a completed copy arms the window: its segment becomes the window's first segment.
The command processor must post descriptors in the order of their first segment.

The descriptor queue holds eight descriptors.
Each extent is cut into pieces, one for each destination segment that it touches.
The read issuer takes one piece at a time, oldest segment first and then oldest descriptor, among the descriptors queued when it chooses, and holds it until staging space and read IDs are free.
The entry is freed when its last piece is taken.
A piece is taken only once its segment is inside the window. A piece waiting for the window holds back only the pieces of later segments.
The window moves on by one segment as its first segment retires.

A segment closes when each of the k data members has exactly 256 bytes accumulated in it and every piece issued to it has been accumulated.
It is then drained: its 24 parity words leave on ``m1_`` as three 8-beat bursts, one per parity member, with ``awid`` equal to ``8 + p``.
Its record follows once those writes and all of the segment's data writes have been acknowledged.

Data path and rates
~~~~~~~~~~~~~~~~~~~

Each piece is read as one or two INCR bursts of 32-byte beats (``arsize`` 5), split only at 4 KiB source boundaries, with ``araddr`` aligned down to 32 bytes.
Each read burst has its own ``arid``. At most 32 read bursts are outstanding.
Every beat of each piece is written to its destination as one INCR burst of at most eight beats, with ``awaddr`` aligned down to 32 bytes, ``awid`` equal to the data member and ``wstrb`` set for exactly the piece's bytes.
Read data may return out of order between bursts, but the beats of one burst must not be interleaved with another burst's.
``m0_rready`` is low only while the four-entry landing buffer is full.
``m0_bready`` and ``m1_bready`` are always high outside reset.

The throughput figure is the number of source beats accepted on ``m0_`` R per 1,000 ``clk`` cycles, counted from the first accepted beat to the last and rounded to the nearest integer.
With every read burst returned whole a fixed 20 to 240 cycles after its request, write responses within 200 cycles after the last beat of their burst, ``m1_`` always ready and no other backpressure, the expected rates are:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - workload
     - beats per 1,000 cycles
   * - aligned 8+3 copy, 256-byte extents row by row, 64 segments or more
     - 1,000
   * - the same with source offsets 16 bytes from the destination's
     - 500 at least
   * - aligned 8+3 copy, 4 KiB extents per member, 64 segments or more
     - 1,000
   * - aligned 2+3 copy, 256-byte extents
     - not specified; ``m1_`` allows 667 in a long run

At k = 2 a segment has 16 source beats and 24 parity beats, so ``m1_`` allows 667 in a long run.
The drain reads parity words only in cycles that the parity columns leave free and holds at most four segments waiting for their write responses, so how near a 2+3 copy comes to 667 depends on the read and write-response latencies, and its rate is not specified.
Reads may run up to 16 segments ahead of the parity drain, so a shorter run can read above 667.
Read bursts that complete out of order, within the latencies that *Riobamba-ECE integration notes* (section Fabric) allow, lose some beats while the read-ahead fills, and an aligned 8+3 copy then gives 1,000 counted from one longest latency after its first beat.

Configuration apply during traffic
----------------------------------

Setting APPLY while descriptors are flowing closes the descriptor port only at a row boundary.
From the first descriptor after the window was armed, the engine counts the bytes described by accepted descriptors.
While an apply is pending, ``desc_ready`` is low for up to six cycles after each accepted descriptor, while its bytes are counted, and otherwise stays high until every segment touched by an accepted descriptor is fully described (described bytes equal k x 256 times the number of segments from the window's first to the last one touched).
``desc_ready`` then stays low, the open segments complete and retire, and the copy is taken when the engine is idle.
Descriptors accepted after the copy use the new set, and the first of them arms the window afresh.

Errors
------

AXI4 error responses do not stop the engine.
A read with SLVERR or DECERR delivers its data as returned, and every segment that the burst's piece belongs to carries the read flag.
A write response with SLVERR or DECERR sets the data or parity write flag of its segment.
EXOKAY is not expected and counts as OKAY.

A rejected descriptor or a member overflow (more than 256 bytes of one member in one segment) halts the engine:

#. A rejected descriptor posts a rejected record as soon as the record port has room. An overflow posts nothing yet.
#. No further piece is issued. Reads already issued complete, and their beats are accumulated and written as usual.
#. Segments that close in zone order meanwhile retire as usual.
#. Once nothing is in flight and nothing is owed, each segment that has not retired, up to the last one touched by an accepted descriptor (queued descriptors included), is posted as discarded, in zone order, with no parity write. A segment among them whose k x 256 bytes have all been accumulated still closes, drains and retires in its turn. Queued descriptors are dropped without a record.
#. Descriptors offered while halted are accepted and dropped without a record.
#. The halt ends when the next APPLY completes. The window is then unarmed.

STATUS tells software why the engine halted.
HALT_REJECT is set when the halt began with a rejected descriptor, and HALT_OVERFLOW when it began with a member overflow or with a piece whose segment had already closed or retired (below).
Both are taken in the core cycle in which the halt begins, and both are set when both causes arrive in that cycle.
Neither changes while the halt lasts, whatever else is rejected or overflows meanwhile.
Both clear in the core cycle in which the halt ends, that is when the next APPLY completes, and on ``rst_n``.
A cause that arrives in the cycle in which an APPLY completes starts no halt, as before, and sets neither bit.
An APPLY that is already pending when the halt begins ends it as soon as the engine is idle, so HALTED and the cause bits can last only for the drain. A rejected descriptor still posts its rejected record.
A new halt can begin a few core cycles after the last one ended. Over the ring, HALTED can then stay set while the cause bits change.
HALTED and the two cause bits reach the ring through the same path and lag, so they change in the same ``clk_ring`` cycle as seen over the ring, apart from the synchronizer window given under Register ring.

A piece that reaches a segment after the segment has closed also counts as a member overflow. Its bytes are still accumulated and written, and the segment's record carries flag bit 6.
A piece whose segment has already retired is dropped without a read or write, and the engine halts as for an overflow. No record names that segment again.
Both cases arise only from overlapping extents.

Overlapping extents of one member in one segment are not detected unless that member's count passes 256.
Their parity is then wrong, and both writes reach the destination in issue order.

Flagged records
~~~~~~~~~~~~~~~

STATUS bit 7, FLAGGED, tells software that a record with an error flag was posted since the last configuration, without reading every record.
It is set in the core cycle in which a retired or discarded record whose flags field (bits 55:48) is not zero is posted, that is when the record enters the record port.
A rejected record carries no flags and never sets it.
FLAGGED stays set until the next APPLY completes (the core cycle in which the core takes the copy), and clears then and on ``rst_n``.
A flagged record posted in the cycle in which an APPLY completes sets it, so that no flagged record goes unreported. Such a cycle does not arise with the present core, because the copy is taken only after the engine has gone idle with no segment open, and no segment opens while the copy is pending.

To take the summary of a configuration, software waits until STATUS shows IDLE, reads STATUS again at least one ``clk_ring`` cycle later and takes FLAGGED from that read, and only then writes APPLY.
IDLE and FLAGGED cross on synchronizers of their own, so the first read that shows IDLE can still show FLAGGED as it stood before the last records were posted.
An APPLY written while records are still being posted gives up the summary of the old set, because FLAGGED clears when the copy completes.
Records already in the record port are not part of the idle condition, so records of the old set can still leave the port after the copy. They were posted, and counted in FLAGGED, before it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event while FLAGGED is set
     - FLAGGED
   * - a record without flags, or a rejected record
     - stays set
   * - the halt of a reject or an overflow, and its discarded records
     - stays set. A discarded record with flags sets it if it was clear. The segment whose member overflowed is discarded with flag bit 6, so a halt by a member overflow always sets it.
   * - an APPLY that ends a halt during which flagged records were discarded
     - clears when the copy completes, with HALTED and the cause bits
   * - ``rst_ring_n`` alone
     - stays set in the core. The first STATUS read after the ring reset shows it as the core holds it.
   * - ``rst_n`` alone
     - clears, and the ring shows it clear after the synchronizer's lag

Register ring
-------------

Frames are 48 bits wide and move one node per ``clk_ring`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[47:46]``
     - op
     - 0 none, 1 write, 2 read request, 3 read response
   * - ``[45:40]``
     - node
     - destination node
   * - ``[39:32]``
     - index
     - register index
   * - ``[31:0]``
     - data
     - write data, or read data in a response

``ring_out_valid`` is ``ring_in_valid`` one ``clk_ring`` cycle later.
For a valid frame ``ring_out_data`` is ``ring_in_data`` one cycle later, with two changes for a frame whose node equals ``ring_node_id``.
A write is performed and passed on unchanged.
A read request is passed on as a read response carrying the register's value.
Frames with op 0 or for another node pass unchanged.
While ``rst_ring_n`` is asserted, frames are dropped and ``ring_out_valid`` is low.
``ring_out_data`` has no meaning while ``ring_out_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 16 48

   * - index
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - R
     - 0x0ECE0003
     - identification. Releases 1.4 to 1.7 read 0x0ECE0002, and release 1.3 and earlier 0x0ECE0001.
   * - 0x01
     - CONTROL
     - W
     - 0
     - bit 0 APPLY: writing 1 loads the shadow set and raises PENDING. Reads 0.
   * - 0x02
     - STATUS
     - R
     - bits 1:0 are 0
     - bit 0 PENDING, bit 1 SHADOW_VALID, bit 2 CONFIGURED (the core holds a valid copy), bit 3 HALTED, bit 4 IDLE, bit 5 HALT_REJECT, bit 6 HALT_OVERFLOW (see Errors), bit 7 FLAGGED (see Flagged records)
   * - 0x03
     - K
     - RW
     - 8
     - ``[3:0]`` data member count. A write outside 2 to 8 is ignored.
   * - 0x04 + 2p
     - COEF_LO p
     - RW
     - 0
     - byte ``j`` (bits ``8j+7:8j``) is ``coef[p][j]`` for data members 0 to 3
   * - 0x05 + 2p
     - COEF_HI p
     - RW
     - 0
     - byte ``j`` is ``coef[p][4+j]`` for data members 4 to 7
   * - 0x10 + 2m
     - BASE_LO m
     - RW
     - 0
     - ``[31:8]`` are bits 31:8 of ``base[m]``. Bits 7:0 read 0 and ignore writes.
   * - 0x11 + 2m
     - BASE_HI m
     - RW
     - 0
     - ``[7:0]`` are bits 39:32 of ``base[m]``. Other bits read 0.

Other indices read 0 and ignore writes. Member ``m`` runs from 0 to 10 (0x10 to 0x25).
STATUS bits CONFIGURED, HALTED, IDLE, HALT_REJECT, HALT_OVERFLOW and FLAGGED come from the core through synchronizers, one for each bit, so they lag the core by up to three ``clk_ring`` cycles.
Because each bit has its own synchronizer, a read whose response is formed in the ``clk_ring`` cycle in which some of these bits change can show the new value of some and the old value of others.
A read one ``clk_ring`` cycle later or more shows them together, so software that sees HALTED set with neither cause bit reads STATUS again.
These synchronizers take no reset, so bits 2 to 7 follow the core through a ring reset.
When an APPLY ends a halt, HALTED and the cause bits clear at most one ``clk_ring`` cycle after PENDING falls. FLAGGED clears within the same bound after any APPLY whose copy completes.

Ring writes always land in the working registers.
APPLY copies the working registers into the shadow set in one ``clk_ring`` cycle and raises PENDING.
The core copies the shadow through a four-phase request and acknowledge. The shadow is frozen while the acknowledge is high.
An APPLY written while the acknowledge is high loads the shadow when the acknowledge falls, and raises PENDING again.
PENDING falls when a copy of the current shadow has completed.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - ring write to a register during a core copy
     - lands in the working register. The copy in progress takes the frozen shadow.
   * - APPLY during a core copy
     - deferred as above. A second copy follows.
   * - two descriptors writing the same destination bytes
     - written in issue order on one ``awid``. Parity is wrong. An overflow halts the engine if the member's count passes 256.
   * - descriptors for the same segment and member, disjoint bytes
     - both accepted. The segment closes when the member's bytes total 256.
   * - an extent whose source overlaps a destination that the engine writes
     - order free. Software must not post it.
   * - a landed read beat and a pipeline read of the same staging bank
     - the pipeline read goes first. The beat waits in the landing buffer.
   * - an accumulator read and a write-back of another word in the same bank
     - the read is delayed one cycle at the staging read.
   * - a beat whose destination word is still being written back
     - takes the written-back value from the bypass. Data is unchanged.
   * - a parity drain read and a pipeline access of the same accumulator bank
     - the pipeline goes first. The drain reads in a free cycle.
   * - two outstanding read bursts on ``m0_``
     - complete in any order, each uninterleaved.
   * - data writes of two members
     - use different ``awid`` values, so their responses are independent.
   * - a full record port and a segment ready to retire
     - retirement waits. Nothing is lost.

Resets
------

``rst_n`` and ``rst_ring_n`` are asserted asynchronously at the pins and reach their domains through ``reset_sync``, whose output asserts and releases on that domain's clock edges, within four cycles of the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Core logic returns to its reset state. HALTED, HALT_REJECT, HALT_OVERFLOW and FLAGGED clear, and the ring shows them clear after the synchronizers' lag. The copy is lost, so ``desc_ready`` stays low until the core has copied the shadow again. The AXI4 interfaces are not reset: they withdraw no valid, finish every owed W burst with zero ``wstrb``, accept and drop every owed R beat and B response, and start nothing new. ``desc_ready`` stays low until nothing is owed. ``rec_valid`` is low. The ring domain continues, and a copy in progress is abandoned by both sides.
   * - ``rst_ring_n`` alone
     - 8 ``clk_ring`` cycles
     - Ring registers return to reset values, the shadow set becomes invalid and PENDING clears. The ring ports drop frames. The core keeps its copy and runs on. A halt goes on, and the first STATUS read after the reset shows HALTED, HALT_REJECT, HALT_OVERFLOW and FLAGGED as the core holds them. A copy in progress is discarded by the core, whose acknowledge falls before its request.
   * - both together
     - 8 ``clk_ring`` cycles, overlapping
     - Everything, the AXI4 interfaces included, returns to its reset state. ``desc_ready`` stays low until software applies a configuration.

No port accepts a transfer while the logic behind it is in reset: ``desc_ready`` and ``rec_valid`` are low during a core reset, and the ring drops frames during a ring reset.
The host bus has no reset and passes through whatever either reset does.

Host bus
--------

``hbo_valid`` equals ``hbi_valid`` two ``clk`` cycles earlier, in every state of either reset.
When ``hbo_valid`` is 1, ``hbo_data``, ``hbo_strb`` and ``hbo_tag`` equal ``hbi_data``, ``hbi_strb`` and ``hbi_tag`` of two cycles earlier.
When it is 0 they hold their last values.
The two stages contain no logic between the ports and their registers.
