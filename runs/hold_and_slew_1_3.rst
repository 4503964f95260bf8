Hold buffers and clock slew of release 1.3
==========================================

The routed layout of release 1.3 (record run of a clean checkout of 8e1b903) holds 6,789 hold buffers against 2,431 in release 1.2, and its worst clock pin has 79.2 ps of slew at SS against the 80 ps limit of the constraints, after a tree built to 55 ps.
This record gives the causes of both, measured on that layout, and the changes proposed for the next full layout.
The base is frozen in this release, so nothing in the flow was changed and no layout was run.

All figures come from the final database of the record run, timed with the sign-off extraction of that run in both modes at FF and SS, with propagated clocks.
The sign-off files ``SS.spef`` and ``FF.spef`` are one extraction under two names (the two files are identical), so one file was read for every scene.
The stage figures come from ``07_cts.odb`` with placement parasitics and ``08_global_route.odb`` with global route parasitics, as the flow estimates them at those stages.
Hold slacks are taken at FF, where every buffered path binds (``func`` for ports and other paths, ``shift`` for the ring paths).

Method
------

The chains of hold buffers and their groups are those of ``scripts/hold_buffers.tcl``, and its counts are repeated exactly (3,087 ports, 3,304 other functional paths, 328 ring to core, 22 core to ring, 48 chain links).
For each chain, ``find_timing_paths -path_delay min -through`` the first buffer's input, one path per endpoint and scene, gave the slack, the capture clock arrival, the CRPR, the hold time and the launch clock arrival (from ``clk_skew``, or the port's arrival for a port).
The delay of the chain is the arrival after its last buffer less the arrival at its first, so the slack that the path would have without the chain is the slack less that delay.
Clock arrivals of every register and gate are ``report_arrival`` at FF and SS, midway between early and late.
Gate nesting and tree depth come from a walk of the tree from each clock port through buffers and clock gates.
The stage that inserted each buffer follows from its name, since ``07_cts.odb`` holds the 3,557 buffers of the tree stage and the global route stage added 3,232.
The scratch scripts were kept outside the worktree and are not part of the project.

Hold buffers by group
---------------------

.. list-table:: Buffered paths at FF, routed layout (median over chains, worst endpoint of each chain)
   :header-rows: 1
   :widths: 22 11 11 14 14 14 14

   * - group
     - buffers (tree stage, global route)
     - chains
     - capture minus launch, FF
     - capture minus launch, SS
     - slack with the chain
     - slack without the chain
   * - ports
     - 3,087 (1,875, 1,212)
     - 416
     - 35.9 ps
     - 60.5 ps
     - +53.5 ps
     - -36.4 ps
   * - other functional paths
     - 3,304 (1,322, 1,982)
     - 1,281
     - 34.2 ps
     - 60.2 ps
     - +34.0 ps
     - +7.4 ps
   * - ring to core (``shift``)
     - 328 (322, 6)
     - 325
     - -14.6 ps
     - -38.4 ps
     - +52.0 ps
     - +40.9 ps

A path needs a chain where the capture clock, plus the 8 ps uncertainty, the hold time (6.8 ps median) and the 10 ps repair margin, less the CRPR, comes later than the launch clock plus the path's own delay.
In every group the median buffered path now has 34 to 54 ps of slack, against the 10 ps margin that the repair aims for.

Ports
~~~~~

Every input port has a minimum delay of 0 ps from the reference register that ``at_mean_arrival`` picks, whose early arrival at FF is 176.1 ps (``u_read_issuer.u_piece_fifo.entries[324]``).
The capture registers sit behind two gates and are reached late, at 212.9 ps median at FF, so each path must cover about 36 ps of skew plus the uncertainty, hold time and margin, some 61 ps in all, while the data path from the pin is a port buffer and a wire (14.4 ps median).
Two register groups take 2,953 of the 3,087 buffers.

.. list-table:: Port buffers by capture gate
   :header-rows: 1
   :widths: 22 38 10 15 15

   * - ports
     - capture gate
     - buffers
     - gate clock pin, FF
     - registers, FF
   * - ``m0_rdata``
     - ``u_stage_buffer.u_port_gate`` (below ``u_clock_gate``)
     - 2,231
     - 144.1 ps
     - 197.7 ps
   * - ``desc_data``
     - ``u_desc_queue.u_input_gate`` (below ``u_gate``)
     - 722
     - 141.7 ps
     - 190.3 ps
   * - ``ring_in_data``
     - ``u_ring_node.u_control_gate``
     - 49
     - 182.8 ps
     - 244.7 ps

The 256 ``port_data`` registers take 8 buffers a bit (90.2 ps median chain delay).
On their clock path the port gate alone takes 35.4 ps at FF, against 11 to 19 ps for the other gates on the reported paths:

.. code-block:: text

   14.9   86.5 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
   15.2  101.7 ^ u_stage_buffer.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   15.1  116.8 ^ clkbuf_0__028616_/Y (BUFx12f_ASAP7_75t_L)
   19.9  136.6 ^ clkbuf_leaf_0__028616_/Y (BUFx12f_ASAP7_75t_L)
   35.4  172.0 ^ u_stage_buffer.u_port_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   16.5  188.5 ^ clkbuf_0__028621_/Y (BUFx12f_ASAP7_75t_L)
   20.0  208.5 ^ clkbuf_leaf_4__028621_/Y (BUFx12f_ASAP7_75t_L)
    5.8  214.4 ^ u_stage_buffer.port_data[254]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   54.8   slack (MET)

Between registers
~~~~~~~~~~~~~~~~~

The host bus pipe takes 2,427 of the 3,304 buffers, on the 599 bits from ``stage1_data`` to ``stage2_data``, which have one inverter between them.
The two stage gates hang from different leaves of the root tree, and the stage 2 gate is two levels deeper, so its clock pin is reached 32 ps after the stage 1 gate's at FF.
The builder balances each gate's own tree alone, and the stage 2 registers end 9.8 ps after the stage 1 registers on the mean.
The two clock paths share only ``clkbuf_0_clk``, so the 5% derate on some 180 ps of unshared path adds about 18 ps and only 5 ps comes back as CRPR. The spread within each stage makes up the rest of the 40.8 ps on the reported path:

.. code-block:: text

   22.7   81.7 ^ clkbuf_leaf_3_clk/Y (BUFx12f_ASAP7_75t_L)
   19.3  101.0 ^ u_host_bus_pipe.u_stage1_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   ...
    2.2  181.5 ^ u_host_bus_pipe.stage1_data[248]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   26.9  131.5 ^ clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_L)
   17.1  148.6 ^ u_host_bus_pipe.u_stage2_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   ...
    3.8  222.3 ^ u_host_bus_pipe.stage2_data[248]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.0  230.3   clock uncertainty
   -5.0  225.3   clock reconvergence pessimism
    7.1  232.4   library hold time
   ...
   47.6   slack (MET)

.. list-table:: Other functional paths by gate pair
   :header-rows: 1
   :widths: 40 40 20

   * - launch gate
     - capture gate
     - buffers
   * - ``u_host_bus_pipe.u_stage1_gate``
     - ``u_host_bus_pipe.u_stage2_gate``
     - 2,427
   * - ``u_ring_node.u_working_gate``
     - ``u_ring_node.u_shadow_gate``
     - 165
   * - ``u_stage_buffer.u_clock_gate``
     - ``u_retire_scoreboard.u_gate``
     - 61
   * - ``u_stage_buffer.u_next_gate``
     - ``u_stage_buffer.u_cur_gate``
     - 59
   * - 71 other pairs, descriptor queue, read issuer and scoreboard
     -
     - 592

Over the group the capture clock is 30 to 50 ps after the launch clock at FF for 3,000 of the 3,304 buffers (12 in 10 to 20 ps, 292 in 20 to 30, 2,115 in 30 to 40, 885 in 40 to 50).
Of the 1,281 chains, 772 would have less than the 10 ps margin without their chain, and 470 would fail.

The gated tree is balanced on the mean but not between neighbours.
The 21 ungated ``clk`` registers arrive at 201.2 ps at FF, the 6,142 registers behind one gate at 194.5 ps (186.4 to 212.9) and the 19,155 behind two gates at 192.3 ps (180.7 to 217.9).
The spread of 27 and 37 ps within these groups is what the hold buffers pay for, because registers behind different gates share little of the tree, as on the host bus path above.

Ring to core
~~~~~~~~~~~~

All 328 buffers are on the shadow copy, from ``u_ring_node.shadow`` (behind ``u_shadow_gate``) to ``u_config_sync.cfg`` (behind ``u_capture_gate``), one buffer a bit, 322 of them from the tree stage.
The tree stage set the ``clk_ring`` chain from mean arrivals at the placement estimate:

.. code-block:: text

   clk_ring root: 9 buffers added, registers at 219.8 ps against 197.7 ps for the 552 clk registers they feed at FF, 378.3 against 325.9 at SS

The ``cfg`` registers are later than that mean (203.9 ps at FF at the tree stage), and the two trees share no cell, so the derate took the rest.
The shadow paths had 13.4 ps of capture after launch at FF in ``shift`` and 20.1 ps of slack at least with one buffer, which is just above the margin.
On the routed layout the ring registers are at 245.6 ps and the ``cfg`` registers at 199.9 ps, so capture is now 14.6 ps before launch, the paths have +48.8 ps at least, and every one of the 328 buffers is surplus.

Estimates and margin
--------------------

The hold repair runs twice with a 10 ps margin, at the tree stage on placement parasitics and at the global route stage on global route parasitics, and both estimates differ from the routed layout.

.. list-table:: Clock arrivals at FF by stage (mean, midway between early and late)
   :header-rows: 1
   :widths: 40 20 20 20

   * - registers
     - tree stage
     - global route
     - routed
   * - every ``clk`` register
     - 197.7 ps
     - 215.3 ps
     - 192.9 ps
   * - latest ``clk`` register
     - 216.5 ps
     - 252.4 ps
     - 217.9 ps
   * - ``clk_ring`` registers
     - 220.5 ps
     - 250.3 ps
     - 245.6 ps
   * - ``stage1_data``, ``stage2_data``
     - 200.4 ps, 209.9 ps
     - 214.8 ps, 233.4 ps
     - 194.9 ps, 204.7 ps
   * - ``port_data``
     - 205.0 ps
     - 227.4 ps
     - 197.7 ps

The global route estimate puts the ``clk`` tree 22 ps late on the mean and the deep gated branches up to 35 ps late, which inflates the capture minus launch that the repair sees.

.. list-table:: Median capture minus launch at FF, and median slack with the chain, by stage
   :header-rows: 1
   :widths: 28 24 24 24

   * - group
     - tree stage
     - global route
     - routed
   * - ports
     - 39.9 ps, +16.5 ps
     - 52.4 ps, +38.3 ps
     - 35.9 ps, +53.5 ps
   * - other functional paths
     - 38.1 ps, +20.7 ps
     - 42.5 ps, +32.8 ps
     - 34.2 ps, +34.0 ps
   * - ring to core
     - 13.2 ps, +24.7 ps
     - 11.4 ps, +27.6 ps
     - -14.6 ps, +52.0 ps

From the global route stage log, all but one of the 662 endpoints that the second repair took were at or above 0 ps and below the margin (slacks in ps):

.. code-block:: text

   [INFO RSZ-0046] Found 662 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.025 |  -0.025 | u_desc_queue.in_source\[18\]$_DFF_P_/D
       final |     741 |    3140 |            0 |    +0.8% |  10.137 |   0.000 | u_read_issuer.u_piece_fifo.entries\[2111\]$_DFF_P_/SI

If every chain kept just 10 ps of slack on the routed layout, counting each buffer at its chain's mean delay, about 3,800 of the 6,789 buffers would go: about 2,100 on other paths, 1,370 on ports, all 328 on the ring paths and 23 on chain links.
This is an estimate from slack alone, and removing buffers also changes loads and placement.

Clock slew
----------

The own check reports the worst ``clk`` tree pin at SS in both modes (``own_checks/timing/clock_slew_func_SS.log``):

.. code-block:: text

   clock slew func SS clk: 28463 tree pins, worst 79.2 ps at clkbuf_leaf_6__028533_/A, limit 80 ps, 0 over pass

The pin is on ``clknet_0__028533_``, the first net of the tree below ``u_read_issuer.u_issue_gate`` (output ``_028533_``), which gates 70 registers of the issue stage.
The tree below that gate has one level: its root buffer ``clkbuf_0__028533_`` (``BUFx12f``) at (83.2, 123.3) drives 8 leaf buffers, which drive the registers.
Six leaves lie within 45 um west of it, and leaves 6 and 7 stand at (153.0, 142.2) and (155.5, 139.2), about 90 um east, with 4 and 9 registers (``issue_bytes`` and ``issue_slot``).
The gate sits at (82, 124), beside the western cluster, so one net spans the two clusters.

.. list-table:: ``clknet_0__028533_``
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - driver
     - ``clkbuf_0__028533_`` (``BUFx12f_ASAP7_75t_L``)
   * - loads
     - 8 leaf buffer inputs, 13.5 to 18.1 fF
   * - wire capacitance (sign-off extraction)
     - 26.6 fF of 40.1 to 44.7 fF
   * - routed length
     - 154.3 um (M6 117.3 um, M7 26.9 um, M5 9.5 um, M2 to M4 0.5 um)
   * - bounding box half perimeter
     - 147.6 um, so the route is 4.5% longer
   * - slew at the far leaves, SS
     - 79.4 ps, 79.3 ps (59.2 to 65.7 ps at the near leaves)

No cell of this net was moved, resized or added after the tree stage, and no hold buffer is on it.
The slew at ``clkbuf_leaf_6__028533_/A`` at SS was already 68.0 ps on the placement estimate right after the tree was built, 78.3 ps on the global route estimate and 79.4 ps routed.
The builder's 55 ps is therefore not the timer's SS slew on a long net, and the routed M6 and M7 wire then adds 13% of capacitance to the placement estimate.
At the tree stage the worst tree pin was already at 71.1 ps (``clkbuf_leaf_13__028659_``), so the 55 ps setting does not bound the SS slew that the timer reports.
The cause is thus a long single-level net from a gate that stands far from part of its registers, and neither detour, repair nor a hold buffer.

Proposed changes for the next full layout
-----------------------------------------

The changes below are for the next full layout only, and none was tried.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - change
     - figures behind it
     - expected gain
   * - Hold repair with a smaller margin at the tree stage (or none) and at global route, the margin kept at the ECO stage on extracted wires
     - the routed layout leaves +34 to +54 ps median on the buffered paths, and the global route estimate puts the ``clk`` tree 22 ps late
     - about 3,800 buffers, to be confirmed by a run
   * - Hang the two host bus stage gates from the same leaf net, beside each other, and balance the trees below them together
     - 2,427 buffers, stage 2 gate clock pin 32 ps after stage 1, shared path only to ``clkbuf_0_clk``
     - most of the 2,427 buffers
   * - Place ``u_stage_buffer.u_port_gate`` and ``u_desc_queue.u_input_gate`` beside their registers and size them, or take the port registers off the second gate
     - 2,953 port buffers, port gate delay 35.4 ps at FF, capture 36 ps after the reference register
     - up to 2,900 buffers and a port skew near the mean
   * - Set the ``clk_ring`` chain against the latest ``clk`` register that the ring feeds (the ``cfg`` registers) instead of their mean, and do not top it up at global route
     - 328 buffers, ``cfg`` registers 6 ps after the mean at the tree stage, all 328 surplus once routed
     - 328 buffers
   * - Place each clock gate at the centroid of its registers, or clone a gate whose registers form two clusters
     - ``u_issue_gate`` net spans 118 um to reach 13 registers 90 um away
     - worst pin of this tree near the 66 ps that its near leaves have now
   * - Build the trees with ``-max_slew`` 45 while the builder's model stays as it is
     - the worst tree pin was 68.0 ps on the placement estimate for a 55 ps target, and 79.4 ps routed
     - slew margin of about 10 ps, at some added tree power

Useful skew is not proposed, because the gated trees are built anew in every layout and an offset set on this one would not carry over.

Not checked
-----------

No layout was run, so the gains are estimates from the slack of the routed layout, and the buffers that a new repair would keep were not counted.
The setup side of removing buffers was not timed.
The 22 core-to-ring and 48 chain-link buffers were not studied further.
The SS slew figure here is the timer's on the lowest threshold libraries, 0.2 ps above the own check's, which reads every threshold flavour.
