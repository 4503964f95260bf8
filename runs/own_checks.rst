Own sign-off checks
===================

The project's own checks cover what the sign-off command does not measure on ``riobamba_ece``: the scan chains in simulation, the host bus structure, the SLVT share, the planned utilization, unknown control outputs after reset, the clock arrival at port registers and memories, clock-path slew limits and the arrival of ``scan_en``.
They run as ``make own-checks`` (one target each, listed below), and ``make signoff`` runs them ahead of the sign-off command.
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
The make target depends on ``own-clock-slew``, which keeps its 80 ps limit, so the logs that it reads are written in the same make run.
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

The timing checks take sign-off's extraction only when it is newer than ``final.def``, because ``make signoff`` runs them before the sign-off command refreshes it.
The memory clock check compares each memory with every register in the fan-in of its inputs, 562 to 564 registers each, including those behind logic.
