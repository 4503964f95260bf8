Riobamba-ECE integration notes
==============================

``riobamba_ece`` is a flat hard block with ten SRAM macros, and the controller carries two instances. One layout serves two speed grades, 1.0 GHz and 1.1 GHz, which differ only in the ``clk`` period.
Each instance copies zone data between stripe members over two AXI4 managers toward the memory fabric, takes descriptors from the command processor, returns a record per segment, and is configured over the register ring.
The host write path to the DRAM controller crosses it from west to east through two register stages.
The behaviour at the ports is specified in *Riobamba-ECE interface*, and the floorplan, clocking and budgets are derived in *Riobamba-ECE plan*.
These notes list what the chip around the block must provide and what it will receive.

Outline and pins
----------------

The die is 371.52 x 185.76 um (69,013.56 um²), exactly 2:1, with the core 4.32 um inside it east and west and 2.16 um north and south.
Signals use M4 to M7 at the pins and M1 to M7 inside, and the M8 and M9 mesh straps are the supply pins, reached from above.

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
The budgets are the same in ps at both grades, so at 1.1 GHz the block keeps 91 ps less of each cycle inside.
The budgets assume a BUFx4_ASAP7_75t_L driver and a 10 fF load at each pin.
The pin order is delivered as a file (see Hand-off views), and the order along each edge is fixed for both AXI4 ports and the host bus.

Two instances
-------------

The two instances differ only in the strap ``ring_node_id[5:0]``, which must be tied to a distinct constant in each.
Both take ``clk``, ``clk_ring``, ``rst_n``, ``rst_ring_n`` and ``scan_en`` from the chip, and each has its own AXI4 managers, descriptor and record ports, ring segment, host bus path and ten scan chains.
They share no other signal and no state.

Either instance may be placed in R0 or mirrored about the horizontal axis (MX).
MX swaps the north and south edges, so the AXI4 ports face north and the command, record, ring and scan pins face south, while the host bus still enters on the west and leaves on the east.
Mirroring about the vertical axis (MY, or R180) would bring ``hbi_*`` to the east edge and ``hbo_*`` to the west, against the direction of the host write path, and reverse the order of every edge, so it is not allowed.
The die is 688 rows high and the core begins 8 rows up, so a mirrored instance keeps the rail order at its edges.

Clocks
------

``clk`` is the DDR buffer clock at 1:4 and enters at the middle of the south edge: 1.0 GHz (DDR5-8000) in the configuration ``riobamba_ece`` and 1.1 GHz (DDR5-8800, 909 ps) in ``riobamba_ece_1100``. The layout is closed at 909 ps and signed off at both periods.
``clk_ring`` is the 200 MHz ring clock, asynchronous to ``clk`` in ``func``, and enters on the north edge beside the ring pins.
The port budgets count from the mean clock arrival at the port registers of each clock, which the chip's tree must balance against its own registers.
The table gives those arrivals in the routed block of release 1.7, from the sign-off command's clock figures in its record run (*Release runs*, section Release 1.7); they are the same at both grades, and the changed layout of release 1.8 gives them within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mean arrival at the port registers
     - SS
     - FF
     - registers
   * - ``clk``
     - 320.3 ps
     - 194.2 ps
     - 2,529
   * - ``clk_ring``
     - 374.8 ps
     - 218.5 ps
     - 600

The ``clk`` pin drives one buffer beside it, which drives the wire to the root of the tree, so the pin's load is that buffer's input.

In ``shift`` both clock ports must be driven from one tester clock at 100 MHz, with ``scan_en`` high, because paths between the two trees are then timed against each other.
The ``clk_ring`` tree is therefore delayed at its pin to end about 15 ps after the latest ``clk`` register that it feeds at FF, which is why its insertion delay is larger than that of ``clk`` although it is the smaller tree.
The tester clock may reach the ``clk_ring`` pin later or earlier than the ``clk`` pin by at most the figures below before a setup or hold check between the two clocks fails in ``shift``.
The figures come from ``make clock-pin-skew`` on the changed layout of release 1.8 with sign-off's extraction of its record run (*Release runs*, section Release 1.8), and they come on top of the uncertainty of the shift constraints.
The late bound at FF is set by the new crossing from the FLAGGED register (``spare_g46_flop_1``) into the first stage of its synchronizer (``spare_g38_flop_1``); on release 1.6 it was 35.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk_ring`` against ``clk`` at the pins
     - FF
     - SS
     - both
   * - later, at most
     - 21.4 ps
     - 53.2 ps
     - 21.4 ps
   * - earlier, at most
     - 17.6 ps
     - 59.4 ps
     - 17.6 ps

Hold at FF binds both ways, through the paths from ``clk`` into the ring synchronizers and the configuration copy from the ring into ``clk``, so the chip should deliver both pins from one point.
In ``func`` ``scan_en`` must be held low.
The tester must change ``scan_en`` only at the middle of its 10 ns period, and the chip's distribution must bring each change to the block's pin within 2.0 ns.
Inside the block both edges reach every scan-enable pin of a flip-flop and every test-enable pin of a clock gate within 1.698 ns at SS on the changed layout in the record run of release 1.8, against the 2.5 ns that the plan gives (section Scan).
Every clock gate, 199 in all (163 and 36 copies), is open while ``scan_en`` is high.
The memory clock pins are clocked 34.3 to 50.4 ps at FF before the earliest register that feeds them, inside the block, and need nothing from the chip.

Resets
------

``rst_n`` and ``rst_ring_n`` are active low and may be asserted and released at any time and in either order, because the block synchronizes both edges in each clock domain.
Both clocks must run while their resets are asserted.
They are bounded inside the block by a maximum delay of 1 ns from the pin to the first synchronizer stage, counted without clock latency, and have no hold check.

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
After both resets, ``desc_ready`` stays low until a configuration has been applied.

Fabric
------

The memory fabric on ``m0_`` and ``m1_`` must meet the following requirements:

* The beats of one read burst must not be interleaved with the beats of another burst. Bursts may complete in any order. Interleaved beats are handled correctly but cut the rate, to 912 beats per 1,000 cycles in the bench's interleaved run (``+test=reorder``, seed 1) and toward 667 where the beats of many bursts alternate.
* A read burst that is ready must not be passed by one that became ready after it. A fabric that returns ready bursts in a random order can hold back the oldest burst, which the block reads first.
* The full rate of one beat per cycle holds for read latencies from a shortest Lmin of 20 cycles up to a longest Lmax of 240 cycles with 2 Lmax - Lmin <= 248 cycles, whatever the order of completion, for example 20 to 134 cycles, 100 to 174 cycles or 240 cycles for every burst. Beyond that the read-ahead of 33 pieces or the 32 read IDs run dry and the rate falls. At each start from empty, the first Lmax cycles lose some beats while the read-ahead fills.
* The rates of *Riobamba-ECE interface*, section Data path and rates, hold for write responses on both managers within 200 cycles after the last beat of their burst. The parity drain holds at most four segments waiting for their write responses, so later responses hold back the drain and with it the copy.
* Write responses of different IDs must be independent. ``awid`` names the destination member (0 to 7 on ``m0_``, 8 to 10 on ``m1_``), and an interconnect that orders responses across IDs would hold each member behind the slowest target.
* Up to 32 read bursts are outstanding, each with its own ``arid``.
* Member base addresses are aligned to 256 bytes, since the base registers ignore bits 7:0. No burst then crosses a 4 KiB boundary.

Both managers use INCR bursts of 32-byte beats only and drive only the signals in the port list.
The fabric defaults ``axlock``, ``axcache``, ``axprot``, ``axqos`` and the user signals.
``m0_bready`` and ``m1_bready`` are held high, and ``m0_rready`` falls only while the landing buffer of the block is full.
Error responses are reported in the records and do not stop the engine.
The engine does not order its reads against its writes, so the command processor must not post an extent whose source overlaps a destination that the engine writes.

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

#. Read ID. Release 1.8 reads 0x0ECE0003. Releases 1.4 to 1.7 read 0x0ECE0002 and have no FLAGGED bit in STATUS, and release 1.3 and earlier read 0x0ECE0001, which have no halt cause either.
#. After both resets, ``desc_ready`` is low until a configuration has been applied.
#. Write K, the three COEF_LO and COEF_HI pairs, and the BASE_LO and BASE_HI pair of each member in use (data members 0 to k - 1, parity members at 8 to 10).
#. Write APPLY. The engine copies the configuration once it is idle, STATUS.CONFIGURED is set, and ``desc_ready`` rises.
#. Post the descriptors of the zone in the order of their first segment. The first descriptor sets the first segment of the window. An extent may cover at most 16 segments, and a zone must end at least 16 segments below 2^24.
#. Read the records. Each segment retires in zone order with a record whose pointer is its index plus one, and whose flags report the error responses of its reads and writes.
#. To learn whether any record since the last configuration carried a flag without reading every record, wait until STATUS shows IDLE, read STATUS again at least one ``clk_ring`` cycle later, and take bit 7 (FLAGGED) from that read before writing APPLY, which clears it (interface, section Flagged records).
#. To change the configuration, write the registers and APPLY, then finish describing the segments already touched. ``desc_ready`` stays low once they are complete, the open segments retire, and the core takes the new configuration. Post the descriptors meant for the new set only once STATUS shows PENDING 0, because until the APPLY has crossed to the core a descriptor at a row boundary joins the old window with the old set. The first of them starts a new window.
#. After a rejected descriptor or a member overflow, the engine halts (STATUS.HALTED), retires what closes, posts the other segments that did not retire as discarded and drops further descriptors. STATUS.HALT_REJECT or STATUS.HALT_OVERFLOW (both where both came in one cycle) tells which began the halt, without draining the record port. Read STATUS again if HALTED shows with neither cause bit, since each bit has its own synchronizer. Write APPLY to restart, which clears all three, and once STATUS shows PENDING 0, post again from the first segment that did not retire. Descriptors posted before then can be dropped by the halt without a record.
#. An APPLY that is already pending when the halt begins ends it, and clears its cause bits, as soon as the engine is idle. A rejected descriptor still leaves its rejected record.

After ``rst_n`` alone, the engine copies the applied configuration again by itself and raises ``desc_ready`` once nothing is owed on the AXI4 ports.
After ``rst_ring_n`` alone, the ring registers hold their reset values, while the engine keeps its copy. A new configuration needs the full register writes and APPLY.

Power
-----

In the record run of release 1.7 the block draws 84.78 mW at SS in the sustained aligned copy at 1.0 GHz and 92.71 mW at 1.1 GHz, the spare cells' 0.09 mW included, counting 2.5 and 2.0 mW (2.75 and 2.2 mW at 1.1 GHz) for each staging and accumulator memory on top of the memories' Liberty power.
Its supply pins are the M8 and M9 mesh straps, 1.6 um wide at a pitch of 10.8 um, and the chip's grid reaches them from above.
Static IR drop from those pins down is 1.10% on VDD and 1.08% on VSS at SS at 1.1 GHz (1.01% and 0.99% at 1.0 GHz), with each pin shape on M9 taken as an ideal source.
Of the 2.5% per rail (15.75 mV at 0.63 V), the chip's grid down to the M8 and M9 pins may therefore take 1.40% on VDD and 1.42% on VSS at the faster grade.
Memory power and drop rest on the stated figures, not on a model, and are estimates.

Hand-off views
--------------

Each view is built from the signed-off layout by ``make views`` and by ``make signoff``.
Release 1.8 is the metal-only change of the release 1.7 layout, and its views are built from the changed layout into ``build/riobamba_ece_metal/views/`` by ``make metal-views`` and by ``make signoff``, with the same names; its GDS is ``build/riobamba_ece_metal/final.gds``. The LEF abstract and the pin order of the two layouts are the same, and the netlist, SPEF, Liberty and SDC views differ.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - view
     - make target
     - rests on
   * - GDS with the kit's cells merged
     - ``gds``
     - the final DEF; the memories have no layout in the kit and stay empty boxes, so DRC and LVS take them as their LEF pins
   * - LEF abstract
     - ``views``
     - pins on their edges and layers, obstructions on M1 to M7, and the M8 and M9 supply straps as pins
   * - Liberty at SS and FF
     - ``views``
     - one corner a session, written from the ``func`` constraints without the driving cells, and one set for both speed grades; the memories' timing is typical-only, so arcs through them are estimates, and the reset pins carry no timing (see below)
   * - netlist
     - ``views``
     - the final netlist with scan, without fill, decap and tap cells
   * - SPEF at the slow and fast corners
     - ``views``
     - the kit's one RC corner, so both files hold the same values (see below)
   * - SDC of ``func`` for each speed grade and of ``shift``, at SS and FF
     - ``views``
     - the constraints as the block was closed to, without the driving cells and with each port delay a number against the ideal edge at the clock port (see below)
   * - pin order
     - ``views``
     - one line a pin (name, edge, layer, offset in um from the south-west corner along the edge), generated from the final DEF

The kit defines one set of extraction rules with a single, nominal RC corner, and sign-off extracts with it for every timing corner, so its SS and FF parasitics are one extraction under two names.
Both SPEF views carry that nominal RC corner, and each Liberty model is timed on it, the SS model with the SS cells and the FF model with the FF cells.
No minimum or maximum RC corner exists, so the spread of wire resistance and capacitance is covered only by the 5% net derates of the constraints, which the top must also apply.

The block's constraints count each port budget from the mean clock arrival at its registers, which the sign-off command measures when they are read.
The SDC views carry that arrival as a number instead, measured at each corner on the routed layout from an ideal edge at the clock pin, so an input delay is the budget plus the arrival and an output delay the budget less it, and each view states the arrivals that it used in its first lines.
These arrivals leave out the driver that the budgets assume, and are therefore 4 to 14 ps below those that sign-off counts from the driver's input (run record *Hand-off views*, section SDC views).
The views need no part of the sign-off command.

One layout is signed off at two speed grades, and the functional constraints take the ``clk`` period of each from ``CLK_PERIOD_PS``.
The ``func`` views are therefore written once for each grade, and they differ only in the ``clk`` period and in the bound of the clock crossings, which is one core period.
The ``shift`` views serve both grades, because the tester clock is the same.
The Liberty models are one set, because none of their arcs depends on the core period.
Each SDC view gives its clock periods in its first lines.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - grade
     - configuration
     - ``clk`` period
     - SDC views
   * - 1.0 GHz
     - ``riobamba_ece``
     - 1000 ps
     - ``riobamba_ece_func_ss.sdc``, ``riobamba_ece_func_ff.sdc``, ``riobamba_ece_shift_ss.sdc``, ``riobamba_ece_shift_ff.sdc``
   * - 1.1 GHz
     - ``riobamba_ece_1100``
     - 909 ps
     - ``riobamba_ece_1100_func_ss.sdc``, ``riobamba_ece_1100_func_ff.sdc``, and the ``shift`` views above

The Liberty models carry no usable timing for ``rst_n`` and ``rst_ring_n``.
Both are asynchronous, and the block bounds each from its pin to the reset synchronizer by a maximum delay of 1 ns without clock latency and no hold check, which a Liberty arc cannot express, so the model gives a recovery arc against the clock that counts the clock tree.
The top must bound both pins itself in the same way and ignore the model's arcs for them.
The ``min_clock_tree_path`` and ``max_clock_tree_path`` values of ``clk`` and ``clk_ring`` give the earliest and latest sink without on-chip derate.
The own checks of ``make signoff`` hold the LEF, the DEF, the netlist and the pin order file to the same pins, and each Liberty model to the netlist and its parasitics port by port, once with the ``func`` views of each grade (run records *Hand-off views* and *Own sign-off checks*, section Speed grades).
The models are written with a gate's inputs that carry one signal timed one by one, as the open timer times them.
In the record run of release 1.7 the models and the SDC views of each grade agreed with the netlist within 1.3 ps at every port figure. Every input but the clocks now has a buffer beside its pin, the scan inputs and ``scan_en`` too, so no model lumps a long wire into a pin capacitance.

Spare cells
-----------

From release 1.7 the block carries about 1,100 spare cells in 60 groups (*Riobamba-ECE plan*, section Spare cells), so that a later change of function can be made in the metal and via layers alone.
None of their pins is a port, and the chip needs nothing for them.
Their cells are in the netlist view (``spare_g*`` instances, with tie cells ``spare_g*_tiehi`` and ``spare_g*_tielo``), under the LEF abstract's obstructions, and in the leakage of the Liberty models, which now give the block's whole leakage at each corner as ``cell_leakage_power``.
The gates' outputs are open and their inputs tied, so the stuck-at faults on their pins cannot be detected; a test program should leave the free ``spare_g*`` cells out of its fault list.
The spare flip-flops are scan flip-flops on the ten chains, with their data input tied low, so the free ones always capture 0.
Release 1.8 uses 35 spares (32 gates and 3 flip-flops) and the tie nets of seven groups for STATUS bit 7 FLAGGED and ID 0x0ECE0003. Those spares are listed in ``used_spares.txt`` beside the changed layout, are part of the function, and belong in the fault list; the three used flip-flops (``spare_g46_flop_1``, ``spare_g38_flop_1`` and ``spare_g30_flop_1``) hold FLAGGED and its synchronizer and keep their chain places.
The chains are 2,656 to 2,657 flops long (the 95 spare flip-flops among them), with two lockup latches in chain 5, where it passes between the two clocks.

A metal-only revision keeps every cell, tap and filler in place, and with them the layers below V0, the LEF abstract, the pins, the pin order and the outline.
It changes the netlist, the parasitics and therefore the Liberty models and the SDC views, which are delivered again with it; the top must time the revised views, since a spare stage can take tens of ps of a path at SS.

Functional ECO
--------------

A later change of function can be made on the routed database of a release without a new layout, as release 1.4 was made on release 1.3.
The RTL and bench changes are written as patches, and ``make eco-layout ECO_PATCHES="..."`` applies them to a copy, synthesizes the copy with the release's script, carries the release's scan flops, sizes and chains into the new netlist by name, and updates the routed database to it by function.
The target netlist also carries the clock gate copies that the tree stage made (``gate_copies.txt``). Every cell of the release stays where it is, new cells are placed among them, only the nets whose pins changed are routed again, and only the hold misses that the change brings are repaired.
``make eco-gds`` and ``make eco-views`` then build the GDS and the hand-off views of the changed layout, whose pins, outline and clock ports stay those of the release.
The views are the release's set, with the ``func`` SDC views of both speed grades at 1000 ps and 909 ps.
The change is signed off at each grade by a configuration of its own, ``signoff/riobamba_ece_eco.toml`` and ``signoff/riobamba_ece_eco_1100.toml``, which freeze the release's ports, pins, outline, placement, logic and clock tree with the changed cells excepted, as release 1.4's configuration did (commit c636964).
``make eco-own-checks`` runs the own checks on the changed layout, each grade's checks with that grade's sign-off extraction and views.
``make signoff`` also updates each new routed database to its own synthesized netlist (``make eco-null``) and fails if that changes any cell or net, so the update is known to keep what the layout added after synthesis.
