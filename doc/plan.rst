Riobamba-ECE plan
=================

Riobamba-ECE is the erasure-coded zone copy engine of the storage-array controller, which carries two of them.
It is hardened as one flat ASAP7 block, ``riobamba_ece``, with ten SRAM macros, and one layout is closed at SS (0.63 V, 100 C) for two speed grades: 1.0 GHz, and 1.1 GHz for controllers whose DDR5-8800 buffers run at 1:4.
The engine copies source extents into the data members of a Reed-Solomon stripe and computes three parity members over two to eight data members in GF(2^8) with the polynomial 0x11D.
Ports, registers and formats are specified in *Riobamba-ECE interface*, and the units and the signals between them in *Riobamba-ECE micro-architecture*.
This document gives the reasoning behind the sizes, the rates and the physical design.

Data flow
---------

A descriptor on the ``desc_`` port names one source extent and the destination member, segment and byte offset of its first byte.
The descriptor queue holds it while the read issuer cuts it into pieces of one destination segment each.
The read issuer reserves staging space for a piece and issues its reads on ``m0_``.
Read beats return out of order between bursts and land in the staging RAMs through the landing buffer.
The E0 scheduler reads them back in issue order, and the aligner rotates each 32-byte beat to its destination offset.
Each aligned word goes two ways: to the data writer, which writes it on ``m0_``, and to the three parity columns, which multiply it by the coefficient of its data member and XOR the product into the partial parity of the segment in the accumulator RAMs.
The retirement scoreboard closes segments in zone order once each data member has contributed 256 bytes.
The parity drain then writes the 24 parity words of the closed segment on ``m1_``, and a record is posted once all writes of the segment have been acknowledged.

The register ring and the configuration registers run on ``clk_ring``.
The host bus passes straight through two register stages and shares nothing with the engine but the clock and the scan controls.

Each parity column has ``LANES`` GF(2^8) multipliers, 32 as built.
The parameter takes 16 or 32. At 16 a beat takes two passes, so the 8+3 rates below halve and the 2+3 rate of a long run is at most about 500. The throughput target holds it at 32.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - placed in
   * - ``desc_queue``, ``read_issuer``, ``retire_scoreboard``
     - ``clk``
     - north, below the ``desc_`` and ``rec_`` pins
   * - ``ring_node``, ``config_sync``
     - ``clk_ring``, ``clk``
     - north-east, below the ring pins
   * - ``stage_buffer``
     - ``clk``
     - south-west, the landing buffer and ``m0_`` R registers in the port row and the staging macros above them
   * - ``aligner``, ``data_writer``
     - ``clk``
     - south-center, toward the ``m0_`` W pins
   * - ``parity_column`` (three)
     - ``clk``
     - south-east, each in the pin channel of its two accumulator macros
   * - ``parity_drain``
     - ``clk``
     - south-east, the drain buffer beside the columns and the ``m1_`` registers in the port row
   * - ``host_bus_pipe``
     - ``clk``
     - two fenced columns near one third and two thirds of the width

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 40 22

   * - memory
     - macros
     - organization
     - addressing
   * - staging
     - four fakeram_256x128
     - two banks of 256 beats x 256 bits, each bank a pair of macros for the low and high halves, 512 beats (16 KiB) in all
     - bank is staging beat bit 0, macro address is bits 8:1
   * - accumulators
     - six fakeram7_64x256
     - two banks per parity member, 128 words of 256 bits per member, that is 16 segment slots x 8 words
     - bank is word bit 0, macro address is ``{slot, word[2:1]}``

The macros are single-ported, so each bank serves one read or one write per cycle.
Read data is valid only in the cycle after a read with ``ce_in`` high, so it is registered or used in that cycle.
The macros have no write mask and are written a whole word at a time.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - macro
     - count
     - size
     - area
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0 um
     - 5,617.9 um²
   * - fakeram7_64x256
     - 6
     - 33.25 x 46.8 um
     - 9,336.6 um²
   * - all macros
     - 10
     -
     - 14,954.5 um²

Both macros have all signal pins on their west edge on M4, and their supply pins are M4 stripes across their width.
Their Liberty models come at one typical corner and are used at SS and FF alike.
Timing figures that involve a macro therefore rest on a typical-only model and are estimates.

Sizes and margins
-----------------

Read IDs and staging
~~~~~~~~~~~~~~~~~~~~

At one source beat per cycle, the number of beats in flight equals the read latency in cycles.
An aligned piece is one burst of eight beats, so 32 read IDs can keep 256 beats in flight.
A burst keeps its ID from its request until its last beat is taken, which adds the burst's eight beats and a few cycles of issue and release to the latency, so the 32 IDs keep one beat per cycle for latencies up to 240 cycles.
A beat keeps its staging reservation from its read request until the scheduler reads it, which is later than the release of its ID whenever a younger burst lands before an older one.
The staging RAMs hold 512 beats, twice what the IDs can keep in flight.
Issue is held back first by the piece FIFO, however, which takes 31 pieces before the issuer stops, so at most 33 aligned pieces (264 beats) are issued and not yet read, counting the two in the scheduler.
An older burst may therefore land up to 264 cycles less the beats in flight after its younger neighbours before issue stops, and staging is not reached in an aligned copy.
Shifted pieces take nine beats, which raises that bound to 297 beats.

Read-ahead
~~~~~~~~~~

The fabric returns a burst no earlier than its read latency after the request, whole, and the bursts that are ready in the order in which they became ready.
The latency ranges from a shortest value Lmin to a longest value Lmax = Lmin + S, where S is the spread, so bursts complete in an order that the latencies decide.
The scheduler reads staging in issue order, so a burst must have landed by the time that the scheduler reaches it.
With R taking one beat per cycle, a piece issued now is read after the pieces ahead of it, at most 264 cycles later (33 pieces), and it must land within that time.
Its own latency takes up to Lmax, and it can wait at the fabric behind bursts that became ready before it.
At worst those are the younger bursts issued within one spread after it, one for each 8 cycles of S, whose shorter latencies make them ready just before it, so it lands up to Lmax + S + 8 cycles after its request.
Full rate therefore holds in the steady state for every order of completion while Lmax + S + 8 <= 256 cycles, that is 2 Lmax - Lmin <= 248 cycles, which leaves one burst of the 264 cycles for the scheduler's own two pieces.
With Lmin = 20 cycles the longest latency may be 134 cycles, and with Lmin = 100 cycles it may be 174.
The full rate is specified over that range for Lmin of 20 cycles or more and, for the read IDs, Lmax of 240 cycles or less, and the sustained reorder run of the bench draws each latency from 20 to 134 cycles.
Bench sweeps with random latencies and the age-ordered landing buffer, over seeds 1 to 6, lost no R cycle after the first Lmax cycles wherever Lmax was 180 cycles or less and the spread 100 cycles or less, and lost 1 to 5 cycles in a few runs with Lmin = 4 cycles, which is why the range starts at 20 cycles.
At the start of a copy only the first bursts are at the fabric, and R idles until the read-ahead has filled, within the first Lmax cycles in those sweeps.
That loss recurs whenever the engine starts again from empty (after an apply, a halt or a core reset, or a gap in descriptors), and it is not part of the sustained rate, so the figure of the reorder run is measured from one Lmax after its first beat.

A fabric that returns the ready bursts in a random order can pass the oldest burst again and again while younger ones keep becoming ready.
The scheduler then waits on it while staging fills behind it, until the piece FIFO stops issue and R runs dry for up to one read latency.
With the 32 IDs in use and a latency of 40 to 48 cycles, such a fabric held up to 14 ready bursts and gave 982 beats per 1,000 cycles.
The fabric must therefore not pass a ready burst with one that became ready after it (see *Riobamba-ECE integration notes*, section Fabric).

Landing buffer
~~~~~~~~~~~~~~

At full rate each staging bank takes one pipeline read and one landing write in two cycles, so both banks are busy in each cycle.
Pipeline reads take priority.
A landed beat that meets a read of its bank waits one cycle, after which the landing stream runs out of phase with the reads and waits no more until a new burst or a gap in ``m0_rvalid`` brings it back into phase.
One entry per bank covers that wait.
Two further entries cover the R port register and the cycle that ``m0_rready`` takes to fall, so four entries, written in any order, keep ``m0_rready`` high for uninterleaved returns at full rate.
Each bank takes its oldest entry first, by a 4 x 4 age matrix.
Taken by slot number instead, a beat left in a high slot waits behind every newer beat of its bank for as long as R keeps delivering, and the bench saw such a beat wait up to 254 cycles while the scheduler waited on it.
Interleaved returns can put all landing writes into one bank, which that bank can take only every other cycle, and the rate then falls toward 667 beats per 1,000 cycles, as far as the beats of the bursts fall into one bank.
For that reason the fabric must not interleave bursts (see *Riobamba-ECE integration notes*, section Fabric).

Descriptor queue
~~~~~~~~~~~~~~~~

The queue holds eight descriptors, one for each data member of a row at k = 8.
A row of 256-byte extents, or a set of 4 KiB extents with one per member, is then present in full, and the read issuer can cut it row by row.
An entry is freed when the read issuer takes its last piece (*Riobamba-ECE interface*, section Window and issue order).
With 4 KiB extents the entry of member 0 frees at the start of the last row, seven pieces (56 cycles at full rate) before the issuer needs the next row, and the command processor has that long to post the next descriptor without a gap.

Window
~~~~~~

An extent covers at most 16 segments, and descriptors are posted in the order of their first segment.
A window of 16 segments therefore holds the whole of any extent that starts at its first segment, so the oldest segment can always close.
At the aligned rate a row takes 64 cycles, so the window spans 1,024 cycles of work.
The first piece of a segment 16 rows ahead is due 1,024 cycles after the first piece of the oldest segment, which leaves about 960 cycles from the last read request of the oldest segment to its retirement before the window holds back issue.
That time covers the read latency, the five pipeline stages, the drain and the write responses.

Drain buffer
~~~~~~~~~~~~

In an aligned 8+3 copy each word op reads and then writes one bank, and consecutive ops alternate banks.
Both banks of each column are then busy in each cycle, except during the eight first touches of each row, which write without reading.
Each bank then has four free cycles per row, eight read slots per column in all, enough to read the eight words of a closed segment from each column.
A drain read returns three words, one per column, while ``m1_`` takes one word per cycle.
Over the eight first-touch cycles 24 words are read and 8 leave, so at least 16 words must be held.
The drain buffer holds 24 words (6,144 bits), three columns x 8 words, which is the whole parity of a segment.
The 8 words of margin let the drain read a segment in the first touches of one row whatever the state of ``m1_``.
The 24 words then leave in 24 of the 64 cycles of the row.
If a segment closes after the first touches of the next row have passed, its drain waits one row, which the window absorbs.

W FIFO
~~~~~~

The scheduler issues a word op only while the eight-entry W FIFO of the data writer has at least four free entries.
Four covers the ops at E1 and E2, the op being issued and the one cycle by which the registered free count lags.
The other four entries ride out up to four cycles of ``m0_wready`` low before the pipeline stalls.

Accumulate pipeline
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - register
     - macro access
   * - E0
     - op issued by the scheduler, with word, slot, member, first-touch and bypass bits
     - staging read of the bank of the beat (none for a flush op)
   * - E1
     - raw beat, coefficient matrix of the member of the op
     -
   * - E2
     - aligned beat with byte mask
     -
   * - E3
     - product in each column
     - accumulator read of the word of the op, unless first touch or bypass
   * - E4
     - bypass register
     - write-back of ``old XOR product``, ``product`` or ``bypass XOR product``

Write-back comes four cycles after the staging read, against the six allowed.
The two spare cycles may hold repeater stages between E2 and the columns, because the aligned beat travels up to about 170 um to the third column.
Such stages leave the rules below unchanged, since these depend only on the one cycle between an accumulator read and the next write-back.

Nothing after E0 stalls.
The bank check and the W FIFO check are both made at E0, and a withheld op issues no staging read, whose data the macro would drive for one cycle only.
The hazards are resolved as follows:

* An op whose word is being written back at the edge of its read takes the bypass register instead of reading, in the next cycle.
* An op issued one cycle after an op that writes the same bank is withheld for one cycle, unless it targets the same word (bypass) or is a first touch.
* A first touch writes the product without a read. Its bit in the 16 x 8 touched map is set at issue and cleared for the whole slot by ``slot_free``, which comes only after the slot has been drained and retired.
* A drain read uses an edge at which its bank has neither a pipeline read nor a write-back. All three columns read the same address.
* A landed beat waits in the landing buffer while the pipeline reads its staging bank.

The accumulator read-modify-write path runs from the read data of the macro through the XOR and the bypass multiplexer to its write data.
Both ends are macro clock pins, so the early macro clock (see Clock tree) cancels on it.
With the model's 218 ps clock-to-output and 50 ps setup, 702 ps remain at SS after the 30 ps uncertainty (an estimate).

Issue order and scheduling
--------------------------

The window is unarmed after a core reset and after a completed configuration copy.
The first descriptor accepted then arms it, and its segment becomes the first segment of the window.
The read issuer takes pieces one at a time in the order given in *Riobamba-ECE interface*, section Window and issue order.
Each one-segment piece waits on its own until its segment lies inside the window.
A held piece holds back only the pieces of later segments, so a 4 KiB extent enters the window one segment at a time as the window moves on, and the pipeline does not empty at extent boundaries.

The scheduler starts a piece only when the slot FIFO of its member in the data writer has room (``dw_member_ok``).
It then issues one op per source beat in staging order, each once its beat has landed and the W FIFO check passes, plus a flush op at the end of a piece only while the aligner still holds bytes.
In an aligned copy consecutive words alternate banks, and a piece ends on word 7 (bank 1) while the next begins on word 0 (bank 0), so no op is withheld.
Ops are withheld where pieces of a few words meet, such as back-to-back short extents whose boundary words share a bank.

Configuration apply and copy
----------------------------

Ring writes land in the working registers.
Writing APPLY copies them into the shadow set in one ``clk_ring`` cycle and raises PENDING.
The core raises its copy request when the shadow is valid, the core is idle (queue empty, no segment open, no rejected record waiting for the record port, nothing owed on either manager), and either PENDING is set or the core holds no valid copy.
The ring side freezes the shadow and raises the acknowledge, and the core captures the shadow (``config_t``, 548 bits) under its synchronized acknowledge and lowers the request.
A round whose acknowledge falls while the request is still high is discarded.
An APPLY written while the acknowledge is high loads the shadow when it falls and raises PENDING again.

An APPLY during traffic must not cut a row in two, because the segment would then never close, or would close with parity from two coefficient sets.
From the first descriptor after the window was armed, the descriptor queue counts the described bytes in a four-stage pipeline.
While an apply is pending, the queue takes the next descriptor only once that pipeline has settled, so that the row boundary is known before another descriptor can enter, and closes the port at the boundary (*Riobamba-ECE interface*, section Configuration apply during traffic).
The open segments then retire, and the copy is taken when the core is idle.
The first descriptor after the copy arms the window afresh.

Errors
------

AXI4 error responses set flags in the records of their segments and do not stop the engine.
A rejected descriptor (member of k or more, zero length, more than 16 segments, or a first segment behind the window) or a member overflow raises ``halt``.
Halting stops piece issue, lets the issued reads complete and accumulate, and retires whatever closes in zone order.
Once nothing is in flight and nothing is owed, the segments that have not retired, up to the last one touched by an accepted descriptor, are posted as discarded, in zone order, without a parity write.
Queued descriptors and any offered while halted are dropped without a record.
The next completed APPLY ends the halt and leaves the window unarmed.
The record fields and the order of these steps are given in *Riobamba-ECE interface*, section Errors.

Resets
------

``reset_sync`` contains two flip-flops with asynchronous set from the pin, followed by two flip-flops without reset.
Its output asserts at the second clock edge after the pin falls and releases at the fourth edge after the pin rises, or at the fifth when the first stage resolves late.
Both edges of the domain reset are therefore synchronous, which the synchronous reset of all other registers requires.
There are three instances: ``core_reset`` (``rst_n`` on ``clk``), ``ring_reset`` (``rst_ring_n`` on ``clk_ring``) and ``ring_reset_core`` (``rst_ring_n`` on ``clk``).
The AXI4 port logic takes ``axi_reset``, which is ``core_reset & ring_reset_core`` registered, and quiesces while ``core_reset`` alone is asserted.
Both clocks must run while their resets are asserted.

The minimum lengths below are set so that the assertion has reached all registers of the domain, and the registered resets derived from it, before the release enters the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - reset
     - chain from the pin falling
     - minimum
   * - ``rst_n`` alone
     - two edges through ``reset_sync``, one for the clock gates to pass the reset to the core registers, and two for the registered ``axi_reset`` and the AXI4 port logic when the ring reset is also asserted, 5 ``clk`` edges in all
     - 8 ``clk`` cycles, 3 of margin
   * - ``rst_ring_n`` alone
     - two edges through ``reset_sync`` and one to clear the acknowledge, PENDING and the valid flag of the shadow. The core sees the acknowledge fall and drops its request within three ``clk`` cycles (one ``clk_ring`` edge), and the ring's request synchronizer needs two more edges to show it low, 6 ``clk_ring`` edges in all
     - 8 ``clk_ring`` cycles, 2 of margin
   * - both together
     - the ring chain above, and within the core two edges for ``ring_reset_core`` and two for ``axi_reset`` and the AXI4 port logic
     - both pins asserted together for 8 ``clk_ring`` cycles (40 ``clk`` cycles)

The accumulate pipeline needs no extra length, because its valid bits take the synchronous reset at one edge and the macro contents are not used again before a first touch.
The margin on the ring side ensures that the ring domain does not leave reset while a request from an abandoned round still sits in its synchronizer.
What each reset does at the ports is given in *Riobamba-ECE interface*, section Resets.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - clock
     - mode
     - period
     - uncertainty and source
   * - ``clk``
     - ``func``
     - 1.0 ns, or 0.909 ns in the 1.1 GHz grade
     - 30 ps setup, 8 ps hold. Pin at the middle of the south edge.
   * - ``clk_ring``
     - ``func``
     - 5.0 ns, asynchronous to ``clk``
     - 150 ps setup, 8 ps hold. Pin on the north edge beside the ring pins.
   * - both
     - ``shift``
     - 10 ns
     - both clock ports driven from one tester clock and timed together

The two grades differ only in the period of ``clk`` in ``func``.
One constraint file serves both and takes the period from ``CLK_PERIOD_PS``, which the layout flow leaves at 909 ps and the 1.0 GHz sign-off configuration sets to 1,000 ps.
The layout is built to the 1.1 GHz grade, so every path of the 1.0 GHz grade has 91 ps more.

Each unit sits behind at least one ``clock_gate``.
Its enable includes the domain reset, so that synchronous resets take effect, and its test enable is ``scan_en``.
The data registers of the host bus stages are gated by the valid of the stage before, and the valid registers are not gated.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Below the unit gates, every group of ``clk`` registers that shares one load enable and holds 16 bits or more has a ``clock_gate`` of its own, whose enable is that load enable.
The group's registers then load on every edge of the gated clock and have no enable multiplexer.
Release 1.2 had 26,486 flip-flops behind 17 unit gates, and 20,198 of its 108,756 cells were AO22 cells, which were mostly those multiplexers.

The gates are written in the RTL through the ``clock_gate`` wrapper, and synthesis infers none.
The RTL then decides where each enable comes from, and the netlist keeps the registers of the RTL one for one, which the equivalence proof of the RTL needs, since it pairs them by name with a word-level design that synthesis does not write beside inferred gates.

A group gate takes the gated clock of its unit, so that an idle unit also stops the clock pins of its group gates.
A group register then loads when both the unit enable and its own are high, which is what it did behind the unit gate alone.
Where a group gets a new load enable that the unit enable does not already cover (the descriptor input register below), that term is added to the unit enable.
The group enable is the load enable, ORed with the group's own synchronous reset where the group is reset, so that the reset still takes effect.
That is ``axi_reset`` for the AXI4 port registers, which must hold their values while ``core_reset`` alone is asserted, and ``core_reset`` elsewhere.
Its test enable is ``scan_en``, so every gate is open in ``shift``.

An ICGx1 costs the area of two AO22 cells and has a clock pin of 2.1 fF, about the load of five flip-flop clock pins.
A gate on fewer than 16 bits would save little area, and a group that small is mostly control state that loads in most cycles of a copy, where the gate's own clock pin and the extra level of the tree cost more power than the idle flip-flops save.
Groups of 16 bits or more are the wide data and address registers: the drain buffer, the landing buffer and burst table, the piece FIFO, the W FIFO, the descriptor table and input register, the pipeline registers from E1 to E3 and the port registers.
A group whose bits load under different conditions, such as the words of an array that one write port fills, gets one gate for each condition (for the drain buffer, one for each of its eight word positions).

A gate samples its enable at the rising edge at its own clock pin, which comes before the edge at its flip-flops by the gate's delay and the tree behind it.
On the routed layout of commit f3fde93, with sign-off parasitics at SS, the clock pins of the 163 gates lead the mean register arrival by 49 to 120 ps (median 100 ps), and those of the unit gates near the root by up to 263 ps.
Each group enable is therefore computed from registers of the unit through a few levels of logic.
Two kinds of enable come from input ports, because the protocol needs them in the same cycle.
A port register of an AXI4 manager loads in the cycle in which the fabric takes its beat (``!valid | ready``), and the host bus stage 1 loads on ``hbi_valid``.
A ready pin has 1000 - 400 - 30 ps, less the lead of the gate's clock pin (about 100 ps) and its setup time (about 50 ps), so about 420 ps to reach the gate's enable through its input buffer and an AND-OR level, and ``hbi_valid`` about 320 ps to the stage 1 gates.
The unit gates of the stage buffer, the data writer and the parity drain also open on the valid pins of the R and B channels (``m0_rvalid``, ``m0_bvalid``, ``m1_bvalid``), as in release 1.2, so that a beat or response is taken in the cycle in which it arrives.
The record port register keeps its multiplexers, because ``rec_ready`` has only 450 ps inside the block (1000 - 550 ps), too little to reach a gate that leads its flip-flops.
Every other port input reaches registers as data only.
The descriptor input register loads whenever ``desc_ready`` is high, and the flag register ``in_valid`` takes ``desc_valid & desc_ready`` in every cycle and is reset by ``core_reset``, so that ``desc_valid`` reaches one flip-flop and no longer drives the enable of 108 data bits.
The unit gate of the descriptor queue is opened by ``desc_ready`` instead of ``desc_valid`` for the same reason.
In release 1.2 that enable was the worst setup path at routing (+26.3 ps from ``desc_valid`` to ``u_desc_queue.in_segment[1]``), through a net of fanout 20 and three hold buffers.

The gates change no cycle of the pipeline: the accumulate loop stays at four cycles from staging read to write-back, and the bypass is unchanged.
The clock tree is built through the gates, each placed beside its flip-flops, and balanced to the same skew targets as before.

Release aims
~~~~~~~~~~~~

Groups of 16 bits and more hold about 18,500 of the 21,500 register bits that have a load enable in the RTL of release 1.2 (``runs/power_recovery.rst``), so most of the 20,198 multiplexers go.
Release 1.3 aims for at least 10% fewer cells at synthesis than the synthesized netlist of release 1.2 (at most 97,880 against 108,756), and for at least 8 mW less power on the sign-off workload (at most 92.4 mW against 100.4 mW).
The routed cell count is reported beside the count at synthesis, because paths between flip-flops on different gated branches can need hold buffers that synthesis does not see.
The outline stays as fixed at RTL freeze, and utilization falls from 47.2% at synthesis to about 43%, inside the 40% to 62% that the floorplan check allows.
The 8 mW is a quarter of what the flip-flops (24.6 mW) and the clock tree (8.6 mW) took in release 1.2, and the drain buffer alone holds 6,144 flip-flops, of which each word position of 768 bits loads in one of the 64 cycles of a row.
Both aims stand as goals in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - crossing
     - direction
     - method
   * - copy request
     - ``clk`` to ``clk_ring``
     - ``sync_cell``
   * - copy acknowledge, PENDING, shadow valid
     - ``clk_ring`` to ``clk``
     - ``sync_cell`` each
   * - shadow set (548 bits)
     - ``clk_ring`` to ``clk``
     - held bus, frozen while the acknowledge is high and captured under the synchronized acknowledge
   * - CONFIGURED, HALTED, IDLE, HALT_REJECT, HALT_OVERFLOW
     - ``clk`` to ``clk_ring``
     - ``sync_cell`` each, independent levels (the last two from release 1.4)
   * - ``rst_ring_n``
     - pin to ``clk``
     - ``reset_sync`` (``ring_reset_core``)

The shadow is captured no earlier than the second ``clk`` edge after the acknowledge changes.
Each crossing path is therefore bounded to the ``clk`` period of the run (909 ps in the layout flow and the 1.1 GHz grade, 1,000 ps in the 1.0 GHz grade) counted without clock latency, which leaves a full cycle of margin on the shadow bus, and only its hold check is cut.

Throughput
----------

The throughput figure is defined in *Riobamba-ECE interface*, section Data path and rates.
Its cycle count runs from the cycle of the first accepted beat to the cycle of the last, both included, so one beat in each of N cycles gives 1,000.
A 64-segment aligned run (4,096 beats) therefore reaches 1,000 only with at most two cycles without an accepted beat between its first and last beat.
The sustained runs are at least 64 segments long, with ``m1_`` always ready and no backpressure, and also give the activity for power.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - workload
     - printed figure
     - expected
     - limited by
   * - aligned 8+3, 256-byte extents row by row
     - ``FIGURE aligned_beats_per_kcycle N``
     - 1,000
     - one op per cycle
   * - the same, source offsets 16 bytes from the destination's
     - ``FIGURE shifted_beats_per_kcycle N``
     - 500 at least
     - the E0 withhold rule, at worst
   * - aligned 8+3, 4 KiB extents per member
     - ``FIGURE coarse_beats_per_kcycle N``
     - 1,000
     - one op per cycle
   * - aligned 2+3, 256-byte extents
     - ``FIGURE k2_beats_per_kcycle N``
     - not specified, 667 at most in a long run
     - ``m1_``, the parity drain and the latencies

Aligned, 1,000.
Each source beat is one op, and aligned pieces hold no bytes at their end, so no flush op is issued.
No op is withheld (see Issue order and scheduling).
The drain reads each segment during the next row's first touches into its 24-word buffer, and ``m1_`` carries 24 words in every 64 cycles.
Each staging bank takes one read and one landing write in every two cycles, the landing buffer absorbs the phase between them, and ``m0_`` W carries one word per cycle.

Shifted, 500 at least.
With the destination aligned and the source 16 bytes into a beat, a piece takes nine source beats for eight words.
Its first beat completes no word and its last leaves no bytes held, so no flush op arises.
The withhold rule delays an op by one cycle at most, after which the write that blocked it has passed, so at least one op, and with it one source beat, issues in every two cycles.
The words of a shifted piece still alternate banks, so the figure is expected between 500 and 1,000, and only 500 is targeted by the specification.

Coarse, 1,000.
The eight 4 KiB descriptors of a set are queued together and cut into one-segment pieces, so the op stream is the same as in the aligned run.
The next set enters as entries free (see Descriptor queue), and each of its pieces waits for the window on its own.
The start-up of the first row lies before the first accepted beat, so it is not counted, and the refill leaves no gap as long as the command processor posts within the 56 cycles that the queue allows.

k = 2, not specified.
A segment then has 16 source beats and 24 parity words, and ``m1_`` takes one word per cycle, so ``m1_`` allows 16 source beats per 24 cycles (667) in a long run.
The drain reaches that only while its reads of the accumulator banks fall in cycles that the columns leave free and the write responses of the four segments that it may hold return in time.
In the 8+3 copy the drain has 64 cycles for a segment's 24 words, while at k = 2 it sets the pace, so the rate depends on the read and write-response latencies (*Riobamba-ECE interface*, section Data path and rates).
Reads may run up to 16 segments ahead of the drain, which lifts the figure of a shorter run.
The target covers 8+3 copies only.

Port timing
-----------

Each budget counts from the mean clock arrival at the port registers, and the hold budget is 0 ps at all ports.
Drivers are BUFx4_ASAP7_75t_L and loads are 10 fF.
The time left inside the block is the period less the outside budget and the setup uncertainty.
The budgets are the same in ps at both grades, so the 1.1 GHz grade leaves 91 ps less inside; the table gives the 1.0 GHz figure and then the 1.1 GHz one.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - ports
     - clock
     - outside (in, out)
     - inside, in
     - inside, out
   * - ``m0_*``, ``m1_*``
     - ``clk``
     - 400, 450 ps
     - 570, 479 ps
     - 520, 429 ps
   * - ``desc_*``, ``rec_*``
     - ``clk``
     - 550, 550 ps
     - 420, 329 ps
     - 420, 329 ps
   * - ``hbi_*``, ``hbo_*``
     - ``clk``
     - 500, 500 ps
     - 470, 379 ps
     - 470, 379 ps
   * - ``ring_*``
     - ``clk_ring``
     - 2.0, 2.0 ns
     - 2.85 ns
     - 2.85 ns
   * - ``scan_in*``, ``scan_out*``
     - both, ``shift``
     - 3.0, 3.0 ns
     - 6.85 ns at least
     - 6.85 ns at least

The inside figures include the setup time or clock-to-output delay of the register.
Each ``clk`` port therefore has its register placed at the pin, with no logic between the pin and the register but, for inputs, a BUFx4 beside the pin.
That buffer and the net from the pin are kept as placed, so that the wire into the block lies behind the buffer and the block's timing model sees one cell's pin load at each input.
The host bus legs are about 121 to 125 um each, the outer two within 470 ps and the middle one within a full cycle.
Input ports may need hold buffers at FF, since their outside hold budget is 0 ps.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle twice as wide as it is tall, at 46% utilization, counted as standard cells plus macros over the core area.
The first estimate is 14,954.5 um² of macros and about 8,500 um² of cells (58,000 cells with a 16-word drain buffer and scan flip-flops).
This gives 50,988 um², a core of about 320 x 160 um.
The 24-word drain buffer adds 2,048 scan flip-flops (about 750 um² of SDFHx1), which raises the estimate to 52,611 um², about 324 x 162 um.
The first synthesis of the complete RTL gave 30,510 um² (107,091 cells with the memories), about twice the cell estimate (see RTL freeze).
At 46% that needs 66,326 um², so the core is 362.88 x 181.44 um (65,841 um², 46.3% at synthesis), the nearest 2:1 outline on the placement grid.
The die around it is 371.52 x 185.76 um, also exactly 2:1, with margins of 4.32 um east and west and 2.16 um north and south (see RTL freeze).
Macros take 23% of it, and the low cell density leaves room for the wiring that dominates the center.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - contents
   * - south-west
     - landing buffer and the ``m0_`` R and AR registers in a port row of about 11 um along the edge, then the four staging macros standing above it
   * - south-center
     - staging read register, aligner and data writer, with the ``m0_`` AW, W and B registers in the port row
   * - south-east
     - ``m1_`` registers in a port row of about 9 um, and above it three parity columns, each with two accumulator macros stacked and the lanes of the column in its pin channel to the west
   * - middle band
     - the host bus wiring across the full width above the macros, with its stage 1 fence centred at x = 121 um and its stage 2 fence at x = 242 um (one and two thirds of the core width)
   * - north
     - ``desc_queue``, ``read_issuer``, ``retire_scoreboard``, ``ring_node`` and ``config_sync`` along the north edge, placed around the fences and under the bus wiring

Macro placement
~~~~~~~~~~~~~~~

The positions below are those of the fixed core of 362.88 x 181.44 um, in core coordinates.
Macros keep R0 or their mirror about the vertical axis (MY).
The staging macros and the lower accumulator macros have their origins on a 2.16 um step in y, which puts their M4 pins on track and their lower edges on the row grid, and all but staging 2 on a 0.432 um step in x.
Staging 2 abuts staging 1, so its origin lies at x = 46.096 um, which its horizontal M4 pins do not mind.
The upper accumulator macros stand 2.16 um above the lower ones, because the upper macro's lowest pin lies 48 nm above its edge and an abutted pair left a spacing fault there.
The pin side of each macro faces its channel, and its other sides are at the core edge, abutted to another macro, or behind a halo of about 1 um.
The north faces have a halo of about 2 um to keep the cells of the middle band off the macro edge.
The port rows include the halo below the macros.

.. list-table::
   :header-rows: 1
   :widths: 18 14 28 40

   * - macro
     - orientation
     - lower-left corner (x, y in um)
     - neighbours
   * - staging 0
     - MY
     - 0, 10.8
     - west side at the core edge, pins east into channel A
   * - staging 1
     - R0
     - 29.4, 10.8
     - pins west into channel A (about 13 um), east side abutted to staging 2
   * - staging 2
     - MY
     - 46.1, 10.8
     - pins east into channel B
   * - staging 3
     - R0
     - 75.6, 10.8
     - pins west into channel B (about 13 um), east side behind the halo
   * - accumulator p, lower
     - R0
     - 227.7 + 51.0p, 8.6
     - pins west into the lane channel of column p (about 18 um), 2.16 um below the upper macro
   * - accumulator p, upper
     - R0
     - 227.7 + 51.0p, 57.6
     - pins west into the same channel

Column 2 ends at the east edge.
The east sides of columns 0 and 1 face the lane channel of the next column behind the halo.
The staging channels are sized for the 534 signal pins of a pair, and the lane channels for the multipliers, product and bypass registers of a column.
Signals cross the macros on M5 to M7 only, because the macros block M1 to M4.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - edge
     - ports, in order
     - signals
   * - south, west half
     - ``m0_`` from west to east: R, AR, AW, W, B
     - 684
   * - south, middle
     - ``clk``
     - 1
   * - south, east half
     - ``m1_`` from west to east: AW, B, W
     - 358
   * - west
     - ``hbi_`` from south to north: valid, tag, strb, data, each in ascending bit order
     - 600
   * - east
     - ``hbo_``, each bit at the height of the matching ``hbi_`` bit
     - 600
   * - north
     - ``rst_n``, ``desc_`` and ``rec_`` toward the west, ``ring_`` with ``clk_ring`` and ``rst_ring_n`` toward the east, and the ten ``scan_in``/``scan_out`` pairs spread along the edge
     - 324

North and south pins are on M5 and M7, on average about 0.23 um apart under ``m0_`` and 0.44 um under ``m1_``.
The bus pins sit above the macros, from y = 110.16 um to 173.88 um in core coordinates, each ``hbo_`` pin at the height of its ``hbi_`` pin.
On M4 alone they would take about one track in two over that height, which leaves too little pin access, so they alternate between M4 and M6, 300 pins per layer at about 0.21 um (4.4 M4 tracks or 3.3 M6 tracks).
The straight bus wires then take about 35% of the M4 and M6 tracks in that band across the full width, which is where congestion with the fan-out of the aligner is expected.
Each stage fence (8.64 x 63.72 um) holds its stage's 600 scan flip-flops at about half density, and the stage gates stand between the fences (see Clock tree).

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails along the rows, narrow M5, M6 and M7 straps, and an M8 and M9 mesh whose straps are the supply pins of the block.
Each macro joins the grid through M5 straps over its M4 supply stripes.
The M5 straps are 0.12 um wide at a pitch of 5.4 um, the M6 straps 0.288 um at 10.8 um and the M7 straps 0.544 um at 10.8 um, so the three layers keep most of their tracks for the signals that cross the macros.
The M5 pitch puts every cell within 2.7 um of a strap of each supply. At 10.8 um the rows at the east ends of the lane channels, where the memory clock taps stand, lay up to 9.4 um from their nearest strap, and the drop there reached 2.73% at the 1.1 GHz grade (*Closure of the 1.1 GHz grade*). The pitch costs about 8 of the 225 M5 tracks in 10.8 um, and twice the M2 to M5 via stacks.
The M8 and M9 straps are 1.6 um wide at a pitch of 10.8 um, and the first M8 pair lies in the port band under the staging memories.
They span the core and stop at its edge, so the chip's grid reaches them from above, not at the outline.
In die coordinates the first M8 strap starts at y = 4.86 um and the first M9 strap at x = 15.12 um.
The core draws about 1.5 W/mm² at SS, and a mesh at 43.2 um with M7 at 21.6 um dropped 6%, so the mesh was made four times denser (runs, first whole sign-off).

Static IR drop must stay within 2.5% per rail at SS, which is 15.75 mV at 0.63 V, and the layout aims at 2.4%.
The check counts 2.5 mW for each staging macro and 2.0 mW for each accumulator macro, 22 mW in all (34.9 mA per rail), on top of each macro's Liberty power, with the cells' power taken from the activity of the sustained aligned run. At the 1.1 GHz grade the macros count 2.75 and 2.2 mW, and the run is at 0.909 ns.
The densest load is a staging pair, 5 mW on about 2,800 um².

Clock tree
~~~~~~~~~~

The ``clk`` root is at the middle of the south edge, between the ``m0_`` and ``m1_`` port rows.
The fakeram inputs need 50 ps of hold at all corners, so the macro clock pins are balanced early against their neighbouring registers, by 50 ps at FF, which is about 85 ps at SS.
Paths from registers into the macros had over 400 ps of setup slack at 1.0 GHz to pay for it, and paths out of the macros gain it. At 909 ps the worst memory write keeps about 80 to 90 ps, about the lead itself, on typical-only memory views.
The ``clk_ring`` tree is small and local to the ring node and configuration registers in the north-east.
In ``shift`` one tester clock drives both clock ports, so every path between the two trees is timed for hold, the 548-bit shadow into the configuration registers among them.
A ``clk_ring`` tree of about 165 ps against about 300 ps for ``clk`` (at SS) would need about 150 ps of hold delay on each such path.
A chain of BUFx4 cells at the ``clk_ring`` root therefore brings the ring registers to the FF arrival of the latest ``clk`` register that they feed plus 15 ps.
The two trees share no cell, so the 5% derate on each takes about 18 ps at FF from each path between them, and the offset covers most of it while the few paths from ``clk`` into the ring side take the rest as hold buffers.
The chain is built with the tree and not changed afterwards.

Before the tree is built, each clock gate is placed at the centroid of the pins that it drives, and a gate whose registers lie in two clusters, each of eight registers or more and further apart than 60 um and one and a half times their spread, gets a copy for the far cluster on the same clock, enable and test enable.
A gate that drives other gates counts each of them as the registers behind it, so that the unit gate of a parity column, whose matrix gates stand about 90 um west of its product and bypass gates, is split the same way.
The two host bus stage gates stand side by side halfway between their fences instead, and are fed from one net of the tree, so that the clock paths of the two stages part only below the gates.
The first stage is never delayed against the second, because it captures the host bus inputs, whose hold budget is 0 ps.
A gate whose registers mostly take or drive ports is sized, and delayed where it is early, to bring its registers to the mean arrival, where the port budgets count from, at the worse of SS and FF. The two host bus stage gates are balanced at FF alone, where the 0 ps hold budget of the host bus inputs binds.
The tree builder may move the other gates toward their registers, and every gate stays where the builder leaves it, so that no later repair lengthens the wires above the tree.
The trees are built to a slew of 45 ps, and at global route a tree net whose slew at SS exceeds 64 ps on the global route estimate gets a BUFx24 driver.
Hold is repaired to 0 ps at the tree stage, with the kit's delay cells allowed for it, and to 12 ps on the flow's extraction after routing, which reads the host bus input paths 6 to 11 ps better than sign-off's extraction.

Vt mix
~~~~~~

LVT is the main flavour.
Timing repair may use SLVT on critical paths, and SLVT must stay at or below 25% of the standard cells in the netlist, counted without tap and filler cells.
RVT may replace LVT where slack allows, to recover leakage.

Scan
~~~~

Scan is full, with all flip-flops on chains except the reset synchronizers.
There are ten chains, and the longest is at most 5% longer than the shortest.
Each scan input is timed for hold in both modes, since holding ``scan_en`` low does not remove the check, and a link between two flip-flops on different branches of the tree shares only the root, so derating and skew on both branches must then be covered by hold buffers.
The chains therefore keep the flip-flops of one clock gate together, and after the first placement they are stitched in snake order within each gate, so the order is still one of location within each group.
Once the tree is built they are stitched again with the flip-flops of each leaf buffer together, so that nearly every link lies within one leaf.
A lockup latch is inserted wherever a chain passes from one clock to the other.
Each clock gate has ``scan_en`` as its test enable, so all flip-flops shift at 100 MHz in ``shift``.
No chain ends on the first stage of a synchronizer.

Both modes hold ``scan_en`` constant by case analysis, so the sign-off timing does not see its changes.
The tester changes ``scan_en`` only at the middle of its 10 ns period, 5.0 ns after the last shift edge before a capture and 5.0 ns after the capture edge, and the chip's own distribution of that one signal to the block's port is given 2.0 ns.
Its fall must reach every scan-enable pin of a flip-flop and every test-enable pin of a clock gate before the capture edge, and its rise before the next shift edge, less their setup time and the 30 ps setup uncertainty.
A test-enable pin that the rise misses would leave a gate closed for one shift, and its flip-flops would drop a bit of the chain.
The latest arrival of either edge of ``scan_en`` at those pins, counted from the port at SS on the final layout, is therefore held to 5.0 - 2.0 - 0.5 = 2.5 ns, where 0.5 ns covers setup, uncertainty and the tester's own skew against the earliest clock arrival of 0 ns.
The tree of ``scan_en`` reaches about 26,500 pins and took 2.1 ns in release 1.2, so 3.0 ns of chip distribution would leave the block too little.
Each edge comes 5.0 ns after the clock edge before it, far behind the latest clock arrival of about 0.4 ns, so hold at those pins holds by construction.
The project's own check measures the latest arrival of both edges at every such pin and fails above 2.5 ns.

Spare cells
~~~~~~~~~~~

From release 1.7 the layout carries spare cells, so that a later change of function can be made in the metal and via layers alone.
Such a change leaves every placed cell, tap and filler where it stands, and with them every layer below V0.
Spares are no part of the RTL, and the cell count at synthesis does not include them.
The flow places them after the floorplan and before global placement (``flow/spares.tcl``), fixes them, and writes them with their tie nets, clocks and chain places to ``spares.txt``, which the stitch and finish stages write again and every ECO stage adds to its target netlist.

Mix
^^^

A group holds one tie-high and one tie-low cell and the 17 gates below, with one scan flip-flop in the south and two in the north band.
The mix follows the cell use of the release 1.6 netlist at synthesis (77,767 cells), in which AO22x1 (6,024), AND2x2 (5,946), the three-input AND-OR cells, INVx1 (9,240), OR2x2 (2,591), NOR2x1 (1,901) and XOR2x2 and XNOR2x2 (about 1,500 each, the parity arithmetic) lead.
The kit has no two-input multiplexer, so an AO22x1 with an inverter stands in for one, and the second AO22x1 of a group serves as AO21 with one input tied high.
OA22x2 serves as OA21 with one input tied low in the same way.
The three-input and wider cells (AND3, OR3, OA222, AO222) are left out, since each can be built from two of the group's gates, and a wider spare would leave most of its inputs tied.
The mix is sized by remapping the halt-cause change of release 1.4 onto these kinds alone (see Remapping of the halt-cause change below), which adds the second inverter and AND2 gate and the flip-flops on the clock ports' own trees.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - kind
     - per group
     - use
   * - XOR2x2, XNOR2x2
     - 1 each
     - parity and compare logic
   * - NAND2x1, NOR2x1, OR2x2
     - 1 each
     - decode and enables
   * - AND2x2
     - 2
     - enables, the kind that changes use most after the inverter
   * - AOI21x1, OAI21x1
     - 1 each
     - inverting and-or terms
   * - AO22x1
     - 2
     - next-state and read multiplexing, AO21
   * - OA22x2
     - 1
     - or-and terms, OA21
   * - INVx1
     - 2
     - inversion, mostly of a flip-flop's QN
   * - INVx3
     - 1
     - inversion of a larger load
   * - BUFx2, BUFx4
     - 1 each
     - buffering in two strengths, a hold delay
   * - SDFHx1
     - 1 (south), 2 (north)
     - a register bit on the scan chains: the first on a unit gate, the second of a north group on the clock of its nearest register
   * - TIEHIx1, TIELOx1
     - 1 each
     - hold every data input

Grid
^^^^

Groups stand on a grid over the whole core of nine columns (40.32 um), with three rows in the south (36.72 um, below y = 112.32 um in the die) and four rows in the north control band (17.82 um), which holds the descriptor queue, the read issuer, the ring node, the configuration and the scoreboard, where late changes are likeliest.
The north band thus has twice the groups per area and twice the flip-flops per group.
Each grid point takes the free place nearest to it, found by query of the free spans of the rows, for a group of two rows about 7 um long.
A place must keep clear of the macros and their halos, the host bus fences, the rows within 5.4 um of the west, east and north edges, and the 10.8 um port row along the south edge.
A grid point over a macro moves to the nearest channel or edge beside it, and is dropped where another group already stands within 15 um.
This leaves about 60 groups and about 1,000 spares (1,115 cells with the ties), near 1% of the placed cells and about 0.2% of the core's area.

Every core row position outside the south port row lies within about 30 um, in a straight line, of a free spare of each kind, which is up to about 42 um of Manhattan wire.
The south port row lies under the staging and accumulator macros, so its positions lie up to about 60 um from a group.
The own check ``own-spares`` holds the layout to 30 um and 60 um, to 800 to 1,300 spares, and to the rules below.

Inputs and ties
^^^^^^^^^^^^^^^

Every gate input is tied, alternately to the group's tie-high and tie-low net, and each flip-flop's data input to the tie-low net, so each tie cell drives 18 to 21 inputs within about 7 um.
Gate outputs are left open.
The gates, the ties and the two tie nets are marked dont_touch, so that no repair sizes, buffers or removes them.
A metal-only change moves a spare's input from its tie net to a net of the change and its output onto the change's load.

Spare flip-flops
^^^^^^^^^^^^^^^^

A spare flip-flop is a scan flip-flop on the chains, with its data input on the tie-low net and its scan enable on ``scan_en``.
The first flip-flop of a group is clocked from the unit gate above its nearest core register, outside the host bus fences: that register's clock gate, or the gate that clocks that gate.
The second flip-flop of a north group takes the clock of its nearest register of either clock: the unit gate above it, or the clock port's own tree where that register has no gate, as the synchronizers and status registers by the ring node have, where the halt-cause change put its six ungated flip-flops.
A third trial with the second flip-flops on the ungated trees everywhere in the north made the tree reach 35 more sinks from its root, and every register's clock came about 50 ps later.
A new register can only take a spare flip-flop on its own gate or clock, so a unit's register wider than the spares on its gate nearby is not a metal-only change.
Clock gates and synchronizer cells are not in the mix: a change loads a register through an enable multiplexer, and a synchronizer built from two spare flip-flops needs a crossing entry of its own in the change's configuration.
A flip-flop under a gate deep inside a unit (an entry or word gate) left its next state undecided in sign-off's equivalence proof on the first trial layout, and on the unit gates it was proved, so the unit gate is the rule.
The flip-flops are not marked dont_touch, and they are stitched by location with the registers of their gate.
The parity columns' registers are left out of that choice: on the fourth trial three spares on the gate of column 2 made its tree later, its port registers stood about 24 ps later against the mean than in release 1.6, and the port skew was 33 ps against the 21.7 ps goal.
Hanging the spares on their gate's tree after it was built kept the trees but left spares up to 100 um from any net of their gate's tree, whose wires broke the clock slew limit, and their buffers moved gates and added hold buffers, so the spares stay in the trees.
About 95 spare flip-flops added 0.037 mW at 1.0 GHz, clock pins included, and all spares 0.051 mW with 0.016 mW of leakage (sign-off power of the first trial layout, flops on gates deep in the units), against 0.40 mW of room under the 85.0 mW goal in release 1.6.
On unit gates and the ports' trees a flip-flop clocks in more cycles: in the record run of release 1.7 the spares drew 0.094 mW at 1.0 GHz, 0.080 mW of it the flip-flops, and the block 84.78 mW.

Remapping of the halt-cause change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The halt-cause change of release 1.4 was synthesized before and after onto the provisional kinds alone, and the netlist update of the router found the cells that it adds (*Spare cells for the halt cause change*).
It adds 33 cells: 8 flip-flops, 9 INVx1, 9 AND2x2, 3 OR2x2, 2 NOR2x1 and 2 AO22x1.
22 of them lie within 15 um of the ring node at about (227, 146) um, among them six flip-flops within 4.4 um of one spot, four on ``clk_ring`` and two on the ungated ``clk``, and the two others sit on the descriptor queue's gate.
With one gate of each kind in a group the change needs about ten groups, and six with two inverters and two AND2 gates, so the group holds two of each.
Adding AND3x1, OR3x1, AOI22x1 and OAI22x1 to the kinds gave 48 gates for the same change instead of 25, so they are left out.
Mapped onto the spares of the first trial layout, 30 of the 33 cells found a spare of their kind within 30 um, and none of the six flip-flops by the ring node found one on its clock, which the second flip-flop of the north groups now provides.

Setup room by region
^^^^^^^^^^^^^^^^^^^^

One spare stage 25 um from its logic costs about 60 to 80 ps at SS, more than the worst setup slack of the release 1.6 layout at 909 ps (+16.0 ps), and the stage places and sizes nothing.
The table gives the setup slack at SS of the endpoints in each region of the release 1.6 layout on sign-off's parasitics, worst and 5th percentile (*Extraction correlation on the release 1.6 layout*, section Setup room by region).
Regions are four columns of the core, split at the north band.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - region
     - endpoints
     - ``func`` at 909 ps, ps
     - ``func`` at 1000 ps, ps
   * - south 1
     - 4,165
     - 100.3 / 192.3
     - 192.5 / 283.5
   * - south 2
     - 10,574
     - 89.4 / 246.4
     - 181.6 / 337.4
   * - south 3
     - 8,948
     - 68.7 / 241.5
     - 160.9 / 332.5
   * - south 4
     - 5,800
     - 72.5 / 199.7
     - 164.7 / 290.7
   * - north 1
     - 2,830
     - 79.6 / 189.0
     - 171.8 / 280.0
   * - north 2
     - 11,675
     - 16.3 / 164.7
     - 108.5 / 256.7
   * - north 3
     - 8,786
     - 64.3 / 134.7
     - 156.5 / 225.7
   * - north 4
     - 2,462
     - 148.3 / 291.3
     - 239.3 / 382.3

A change at 909 ps therefore has about 130 ps on 95% of the endpoints of every region, enough for one spare stage 25 um away, but not on the host bus stages (north 2), on the scoreboard's worst paths (38.8 ps worst and 126.8 ps at the 5th percentile of its endpoints), nor at the grid's full reach of 42 um of Manhattan wire.
A change in the south port row, up to 60 um from a group, will mostly miss at 909 ps.
The stage's timing before routing rests on estimated wires, which the flow's extraction reads up to about 20 ps better than sign-off's at SS, so only the change's own sign-off at both grades decides it.
The metal-only stage times every mapped path at both grades before routing and stops on one that misses, naming it, and a change that cannot close at 909 ps in the metal layers is not made as a metal-only change.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A change of function is given as an RTL patch in ``eco/``, applied to a copy, as the functional ECO of release 1.4 was.
The stage on the routed database synthesizes the patched RTL onto the group's kinds alone, finds what differs from the base netlist, maps each new gate onto the nearest free spare of its kind, or of a kind that serves it with its other inputs tied (an ``AO22x1`` or ``OA22x2`` for an ``AND2x2`` or ``OR2x2``, an ``AOI21x1`` for a ``NOR2x1``, an ``OAI21x1`` for a ``NAND2x1``, an ``INVx3``, ``NAND2x1`` or ``NOR2x1`` for an ``INVx1``), and each new register onto a free spare flip-flop on its clock within 60 um, and times the change in both modes at both grades, at SS and FF, through every mapped cell and every kept net that gains or loses a pin, before and after routing.
Only then does it move the spares' pins from their ties to the change's nets and route the nets whose pins changed, with every other net held fixed.
It places, sizes and removes no cell.
Its own sign-off configurations judge the changed layout in full at both grades, and keep ``base_layers`` with the ports, pins, pin order and outline in their frozen table, whose start is the base's routed layout.
A change uses up spares where its logic stands, so the reach of the free spares after it is reported against the plan's bars, which hold for the base. The change of release 1.8 leaves ``AO22x1`` and ``OAI21x1`` 41 um from the north edge above x = 185 um (*Metal-only change of release 1.8*).


RTL freeze
----------

The RTL is frozen at commit 816dfbf ("Hold a discard while a rejected record is arriving").
After freeze, an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The changes since are the late-piece fix of release 1.1 (``runs/late_piece.rst``) and, in release 1.3, the register clock gates for the power and area aims, the descriptor input register for its setup path, and the removal of the registers that the equivalence record lists (``runs/power_recovery.rst``, ``runs/equivalence.rst``).
The outline stays as frozen.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - item
     - value
     - reason
   * - cells at synthesis
     - 107,091 (26,470 registers), 30,510 um² with the memories
     - the frozen netlist, LVT at SS. About twice the 50,000-cell estimate: each of the 26,470 registers maps to a flip-flop, an inverter on its QN output and an enable multiplexer, and the 24-word drain buffer, the 32-entry piece FIFO, the W FIFO and the host bus stages hold about 14,700 of them
   * - cells at synthesis, release 1.3
     - 77,753 (26,478 registers), 28,038 um² with the memories
     - the register gates remove most enable multiplexers, so the frozen core is 42.6% used at synthesis. The outline is kept, because the chip's floorplan reserves it
   * - core
     - 362.88 x 181.44 um
     - 30,510 um² at 46% needs 66,326 um². The nearest 2:1 outline whose width is a multiple of the 0.432 um macro step and whose height is a multiple of the 2.16 um step gives 46.3%
   * - die
     - 371.52 x 185.76 um (69,013.56 um²)
     - the outline that the chip's floorplan reserves is the die, so the die is the 2:1 rectangle. The first die, 371.52 x 190.08 um with 4.32 um all round, was 1.955:1 and was changed after freeze for that reason. Around the frozen core the 2:1 die leaves 4.32 um east and west and 2.16 um north and south. At least 4.32 um on every side would need a die of 380.16 x 190.08 um (72,261 um²), 4.7% more area for no wiring need. On the 0.054 um site grid no other 2:1 die falls within 69,000 to 69,014 um², and of the splits between core and margin only this one keeps the frozen core
   * - macros
     - 14,954.5 um²
     - four staging and six accumulator macros

The lane count stays at 32, because 16 lanes halve the throughput. The estimate is corrected here and was not met by cutting function.
