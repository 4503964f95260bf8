Extraction correlation on the release 1.6 layout
================================================

The repair after routing (``flow/eco.tcl``) pads hold to a margin of 12 ps on the router's own extraction.
That margin was chosen because the router read the hold of the host bus input paths 6 to 11 ps better than sign-off, a gap that had not been traced.
``make extraction-compare`` times every endpoint of a routed layout twice in the router's timer, once on the flow's extraction and once on sign-off's parasitics, and compares both with sign-off's own timing report.
This record gives its result on the release 1.6 record layout (commit f6fa070), the cause of the host bus input gap, the hold margin that follows and the setup room by region.
``scripts/extraction_compare.tcl`` runs in the router, one session for each corner, ``scripts/extraction_compare.py`` makes the tables, and ``scripts/extraction_compare.mk`` holds the target.
A session takes under a minute and at most 4.1 GB with 4 threads, and the tables take 25 s.

Running it
----------

The run of this record, on the build folder of the release 1.6 record run:

.. code-block:: text

   make -j2 extraction-compare LAYOUT=<record build>/riobamba_ece \
     PARASITICS=<record build>/signoff/riobamba_ece_1100/parasitics OUT=build/extraction_compare

.. list-table:: Inputs
   :header-rows: 1
   :widths: 22 38 40

   * - variable
     - default
     - content
   * - ``LAYOUT``
     - ``build/riobamba_ece``
     - folder of the routed layout, ``final.odb`` and ``final.def``
   * - ``PARASITICS``
     - ``build/signoff/riobamba_ece_1100/parasitics``
     - sign-off's extraction of that layout, ``SS.spef`` and ``FF.spef``
   * - ``COMPARE_REPORTS``
     - the folder above ``PARASITICS``
     - sign-off's run, whose ``timing/MODE/CORNER/sta.tsv`` holds its own slacks
   * - ``OUT``
     - ``build/riobamba_ece/reports/extraction_compare``
     - output folder

.. list-table:: Outputs in ``OUT``
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``slacks_SS.tsv``, ``slacks_FF.tsv``
     - the worst slack of every endpoint in each mode and check, on both extractions
   * - ``differences.tsv``
     - the same joined by endpoint, with its class and the difference
   * - ``extraction_compare.txt``
     - all tables of this record
   * - ``own.spef``
     - the flow's extraction as a file, written from the SS session
   * - ``MODE_CORNER.sdc``
     - the constraints as the router holds them, with the reference pins of the port delays
   * - ``timer_SS.log``, ``timer_FF.log``
     - logs of the timer's sessions

Make exits non-zero unless both sessions print their pass line and the tables are written.

Method
------

Each session reads the low threshold libraries of one corner, ``final.odb``, ``setRC.tcl``, the route hook and the kit's rules file, as the stages after routing do.
The modes are ``func`` at 909 ps and ``shift``, and at SS also ``func`` at 1000 ps for the setup table by region.
The port delays count from the clock arrival at a reference register that ``at_mean_arrival`` picks while the constraints are read, and the pick depends on the parasitics in force then.
The script therefore reads sign-off's file before the constraints, as sign-off does, and again after the scenes are defined, because a scene defined after a read gets no parasitics from it.
Without the second read ``shift`` was timed on bare wires, which read the host bus input hold at FF as -1.5 ps.
Every scene must then have the whole net of each loaded driver.
The flow's extraction (``extract_for_timing``) then replaces sign-off's parasitics under the same constraints, so the two readings differ in the extraction alone.

Endpoints are put in four classes by their worst path: host bus inputs (start at an ``hbi_`` port, end at ``u_host_bus_pipe.stage1_*/D``), other ports (start at an input or end at an output), memory pins (start or end at a macro) and register to register.
A difference is the flow's slack less sign-off's, so a positive figure is the flow reading more slack than sign-off.

Differences by class
--------------------

.. list-table:: Flow's extraction less sign-off's, ``func`` at 909 ps, in ps
   :header-rows: 1
   :widths: 8 8 26 10 10 10 10 10

   * - corner
     - check
     - class
     - count
     - min
     - median
     - p95
     - max
   * - SS
     - setup
     - host bus inputs
     - 601
     - -12.47
     - -3.50
     - 0.79
     - 6.83
   * - SS
     - setup
     - other ports
     - 2,682
     - -24.94
     - -2.40
     - 4.69
     - 20.48
   * - SS
     - setup
     - memory pins
     - 2,136
     - -11.80
     - -7.07
     - -4.40
     - 2.49
   * - SS
     - setup
     - register to register
     - 51,281
     - -22.57
     - -2.06
     - -0.25
     - 10.77
   * - SS
     - hold
     - host bus inputs
     - 601
     - -4.25
     - 3.75
     - 7.14
     - 10.54
   * - SS
     - hold
     - other ports
     - 2,585
     - -16.68
     - 1.62
     - 7.10
     - 14.31
   * - SS
     - hold
     - memory pins
     - 8,210
     - -4.71
     - 1.17
     - 4.84
     - 12.56
   * - SS
     - hold
     - register to register
     - 45,287
     - -8.74
     - 1.30
     - 4.91
     - 17.84
   * - FF
     - setup
     - host bus inputs
     - 601
     - -7.06
     - -2.03
     - 0.41
     - 3.13
   * - FF
     - setup
     - other ports
     - 2,683
     - -11.43
     - -0.93
     - 5.51
     - 12.01
   * - FF
     - setup
     - memory pins
     - 7,682
     - -7.29
     - -1.12
     - 1.17
     - 4.72
   * - FF
     - setup
     - register to register
     - 45,734
     - -10.54
     - -0.66
     - 1.03
     - 7.69
   * - FF
     - hold
     - host bus inputs
     - 601
     - -2.28
     - 2.46
     - 4.67
     - 7.05
   * - FF
     - hold
     - other ports
     - 2,571
     - -10.17
     - 0.70
     - 3.70
     - 7.42
   * - FF
     - hold
     - memory pins
     - 2,320
     - -2.33
     - 0.93
     - 2.72
     - 5.61
   * - FF
     - hold
     - register to register
     - 51,191
     - -5.46
     - 0.66
     - 2.96
     - 9.50

``shift`` gives the same figures within 0.02 ps, with up to 11 more endpoints in a class, because the same paths set the worst slack.
The flow's extraction reads setup worse and hold better almost everywhere, so it delays data paths more than sign-off does.
Of the endpoints whose hold the flow reads below 25 ps at FF, the largest difference is 7.05 ps for the host bus inputs (``stage1_data[176]``), 3.71 ps from register to register and 3.07 ps at other ports, and no memory pin is that close.
At SS no hold endpoint is below 25 ps.

The router against sign-off's report
------------------------------------

The same sessions on sign-off's parasitics agree with sign-off's own report (its ``sta.tsv``) within 1 ps for the host bus inputs, memory pins and the inputs among the other ports, at the 95th percentile also from register to register.
The output ports are the exception, and the router reads both their setup and their hold 11.7 to 47.7 ps lower than sign-off (medians 41.3 ps at SS, 20.9 ps at FF), so the repair is on the safe side there. That difference was not traced.

.. list-table:: Worst host bus input holds at FF in ``func``, in ps
   :header-rows: 1
   :widths: 22 40 13 13 12

   * - port
     - endpoint
     - sign-off's report
     - router, sign-off's parasitics
     - router, own extraction
   * - ``hbi_data[141]``
     - ``u_host_bus_pipe.stage1_data[141]``
     - 6.59
     - 6.09
     - 10.72
   * - ``hbi_data[258]``
     - ``u_host_bus_pipe.stage1_data[258]``
     - 6.67
     - 6.15
     - 11.74
   * - ``hbi_strb[18]``
     - ``u_host_bus_pipe.stage1_strb[18]``
     - 6.74
     - 6.27
     - 12.35
   * - ``hbi_strb[22]``
     - ``u_host_bus_pipe.stage1_strb[22]``
     - 6.79
     - 6.28
     - 11.62
   * - ``hbi_data[505]``
     - ``u_host_bus_pipe.stage1_data[505]``
     - 6.87
     - 6.34
     - 10.37
   * - ``hbi_data[175]``
     - ``u_host_bus_pipe.stage1_data[175]``
     - 6.91
     - 6.44
     - 12.27
   * - ``hbi_tag[12]``
     - ``u_host_bus_pipe.stage1_tag[12]``
     - 6.92
     - 6.44
     - 12.65
   * - ``hbi_data[157]``
     - ``u_host_bus_pipe.stage1_data[157]``
     - 6.95
     - 6.45
     - 11.55

The 0.4 to 0.6 ps between the first two columns is a timer difference.
The two timers pick different reference registers on the same parasitics (``g_column[0].u_column.product[11]`` against ``u_host_bus_pipe.stage1_data[405]`` at FF), and the offset is the same for every host bus input while register to register paths agree, as from a reference that arrives 0.5 ps earlier.
The 4 to 6 ps between the last two columns is the extraction.

One path side by side
---------------------

The path of ``hbi_data[141]`` runs from the west edge through the port buffer ``port_input8407`` and ``rebuffer1143`` to its flop in the stage 1 fence.
Its capture clock comes down the tree through ``u_host_bus_pipe.u_stage1_gate`` and the net ``clknet_0__028658_``, 73 um of M6 between the gate's two buffers.
Lengths and vias are read from ``final.def``, the rest from the two files (``own.spef`` against sign-off's ``SS.spef``, which equals ``FF.spef``), and the wire delay is the Elmore delay from the driver to the load with every capacitance to ground.

.. list-table:: Sign-off / flow, in ohm, fF and ps
   :header-rows: 1
   :widths: 18 25 17 10 10 10 10

   * - net
     - wire, um
     - vias
     - R
     - ground C
     - coupling C
     - wire delay
   * - ``hbi_data[141]`` (port to buffer)
     - M4 5.289, M2 and M3 0.027
     - V1 1, V2 1, V3 1
     - 149.3 / 147.6
     - 0.177 / 0.211
     - 0.699 / 0.680
     - 0.076 / 0.043
   * - ``port_input8408``
     - M4 57.924, M2 and M3 0.051
     - V1 2, V2 2, V3 2
     - 1151.6 / 1148.8
     - 4.700 / 4.929
     - 0.569 / 0.988
     - 3.331 / 3.503
   * - ``net1143`` (to the flop)
     - M2 10.944, M3 0.870, M4 6.744, M5 0.216, M6 40.848, M7 0.384
     - V1 1, V2 12, V3 2, V4 2, V5 2, V6 4
     - 1317.1 / 1302.7
     - 4.823 / 6.322
     - 6.502 / 5.496
     - 6.313 / 6.228
   * - ``clknet_0__028658_`` (capture clock)
     - M6 72.720, M7 4.480, M2 to M5 0.058
     - V1 to V5 2 each, V6 4
     - 1110.0 / 1102.9
     - 5.692 / 6.519
     - 7.467 / 5.899
     - 10.218 / 6.294

Resistance agrees within 1.5%. Both extractions take the wire resistance of each layer from the rules file (M4 18.04 ohm/um, M6 11.88 ohm/um), and both give each cut 17.2 ohm from V1 to V3, 11.8 ohm on V4 and V5 and 8.2 ohm on V6 and V7.
The 57.9 um M4 wire of ``port_input8408`` carries 5.917 fF in the flow's extraction and 5.268 fF in sign-off's, 12% more.
On ``clknet_0__028658_`` the totals are close (12.418 against 13.159 fF) but the wire delay is not.
Sign-off's file models the 72.7 um M6 stretch as one 832 ohm resistor, splits its ground capacitance between the two ends and puts 6.619 fF of the net's 7.467 fF of coupling on the far end, at the load.
The flow's file cuts the same wire into pieces of about 50 ohm with the coupling spread along them.

.. list-table:: Settings that give the two files
   :header-rows: 1
   :widths: 28 36 36

   * - setting
     - sign-off
     - flow
   * - extractor
     - OpenROAD 26Q2 ``extract_parasitics``
     - the router's ``extract_parasitics -for_timing`` (``tools/route_hook.tcl``)
   * - rules
     - ``rcx_patterns.rules`` of the kit, model 0
     - the same file, model 0
   * - wire resistance
     - from the rules
     - from the rules (``setRC.tcl`` values serve estimates only)
   * - cut resistance
     - V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm, set on the technology's layers
     - the same from V1 to V8, set by ``setRC.tcl``, and V9 at 0 ohm, which no signal reaches
   * - corners
     - one extraction, ``SS.spef``, ``TT.spef`` and ``FF.spef`` identical, no scaling
     - one extraction for both corners, no scaling
   * - coupling
     - kept at 0.1 fF and above, grounded below, and grounded by the timer
     - grounded, each net keeps its whole capacitance
   * - network
     - one resistor per wire segment, small ones merged up to 50 ohm, a segment's coupling on its far node
     - pieces of at most 50 ohm
   * - pin capacitance
     - not in the file (``PIN_CAP NONE``), from Liberty
     - the same

By layer
--------

Nets with at least 90% of their wire on one layer, no non-default rule and 5 um of wire or more show how the two files differ per layer.

.. list-table:: Flow over sign-off, medians of the nets' ratios
   :header-rows: 1
   :widths: 12 12 16 20 20 20

   * - layer
     - nets
     - wire, um
     - total C
     - ground C
     - R
   * - M2
     - 368
     - 3,050
     - 1.252
     - 1.559
     - 0.991
   * - M3
     - 817
     - 9,501
     - 1.111
     - 1.560
     - 0.992
   * - M4
     - 2,713
     - 73,992
     - 1.075
     - 1.536
     - 0.989
   * - M5
     - 231
     - 11,319
     - 1.078
     - 1.331
     - 0.993
   * - M6
     - 1,128
     - 70,243
     - 0.986
     - 1.240
     - 0.993
   * - M7
     - 79
     - 6,134
     - 0.996
     - 1.096
     - 0.993

Cause
-----

Two things make the flow read the host bus input hold better than sign-off, and neither is the extraction's resistance.

The larger part comes from the order of ``flow/eco.tcl``, which reads the constraints before any parasitics, so ``at_mean_arrival`` picks the reference register of the port delays on bare wires (``u_retire_scoreboard.member_bytes[702]``).
Its early arrival at FF lies 3.2 ps later than that of the register picked on the extracted wires (``u_read_issuer.u_piece_fifo.entries[270]``), and every ``clk`` input port of the flow's reading gains that much hold.
Two scratch sessions ran the start of ``flow/eco.tcl`` on the record database, once as it stands and once with the extraction moved ahead of the constraints, and compared the host bus input holds with sign-off's report.

.. list-table:: Flow's reading less sign-off's report, 601 host bus inputs, ``func``, in ps
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - constraints read
     - FF median
     - FF p95
     - FF max
     - SS median
     - SS p95
     - SS max
   * - before the extraction, as now
     - 3.79
     - 5.99
     - 8.30
     - 4.94
     - 8.28
     - 11.74
   * - after the extraction
     - 0.64
     - 2.83
     - 5.14
     - 3.67
     - 7.01
     - 10.47

The worst host bus input hold at FF moves from 12.13 to 8.97 ps (``stage1_strb[10]``, 9.49 ps in sign-off's report), and the design's worst hold at FF from 12.08 to 8.97 ps.
The first row is the gap that the margin of 12 ps was set for.

The rest lies in the two extractors themselves.
The flow's puts 7.5 to 25% more capacitance on M2 to M5, so the host bus data wires, mostly M4 with M2 at their ends, are slower there.
Sign-off's places the coupling of each long segment at its far node, which slows long coupled wires, and the clock spines on M6 and M7 most (3.9 ps on ``clknet_0__028658_``), so sign-off sees the stage 1 flops clocked later.
Both raise the flow's hold reading, by 4.6 ps at ``stage1_data[141]``.
No option of the flow's extraction closes it, as scratch sessions at FF showed.
``-cc_model`` 3, 10 and 20, ``-context_depth 5``, ``-coupling_threshold 0.1``, ``-lef_res``, ``-exact`` and the three older engines left the hold of ``stage1_data[141]`` between 10.4 and 11.4 ps, against 6.1 ps on sign-off's file.
``-context_depth 1`` brought it to 7.8 ps by taking the M4 wire of ``port_input8408`` below sign-off's (4.78 against 5.27 fF) and the M6 spine further below (11.95 against 13.16 fF), so it trades one error for another.
``-max_res`` from 200 to 100,000 ohm raised the worst host bus input hold from 10.34 to 10.98 ps.
``tools/route_hook.tcl`` is therefore unchanged.

Proposed change
---------------

In ``flow/eco.tcl``, lines 23 to 25 (``source $platform/setRC.tcl``, ``source $::env(ROUTE_HOOK)`` and ``use_extraction_rules $platform/rcx_patterns.rules``) move up to follow line 11 (``read_db``), and ``extract_for_timing`` follows them there, before ``set ::clock_tree_built 1``, or ``read_spef`` of both files where ``SIGNOFF_PARASITICS`` is given.
The parasitics block of lines 28 to 39 stays, because the scenes defined after the first extraction need it again.
``flow/detail_route.tcl`` (lines 11 to 25) and ``flow/eco_apply.tcl`` read their constraints in the same order and should change the same way, so that their reports agree with the repair.
This is the second row of the table above. It was run as a scratch session only and not committed.

Hold margin
-----------

After the change the margin must cover what the extraction alone leaves: 7.05 ps at most for the host bus inputs at FF, 7.42 ps for other ports and 9.50 ps from register to register, of which only the host bus inputs come within 25 ps of the margin.
The proposed margin is 10 ps, the 7.05 ps of the host bus inputs plus a guard band of 3 ps.
The guard band holds 1.4 ps for the reference register that each session picks anew (``stage1_strb[10]`` read 10.34 ps in this run and 8.97 ps in the scratch session), 0.6 ps for the timers and 1 ps for another layout.
Without the change the 12 ps margin stays, because the flow's order adds 3.2 ps at FF on top.
The margin was not tried in a layout run.

Setup room by region
--------------------

Setup slack at SS on sign-off's parasitics, the worst and the 5th percentile of each region's endpoints, by the place of the endpoint's cell in ``final.def``.
Columns are a quarter of the core width each (90.72 um, from x = 4.32 um), and the rows split at y = 112.32 um, the lower edge of the north control band.

.. list-table:: Setup slack at SS, worst / 5th percentile, in ps
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - region
     - endpoints
     - ``func`` at 909 ps
     - ``func`` at 1000 ps
     - ``shift``
   * - south 1
     - 4,165
     - 100.3 / 192.3
     - 192.5 / 283.5
     - 6591.3 / 6757.4
   * - south 2
     - 10,574
     - 89.4 / 246.4
     - 181.6 / 337.4
     - 6580.4 / 9336.9
   * - south 3
     - 8,948
     - 68.7 / 241.5
     - 160.9 / 332.5
     - 4848.0 / 9332.1
   * - south 4
     - 5,800
     - 72.5 / 199.7
     - 164.7 / 290.7
     - 6563.4 / 9290.7
   * - north 1
     - 2,830
     - 79.6 / 189.0
     - 171.8 / 280.0
     - 6581.8 / 9280.0
   * - north 2
     - 11,675
     - 16.3 / 164.7
     - 108.5 / 256.7
     - 4558.6 / 6767.9
   * - north 3
     - 8,786
     - 64.3 / 134.7
     - 156.5 / 225.7
     - 972.5 / 6275.7
   * - north 4
     - 2,462
     - 148.3 / 291.3
     - 239.3 / 382.3
     - 4807.6 / 9372.7
   * - output ports
     - 1,460
     - 81.7 / 104.8
     - 177.2 / 202.0
     - 6532.6 / 6662.2

.. list-table:: Setup slack at SS by unit, worst / 5th percentile, in ps
   :header-rows: 1
   :widths: 24 12 22 22 20

   * - unit
     - endpoints
     - ``func`` at 909 ps
     - ``func`` at 1000 ps
     - ``shift``
   * - ``u_host_bus_pipe``
     - 2,402
     - 16.3 / 163.2
     - 108.5 / 255.4
     - 6607.3 / 6754.2
   * - ``u_retire_scoreboard``
     - 5,313
     - 38.8 / 126.8
     - 131.0 / 217.8
     - 4558.6 / 9217.8
   * - ``u_parity_drain``
     - 13,380
     - 68.7 / 254.1
     - 160.9 / 345.1
     - 6559.7 / 9345.0
   * - ``u_stage_buffer``
     - 6,476
     - 78.5 / 194.4
     - 170.8 / 285.4
     - 6569.5 / 9255.8
   * - ``u_desc_queue``
     - 2,762
     - 79.6 / 131.8
     - 171.8 / 222.8
     - 6720.6 / 9222.8
   * - ``u_read_issuer``
     - 7,089
     - 82.7 / 286.5
     - 173.7 / 377.5
     - 6581.8 / 9377.5
   * - ``u_data_writer``
     - 7,093
     - 89.4 / 285.8
     - 181.6 / 376.8
     - 6580.4 / 9373.9
   * - ``g_column[2]``
     - 1,876
     - 124.6 / 186.9
     - 215.6 / 277.9
     - 9215.6 / 9277.9
   * - ``g_column[0]``
     - 1,875
     - 144.1 / 248.0
     - 235.1 / 339.0
     - 9235.1 / 9339.0
   * - ``g_column[1]``
     - 1,875
     - 148.9 / 219.6
     - 239.9 / 310.6
     - 6746.8 / 9310.6
   * - ``u_aligner``
     - 1,624
     - 155.9 / 250.0
     - 248.1 / 341.0
     - 6746.9 / 9341.0
   * - ``u_config_sync``
     - 1,118
     - 161.0 / 323.2
     - 252.0 / 414.2
     - 9252.0 / 9414.2
   * - registers at the top level
     - 16
     - 235.2 / 235.2
     - 326.2 / 326.2
     - 4807.6 / 4807.6
   * - ``u_ring_node``
     - 2,326
     - 632.4 / 2200.6
     - 723.4 / 2200.7
     - 4741.6 / 6201.9
   * - the three reset synchronizers
     - 15
     - 782.8 / 782.8
     - 873.8 / 873.8
     - 972.5 / 972.5

North 2 holds the stage 1 fence and the descriptor side of the north band, and its worst endpoint, a host bus path at +16.3 ps, is the block's (sign-off's report gives +16.0 ps).
Its 5th percentile is 164.7 ps, so spare cells there should serve paths other than the host bus stages.
North 3 (retire scoreboard) has the lowest 5th percentile, 134.7 ps.

The change made
---------------

The repair after routing now reads its constraints after a first extraction, so that the reference register of the port budgets is picked on extracted wires, and it pads hold to 10 ps: the 7.05 ps of the host bus inputs at FF plus a guard band of about 3 ps, which also covers the worst register-to-register difference at FF (9.50 ps).
The remaining difference lies in the two extractors, as above, and no setting of the flow's extraction closes it; the margin covers it.

What the change returns was measured on one routed layout of this release, the one before the repair of its fourth trial (flow at commit fa42c6e), by running the repair stage of release 1.6 (constraints read on bare wires, 12 ps) and the new one on the same database, and then timing both results with the new order.

.. list-table:: Repair after routing on the same routed layout
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.6 stage (12 ps, constraints on bare wires)
     - this release (10 ps, constraints after extraction)
   * - hold buffers added by the repair
     - 609
     - 124
   * - setup at SS, 909 ps, the flow's extraction, new order
     - +35.4 ps
     - +35.4 ps
   * - hold at FF, the flow's extraction, new order
     - +4.0 ps
     - +10.2 ps
   * - the stage's own reading of setup, hold after repair
     - +17.7 ps, +12.1 ps
     - +35.4 ps, +10.2 ps

The stage of release 1.6 put 485 more buffers on paths that its bare-wire reference read as short, and still left other host bus inputs at +4.0 ps on the corrected reading, because the bare-wire pick moved the port budgets one way for some inputs and the other way for others.
The worst setup path is not a path that the repair buffers, so its slack is the same in both.
The sign-off figures of the record layout, which has this change, are in *Spare cells* and the README.

Failing inputs
--------------

The check was run on two bad inputs, and both failed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - input
     - result
   * - sign-off's ``FF.spef`` without the net ``port_input8408``
     - ``extraction compare FF: FAIL 0 drivers with part of their net and 1 loaded drivers without parasitics in build/bad_parasitics/FF.spef at func (first port_input8407/Y), so it is of another layout``, make exit status 2
   * - an output folder without ``slacks_SS.tsv``
     - ``extraction compare: FAIL cannot read build/compare_bad/slacks_SS.tsv``, exit status 1

Not checked
-----------

One layout was compared, and TT was not timed.
Sign-off's timer was not run, and its figures are those of its report of the record run.
The order change was first tried in the scratch sessions above, whose scripts are not in the project, and then made in ``flow/eco.tcl``, measured as in The change made.
The capacitance by layer comes from nets that run mostly on one layer, and why the flow's extraction puts more capacitance on M2 to M5 was not traced.
The router's lower reading of the output ports against sign-off's report was not traced.
The side by side covers one path, and the coupling of the wires on the launch side of the reference register was not examined.
