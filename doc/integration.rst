Riobamba-ECE integration notes
==============================

``riobamba_ece`` is a flat hard block with ten SRAM macros, closed at 1.0 GHz, and the controller carries two instances.
Each instance copies zone data between stripe members over two AXI4 managers toward the memory fabric, takes descriptors from the command processor, returns a record per segment, and is configured over the register ring.
The host write path to the DRAM controller crosses it from west to east through two register stages.
The behaviour at the ports is specified in *Riobamba-ECE interface*, and the floorplan, clocking and budgets are derived in *Riobamba-ECE plan*.
These notes list what the chip around the block must provide and what it will receive.

Ports and pin sides
-------------------

The outline is a 2:1 rectangle, about 320 x 160 um in the first estimate, and it is fixed at RTL freeze.
Signals use M1 to M7, and M8 and M9 carry the supply mesh, whose straps are the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - ports
     - edge
     - clock
     - budget outside the block (in, out)
   * - ``m0_*`` (684 signals)
     - south, west half
     - ``clk``
     - 400, 450 ps
   * - ``m1_*`` (358 signals)
     - south, east half
     - ``clk``
     - 400, 450 ps
   * - ``clk``
     - south, middle
     -
     -
   * - ``desc_*``, ``rec_*``
     - north
     - ``clk``
     - 550, 550 ps
   * - ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - north, toward the east
     - ``clk_ring``
     - 2.0, 2.0 ns
   * - ``rst_n``
     - north
     - async
     -
   * - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - north
     - both, ``shift``
     - 3.0, 3.0 ns
   * - ``hbi_*`` (600 signals)
     - west
     - ``clk``
     - 500 ps in
   * - ``hbo_*`` (600 signals)
     - east
     - ``clk``
     - 500 ps out

Each budget counts from the mean clock arrival at the port registers of the block, with 0 ps for hold.
The budgets assume a BUFx4_ASAP7_75t_L driver and a 10 fF load at each pin.
The order of the pins along each edge is given in *Riobamba-ECE plan*, section Pins, and is fixed for both AXI4 ports and the host bus.
``ring_node_id[5:0]`` is a strap and must be tied to a distinct constant in each instance.

Fabric
------

The memory fabric on ``m0_`` and ``m1_`` must meet the following requirements:

* The beats of one read burst must not be interleaved with the beats of another burst. Bursts may complete in any order. Interleaved beats are handled correctly but cut the rate to about 667 beats per 1,000 cycles.
* Write responses of different IDs must be independent. ``awid`` names the destination member (0 to 7 on ``m0_``, 8 to 10 on ``m1_``), and an interconnect that orders responses across IDs would hold each member behind the slowest target.
* Up to 32 read bursts are outstanding, each with its own ``arid``.
* Member base addresses are aligned to 256 bytes, since the base registers ignore bits 7:0. No burst then crosses a 4 KiB boundary.

Both managers use INCR bursts of 32-byte beats only and drive only the signals in the port list.
The fabric defaults ``axlock``, ``axcache``, ``axprot``, ``axqos`` and the user signals.
``m0_bready`` and ``m1_bready`` are held high, and ``m0_rready`` falls only while the landing buffer of the block is full.
Error responses are reported in the records and do not stop the engine.
The engine does not order its reads against its writes, so the command processor must not post an extent whose source overlaps a destination that the engine writes.

Clocks and resets
-----------------

``clk`` is the DDR5-8000 buffer clock at 1:4, 1.0 GHz.
``clk_ring`` is the 200 MHz ring clock and is asynchronous to ``clk``.
In ``shift`` both clock ports must be driven from one tester clock at 100 MHz, with ``scan_en`` high.
In ``func`` ``scan_en`` must be held low.

``rst_n`` and ``rst_ring_n`` are active low and may be asserted and released at any time, because the block synchronizes both edges.
Both clocks must run while their resets are asserted.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - reset
     - minimum length
     - use
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - safe while the fabric runs on, because the AXI4 ports finish the bursts and responses they owe and start nothing new
   * - ``rst_ring_n`` alone
     - 8 ``clk_ring`` cycles
     - resets the ring registers, while the engine keeps its configuration and runs on
   * - both together
     - 8 ``clk_ring`` cycles, overlapping
     - resets the AXI4 ports as well, so it must be asserted only together with the fabric reset

The host bus is not reset and passes data through in every state of either reset.

Host bus
--------

The 600 host bus signals enter on the west edge and leave on the east edge two ``clk`` cycles later, through two register stages placed near one third and two thirds of the width.
There is no logic between the pins and the registers, and the stages have no reset.
``hbo_valid`` therefore has no defined value until two ``clk`` cycles after the clock starts, and the receiver must not sample it before then.
When ``hbo_valid`` is low, ``hbo_data``, ``hbo_strb`` and ``hbo_tag`` hold their last values.
The stages are timed as part of the block, so the chip must deliver ``hbi_*`` within its 500 ps and take ``hbo_*`` after its 500 ps.
Each ``hbo_`` pin sits at the height of the matching ``hbi_`` pin, so the bus can be routed straight past the block.

Software sequence
-----------------

The registers and their indices are listed in *Riobamba-ECE interface*, section Register ring.

#. After both resets, ``desc_ready`` is low until a configuration has been applied.
#. Write K, the three COEF_LO and COEF_HI pairs, and the BASE_LO and BASE_HI pair of each member in use (data members 0 to k - 1, parity members at 8 to 10).
#. Write APPLY. The engine copies the configuration once it is idle, STATUS.CONFIGURED is set, and ``desc_ready`` rises.
#. Post the descriptors of the zone in the order of their first segment. The first descriptor sets the first segment of the window. An extent may cover at most 16 segments, and a zone must end at least 16 segments below 2^24.
#. Read the records. Each segment retires in zone order with a record whose pointer is its index plus one, and whose flags report the error responses of its reads and writes.
#. To change the configuration, write the registers and APPLY, then finish describing the segments already touched. ``desc_ready`` falls once they are complete, the open segments retire, and the new configuration applies from the next descriptor, which starts a new window.
#. After a rejected descriptor or a member overflow, the engine halts (STATUS.HALTED), retires what closes, posts the other open segments as discarded and drops further descriptors. Write APPLY to restart, and post again from the first segment that did not retire.

After ``rst_n`` alone, the engine copies the applied configuration again by itself and raises ``desc_ready`` once nothing is owed on the AXI4 ports.
After ``rst_ring_n`` alone, the ring registers hold their reset values, while the engine keeps its copy. A new configuration needs the full register writes and APPLY.

Hand-off views
--------------

The following views will be delivered from the final routed database:

* GDS of the block with the macro layouts merged.
* LEF abstract with pins on their edges and layers, routing obstructions on M1 to M7, and the M8 and M9 supply straps.
* Liberty timing models at SS (0.63 V, 100 C) and FF.
* Gate-level netlist with scan inserted.
* SPEF parasitics at the SS and FF corners.
* SDC constraints for ``func`` and ``shift``.
* The pin order of both AXI4 ports and the host bus.

The SRAM macro models exist at one typical corner only, so timing figures that involve a macro, in these views as well, are estimates.
The Liberty models carry no usable timing for ``rst_n`` and ``rst_ring_n``.
Both are asynchronous, and the block's constraints bound each from its pin to the reset synchronizer by a 1000 ps maximum delay that leaves out the clock latency, with no hold check.
A Liberty arc cannot express such a bound, so the model gives a recovery arc against the clock that counts the clock tree.
The top must bound both pins itself in the same way and ignore the model's arcs for them.
The models' ``hbi_`` hold arcs can be optimistic by up to 7.4 ps at SS, so the top should keep 8 ps of hold margin of its own at those inputs.
The ``min_clock_tree_path`` and ``max_clock_tree_path`` values of ``clk`` and ``clk_ring`` give the earliest and latest sink without on-chip derate.
The static IR drop limit of 2.5% per rail covers the block from its M8 and M9 supply pins down, and the drop in the chip grid to those pins adds to it.
