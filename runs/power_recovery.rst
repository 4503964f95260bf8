Power recovery by register clock gates
======================================

Release 1.3 gates the clock of every register group that shares a load enable and holds 16 bits or more, below the unit gates of release 1.2 (the plan, section Register clock gates).
This record gives what was measured before the change, the gates that were added, and the layouts before and after.

Enables found
-------------

``scripts/enable_groups.py`` reads the RTL in Yosys with the hierarchy kept, runs ``proc`` and ``opt_dff``, and groups every register bit by its unit and by the net of its load enable.
On the RTL of release 1.2 (commit febf247) it found 26,522 register bits, of which 21,557 have a load enable, in 714 groups.
The 144 groups of 16 bits or more hold 18,572 bits.
Synthesis of the same RTL keeps 26,486 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 14 20

   * - unit
     - register bits
     - with an enable
     - groups
     - groups of 16 bits or more
     - bits in those groups
   * - ``g_column[0].u_column``
     - 671
     - 641
     - 5
     - 4
     - 640
   * - ``g_column[1].u_column``
     - 671
     - 641
     - 5
     - 4
     - 640
   * - ``g_column[2].u_column``
     - 671
     - 641
     - 5
     - 4
     - 640
   * - ``u_aligner``
     - 818
     - 800
     - 3
     - 3
     - 800
   * - ``u_config_sync``
     - 552
     - 2
     - 2
     - 0
     - 0
   * - ``u_data_writer``
     - 387
     - 347
     - 9
     - 3
     - 328
   * - ``u_data_writer.g_slot[0].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.g_slot[1].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.g_slot[2].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.g_slot[3].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.g_slot[4].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.g_slot[5].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.g_slot[6].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.g_slot[7].u_slot_fifo``
     - 54
     - 48
     - 10
     - 0
     - 0
   * - ``u_data_writer.u_aw_queue``
     - 350
     - 344
     - 10
     - 8
     - 328
   * - ``u_data_writer.u_length_fifo``
     - 46
     - 40
     - 10
     - 0
     - 0
   * - ``u_data_writer.u_w_fifo``
     - 2334
     - 2328
     - 10
     - 8
     - 2312
   * - ``u_desc_queue``
     - 1359
     - 661
     - 18
     - 9
     - 596
   * - ``u_parity_drain``
     - 6682
     - 6624
     - 29
     - 10
     - 6571
   * - ``u_read_issuer``
     - 616
     - 503
     - 45
     - 7
     - 437
   * - ``u_read_issuer.u_ar_queue``
     - 241
     - 236
     - 6
     - 4
     - 228
   * - ``u_read_issuer.u_piece_fifo``
     - 2696
     - 2688
     - 34
     - 34
     - 2688
   * - ``u_retire_scoreboard``
     - 2375
     - 2148
     - 282
     - 21
     - 460
   * - ``u_retire_scoreboard.u_record_queue``
     - 269
     - 264
     - 6
     - 4
     - 256
   * - ``u_ring_node``
     - 1149
     - 552
     - 51
     - 11
     - 264
   * - ``u_stage_buffer``
     - 2970
     - 1713
     - 104
     - 10
     - 1384

The drain buffer (6,144 bits under one enable in the RTL, but written one word position at a time), the piece FIFO (32 entries of 84 bits) and the W FIFO (8 entries of 289 bits) hold more than half of the gated bits.
Groups under 16 bits are mostly control state: counters, flags, pointers and the per-slot fields of the scoreboard.

Power of release 1.2
--------------------

The sign-off run of release 1.2 (clean checkout of ad9c651, ``runs/signoff_release.rst``) gave 100.4 mW on the sign-off workload, the sustained aligned copy at 1.0 GHz, at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - figure
     - mW
   * - ``macro_power_mw`` (of it 22.0 mW the stated figures of the memories)
     - 51.4
   * - ``sequential_power_mw``
     - 24.6
   * - ``combinational_power_mw``
     - 15.8
   * - ``clock_power_mw``
     - 8.6
   * - ``power_mw``
     - 100.4

Gates added
-----------

The gates are written in the RTL through ``clock_gate`` (the plan, section Register clock gates), and *Riobamba-ECE micro-architecture*, section Resets and clock gates, lists them by unit with their enables.
Each hangs from its unit's gated clock and loads its group on every edge of its own clock, so synthesis builds no multiplexer for it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - step (commit)
     - gates
     - cells at synthesis
     - note
   * - release 1.2 (febf247)
     - 17
     - 108,756
     - unit gates only
   * - FIFO entries of 16 bits and more (bc5152e)
     - 73
     - 99,805
     - 56 entry gates in ``sync_fifo``
   * - aligner, parity columns, parity drain, data writer
     - 104
     - 83,178
     - on the RTL of bc5152e alone; the eight drain buffer word gates remove about 13,000 cells
   * - read issuer and stage buffer
     - 87
     - 96,859
     - on the RTL of bc5152e alone
   * - descriptor queue and retirement scoreboard
     - 118
     - 96,972
     - on the RTL of bc5152e alone
   * - all of them merged (1818459)
     - 163
     - 77,753
     - 26,478 registers

The counts of single steps move by up to 500 cells between syntheses of nearly the same RTL, because the whole netlist is mapped again, so only the merged figure is exact.
The record port register (64 bits) keeps its multiplexers, because ``rec_ready`` leaves too little time to reach a gate, and so do the burst table entries of the stage buffer, whose fields load under different conditions in groups under 16 bits.

Enable paths
------------

The gates' clock pins lead the mean register arrival by 49 to 120 ps (median 100 ps), and the unit gates near the root by up to 263 ps, measured at SS with sign-off parasitics on the routed layout of commit f3fde93.
The worst enable path of the first layout with gated FIFO entries was ``desc_valid`` into the unit gate of the descriptor queue, at -26.0 ps by the flow's own extraction, because that gate's clock pin sat 133 ps ahead of the registers.
The descriptor queue's unit gate now opens on ``desc_ready``, and its input register loads on ``desc_ready`` behind a group gate, so that ``desc_valid`` reaches only the flag ``in_valid`` and ``desc_ready``.
On the same layout the worst path from ``desc_valid`` has +125.7 ps (into ``desc_ready``), and the path into ``u_desc_queue.in_segment[1]``, the worst setup path of release 1.2 at +26.3 ps, has +156.5 ps.
No enable path is among the worst setup paths of the routed layouts that followed.

Layout runs
-----------

The flow ran to the routed database after each change, in 2 to 4 minutes.

With every register gate, one branch of the tree below a drain buffer word gate reached 81.4 ps of slew at a buffer input after routing, against the 80 ps limit of the constraints.
The trees are now built to 55 ps instead of 60 ps, and the routed layout then had no limit violation.

The own check of the Liberty models then failed with 15,300 port figures over its 5 ps bar, with the clock latency of the models and of the SDC views 13 to 15 ps above the netlist's at every port.
The tree builder had put the root buffer of ``clk`` at the middle of its loads, 84 um into the core from the pin at the middle of the south edge, where it had sat beside the pin in release 1.2.
The top's test netlist takes the wire from the pin as the block's input load, which the models carry inside their clock arcs, so the two disagreed by the delay of that wire.
Moving the root buffer to the pin left that wire on the root's output with 150.7 ps of slew at its loads and 52 ps of skew.
A buffer beside the pin that drives the wire to the root, placed after the tree is built, gave 26.9 ps of skew, no limit violation and a model check with no figure over 5 ps.

Hold buffers
------------

The multiplexer that each gated register lost was also a delay on its shortest paths, so hold repair adds more buffers than in release 1.2.
``scripts/hold_buffers.tcl`` counts them by endpoint class on the final databases of the release 1.2 and release 1.3 record runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - release 1.2
     - release 1.3
   * - ports
     - 1,515
     - 3,087
   * - other functional paths
     - 852
     - 3,304
   * - ring to core
     - 7
     - 328
   * - core to ring
     - 21
     - 22
   * - chain links
     - 36
     - 48
   * - total
     - 2,431
     - 6,789

Most port buffers sit on the R port data and the host bus inputs, whose registers now take the pin's data straight into the flip-flop and are clocked after the mean arrival that the 0 ps hold budget counts from.
Most of the other functional paths run between registers behind different gates, such as the host bus stages and the scan links into the parity columns, whose branches of the tree now share less.
The ring-to-core buffers rose because the core registers that the shadow feeds are clocked behind two gates, later than the ``clk_ring`` chain is set for at FF.
Neither was reduced in this release, and the placed cell count stays far below release 1.2 (see below).

Static IR drop
--------------

The first whole sign-off run of the gated layout (clean checkout of commit 5718a3b) failed the IR check on VSS while power fell to 85.3 mW:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 752 s
           fail drop/VSS: 2.63 % (at most 2.5), 16.6 mV at clkbuf_0__028648_ (266.922, 64.8)

The worst node is the root buffer of the parity drain's gated clock, beside the unit's clock gate, at the west end of a row that begins at the keep-out of the first parity column's upper accumulator.
Along that row the VSS voltage falls steadily from 16.6 mV at its west end to 7.7 mV at the VSS strap 10.6 um east of it.
The M5 strap of VSS that should feed the row end lay at x = 266.22 um, over the macro's keep-out, while the rails begin at 266.38 um, so it crossed no rail and made no via there.
In release 1.2 no tree buffer stood at that row end, and the drop was 1.97%.

Moving the tree's buffers and gates 4 um off every row end at a macro (190 cells) was tried first and undone, because it cost 16 ps of setup slack and left a clock pin over the slew limit.
The M5 straps now start 2.97 um from the core edge instead of 2.7 um, so that every strap at a column's east keep-out lies over the first cells of the rows.

The second whole sign-off run (clean checkout of commit 7d03b8f) gave SIGNOFF PASS, but the own check of the Liberty models failed on 59 ring port figures, up to 5.24 ps over its 5 ps bar, all pessimistic.
The models' ``clk_ring`` latency was 3.8 to 4.4 ps above the netlist's, for the same reason as for ``clk`` above: the BUFx4 chain that delays the ring tree was inserted beside the tree's root, 61 um from the pin.
The chain now stands beside the pin, and on the routed layout the ring figures agree within 0.7 ps.

Before and after
----------------

Release 1.2 is its record run (clean checkout of ad9c651), and release 1.3 the record run of a clean checkout of commit 8e1b903, each ``make signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2
     - release 1.3
   * - cells at synthesis (``synth_cells``)
     - 108,756
     - 77,743
   * - placed cells (``placed_cells``)
     - 122,694
     - 94,426
   * - cell area (``cell_area_um2``)
     - 19,617.6 um²
     - 16,974.9 um²
   * - utilization, routed
     - 52.8%
     - 48.8%
   * - hold buffers
     - 2,431
     - 6,789
   * - clock gates
     - 17
     - 163
   * - clock skew at the registers (``clock_skew_ns``)
     - 41.1 ps
     - 54.5 ps
   * - skew at the port registers (``port_skew_ns``)
     - 15.4 ps
     - 21.5 ps
   * - mean insertion delay of ``clk`` at SS and FF
     - 292.7 ps, 177.9 ps
     - 320.4 ps, 192.8 ps
   * - setup at SS, ``func`` and ``shift``
     - +19.9 ps, +951.0 ps
     - +43.6 ps, +968.7 ps
   * - hold at FF, ``func`` and ``shift``
     - +9.5 ps, +9.5 ps
     - +9.6 ps, +9.6 ps
   * - power on the sign-off workload (``power_mw``)
     - 100.4 mW
     - 85.0 mW
   * - of it clock tree (``clock_power_mw``)
     - 8.6 mW
     - 5.8 mW
   * - of it flip-flops (``sequential_power_mw``)
     - 24.6 mW
     - 13.7 mW
   * - of it combinational cells (``combinational_power_mw``)
     - 15.8 mW
     - 14.2 mW
   * - of it memories (``macro_power_mw``)
     - 51.4 mW
     - 51.4 mW
   * - static IR drop, VDD and VSS
     - 1.82%, 1.97%
     - 2.19%, 1.54%
   * - bench rates: aligned, shifted, coarse, reorder, k2, interleaved
     - 1000, 1000, 1000, 1000, 690, 911
     - 1,000, 1,000, 1,000, 1,000, 690, 911

Both aims of the release are met: 77,743 cells at synthesis against at most 97,880 (28.5% below release 1.2), and 85.0 mW against at most 92.4 mW (15.4 mW less), as the goals of the sign-off configuration record.
The flip-flops and the clock tree together take 19.4 mW against 33.2 mW.
The accumulate loop is unchanged, at four cycles from staging read to write-back, and every bench rate is as before.

From the sign-off report of the release run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 235 s
   PASS  power        4 of 4 items passed, 444 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  clocks       16 of 16 items passed, 1543 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
