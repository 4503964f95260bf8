Spare cells
===========

Release 1.7 builds a new layout of the block, on the pins and outline of release 1.5, that carries spare cells for changes of function in the metal and via layers alone.
The plan of the spares is in *Riobamba-ECE plan*, section Spare cells, and the remapping that sized the mix in *Spare cells for the halt cause change*.
This record gives the trial layouts that fixed the configuration, the review that they answered, and the result on the record layout.

Flow
----

``flow/spares.tcl`` runs as a stage of its own (``03_spares.odb``) between the scan swap and global placement.
It reads the free spans of every row by query, with taps, end caps and macros as they stand, the macro halos as blockages and the host bus fences as regions, and keeps the rows within 5.4 um of the west, east and north edges and the 10.8 um port row along the south edge free.
Each grid point takes the nearest place where a group of two rows fits, and the group's cells are created there, fixed (FIRM), and tied.
The stitch stage (``flow/scan_stitch.tcl``) clocks the spare flip-flops and stitches them with the other registers, and it and the finish stage write ``spares.txt`` with ``flow/spare_list.tcl``.
The functional ECO stage (``flow/eco_netlist.tcl``) and the metal-only stage (``flow/metal_netlist.tcl``) add every spare of that list to their target netlists, with its ties, its clock by the name of its gate or port, and its chain place.

The inputs whose nearest load stood far from the pin were found by the same stage of the flow that buffers the functional inputs (``flow/place.tcl``): on the first trial each scan input's first flop stood 85 to 391 um from its pin and ``scan_en``'s nearest load 21.4 um, so all eleven now have a BUFx4 beside the pin (*Hand-off views* gives the effect).

Trial layouts
-------------

Each trial was built from a clean flow at the commit named and judged with ``signoff run ... --only logic,timing,layout`` on its own output folder, and with the scan and spare own checks.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - trial
     - flow
     - change
     - result
   * - 1
     - 112984f
     - 60 groups of 18 or 19 cells (1,115 with the ties), each spare flop on the gate of its nearest register; hold repaired after routing to 12 ps with the constraints read on bare wires
     - 1.0 GHz: ``equiv`` failed, 43 of 95 spare flops undecided, all on entry and word gates deep in a unit; every other check passed: setup +114.7 ps at SS, hold +10.7 ps at FF, 84.48 mW, clock skew 52.4 ps, port skew 23.0 ps (over the 21.7 ps goal); 1,895 hold buffers, most at the host bus stage 1 inputs; the north-east corner lay 30.7 um from a free XOR2x2
   * - 2
     - 5fd4eff, fab8b50
     - spare flops on the unit gate above the nearest register; the repair after routing with the constraints read after extraction and a 10 ps margin (*Extraction correlation on the release 1.6 layout*); the grid over the whole core
     - ``equiv`` passed (run alone); the flow read +31.1 ps of setup at 909 ps
   * - 3
     - a183817 with the stage gate fix of e990d7e
     - two inverters and two AND2 gates a group, after the remapping; the second flop of each north group on the ungated tree of its nearest register's clock (35 flops); Liberty leakage in the views
     - every register's clock about 50 ps later (the tree reached 35 more sinks from its root); the flow read +8.9 ps at 909 ps; 1.0 GHz: ``equiv`` passed, and the cells drew 64.31 mW against 62.48 mW on trial 1, so about 86.3 mW in all, over the 85.0 mW goal; stopped after ``power``
   * - 4
     - fa42c6e
     - the second flop on the clock port's own tree only where a register without a gate stands within 30 um (5 on ``clk``, 2 on ``clk_ring``), else on the gate above its nearest register
     - both grades, 20 checks passed each: setup at SS +123.2 ps (1.0 GHz) and +32.2 ps (1.1 GHz), hold +9.1 ps at FF, 84.97 mW and 92.91 mW, IR 1.00% and 1.10%, clock skew 53.8 ps; port skew 33.0 ps, over the 21.7 ps goal (``g_column[2].u_column.bypass_data[27]`` 32.9 ps after the mean at SS); 1,256 hold buffers; views within 1.4 ps at every port of both grades; ``own-spares`` passed (1,115 spares, reach 27.3 um and 52.7 um in the port row)
   * - 5
     - trial 4 with variants of the tree stage that are not in the history
     - the spare flops off the clock while the trees are built, then hung on the nearest net of their gate's tree; then with a buffer for a far spare, with the port's tree where the gate's was far, and with the nets of the balanced port and stage gates left out
     - the nearest net of a gate's tree lay up to 112 um from some groups; the flow then read setup at 909 ps of -17.7 ps before repair and 37 slew and load limits missed, and with the buffers 0 to 14 limits missed and 1,515 to 1,691 hold buffers (510 at the host bus inputs); dropped
   * - 6
     - 17ed9ba (the record)
     - trial 4 with the parity columns' registers left out of the spare flops' clock choice
     - the flow read +25.8 ps of setup at 909 ps, 0 limits missed, 1,374 hold buffers inserted; the port registers of column 2 stood 13.7 ps after the mean of all registers at SS on the flow's extraction, against 37.9 ps on trial 4 and 14.0 ps in release 1.6; judged by the record run below

The mix was fixed after trial 4, which went through the logic, timing and layout checks of both configurations: its spares added 94 uW at 1.0 GHz (79.5 uW of it the flip-flops, clock pins included, and 16.9 uW of leakage at the power corner), and the block drew 84.97 mW against the 85.0 mW goal.
Trials 5 and 6 changed only how the spare flip-flops take their clock.
The port skew of trial 4 was traced with the flow's extraction to the three spares on the gate of parity column 2: the tree of that gate, which reaches the port registers of the column's bypass path, ended later with them on it.

Result
------

The record run of commit cf10612 (*Release runs*, section Release 1.7) built the layout of trial 6 with the parity columns' product and bypass gates balanced toward the mean clock arrival as the port gates are, since the record run of 17ed9ba put the product registers of column 1 23.9 ps after the mean of the port registers at SS, over the 21.7 ps goal.
Its DEF was byte for byte that of the last trial build of the same flow, whose sign-off clocks check gave a port skew of 16.9 ps.

``own-spares`` on the record layout:

.. code-block:: text

   spares        665    450   1115   1115
   groups 60 (35 north, 25 south), spare flops 95, 42 of them under a copy of their listed clock gate
   placed cells 91119 (fill, decap, tap cells and 10 macros left out): spares 1.22%, 1.36% with the ties
   leakage at SS 16.06 uW of spares and 0.0002273 uW of ties, of 1639.9 uW of the placed cells (0.979%, 0.979% with the ties)
   worst reach 27.3 um to a free OA22x2 at (164.7, 39.0) (limit 30 um)
   worst reach from the south port row 52.7 um to a free XOR2x2 at (367.2, 2.3) (limit 60 um)
   spares: pass (1115 spare cells, worst reach 27.3 um to a free OA22x2, limit 30 um, 52.7 um from the port row, limit 60 um)

Of the 95 spare flip-flops 88 stand on unit gates (25 on the parity drain's, 16 on the descriptor queue's, 13 on the read issuer's, 10 on the scoreboard's, 8 on the staging buffer's, 6 on the configuration's, 4 on the aligner's, 3 each on the data writer's and the ring node's) and 7 on the clock ports' own trees by the ring node (5 on ``clk``, 2 on ``clk_ring``); 42 stand under a copy of their gate.
The spare cells drew 0.094 mW of the 84.78 mW at 1.0 GHz in the record run's sign-off power (0.080 mW the flip-flops, clock pins included, and 0.017 mW leakage at the power corner).
The metal-only stage with no patch found the spares' kinds, synthesized onto them, and its netlist update added, removed and moved nothing, so no spare was used and no net was routed; the frozen check of ``riobamba_ece_metal`` then found 0 changes in base layers, ports, pins, pin order and outline.

.. list-table:: Release 1.7 against release 1.6 (record runs)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - 1.6, 1.0 GHz
     - 1.7, 1.0 GHz
     - 1.6, 1.1 GHz
     - 1.7, 1.1 GHz
   * - setup at SS, ``func``
     - +107.0 ps
     - +113.2 ps
     - +16.0 ps
     - +22.2 ps
   * - setup at SS, ``shift``
     - +972.5 ps
     - +973.4 ps
     - +972.5 ps
     - +973.4 ps
   * - setup at FF, ``func``
     - +262.0 ps
     - +262.5 ps
     - +171.0 ps
     - +171.5 ps
   * - hold at FF, both modes
     - +6.6 ps
     - +7.2 ps
     - +6.6 ps
     - +7.2 ps
   * - hold at SS, both modes
     - +25.5 ps
     - +29.2 ps
     - +25.5 ps
     - +29.2 ps
   * - power on the workload
     - 84.60 mW
     - 84.78 mW
     - 92.43 mW
     - 92.71 mW
   * - leakage
     - 2.73 mW
     - 2.74 mW
     - 2.73 mW
     - 2.74 mW
   * - internal, switching
     - 44.84, 15.03 mW
     - 44.92, 15.12 mW
     - 49.13, 16.38 mW
     - 49.23, 16.54 mW
   * - clock, sequential, combinational
     - 6.39, 13.79, 13.05 mW
     - 6.47, 13.74, 13.18 mW
     - 6.96, 14.98, 14.16 mW
     - 7.05, 14.95, 14.35 mW
   * - memories (Liberty and stated)
     - 51.37 mW
     - 51.39 mW
     - 56.34 mW
     - 56.36 mW
   * - IR drop VDD, VSS
     - 0.91%, 0.83%
     - 1.01%, 0.99%
     - 1.00%, 0.90%
     - 1.10%, 1.08%
   * - clock skew, port skew at SS
     - 48.6 ps, 19.9 ps
     - 41.8 ps, 16.9 ps
     - 48.6 ps, 19.9 ps
     - 41.8 ps, 16.9 ps
   * - placed cells, utilization (sign-off)
     - 89,490, 48.4%
     - 91,119, 48.6%
     - 89,490, 48.4%
     - 91,119, 48.6%
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - hold buffers (own check)
     - 1,168
     - 1,519
     - 1,168
     - 1,519
   * - worst clock tree pin at SS
     - 65.7 ps
     - 64.1 ps
     - 65.7 ps
     - 64.1 ps
   * - spare cells, ties
     - none
     - 1,115, 120
     - none
     - 1,115, 120
   * - views, worst model less netlist
     - 5.80 ps (``scan_in[6]``)
     - 1.29 ps
     - 5.80 ps (``scan_in[6]``)
     - 1.29 ps
   * - bench rates (aligned, reorder, shifted, coarse, k2, interleaved)
     - 1000, 1000, 1000, 1000, 690, 911
     - same
     - same
     - same

The hold buffers against release 1.6: the layout holds 1,519 against 1,168, over the 1,346 aimed at. The repair after routing, with its constraints read after extraction and its 10 ps margin, added 107 against 169 (and 485 fewer than the release 1.6 stage on one routed trial layout, *Extraction correlation on the release 1.6 layout*). The repairs after the clock tree and at global routing added 1,219 and 193 against 977 and 22: the 95 spare flip-flops join the chains (shift hold on their links) and the unit gates' trees, and the balance of the parity columns' gates moved those trees. Trial 4, with the spares in the trees and no column balance, had 1,256 but missed the port skew goal; this is listed as a missed target.

Not checked
-----------

* The spare check reads the routed DEF and netlist. From release 1.8 it takes the used spares of a changed layout from the change's list (``SPARE_USED``) and reports the reach of the free spares after the change against the base's bars (*Own checks*, section Spare cells of a changed layout).
* The port skew fix was judged by the sign-off clocks check of one build and the record run, not by a sweep; the column gates' balance uses the mean of all registers, as the port gates' does.
* Trial 5's variants of the tree stage were judged on the flow's own reports only.
