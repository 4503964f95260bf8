Riobamba-ECE protocol models
============================

Two protocols of ``riobamba_ece`` are model-checked in Murphi: the accumulate pipeline, cycle by cycle, and the ordering of retirement between the units that feed the scoreboard.
Both models are kept at the smallest size at which requests collide.
The pipeline model found no fault in the rules as written. The retirement model found three, and the rules that close them are given below and in the testbench cases.

Running the models
------------------

``make model`` runs ``murphi/run.sh``, which needs the Debian package ``rumur`` and a C compiler.
For each model, the script generates the verifier with four threads and stuck-state detection, compiles it with ``cc -O2 -mcx16`` and runs it with a limit of 300 seconds.
It then runs each model once more for each rule under test, with that rule switched off, and expects every such run to fail.
The script exits non-zero when a model fails, when a broken rule is not caught, on a time-out or crash, or when a tool is missing.
Its output and the generated verifiers go to ``build/murphi`` unless another folder is given.
``MODEL_THREADS`` and ``MODEL_SECONDS`` change the thread count and the limit.
The models are not run in CI.

Every rule under test is a constant near the top of its model.
The constants are set to the design's rules, and ``run.sh`` clears them one at a time.

Accumulate pipeline model
-------------------------

``murphi/accumulate.m`` models one parity column as described in the micro-architecture document, section "Accumulate pipeline". One rule firing is one ``clk`` edge.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - as modelled
   * - E0 scheduler
     - takes an offered op or the op it withheld. An op issued one cycle after an op that writes the same bank must target the same word, and then takes the bypass, or be a first touch. Otherwise it is withheld for one cycle and stays at E0.
   * - touched map
     - one bit for each word of each slot, set when the op is issued and cleared for the whole slot by ``slot_free``
   * - E1 to E3
     - op registers holding slot, word, product, first-touch and bypass bits
   * - accumulator read
     - issued at the edge that moves an op from E2 to E3, unless it is a first touch or takes the bypass
   * - write-back
     - at the edge that leaves E3: product for a first touch, bypass register XOR product for a bypass, otherwise the read data XOR product. The bypass register captures the written value.
   * - ``acc_valid``
     - in the cycle after the write-back
   * - close and ``drain_start``
     - a slot closes once its op stream has ended and none of its ops is at E0 to E3 or in ``acc_valid``. ``drain_start`` goes to the oldest segment only, and only while no drain is busy.
   * - parity drain
     - reads the slot's words in order, each at an edge where its bank has neither a pipeline read nor a write. Data arrives one cycle later in a drain buffer that holds the segment. Words leave on ``m1_`` one at a time under random backpressure. The parity B response gives ``parity_done``, then retirement, then ``slot_free`` one cycle later.
   * - environment
     - in every cycle, an op for any word of any open slot with any product, or none, or the end of an open slot's stream. A stream may end only after every word of the slot has been touched.

Size
~~~~

Two slots of two words in two banks, so each bank holds one word of each slot and a different word of the same bank is always in the other slot.
Three segments pass through the two slots, so one slot is reused after its drain.
Products are 1 bit wide. Only one word, chosen in the start state, receives non-zero products, and every word is chosen in one of the start states.
This is enough because no control decision depends on data. Over GF(2), any difference between the set of products that reach a word and the set that should reach it shows for some choice of values.
The parity columns share one address in every cycle, so one column stands for all three.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - how it is checked
   * - no lost or stale partial
     - every write-back equals the XOR of all products issued to that word since its first touch, computed when each op is issued
   * - no stale read
     - no pipeline read or drain read of a word that has not been written since reset or ``slot_free``
   * - bypass source
     - the bypass register holds the slot and word of the op that uses it
   * - single-port banks
     - no bank sees a read and a write at one edge, drain reads included
   * - drain data
     - every word sent on ``m1_`` equals the final accumulation of its word
   * - no deadlock
     - from every reachable state all three segments can still drain and retire (a Rumur liveness property)

Left out
~~~~~~~~

The model has no staging banks, landing buffer, aligner or byte masks. An op carries its product directly.
Word ops and flush ops are not told apart, because both read and write the accumulator alike.
The W FIFO and ``dw_member_ok`` gating, halt, discard and core reset are not modelled.
A discarded segment is never drained, so the drain logic does not change for it.
Ops reach only open slots. A late piece that reaches a closed segment (see the retirement model) is not modelled here. The bank rule does not depend on the slot, so it cannot cause a collision, but the drained parity of that segment is then not defined.

The size with four words per slot, two of them in each bank of a slot, gave 50,430,449 states.
Its safety search took 909 s on four threads and found no violation.
Its liveness pass proves about 2,000 states a second and was stopped, so deadlock freedom at that size is not shown.
That size exceeds the five-minute limit, so ``run.sh`` checks the two-word size. The only case the two-word size lacks is a conflict between two words of one slot in one bank, and the four-word safety search covers it.

Decisions
~~~~~~~~~

"The same word" in the withhold and bypass rules is taken as the same accumulator address, slot and word together.
The first-touch decision and the setting of the touched bit both happen at E0.
The scoreboard closes a slot at the earliest edge after ``acc_valid`` of its last op, and the drain may read at the next edge. This is the tightest timing the micro-architecture allows.
A stream may end only after every word of its slot has been touched. This stands for the close rule of the interface document, under which each data member has exactly 256 bytes, so every word of every member has been written before the drain.

Retirement ordering model
-------------------------

``murphi/retire.m`` models retirement as messages between the read issuer, the pipeline, the data writer with the fabric, the parity drain and the scoreboard.
Every message is checked against the state of the unit that receives it, and a message that this state does not expect is an error.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - as modelled
   * - read issuer
     - issues pieces for segments inside the window, in any order of segment and member. It may issue one overlapping piece in a run (a second piece of one member in one segment), or one late piece whose segment has already left the window. A rejected descriptor posts a rejected record and halts the engine.
   * - pipeline
     - holds two pieces in issue order. Starting a piece pushes its burst to the data writer and counts one owed data write at the scoreboard. The accumulated bytes of the oldest started piece go to the scoreboard as a message.
   * - data writer and fabric
     - a slot FIFO for each write ID (one per data member) of two bursts. B responses return in order for each ID and in any order between IDs, each OKAY or SLVERR. The writer sends ``b_done`` with the slot taken from its FIFO.
   * - parity drain
     - ``drain_start``, drain reads done, parity B (OKAY or SLVERR), ``parity_done``
   * - scoreboard
     - for each slot: bytes per member, issued pieces not yet accumulated, owed data writes, flags and state. It closes, drains and retires strictly in zone order. Retirement waits for the record port, then frees the slot and moves the window.
   * - halt
     - no further piece is issued. Once nothing is in flight or owed and the oldest segment is not complete, the open segments up to the last one that received a piece are posted as discarded in zone order. A complete segment reached on the way still closes, drains and retires.
   * - record port
     - the command processor takes records at any time

Size
~~~~

A window of two slots, two data members, one parity member and three segments, so one slot is reused.
Each member's 256 bytes arrive as one piece, so an overlapping piece brings its member to 512 bytes.
One error response may occur in a run. The record port holds one record, and each channel toward the scoreboard holds one or two messages.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - how it is checked
   * - ownership
     - every byte count, ``b_done`` and ``parity_done`` carries the segment that caused it, which must be the segment that the slot holds, in the state that expects the message
   * - order
     - retired and discarded records leave in zone order without gaps
   * - complete before record
     - no record while a piece, a burst or a message of its segment remains, and a retired segment has 256 bytes of every member unless it carries the overflow flag
   * - no lost response
     - every B response is counted against its own segment. The record flags equal the OR of that segment's responses and its overflow.
   * - no deadlock
     - no state without an enabled rule except the finished one, and from every reachable state either every segment retires or the halt completes (a Rumur liveness property). A rejected descriptor cannot rescue a stalled engine in the model.

Left out
~~~~~~~~

Read errors, byte offsets within a segment, the second and third parity members and more than one error response per run are not modelled.
The model has no cycle timing, staging, AR issue, descriptor decode, APPLY, window re-arming or core reset.
Pieces are issued directly, without the descriptors that carry them.

Decisions
~~~~~~~~~

``aw_owed`` for a piece is counted no later than the accumulated bytes of its first word. The RTL meets this by latency, because ``aw_push`` leaves at piece start and ``acc_valid`` follows E4.
A late piece that reaches a closed segment sets that segment's overflow flag, so its record is a retired record with bit 6 set.
A piece behind the window marks no record, because its segment's record has already been posted.
A rejected record is posted when the record port has room, and the engine halts then.

Results
-------

Measured with ``make model`` on four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - model
     - states
     - rules fired
     - time
   * - accumulate pipeline, 2 slots x 2 words
     - 305,302
     - 3,293,952
     - 23 s
   * - accumulate pipeline, 2 slots x 4 words, safety only
     - 50,430,449
     - about 203 million
     - 909 s
   * - retirement ordering
     - 2,586,388
     - 10,336,054
     - 60 to 66 s

The whole script, both models and seven runs with a broken rule, takes about two minutes.

Counterexamples and cases
-------------------------

Retirement ordering
~~~~~~~~~~~~~~~~~~~

The first run used the rules as the interface and micro-architecture documents state them and failed.
Each counterexample below led to a rule, and the model was run again with it.

#. **Late piece in flight at close.** Segment 0 receives a 256-byte piece of member 1 and one of member 0, then a second, overlapping piece of member 0 is issued behind them. The first two are accumulated, both members reach exactly 256 bytes and the segment closes. The third piece then delivers bytes to a closed segment. Had the segment retired first, those bytes would have been counted against segment 2 in the same slot. Rule: a segment closes only when every member has 256 bytes and every issued piece of the segment has been accumulated (issued bytes equal accumulated bytes).
#. **Piece issued after close.** Segment 0 closes. A later descriptor for segment 0, accepted because the segment is still inside the window, issues its piece into the closed slot. Rule: a piece issued to a closed segment is a member overflow. The engine halts, the segment's overflow flag is set, and the piece still flows, so both writes reach the destination in issue order. The segment retires only once the piece's bytes are accumulated, so the slot is never reused under them. The parity of that segment is not defined.
#. **Piece behind the window.** Segment 0 retires while a late piece of it still waits in the read issuer. A piece is held until its segment is inside the window, so this one is held for ever. In the model no later piece issues and segment 2 never fills. Rule: a piece whose segment lies behind the window is a member overflow. It is dropped without a read or a write, the engine halts, and no record is posted for it.

The rule that ``aw_owed`` precedes the accumulated bytes was switched off on purpose.
The scoreboard then saw no owed write, and segment 0 closed, drained and retired while a data burst of member 0 was still unacknowledged.

Accumulate pipeline
~~~~~~~~~~~~~~~~~~~

The rules as written hold. Each rule was switched off once to show that the checks catch it.

#. **Withhold rule removed.** Ops (slot 0, word 0, first touch), (slot 1, word 0, first touch) and (slot 0, word 0) are issued on consecutive cycles. The third op's accumulator read meets the second op's write-back in bank 0 at one edge.
#. **Bypass compares the word index only.** Op (slot 0, word 0) is followed one cycle later by (slot 1, word 0), which takes the bypass and adds slot 0's partial to slot 1's word.
#. **Drain ignores bank use.** A drain read falls at an edge where the pipeline writes the same bank.

Broken rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule switched off
     - failure reported
   * - ``WITHHOLD_RULE``
     - bank read and written at one edge
   * - ``BYPASS_COMPARES_SLOT``
     - bypass register holds another word
   * - ``DRAIN_WAITS_FOR_FREE_BANK``
     - drain read meets pipeline access
   * - ``AW_OWED_BEFORE_ACC``
     - record posted before every write of the segment settled
   * - ``PIECE_COUNT_RULE``
     - bytes for a segment that has closed
   * - ``CLOSED_SEGMENT_RULE``
     - bytes for a segment that has closed
   * - ``BEHIND_WINDOW_RULE``
     - deadlock

The state count at which a broken run stops varies with thread timing.

Testbench cases
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - case
     - stimulus
     - expected
   * - P1
     - two segments open, with back-to-back pieces whose boundary words fall in one accumulator bank, alternating between the segments
     - parity of both segments is correct, and no accumulator bank sees a read and a write at one edge
   * - P2
     - the last word op of a piece of segment n followed directly by the first word op of segment n + 1 at the same word index
     - no bypass between the segments, and parity of both is correct
   * - P3
     - sustained aligned 8+3 copy, row by row, so drains run while both banks are busy
     - parity of every segment is correct, and no drain read meets a pipeline access of its bank
   * - P4
     - more than 16 segments in a row, with segment n + 16 starting as soon as the window allows
     - parity of segment n + 16 holds no partial of segment n
   * - R1
     - k = 2, segment 0 with 256 bytes of each member, then an overlapping 32-byte descriptor for member 0 whose read data is slow
     - segment 0 does not close early. The engine halts and segment 0 is posted as discarded with flag bit 6.
   * - R2
     - as R1, with the overlapping descriptor posted after segment 0 has closed and before its record (``m1_`` B responses held back)
     - segment 0 is retired with flag bit 6 after the late piece's writes are acknowledged. The engine halts and the later open segments are discarded.
   * - R3
     - as R2, with the late piece unable to issue before segment 0 retires (staging filled by segment 1 pieces whose read data is held back)
     - the piece is dropped without a read or a write, the engine halts, the open segments are discarded and the engine reaches IDLE
   * - R4
     - data B responses of one member delayed well past the segment's parity B
     - no record before every data and parity B of its segment
   * - R5
     - k = 2, segment 0 with member 0 only, segment 1 complete, then a rejected descriptor
     - the rejected record, then segment 0 discarded, then segment 1 retired with its parity written
