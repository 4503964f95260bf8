Riobamba-ECE micro-architecture
===============================

This document fixes the units of ``riobamba_ece`` and the signals between them.
The external behaviour is in the interface document, and the floorplan and clocking are in the plan.
Shared types and field positions are in ``rtl/ece_pkg.sv``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``desc_queue``
     - input register, eight-entry descriptor table, decode and reject checks, window arming, described-byte count for the apply rule, halt state, ``desc_ready``
   * - ``read_issuer``
     - piece cutting oldest segment first, staging reservation, AR port register, read ID pool, piece FIFO (32 entries) toward the pipeline, owed-R count
   * - ``stage_buffer``
     - R port register, landing buffer (four entries, each bank's oldest written first), burst table by read ID, landed bits, four ``stage_ram``, and the E0 scheduler that issues staging reads with the bank, first-touch and bypass decisions
   * - ``aligner``
     - E1 raw beat register, rotation and merge, E2 aligned beat register with byte mask
   * - ``data_writer``
     - AW queue, W FIFO, ``m0_`` AW, W and B port registers, per-ID FIFO of segment slots for B attribution
   * - ``parity_column``
     - coefficient matrix at E2, ``LANES`` GF(2^8) multipliers, E3 product register, two ``acc_ram`` banks, bypass register, drain read port
   * - ``retire_scoreboard``
     - 16 slots with byte counts per member, flags, last tag, owed data writes, close, drain and retire in zone order, record queue and ``rec_`` port
   * - ``parity_drain``
     - drain reads in free accumulator cycles, drain buffer of 24 words, ``m1_`` AW, W and B port registers
   * - ``ring_node``
     - ring pipeline register, working registers, shadow set, APPLY and PENDING, ring side of the copy handshake, status synchronizers
   * - ``config_sync``
     - core side of the copy handshake, core copy of the configuration (``config_t``)
   * - ``host_bus_pipe``
     - the two pass-through stages

Wrappers: ``stage_ram`` (one fakeram_256x128), ``acc_ram`` (one fakeram7_64x256), ``clock_gate`` (ICGx1 with a test enable), ``sync_cell`` (two flip-flops) and ``reset_sync``.

Resets and clock gates
----------------------

``reset_sync`` takes a pin reset and a clock and gives an active-high reset that asserts and releases on that clock's edges.
It has two flip-flops with asynchronous set from the pin, then two flip-flops without reset, so every register of the domain sees a reset that changes only at clock edges.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning
   * - ``core_reset``
     - ``rst_n`` through ``reset_sync`` on ``clk``. Synchronous reset of all core logic except the AXI4 port logic.
   * - ``ring_reset``
     - ``rst_ring_n`` through ``reset_sync`` on ``clk_ring``. Synchronous reset of the ring domain.
   * - ``ring_reset_core``
     - ``rst_ring_n`` through a second ``reset_sync`` on ``clk``.
   * - ``axi_reset``
     - ``core_reset & ring_reset_core``, registered. Reset of the AXI4 port logic.
   * - ``quiesce``
     - ``core_reset & ~axi_reset``. The AXI4 port logic finishes what it owes and starts nothing.

Every unit has at least one ``clock_gate``, whose enable includes ``core_reset`` (or the domain's reset) so that synchronous resets take effect, and whose test enable is ``scan_en``.
Below the unit gate, each group of 16 bits or more that shares a load enable has a gate of its own on the unit's gated clock, and its registers load on every edge of that clock.
The groups are listed below with their enables, and a group that is reset has its reset in its enable.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 30

   * - unit
     - registers
     - bits
     - enable
   * - ``sync_fifo``
     - each entry of a FIFO 16 bits wide or more (W FIFO, AW queue, piece FIFO, AR queue, record queue)
     - width
     - push to that entry
   * - ``desc_queue``
     - input register (``in_source`` to ``in_tag``)
     - 108
     - ``desc_ready``
   * - ``desc_queue``
     - each table entry: member and tag, then source, remaining length, segment and offset
     - 19, 85
     - take into that entry; take or update of that entry
   * - ``desc_queue``
     - ``armed_segment`` and ``arm_segment``, ``reject_record``, the four stages of the described-byte count, ``touched_last``, ``deficit``
     - 25 to 62
     - first take, refusal, the valid of the stage before, with ``core_reset`` or ``copy_done`` where reset
   * - ``read_issuer``
     - ``cut_*``, ``cut_length`` with ``page_room``, ``plan_*`` with ``update_*``, ``burst_b`` with the issue fields
     - 107, 17, 192, 70
     - the cutter state that loads them, ``issue_now``
   * - ``read_issuer``
     - AR port register (``m0_araddr``, ``m0_arid``, ``m0_arlen``), and the burst record for the stage buffer
     - 53, 18
     - ``ar_load`` (``!m0_arvalid | m0_arready``), with ``axi_reset`` for the port register
   * - ``stage_buffer``
     - R port data, each landing buffer entry
     - 256, 4 x 256
     - ``m0_rready`` (a register), the beat written to that entry
   * - ``stage_buffer``
     - next piece, fields of the current piece, AW fields toward the data writer
     - 83, 69, 37
     - piece taken, piece advanced, first issue of a piece, each with ``core_reset``
   * - ``aligner``
     - raw beat, held beat, aligned word with its byte mask
     - 256, 248, 288
     - ``op_read``, ``e1_hold``, ``e1_emit``
   * - ``parity_column``
     - coefficient matrix at E1 and E2, product register, bypass register
     - 64, 64, 256, 256
     - ``op_emit``, ``e1_valid``, ``e2_valid``, ``e3_valid``
   * - ``parity_drain``
     - drain buffer, one gate for each word position across the three columns
     - 8 x 768
     - ``capture_valid`` and ``capture_word``
   * - ``parity_drain``
     - parity address halves, ``m1_`` AW port register, ``m1_`` W strobe, last and beat count, ``m1_wdata``
     - 51, 48, 44, 36, 256
     - ``drain_start`` (and the carry cycle), ``aw_load``, ``w_load``, with ``axi_reset`` on the port registers
   * - ``data_writer``
     - ``m0_`` AW port register, ``m0_`` W strobe, last and remaining count, ``m0_wdata``
     - 52, 37, 256
     - ``aw_load``, ``w_load``, with ``axi_reset`` on the first two
   * - ``retire_scoreboard``
     - each slot's byte counts and last tag, ``hold_record``, ``drain_slot`` with ``drain_segment``, ``window_base``, ``close_segment``
     - 16 x 28, 64, 28, 24, 24
     - the slot's accumulate (with ``core_reset`` and the slot's clear), ``reject``, ``can_close``, the window's moves with ``core_reset``

The record port register (``rec_data``) keeps its multiplexers, as the plan states, and so do groups under 16 bits.
The host bus stages keep their gates of release 1.2, on the valid of the stage before.

Accumulate pipeline
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - E0
     - the scheduler issues an op: a staging read (both macros of the beat's bank) or a flush op without a read. The op's destination word, slot, member, first-touch and bypass bits are decided here.
   * - E1
     - raw beat register in the aligner. The column registers the coefficient matrix for the op's member.
   * - E2
     - aligned beat register with byte mask, word, slot, member, first-touch and bypass bits.
   * - E3
     - product register in each column. The accumulator read of the op's word is issued at this edge unless the op is a first touch or takes the bypass.
   * - E4
     - ``old XOR product`` (or ``product`` for a first touch, or ``bypass XOR product``) is written back and captured in the bypass register.

An op at E0 issued one cycle after an op that writes the same bank must either target the same word (it then takes the bypass and issues no read) or be a first touch (no read). Otherwise the scheduler withholds it for one cycle.
A word is a first touch when its bit in the 16 x 8 touched map is clear. The bit is set when the op is issued and cleared for the whole slot by ``slot_free``.
Bytes outside the op's mask enter the multipliers as zero.

The drain reads a bank at an edge where neither a read (op in E2 without first touch or bypass) nor a write (op in E3) of that bank happens. All three columns share one address.

Interfaces between units
------------------------

All pulses are one ``clk`` cycle wide. All signals are registered at their source unless stated.

``read_issuer`` to ``stage_buffer``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - signal
     - meaning
   * - ``burst_valid``, ``burst_id[4:0]``, ``burst_stage_addr[8:0]``, ``burst_slot[3:0]``
     - pulse when an AR burst enters the AR port register: its ID, the staging beat of its first beat, and its piece's slot
   * - ``piece_valid``, ``piece_ready``, ``piece`` (``piece_t``)
     - piece FIFO output, in issue order. ``stage_addr`` is the staging beat of the piece's first source beat, ``beats`` the number of source beats (1 to 9).

``stage_buffer`` to ``read_issuer``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - signal
     - meaning
   * - ``id_release``, ``id_release_id[4:0]``
     - pulse when the last beat of a burst has been written into staging
   * - ``stage_release``
     - pulse for each staging beat freed by the E0 scheduler (one at most a cycle)
   * - ``r_last_seen``
     - pulse for every R handshake with ``rlast``, also while quiescing (for the owed-R count)

``stage_buffer`` to ``data_writer``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - signal
     - meaning
   * - ``aw_push``, ``aw_segment[23:0]``, ``aw_slot[3:0]``, ``aw_member[2:0]``, ``aw_word[2:0]``, ``aw_words[3:0]``
     - pulse when the scheduler starts a piece: its burst starts at destination word ``aw_word`` and has ``aw_words`` beats (1 to 8)
   * - ``w_push``, ``w_data[255:0]``, ``w_strb[31:0]``
     - one destination word leaving E2
   * - ``dw_member_ok[7:0]`` (from ``data_writer``)
     - the AW queue and that member's slot FIFO can take one more burst. The scheduler starts a piece only when its member's bit is set.
   * - ``w_free[4:0]`` (from ``data_writer``)
     - free entries of the eight-entry W FIFO. The scheduler issues a word op only when ``w_free >= 4``.

``stage_buffer`` to ``retire_scoreboard``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - signal
     - meaning
   * - ``acc_valid``, ``acc_slot[3:0]``, ``acc_member[2:0]``, ``acc_bytes[5:0]``, ``acc_tag[15:0]``
     - in the cycle after the write-back edge E4 of each word op: the bytes accumulated (popcount of the mask)
   * - ``rd_err_valid``, ``rd_err_slot[3:0]``, ``rd_err_resp[1:0]``
     - pulse for an R beat with SLVERR or DECERR, with its burst's slot
   * - ``pipe_idle``
     - no piece in the scheduler, no op in E0 to E4, landing buffer empty, no staging beat reserved but unread

The ``aligner`` and ``parity_column`` sit inside the pipeline and are driven by ``stage_buffer``'s op bundle. The bypass and the first-touch decisions travel with the op.

``retire_scoreboard`` to ``stage_buffer`` and ``parity_drain``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - signal
     - meaning
   * - ``drain_start``, ``drain_slot[3:0]``, ``drain_segment[23:0]`` (to ``parity_drain``)
     - pulse: the oldest segment has closed and its parity may be drained
   * - ``drain_busy`` (from ``parity_drain``)
     - a drain is in progress. ``drain_start`` waits for it to clear.
   * - ``parity_done``, ``parity_done_slot[3:0]``, ``parity_done_resp[1:0]`` (from ``parity_drain``)
     - pulse once all three parity bursts of the slot have their responses. ``resp`` holds the OR of SLVERR (bit 0) and DECERR (bit 1).
   * - ``slot_free``, ``slot_free_slot[3:0]`` (to ``stage_buffer``)
     - pulse when a slot's segment is retired or discarded

``parity_drain`` to ``parity_column``: ``drain_rd``, ``drain_addr[6:0]`` (``{slot, word}``), with data one cycle later on each column's ``drain_data[255:0]``.
Each column gives ``bank_free[1:0]`` for the next edge, computed from its E2 and E3 registers.

``data_writer`` to ``retire_scoreboard``: ``aw_owed``, ``aw_owed_slot[3:0]`` (pulse when a burst enters the AW queue) and ``b_done``, ``b_done_slot[3:0]``, ``b_done_resp[1:0]`` (pulse for each B response, with its slot from the per-ID FIFO).

``desc_queue`` and ``read_issuer`` share the descriptor table.
``retire_scoreboard`` gives them the window (``window_armed``, ``window_base[23:0]``, ``retire`` pulse) and takes ``arm``, ``arm_segment[23:0]`` from ``desc_queue``.
``read_issuer`` gives the scoreboard ``issue_valid``, ``issue_slot[3:0]`` and ``issue_bytes[8:0]`` (registered, for each piece issued) and ``issue_head``, high in the cycle in which a piece is issued to the slot of ``window_base``.
The issuer tests a piece against the window base of its issue cycle and the scoreboard counts the issue two cycles later, so the first segment does not retire while ``issue_head`` is high or ``issue_valid`` names its slot. A late piece then reaches a closed segment, not a retired one.
``halt`` (from ``desc_queue`` or ``retire_scoreboard`` on overflow) stops piece issue, and ``core_idle`` (to ``config_sync``) is the AND of every unit's idle.
``axi_owed`` is the OR of owed R bursts (``read_issuer``), owed data W beats and B responses (``data_writer``) and owed parity W beats and B responses (``parity_drain``).

``config_sync`` gives ``cfg`` (``config_t``) and ``cfg_valid`` to every core unit.
The configuration changes only while the core is idle, so no unit registers it again.
