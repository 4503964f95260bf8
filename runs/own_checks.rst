Own sign-off checks
===================

The project's own checks cover what the sign-off command does not measure on ``riobamba_ece``: the scan chains in simulation, the host bus structure, the SLVT share, the planned utilization, unknown control outputs after reset, the clock arrival at port registers and memories, clock-path slew limits, the arrival of ``scan_en`` and the spare cells.
They run as ``make own-checks``, which runs each target as a make of its own (section Runner and pending list), and ``make signoff`` runs them after the sign-off command of both speed grades.
Scripts are in ``scripts/own/``, and their work files go to ``build/riobamba_ece/own_checks/``.

The figures below were taken on the final layout written by the finish stage (``final.def``, sha256 ``9942455886ca...``, and ``final.v``, ``c4abaad09ffa...``) and on the synthesized netlist ``synth.v`` (``26a0e7193497...``).
All eight passed in one ``make own-checks`` of 3 min 22 s, with the extraction of an earlier run reused, and the extraction adds about 80 s.
No sign-off extraction existed for that layout, so both timing checks read parasitics extracted with the kit's rules (``rcx_patterns.rules``), which the checks print as an estimate.

Results on the current layout
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 34 12 12

   * - target
     - reads
     - figure
     - limit
     - result
   * - ``own-scan-chains``
     - ``final.v``, ``scan_chains.txt``
     - 10 chains of 2645 to 2646 flops (+0.04%), 26,458 scan flops all on chains, 12 plain flops, 2 lockup latches on chain 5, order equal to the stitch listing
     - 10 chains, 5%
     - pass
   * - ``own-scan-shift``
     - ``final.v``, kit cell models
     - 3,146 shift cycles at ``scan_en`` high, 5,002 output bits compared, 0 mismatches (chains 0 and 5 invert)
     - 0 mismatches
     - pass
   * - ``own-host-bus``
     - ``final.v``
     - 600 of 600 ``hbo_`` bits two registers from their own ``hbi_`` bit, buffers and inverters only, non-inverting, both stages on ``clk``, data behind one clock gate a stage and ``hbo_valid`` ungated
     - every bit
     - pass
   * - ``own-vt-share``
     - ``final.v``
     - 137,105 standard cells, all LVT, SLVT 0.0%
     - 25%
     - pass
   * - ``own-utilization``
     - ``final.def``
     - 53.7% (20,387 um2 of cells and 14,955 um2 of macros over a 362.88 x 181.44 um core), taps not counted
     - 70%
     - pass
   * - ``own-x-after-reset``
     - RTL, ``synth.v``
     - 29 control outputs known in all 400 cycles after reset, RTL and netlist
     - none unknown
     - pass
   * - ``own-clock-arrival``
     - ``final.v``, parasitics, ``func.sdc``
     - port-register skew at SS 26.3 ps (``clk``) and 3.7 ps (``clk_ring``), at FF 26.6 and 4.5 ps; every memory clock 56 to 81 ps (SS) and 28 to 44 ps (FF) ahead of its earliest feeding register
     - 50 ps, 250 ps
     - pass
   * - ``own-clock-slew``
     - ``constraints/*.sdc``
     - neither constraint file sets ``set_max_transition -clock_path``
     - none set
     - pass on that reading
   * - ``own-views-pins``
     - LEF, ``final.def``, netlist and pin order views
     - 2,567 signal pins equal in name, direction, layer and position in all four, 25 supply stripes equal to the LEF's ``VDD`` and ``VSS`` shapes, obstructions on M1 to M7
     - every pin
     - pass
   * - ``own-views-timing``
     - Liberty, netlist and SPEF views
     - 123 of 15,912 port figures differ by more than 5 ps between model and netlist, up to 12.2 ps on inputs and 247 ps on the resets (see the run record *Hand-off views*)
     - 5 ps
     - fail

Utilization is above the 46% of the plan, which states no tolerance, so it is reported and held only to 70%.
Port-register skew is the spread (latest minus earliest) of the mean of early and late rising arrival over the first register behind every functional input and the last one ahead of every functional output, for each clock.
Its limit is the larger of 5% of the period and 30 ps, which is the kit's rule for arrival about the mean applied to the whole spread.
The insertion delay of ``clk`` at those registers runs from 270 to 297 ps at SS and from 157 to 184 ps at FF.

.. code-block:: text

   port registers SS clk: 2539, insertion 270.2 to 296.5 ps, mean 283.7, skew 26.3 ps (limit 50.0) pass
   port registers FF clk: 2539, insertion 157.2 to 183.7 ps, mean 171.2, skew 26.6 ps (limit 50.0) pass
   memory SS g_column[2].u_column.g_bank[0].u_acc_ram.u_macro: clock 223.4 ps, 564 feeding registers 279.7 to 294.4 ps, mean 291.3, 56.3 ps ahead of the earliest pass
   memory FF g_column[2].u_column.g_bank[0].u_acc_ram.u_macro: clock 136.7 ps, 564 feeding registers 164.2 to 178.9 ps, mean 175.8, 27.5 ps ahead of the earliest pass

The accumulator macros of column 2 have the least margin, 27.5 ps at FF against the 50 ps that the clock tree aims for at the mean of their registers.

Scan enable arrival
-------------------

Both modes hold ``scan_en`` constant by case analysis, so sign-off does not time its changes.
``own-scan-enable`` reads the final netlist at SS with ``shift.sdc``, takes the case analysis off ``scan_en`` and gives it an input delay of 0 against ``clk``, so each arrival counts from the port through the ``BUFx4_ASAP7_75t_L`` driver of the constraints.
It reports the later of the rising and falling arrival at the ``SE`` pin of every ``SDFH*`` scan flop and every ``ICGx*`` clock gate, and fails when one is over 2.5 ns (*Riobamba-ECE plan*, section Scan), when a pin is not reached from ``scan_en``, when it finds no such pin, or when its session fails or a line of its report cannot be read.
Like the other timing checks, it takes sign-off's extraction where that is newer than ``final.def``.

Run: ``make own-scan-enable`` at commit 5a0e789 on the release 1.2 layout (``final.def`` and ``final.v`` of the release 1.2 record run, a clean checkout of ad9c651), with that run's sign-off extraction, in 54 s.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 38 12

   * - pins
     - count
     - latest arrival
     - at
     - limit
   * - ``SE`` of scan flops
     - 26,474
     - 2.084 ns
     - ``u_data_writer.m0_bready$_DFF_P_/SE``
     - 4.5 ns, since 2.5 ns
   * - ``SE`` of clock gates
     - 17
     - 1.449 ns
     - ``u_aligner.u_clock_gate.u_icg/SE``
     - 4.5 ns, since 2.5 ns

.. code-block:: text

   scan enable: pass (26491 pins measured, latest 2.084 ns at u_data_writer.m0_bready$_DFF_P_/SE, limit 4.5 ns)

The earliest arrival is 0.183 ns and the median 0.708 ns, so the ``scan_en`` tree spreads its loads over nearly 2 ns.
The bound was 4.5 ns in this run, and is 2.5 ns since the chip's own distribution of ``scan_en`` is given 2.0 ns of the half period (*Riobamba-ECE plan*, section Scan), which this layout meets by 0.42 ns.

Release targets
---------------

Two checks hold the next layout to bars that release 1.4 does not meet.
``own-hold-buffers`` counts the cells of ``final.v`` whose names begin with ``hold``, as the hold repair names its buffers, and fails above 2,431, the count of release 1.2.
It also fails when it finds none, because every routed layout of this block has had some, and a repair that named its buffers otherwise would then pass unseen.
``own-clock-slew-target`` reads the SS logs that ``own-clock-slew`` writes for each file of ``constraints/*.sdc``, and fails when the worst clock tree pin of any clock is over 70 ps.
``make own-checks`` runs ``own-clock-slew``, which keeps its 80 ps limit, just ahead of it, and the slew check removes its earlier logs when it starts, so the target reads only logs written in the same run.
The check also fails when a log is missing or older than ``final.def``, or has a result line that it cannot read.
The logs give the slew to 0.1 ps, so a pin up to 70.05 ps passes.

Both ran at commit 43ef407 on the release 1.2 layout (the record run of a clean checkout of ad9c651, ``final.def`` sha256 ``249d3652e1b2...``) and on the changed layout of the release 1.4 record run (a clean checkout of 4813fb1, ``final.def`` ``d6f9eef151d7...``), each with its sign-off extraction and with the work folder outside the build folders.
Each run took about two minutes on four cores, nearly all of it in the slew sessions.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 13 13

   * - target
     - release 1.2
     - release 1.4, changed layout
     - limit
     - result
   * - ``own-hold-buffers``
     - 2,431 (1,420 ``BUFx2``, 1,011 ``BUFx4``)
     - 6,801 (4,924 ``BUFx2``, 1,877 ``BUFx4``)
     - 2,431
     - pass, fail
   * - ``own-clock-slew-target``
     - 69.9 ps at ``clkbuf_2_0_0__028546_/A`` (``clk``), 66.7 ps (``clk_ring``)
     - 79.2 ps at ``clkbuf_leaf_6__028533_/A`` (``clk``), 39.6 ps (``clk_ring``)
     - 70 ps
     - pass, fail

.. code-block:: text

   6801 hold buffers (limit 2431)
   hold buffers: FAIL
   func SS clk: worst of 28467 tree pins 79.2 ps at clkbuf_leaf_6__028533_/A, over 70 ps
   func SS clk_ring: worst of 1305 tree pins 39.6 ps at clkbuf_0_clk_ring/A, within 70 ps
   shift SS clk: worst of 28467 tree pins 79.2 ps at clkbuf_leaf_6__028533_/A, over 70 ps
   shift SS clk_ring: worst of 1305 tree pins 39.6 ps at clkbuf_0_clk_ring/A, within 70 ps
   clock slew target: FAIL

The release 1.4 layout is the failing input of both checks, and ``own-clock-slew`` passed on it in the same run (79.2 ps against 80 ps).
Each check also failed on the faults below, the last two on a copy of the release 1.2 logs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - fault
     - report
   * - ``own-hold-buffers``
     - ``synth.v`` of release 1.4 in place of ``final.v``
     - ``no cell of 77753 is named hold*``
   * - ``own-clock-slew-target``
     - an empty work folder
     - ``.../clock_slew_func_SS.log is missing (make own-clock-slew writes it)``
   * - ``own-clock-slew-target``
     - ``69.9ps`` for ``69.9 ps`` in the shift log
     - ``unparsed line in .../clock_slew_shift_SS.log``
   * - ``own-clock-slew-target``
     - the func log dated before ``final.def``
     - ``.../clock_slew_func_SS.log is older than .../final.def``

``make signoff`` runs both in ``make own-checks``, so it fails on the layouts of release 1.4 until a layout meets the two bars.

Speed grades
------------

One layout is signed off at two speed grades, ``clk`` at 1.0 GHz by ``signoff/riobamba_ece.toml`` and at 1.1 GHz (909 ps) by ``signoff/riobamba_ece_1100.toml``, and ``constraints/func.sdc`` takes the period from ``CLK_PERIOD_PS``.
Two own checks have figures that depend on the period, and each runs once for each grade, with the grade's frequency in MHz in its name.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - target
     - period
     - parasitics
     - constraints
   * - ``own-clock-arrival-1000``
     - 1000 ps
     - ``build/signoff/riobamba_ece/parasitics``
     - ``func.sdc``
   * - ``own-clock-arrival-1100``
     - 909 ps
     - ``build/signoff/riobamba_ece_1100/parasitics``
     - ``func.sdc``
   * - ``own-views-timing-1000``
     - 1000 ps
     - the SPEF views
     - ``riobamba_ece_func_{ss,ff}.sdc`` and the ``shift`` views
   * - ``own-views-timing-1100``
     - 909 ps
     - the SPEF views
     - ``riobamba_ece_1100_func_{ss,ff}.sdc`` and the ``shift`` views

Each check takes the period from ``CLK_PERIOD_PS`` of the ``func`` mode in the grade's configuration, and fails when the configuration gives none.
The arrival check passes the period to the timer and fails when the timer reports another ``clk`` period.
Its limit on port-register skew, the larger of 5% of the period and 30 ps, is 50.0 ps at 1.0 GHz and 45.5 ps at 1.1 GHz.
The views timing check gives the period to the clocks of its test top and to its bound on the clock crossings, and fails when the grade's ``func`` view creates ``clk`` with another period.
``make own-clock-arrival`` and ``make own-views-timing`` run both grades.

The other checks run once.
The clock-slew check times the trees against a fixed 80 ps, and tree slews do not depend on the period.
The scan enable check reads ``shift.sdc`` only, and the rest read the netlists and the DEF, or simulate without timing.

Run: ``make own-checks`` at commit 9e573d6, in a work tree whose build folder held copies of ``final.def``, ``final.v``, ``final.odb``, ``synth.v``, ``scan_chains.txt`` and the views of the release 1.5 record run (a clean checkout of 988fe12), and the sign-off extraction of that layout from the release bars run at fda9dfe, in 7 min 18 s on four cores.
The 1.1 GHz ``func`` views were written from that database and its SPEF views by ``flow/views_sdc.tcl`` at commit 187fc7d.
No sign-off run of ``riobamba_ece_1100`` has been made on this layout, so the 1.1 GHz checks read the same extraction files as the 1.0 GHz checks.
Both configurations extract one layout with one set of rules, but the two extractions were not compared.

.. list-table::
   :header-rows: 1
   :widths: 40 24 24 12

   * - figure
     - 1.0 GHz
     - 1.1 GHz
     - result
   * - ``clk`` port-register skew at SS and FF
     - 35.2 and 21.8 ps (limit 50.0)
     - 35.2 and 21.8 ps (limit 45.5)
     - pass
   * - ``clk_ring`` port-register skew at SS and FF
     - 9.2 and 7.8 ps (limit 250.0)
     - 9.2 and 7.8 ps (limit 250.0)
     - pass
   * - least lead of a memory clock on its earliest feeding register, SS and FF
     - 57.7 and 34.7 ps
     - 57.7 and 34.7 ps
     - pass
   * - port figures of the models over 5 ps from the netlist
     - 0 of 2,564 port bits, largest 4.94 ps (``scan_in[3]`` setup at SS)
     - the same
     - pass
   * - faults in the SDC views
     - 0 in 4, ``func`` views at 1000 ps
     - 0 in 4, ``func`` views at 909 ps
     - pass

Every figure is equal at both grades, because the period changes only the skew limit, the clock crossings and the views' ``clk`` period.
The 1.1 GHz grade leaves 10.3 ps of the skew limit at SS, against 14.8 ps at 1.0 GHz.

.. code-block:: text

   core period 909 ps, from signoff/riobamba_ece_1100.toml
   core period SS: 909.0
   port registers SS clk: 2514, insertion 304.6 to 339.8 ps, mean 318.0, skew 35.2 ps (limit 45.5) pass

Each grade check failed once on a bad input, and a functional view without a period was refused.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - target
     - fault
     - report
   * - ``own-clock-arrival-1100``
     - a copy of ``func.sdc`` that sets 1000 ps whatever ``CLK_PERIOD_PS`` gives
     - ``FAIL func_fixed_period.sdc at SS: core period 1000 ps, expected 909 ps``, and the same at FF
   * - ``own-views-timing-1100``
     - the 1.0 GHz ``func`` views in place of the grade's (``--func-view riobamba_ece_func``)
     - ``fault: riobamba_ece_func_ss.sdc: clk period 1000 ps, the grade's is 909 ps``, and the same at FF
   * - ``own-clock-arrival-1100``
     - ``signoff/riobamba_ece_common.toml``, which has no ``[[mode]]``, as the configuration
     - ``clock arrival: FAIL signoff/riobamba_ece_common.toml gives its func mode no CLK_PERIOD_PS``
   * - ``flow/views_sdc.tcl``
     - a ``func`` view written without ``CLK_PERIOD_PS``
     - ``give the core period of the view's speed grade in CLK_PERIOD_PS``, exit 1

The first two were made by calling the scripts with the arguments of the make targets and the one change, for example:

.. code-block:: text

   scripts/own/timing_checks.py arrival WORK --config signoff/riobamba_ece_1100.toml --sdc COPY_OF_FUNC_SDC ...
   scripts/own/views_timing.py WORK --views VIEWS --config signoff/riobamba_ece_1100.toml --func-view riobamba_ece_func

Spare cells
-----------

The layout carries groups of spare cells for functional ECOs, and the finish stage lists them in ``spares.txt``, which the ECO stage reads.
``own-spares`` (``scripts/own/spares.py``) holds the routed ``final.def`` and ``final.v`` to that list and to ``scan_chains.txt``, with the LEF views, margins and macro halos of ``flow/settings.tcl`` and the SS Liberty files of its ``slow_libs``.
The bounds are make variables in ``scripts/own/own.mk`` (*Riobamba-ECE plan*, section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - report
     - fault
     - bound
   * - ``list``
     - a listed cell is not in the DEF, a ``spare_g*`` cell of the DEF is not listed, or the master, origin, orientation or net of a pin differs between the two
     - 
   * - ``netlist``
     - a spare cell of the DEF is not in ``final.v``, or the net of one of its pins differs between the two
     - 
   * - ``fixed``
     - a spare gate, flop or tie cell is not ``+ FIXED``
     - 
   * - ``input``
     - a gate input is on no net or on a net other than the tie nets of its group, or the ``D`` of a flop is on no tie net
     - 
   * - ``output``
     - a gate output is on a net
     - 
   * - ``chain``
     - a flop is not at the chain and place of its ``chain`` record among the flops of ``scan_chains.txt``, its ``SI`` is not driven from the flop before it (or ``scan_in``), the ``SI`` of the flop after it (or ``scan_out``) is not driven from its ``QN``, or its ``SE`` is not reached from ``scan_en`` through an even number of inversions
     - 
   * - ``clock``
     - ``CLK`` is on no net; for a flop whose ``clock`` record names a clock port, the path above it passes a clock gate or does not reach that port; otherwise the path passes no clock gate on its way to a clock port, or the first gate above it is neither the gate of its ``clock`` record nor a copy of that gate
     - 
   * - ``clock record``
     - a ``clock`` record names neither a clock gate of the layout nor a clock port
     - 
   * - ``count``
     - spare gates and flops, ties not counted
     - ``SPARE_COUNT_MIN`` 800, ``SPARE_COUNT_MAX`` 1,300
   * - ``kind``, ``distance``
     - a kind has no free spare, or a core row point lies further in a straight line from the nearest free spare of a kind than the bound, which is of its own in the port row along the south edge, where no group stands
     - ``SPARE_DISTANCE_UM`` 30 um, ``SPARE_PORT_ROW_DISTANCE_UM`` 60 um below ``SPARE_PORT_ROW_UM`` 10.8 um
   * - ``core``
     - the extent of the DEF's rows differs by more than 0.01 um from the die less ``die_margin_x`` and ``die_margin_y``
     - 

A line of the list, the chain listing, the DEF or a Liberty file that cannot be read, a DEF section that holds another count than its header gives, a missing file and a placed master without SS leakage stop the check with a failure.
The chain and clock traces are made in the DEF and again in ``final.v``, and a fault found only in the netlist is reported with ``netlist:`` ahead of it.
They pass buffers, inverters and hold buffers, and the chain trace also passes lockup latches.
The split of clock gates names a copy after its gate with ``_copy`` and gives it the gate's enable, so a spare flop under a copy of its listed gate passes, and the check counts such flops.
The list may give orientations in the database's names (``R0``, ``MX`` and the rest), which are read as their DEF names.

The figures are taken as follows.

* A spare gate is free when its outputs are on no net, and a spare flop when its ``D`` is on a tie net. Only free spares count for the reach.
* The reach is measured from points 1 um apart along every row of the DEF, and at its end, at half the row height. Points inside a macro grown by ``macro_halo`` (1.08 um) and, at its top edge, by ``macro_top_halo`` (2.16 um) are left out, as ``scripts/check_floorplan.tcl`` grows them. The distance runs to the centre of the nearest free spare of the kind. The Manhattan figure is the worst over all points of the Manhattan distance to the nearest spare by that measure, and it is printed only.
* Placed cells are the placed components of the DEF except ``FILLER*``, ``DECAP*``, ``TAPCELL*`` and the memories (LEF class ``BLOCK``). The core is the extent of the rows.
* The kit's SS libraries give no ``cell_leakage_power`` for standard cells, so the leakage of a cell is the mean over its ``when`` states of each state's leakage, with the ``VDD`` and ``VSS`` entries of a state summed (the ``VSS`` entries are 0). A cell that gives ``cell_leakage_power`` takes that figure, and the check prints how many masters took each. The libraries give leakage in pW, and the check prints uW. The memories are left out of the total, at 128.9 uW each by their ``cell_leakage_power``.

Run: ``make own-spares`` at commit b4f1b44 on copies of the trial layout with spares (``final.def`` sha256 ``9a54869b2b18...``, ``final.v`` ``0e5a421b94ba...``, ``spares.txt`` ``adf58bfe901f...`` and ``scan_chains.txt`` ``7a7bd096bd1a...``) in this work tree's build folder, in 9 s.
No sign-off run of that layout was read, and the check failed.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 22 22

   * - kind
     - north
     - south
     - free
     - total
     - worst reach, um
     - Manhattan, um
   * - ``AND2x2``
     - 35
     - 25
     - 60
     - 60
     - 54.9
     - 74.8
   * - ``AO22x1``
     - 70
     - 50
     - 120
     - 120
     - 56.1
     - 76.3
   * - ``AOI21x1``
     - 35
     - 25
     - 60
     - 60
     - 54.3
     - 74.1
   * - ``BUFx2``
     - 35
     - 25
     - 60
     - 60
     - 55.0
     - 75.0
   * - ``BUFx4``
     - 35
     - 25
     - 60
     - 60
     - 54.7
     - 74.7
   * - ``INVx1``
     - 35
     - 25
     - 60
     - 60
     - 55.4
     - 75.5
   * - ``INVx3``
     - 35
     - 25
     - 60
     - 60
     - 55.2
     - 75.2
   * - ``NAND2x1``
     - 35
     - 25
     - 60
     - 60
     - 55.5
     - 75.4
   * - ``NOR2x1``
     - 35
     - 25
     - 60
     - 60
     - 55.2
     - 75.1
   * - ``OA22x2``
     - 35
     - 25
     - 60
     - 60
     - 55.7
     - 75.8
   * - ``OAI21x1``
     - 35
     - 25
     - 60
     - 60
     - 53.9
     - 73.7
   * - ``OR2x2``
     - 35
     - 25
     - 60
     - 60
     - 54.6
     - 74.5
   * - ``SDFHx1``
     - 70
     - 25
     - 95
     - 95
     - 53.9
     - 73.8
   * - ``XNOR2x2``
     - 35
     - 25
     - 60
     - 60
     - 55.9
     - 75.9
   * - ``XOR2x2``
     - 35
     - 25
     - 60
     - 60
     - 56.4
     - 76.5
   * - spares
     - 595
     - 400
     - 995
     - 995
     - 
     - 
   * - ``TIEHIx1``, ``TIELOx1``
     - 35 each
     - 25 each
     - 
     - 60 each
     - 
     - 

.. list-table::
   :header-rows: 1
   :widths: 30 44 14 12

   * - figure
     - trial layout
     - bound
     - result
   * - spare gates and flops
     - 995 in 60 groups (35 north, 25 south), 95 of them flops
     - 800 to 1,300
     - pass
   * - share of the 91,263 placed cells
     - 1.09%, and 1.22% with the 120 ties
     - 
     - 
   * - share of the core, 362.88 x 181.44 um (65,840.9 um2)
     - 130.9 um2, 0.199%, and 0.207% with the ties
     - 
     - 
   * - leakage at SS, mean of the states for all 94 masters
     - 14.86 uW of the 1,639.5 uW of the placed cells (0.906%), ties 0.0002 uW
     - 
     - 
   * - worst reach to a free spare of a kind
     - 56.4 um to ``XOR2x2`` from (367.2, 2.3) um, Manhattan 76.5 um
     - 30 um
     - fail
   * - list, netlist, placement, tie inputs, open outputs, chain places and links, clocks
     - no fault in 1,115 cells, in the DEF or the netlist, and 34 of the 95 flops under a copy of their listed gate
     - 
     - pass
   * - clock records
     - 95 of 95 give the clock gate
     - 
     - fail

.. code-block:: text

   groups 60 (35 north, 25 south), spare flops 95, 34 of them under a copy of their listed clock gate
   placed cells 91263 (fill, decap, tap cells and 10 macros left out): spares 1.09%, 1.22% with the ties
   worst reach 56.4 um to a free XOR2x2 at (367.2, 2.3) (limit 30 um)
   FAIL clock record: spare_g00_flop_0 gives the gate u_stage_buffer.g_land[2].u_land_gate.u_icg, not its output net
   FAIL distance: (367.2, 2.3) is 56.4 um from the nearest free XOR2x2, over 30 um
   spares: FAIL (clock record 95, distance 15)

Every kind misses the reach in the channel along the south edge of the core, below the memories.
Of the 182,387 row points, 2,539 lie more than 30 um from a free spare of at least one kind.
All but six of them stand at y = 10.7 um or lower, where the nearest groups stand at y = 29.4 um and up to 48 um aside, and the other six at the north-east corner of the core.
The lowest groups stand at y = 29.4 um, between the memories, so the channel below them needs groups of its own, or the bound must leave it out.
The clock records of the trial list give the clock gate (``u_stage_buffer.g_land\[2\].u_land_gate.u_icg``), where the list's format gives the gate's output net.
Every spare flop was found under its listed gate or a copy of it, so only the records are at fault.
The list's kinds differ from the mix first planned: ``XOR2x2`` and ``XNOR2x2`` stand for the x1 cells, each group has two ``AO22x1``, and ``AOI22``, ``OAI22``, ``AO21`` and ``OA21`` are absent.
The check reads the kinds from the list, so it needed no change for them.

``make own-checks OWN_CHECKS=own-spares`` ran the check through the runner on the same copies and gave ``own-spares  FAIL  8 s  spares: FAIL (clock record 95, distance 15)``, exit 2 from make.

The check failed once on a copy of the trial DEF with three faults, each reported, and exited with 1.

.. code-block:: text

   sed -e 's/ ( spare_g10_nand2_0 A )//' \
       -e 's/^    - _010088_ (/    - _010088_ ( spare_g10_nand2_0 A ) (/' \
       -e 's/^\(    - spare_g20_xor2_0 XOR2x2_ASAP7_75t_L\) + FIXED/\1 + PLACED/' \
       -e '/^    - spare_g30_or2_0 /d' -e 's/ ( spare_g30_or2_0 [A-Z0-9]* )//g' \
       -e 's/^COMPONENTS 277785 ;/COMPONENTS 277784 ;/' \
       build/riobamba_ece/final.def > build/bad/final.def
   scripts/own/spares.py build/bad/final.def --netlist build/riobamba_ece/final.v \
       --spares build/riobamba_ece/spares.txt --chains build/riobamba_ece/scan_chains.txt \
       --distance 30 --count 800 1300

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - report
   * - ``A`` of ``spare_g10_nand2_0`` moved from ``spare_g10_zero`` to the signal net ``_010088_``
     - ``FAIL input: spare_g10_nand2_0/A is on _010088_, not a tie net of spare_g10``, and a ``list`` and a ``netlist`` fault for the pin
   * - ``spare_g20_xor2_0`` made ``+ PLACED``
     - ``FAIL fixed: spare_g20_xor2_0 is PLACED, not FIXED``
   * - ``spare_g30_or2_0`` removed with its connections
     - ``FAIL list: spare_g30_or2_0 is listed and not in the layout``, and 59 ``OR2x2`` in the table
   * - the three together
     - ``spares: FAIL (list 2, netlist 1, fixed 1, input 1, clock record 95, distance 15)``

Before the trial layout existed, the check was run on a synthetic layout of six groups (114 spares, one memory and two chains with a lockup latch and a hold buffer) and on copies of it with one fault each.
It failed with the expected report on a spare in the DEF and not in the list, an output on a net, a flop's ``D`` on a signal, a wrong chain place, a bypassed flop in the DEF and in the netlist alone, ``CLK`` on no net and on the port, a wrong clock record, a count or a reach out of bounds, a kind with no free spare, an unreadable line of the list and of the DEF, and a missing chain listing, netlist and settings file.
The clean layout passed, and so did a flop moved under a copy of its gate.
The synthetic layout and its script are not kept in the repository.

The check has these limits.
The reach runs from cell centres and row mid-heights, and does not follow routing channels.
The netlist is compared with the DEF only at the spare cells and along the traces of the spare flops.
A spare with a ``CLK`` pin is taken for a flop and one of LEF class ``TIEHIGH`` or ``TIELOW`` for a tie, and the port names ``clk`` and ``scan_en`` are fixed in the script.
The leakage is an unweighted mean over states and was not compared with the power figures of sign-off.
The check was not run in a whole ``make own-checks`` with the other checks on the trial layout.

Spare cells of a changed layout
-------------------------------

A metal-only change maps its new cells onto spares, so a used spare no longer sits on its tie nets and the checks above would fault it.
``make own-spares SPARE_USED=FILE`` passes the change's list of used spares to the check (``--used``), which the stage writes as ``used_spares.txt`` beside its layout.
The spare list and the chain listing are still those of the base, and the bars are unchanged.
Without the list the check runs as before, and on the base its report was the same as before the change, line for line.

Each line of the list names one used spare (``#`` starts a comment):

.. code-block:: text

   used SPARE MASTER NEW_CELL DISTANCE_UM TIED_PINS

``MASTER`` is the master of the new cell, and ``TIED_PINS`` is ``-`` or a list such as ``B1=zero,B2=one`` of the inputs that the mapping leaves on the group's tie net of that level, as where an ``AO22x1`` stands in for an ``AND2x2``.
A used spare is still held to its master, place, orientation and ``+ FIXED`` status in the spare list, to the netlist, and as a flop to its chain place and clock.
In place of the tie nets it is held to the rules below, in the DEF and again in ``final.v``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - report
     - fault
   * - ``used``
     - the list names a cell that is not a spare or is a tie cell, a tied pin that is no input of the spare or that belongs to a flop, a master without a LEF view, a gate whose untied inputs are not as many as the inputs of the new cell's master, or a flop serving a cell without ``CLK``
   * - ``input``
     - an untied input on no net, on a spare tie net or on a net that no cell output or input port drives, or a tied input off the tie net of its own group at the named level
   * - ``output``
     - the output on no net or a tie net, on a net with another driver, or with no load. The ``QN`` of a flop must have a load beside its chain link, because a free flop's ``QN`` already drives that link
   * - ``list``
     - a flop's ``CLK``, ``SI`` or ``SE`` on another net than the spare list gives

Every spare that the list does not name is checked as free, and only free spares count for the reach.
The report adds the used spares by kind with their distances and a line for each used spare, and the kind table gives the free spares and the reach after the change.
A line of the list that cannot be read, a spare or a new cell named twice, a negative distance and a missing list stop the check with a failure.

Run: ``own-spares`` at commit 686b537 on the stage's layout of the FLAGGED change (``eco/flagged_rtl.patch``) on the release 1.7 record layout (``final.def`` sha256 ``d91512128764...``), copied with its list into this work tree's build folder (``final.def`` ``90ddae37af92...``, ``final.v`` ``ae9c6168aa4e...``, ``used_spares.txt`` ``d75ed791a392...``), in 8 s.
The stage that wrote them is newer than that of this commit, which writes no list.
The change used 35 spares at 3.3 to 34.9 um from their new cells, 3 of them flops.
12 gates stand in for another kind with tied pins (an ``AO22x1`` or ``OA22x2`` as ``OR2x2``, a ``NAND2x1`` or ``NOR2x1`` as ``INVx1``, an ``AOI21x1`` as ``NOR2x1``, an ``AO22x1`` as ``AND2x2``), and two ``INVx3`` serve as ``INVx1``.
No used spare was faulted, and the layout failed the reach of two kinds.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 10 16 32

   * - kind
     - used
     - free, base
     - free
     - reach, base (um)
     - reach after the change (um)
   * - ``AO22x1``
     - 8
     - 120
     - 112
     - 27.0
     - 40.9 at (183.3, 183.5), fail
   * - ``OAI21x1``
     - 4
     - 60
     - 56
     - 27.2
     - 41.2 at (186.3, 183.5), fail
   * - ``OA22x2``
     - 3
     - 60
     - 57
     - 27.3
     - 29.4
   * - ``AOI21x1``
     - 3
     - 60
     - 57
     - 27.2
     - 29.3
   * - ``INVx3``
     - 2
     - 60
     - 58
     - 27.2
     - 29.3
   * - ``SDFHx1``
     - 3
     - 95
     - 92
     - 27.2
     - 27.2
   * - ``AND2x2``, ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``OR2x2``
     - 2, 4, 2, 2, 2
     - 120, 120, 60, 60, 60
     - 118, 116, 58, 58, 58
     - 27.1, 27.2, 27.2, 27.2, 27.2
     - the same
   * - all kinds
     - 35
     - 1,115
     - 1,080
     - 27.3
     - 41.2

.. code-block:: text

   used spare_g46_oa22_0 for _156000_ (OR2x2), 3.7 um, tied B1 one, B2 zero
   worst reach 41.2 um to a free OAI21x1 at (186.3, 183.5) (limit 30 um)
   FAIL distance: (183.3, 183.5) is 40.9 um from the nearest free AO22x1, over 30 um
   FAIL distance: (186.3, 183.5) is 41.2 um from the nearest free OAI21x1, over 30 um
   spares: FAIL (distance 2)

The change took both ``AO22x1`` of groups ``spare_g46``, ``spare_g47`` and ``spare_g55`` and the ``OAI21x1`` of these three and ``spare_g38``, so the north edge above x = 185 um lies about 41 um from the nearest free one.
With ``SPARE_DISTANCE_UM=42`` the same run passed (``spares: pass (1115 spare cells, 35 used, worst reach 41.2 um ...)``), and without the list it gave ``spares: FAIL (list 35, input 72, output 32, distance 2)``.
A change necessarily empties the spares where its logic stands, so the check was then changed to report the reach of a changed layout against the base's bars instead of failing on it; the bars still hold on the base, which ``make own-spares`` checks without a list. On the same layout it now gives ``reach after the change over the base's bars (30 um, 60 um in the port row): AO22x1 40.9 um at (183.3, 183.5); OAI21x1 41.2 um at (186.3, 183.5)`` and passes. The bad copies below failed on their own faults as before.
The run through make read links to the base's ``spares.txt`` and ``scan_chains.txt`` placed beside the copy, since the stage's folder holds neither.

The status test patch (``eco/metal_test_status.patch``) was also taken through the stage's steps on the same base, with the commands of ``flow/metal.mk`` run by hand because make would have rebuilt the copied base.
Its third ``NOR2x1`` found no spare within 30 um (the nearest was 34.6 um away), so the stage ran at ``METAL_SPARE_DISTANCE_UM=40`` and used four spares.
With a list written from the stage's report, the check passed every used spare and failed the ``NOR2x1`` reach at 40.9 um, since the three ``NOR2x1`` were those of the groups at x = 226.0 um.

The check failed, exiting with 1, on each of these copies of the FLAGGED layout and its list:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - report, besides the two reach faults of the layout
   * - ``A1`` of ``spare_g46_ao22_0`` (an ``OR2x2``) moved back onto ``spare_g46_zero`` in the DEF
     - ``FAIL input: spare_g46_ao22_0/A1 is on the tie net spare_g46_zero and not listed as tied``, and a ``netlist`` fault for the pin
   * - the free ``spare_g46_xor2_0`` added to the list
     - ``FAIL output: spare_g46_xor2_0/Y is on no net``, and both inputs ``on the tie net ... and not listed as tied``, in the DEF and the netlist
   * - ``spare_g30_flop_1`` left out of the list
     - the flop is checked as free, ``FAIL input: spare_g30_flop_1/D is on metal_eco_net16738, not a tie net``, and a ``list`` fault
   * - ``B=zero`` for ``spare_g46_nand2_0`` in the list, which is on the one net
     - ``FAIL input: spare_g46_nand2_0/B is on spare_g46_one, not the zero tie net of spare_g46``
   * - ``SI`` of ``spare_g46_flop_1`` moved to ``_070899_``, DEF and netlist
     - ``FAIL list: spare_g46_flop_1/SI is on _070899_ in the layout and on _022843_ in the list``, and two ``chain`` faults
   * - the one gate input on the ``QN`` net of ``spare_g46_flop_1`` moved away, DEF and netlist
     - ``FAIL output: spare_g46_flop_1/QN drives spare_g46_flop_1.scan with 1 load, its chain link alone``
   * - a line of the list with five fields
     - ``spares: FAIL .../short.txt line 37: cannot read used spare_g46_xor2_0 ...``
   * - a missing list
     - ``spares: FAIL cannot read .../absent.txt: [Errno 2] No such file or directory``

The copies changed only the connections in the DEF's ``NETS`` section and in ``final.v``, not the wires, which the check does not read.

The check does not know where a new cell stood, so the distance of the list is printed and not checked.
It does not prove that a used spare computes its new cell's function either. It sees driven inputs, tied pins at their levels and a loaded output, and only equivalence of the changed netlist with the patched RTL, which was not run here, shows the connections right.
A constant input of a new cell that the stage puts on the tie net of another group fails the check, since a tied pin must be on its own group's net.
The make rule takes the spare list and chain listing from ``BUILD``, so a changed layout is checked with the base's files beside it or by calling the script.
The check was not run in a whole ``make own-checks`` on a changed layout.

Runner and pending list
-----------------------

``make own-checks`` runs ``scripts/own/run_checks.py``, which runs each target of its list as a make of its own, so that every check runs whatever the others give.
Each output is kept in ``build/riobamba_ece/own_checks/logs/TARGET.log``, and one line is printed for each check with its last line of output.
A check that exits non-zero fails, and so does one that cannot run (a missing file, a crash or a make error) or that runs longer than one hour, when the runner stops it.

A known miss is listed in ``signoff/pending`` as a row whose key is the target's name, followed by the reason.
The key has no colon, so the sign-off command leaves the row to the project, and the runner in turn leaves the command's rows (``NAME:CHECK[:ITEM]``) alone.
An absent file has no rows.

.. code-block:: text

   own-clock-slew-target  71.8 ps at SS against the 70 ps target on the release 1.5 layout

.. list-table::
   :header-rows: 1
   :widths: 30 12 40 18

   * - check
     - listed
     - printed
     - exit status
   * - passes
     - no
     - ``pass``
     - 0
   * - fails
     - yes
     - ``open``, with the row's text and the check's last line
     - 0
   * - fails
     - no
     - ``FAIL``
     - 1
   * - passes
     - yes
     - ``FAIL``, and the row must be removed
     - 1
   * - a key that names no own check, a key listed twice or a row without a reason
     - 
     - ``fault``
     - 1

``make signoff`` runs the sign-off command on both configurations, then the runner and then the ECO stage's null update, and each step runs when one before it has failed.
It fails when any of them fails.
``make early`` runs the early check of both configurations on the placed DEF, and ``make ci-rtl`` holds the lock of both, so CI covers both grades.

The run of the section above was made with a pending list of one own row and one row of the sign-off command, and gave:

.. code-block:: text

   own-clock-slew          pass    102 s  clock slew: pass
   own-clock-slew-target   open      0 s  (listed) 71.8 ps at SS against the 70 ps target on the release 1.5 layout (clkbuf_leaf_0__028679_/A) [clock slew target: FAIL]
   own-hold-buffers        pass      2 s  hold buffers: pass
   ...
   own-views-timing-1100   pass     68 s  views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views; core period 909 ps)
   own checks: OPEN (14 passed, 1 open, 0 failed of 15)

The runner failed once on each fault of the pending list, at commit 9e573d6 on the same copy of the release 1.5 layout, with ``make own-checks OWN_PENDING=COPY OWN_CHECKS="own-vt-share own-hold-buffers own-clock-slew-target"``.
Each run exited with 1 from the runner and 2 from make, and the other checks of the list ran in each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pending list
     - report
   * - absent, while ``own-clock-slew-target`` fails
     - ``own-clock-slew-target fails and is not listed``, ``own checks: FAIL (2 passed, 0 open, 1 failed of 3)``
   * - a row for ``own-hold-buffers``, which passes
     - ``own-hold-buffers passes: remove its row``, ``own checks: FAIL (1 passed, 1 open, 1 failed of 3)``
   * - a row for ``own-clock-arrival``, which is no longer a check
     - ``line 2: own-clock-arrival names no own check``, ``own checks: FAIL (2 passed, 1 open, 0 failed of 3)``

A target that does not exist (``make: *** No rule to make target``) and a check stopped after a time-out of 5 s failed as well, in a run of the script itself.

``make signoff`` was not run, because the sign-off command takes about 30 minutes on each configuration.
Its recipe was read, and ``make early`` was run on the placed DEF of this work tree's own flow run (section Notes).
``signoff/pending`` does not exist yet, so ``make signoff`` fails on a layout whose worst tree pin is over 70 ps, as that of release 1.5 is, until the slew target's row is added or the target is met.

Bad inputs
----------

Each check was run once on a copy of its input with one fault in it, or with a bound that the layout cannot meet, and each exited with 1.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - target
     - fault
     - report
   * - ``own-scan-chains``
     - the first 200 flops of chain 9 bypassed (``SI`` of its 201st flop joined to the chain's input net)
     - ``longest over shortest +8.18%``, 200 scan flops on no chain, chain 9 differs from the stitch listing
   * - ``own-scan-shift``
     - ``SE`` of ``u_stage_buffer.landed[502]``, flop 1000 of chain 3, tied low
     - ``compared 5002 bits ... 500 mismatches``, all on chain 3
   * - ``own-host-bus``
     - ``D`` nets of the stage 2 registers of ``hbo_data[5]`` and ``hbo_data[6]`` exchanged
     - ``hbo_data[5]: comes from hbi_data[6], not hbi_data[5]``, and the same for bit 6
   * - ``own-vt-share``
     - every ``INVx1``, ``AO32x1`` and ``BUFx4`` turned to SLVT
     - ``SLVT share 38.6% of 137105 standard cells (limit 25%)``
   * - ``own-utilization``
     - rows above y = 110 um removed from the DEF; a missing DEF in a second run
     - ``utilization 92.0%``; ``cannot read the layout``
   * - ``own-x-after-reset``
     - ``D`` of the ``m0_arvalid`` register in ``synth.v`` fed from its own ``QN``, so it has no reset
     - the RTL passes, and the netlist shows 13 control outputs unknown, ``m0_arvalid`` in all 400 cycles
   * - ``own-clock-arrival``
     - ``func.sdc`` with 150 ps assigned to the last tap buffer of ``u_stage_buffer.g_bank[0].g_half[0]`` and 120 ps to ``clkbuf_leaf_15_clk``
     - port-register skew 91.1 ps at SS and 111.9 ps at FF, and that memory clock 32.1 ps (SS) and 88.2 ps (FF) after its earliest register
   * - ``own-clock-slew``
     - ``func.sdc`` with ``set_max_transition 20 -clock_path [get_clocks clk]``
     - 26,573 clock-tree pins, with 52,962 rising or falling edges over the limit at SS (worst 87.4 ps at ``clkbuf_leaf_5_clk/A``), 52,562 at TT and 42,544 at FF, while the shift mode sets no limit and passes
   * - ``own-views-pins``
     - the abstract as the writer gives it, and ``m0_araddr[0]`` moved in the pin order file
     - ``obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9, expected M1 to M7``, ``m0_araddr[0]: pin order south M7 6.736, DEF south M5 6.972``
   * - ``own-views-timing``
     - the SS model in place of the FF model
     - 7,839 figures over 5 ps, such as ``m1_wdata[130]`` setup 296.81 ps pessimistic at FF
   * - ``own-scan-enable``
     - a bound of 0.05 ns (``--limit 0.05``), release 1.2 layout
     - ``26474 scan flop pins over 0.05 ns``, ``17 clock gate pins over 0.05 ns``
   * - ``own-scan-enable``
     - ``SE`` of ``u_data_writer.m0_bready$_DFF_P_`` tied low in a copy of ``final.v``
     - ``not reached from scan_en: 1 of the pins, such as u_data_writer.m0_bready$_DFF_P_/SE``

The bad runs were made by calling the scripts in ``scripts/own/`` on the copies, with the arguments that the make targets pass, for example:

.. code-block:: text

   scripts/own/timing_checks.py slew WORK --constraints COPY_OF_CONSTRAINTS
   scripts/own/timing_checks.py arrival WORK --sdc COPY_OF_FUNC_SDC
   scripts/own/scan_shift.py WORK COPY_OF_FINAL_V -- SIMULATOR
   scripts/own/scan_enable.py WORK --layout build/riobamba_ece/final.def --netlist build/riobamba_ece/final.v --limit 0.05

Notes
-----

The clock-slew check found no limit to measure, so it passes on reading the constraints alone, and only its bad run timed the clock tree.
That run shows clock-tree slews up to 87 ps at SS and 77 ps at TT on the inputs of leaf buffers, which a clock-path limit of 60 ps would not pass.
The check looks for the limit in the text of ``constraints/*.sdc``, so a limit set in a file that those source would be missed.

Both simulations use the kit's combinational models with their names turned to the low-Vt cells, and registers of their own (``scripts/own/sequential_cells.v``).
The kit's register models race against the clock tree in a zero-delay run, and they were not used.
The shift bench checks each chain at its traced length and polarity, so a chain that is only reordered passes it.
The order is held to the stitch listing by ``own-scan-chains`` instead.
Verilator builds of the same bench took 5 to 14 minutes on the shared machine, and the last binary printed nothing, which was not followed up. The shift run is therefore made in the simulator, where it takes about 10 s.

The reset run holds every input at a known value with ``hbi_valid`` high, because the host bus has no reset and its outputs hold their last values.
Its port list is the netlist's, and the control outputs are those whose names end in valid, ready, last, id, len, size, burst or strb.

The timing checks take sign-off's extraction only when it is newer than ``final.def``, so that the extraction of an earlier layout is never read.
The memory clock check compares each memory with every register in the fan-in of its inputs, 562 to 564 registers each, including those behind logic.

The periods of the two grades are written twice, in the configurations, which the checks read, and in ``flow/backend.mk``, which writes the views.
The views timing check of a grade fails when the two differ.
A listed check is shown as open whatever made it fail, a crash included, and only the check's last line, printed beside the row, tells the two apart.

The ECO stage's targets in ``flow/eco.mk`` were not changed.
``make eco-views`` now stops at its ``func`` views, which must be given their grade's period, and ``make eco-own-checks`` gives the ECO's extraction to the 1.0 GHz grade only and has no 1.1 GHz views for it to read.

The flow of this work tree was run from the RTL to the views with the changes of commit 187fc7d (``make final gds``, 5 min 52 s, then ``make views``, 46 s).
The four ``func`` views were written at their grades' periods, a second ``make sdc`` rewrote none, and ``make sdc SDC_VIEW_PERIOD_1100_func=900`` rewrote only the two 1.1 GHz views.
``make early`` at commit 9e573d6 on that placed DEF gave ``SIGNOFF PARTIAL`` for both configurations in 5 min 7 s, with placement, exceptions, constrained and sdc passed (``max_delays_ns`` 1 and 1.909).
The lock was not applicable there, because the work tree has no locked files beside it.
