Hold report
===========

``make hold-report`` reads a routed database of ``riobamba_ece`` with its sign-off extraction and reports the hold buffers that the repair left there.
They are grouped by the paths that they pad and by the clock gates at both ends of those paths, with the clock arrivals and slacks behind them, and the report adds the worst clock tree pin slew at SS in both modes.
``scripts/hold_report.tcl`` runs in the router's timer and writes one line for each chain and for each mode and clock, and ``scripts/hold_report.py`` makes the tables from them.
It repeats the analysis of *Hold buffers and clock slew of release 1.3* as a script of the project.
A run takes about 13 s and 3.3 GB with 4 threads.

Running it
----------

.. code-block:: text

   make hold-report
   make hold-report HOLD_LAYOUT=build/riobamba_ece_eco/final.odb HOLD_PARASITICS=build/signoff/riobamba_ece_eco/parasitics

.. list-table:: Inputs
   :header-rows: 1
   :widths: 22 40 38

   * - variable
     - default
     - content
   * - ``HOLD_LAYOUT``
     - ``build/riobamba_ece/final.odb``
     - routed database
   * - ``HOLD_PARASITICS``
     - ``build/signoff/riobamba_ece/parasitics``
     - folder of the sign-off extraction, ``SS.spef`` and ``FF.spef``
   * - ``HOLD_REPORT``
     - ``build/riobamba_ece/reports/hold_report``
     - output folder, whose tables are removed before each run

The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the libraries are the low threshold ones of ``flow/settings.tcl`` at SS and FF.

.. list-table:: Outputs in ``HOLD_REPORT``
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``groups.txt``
     - buffers and chains by group, with medians over the chains of each group
   * - ``gates.txt``
     - the same by group, launch gate or input port, and capture gate, largest first
   * - ``slew.txt``
     - worst clock tree pin at SS for each mode and clock, with its net, driver, driver cell and load count
   * - ``summary.txt``
     - one line with the number of hold buffers and the worst tree pin
   * - ``chains.tsv``, ``tree_slew.tsv``
     - the timer's figures for each chain and for each mode and clock, from which the tables are made
   * - ``timer.log``
     - log of the timer's session

Method
------

The timer has four scenes, ``func`` and ``shift`` at SS and at FF, each corner with its own extraction file, and propagated clocks.
Chains of hold buffers are found by the names that the repair gives them, which begin with ``hold``, each from its first buffer.
They are grouped by their start and end points as ``scripts/hold_buffers.tcl`` groups them, and both give the same counts on the release 1.4 database.

The worst hold path through a chain's first buffer at FF, in whichever mode it is worse, is the chain's path.
Ports and other functional paths bind in ``func``, and the paths between the two clocks in ``shift``, where both clocks are one tester clock.
The path of that mode between the same start and end at SS gives the SS figures.

.. list-table:: Figures of a chain's path
   :header-rows: 1
   :widths: 30 70

   * - figure
     - taken as
   * - capture
     - late clock arrival at the clock pin of the capturing register
   * - launch
     - early clock arrival at the clock pin of the launching register, or the arrival at the input port
   * - capture minus launch
     - the skew that the data path must cover, before uncertainty, hold time and CRPR
   * - slack
     - hold slack of the path
   * - slack without the chain
     - slack less the delay of the chain on the path, from the input of its first buffer to the pin after its last

The tables give the median of each figure over the chains, and count the chains whose slack without the chain is negative.

The clock trees are walked from each clock source over wires and cell arcs for as long as the timer carries the clock on to the next pin.
Buffers, inverters, muxes and clock gates are crossed, and register and memory clock pins end the walk.
Each pin keeps the nearest clock gate above it, and the launch and capture gates of a path are those of its registers' clock pins, so no gate or register name is written in the scripts.
The slew of a tree pin is the larger of its rising and falling slew in the SS scene of the mode.

The run fails, with a line that begins ``hold report: FAIL``, when any of the following holds:

- the database, ``SS.spef`` or ``FF.spef`` is missing
- a driver in either extraction has parasitics for part of its net, which an extraction of another layout leaves and which the reader only warns of
- no instance has the repair's names
- no hold path crosses any chain, or a chain's path has no SS counterpart or does not cross the chain
- a register clock pin of a chain's path is not on the walked trees
- a mode has no tree slew
- a line of the timer's files or of a slew report cannot be read

A session of the timer that ends with an error fails the run as well, and make prints the end of its log.

The routed layouts in these records have held 2,371 hold buffers at the fewest.
A database with none is taken as one that is not routed, or whose repair names its buffers otherwise, and a report of zero buffers would pass such an input.

Release 1.4 layout
------------------

The report ran at commit 43ef407 on the changed layout of the release 1.4 record run (a clean checkout of 4813fb1), ``final.odb`` with sha256 ``8772bb90a10a...``.
It read that run's sign-off extraction of the changed layout, where ``SS.spef`` and ``FF.spef`` are one file under two names (sha256 ``fa6b50abe711...``).

.. code-block:: text

   group                   buffers  chains  untimed  capture-launch FF  capture-launch SS  slack FF  slack FF without chain  chains failing without
   ports                      3087     416        0              +35.9              +60.7     +53.5                   -36.4                     392
   other functional paths     3304    1281        0              +34.2              +61.4     +33.9                    +7.4                     474
   ring to core                328     325        0              -14.6              -38.4     +52.0                   +40.9                       0
   core to ring                 34       6        0              +77.7             +149.7     +15.4                   -53.3                       6
   chain links                  48      39        0              +30.6              +55.3     +24.6                    +8.9                       2
   total                      6801    2067        0

   mode   clock     tree pins  worst pin                 slew SS ps  net                    driver                   driver cell          loads
   func   clk           28467  clkbuf_leaf_6__028533_/A       79.35  clknet_0__028533_      clkbuf_0__028533_/Y      BUFx12f_ASAP7_75t_L      8
   func   clk_ring       1305  clkbuf_0_clk_ring/A            39.54  ring_clock_delay12974  ring_clock_delay13394/Y  BUFx4_ASAP7_75t_L        1
   shift  clk           28467  clkbuf_leaf_6__028533_/A       79.35  clknet_0__028533_      clkbuf_0__028533_/Y      BUFx12f_ASAP7_75t_L      8
   shift  clk_ring       1305  clkbuf_0_clk_ring/A            39.54  ring_clock_delay12974  ring_clock_delay13394/Y  BUFx4_ASAP7_75t_L        1

   hold report: 6801 hold buffers in 2067 chains, worst clock tree pin 79.35 ps at SS (func, clkbuf_leaf_6__028533_/A)

``gates.txt`` has 100 rows, 25 of them for ports and 48 for other functional paths.
The largest are below (medians, FF unless marked, ``.u_icg`` left off the gate names).

.. list-table:: Hold buffers by gate pair, release 1.4 layout
   :header-rows: 1
   :widths: 16 24 24 8 8 10 10

   * - group
     - launch
     - capture gate
     - buffers
     - chains
     - capture minus launch, FF and SS
     - slack with and without the chain
   * - ports
     - port ``m0_rdata``
     - ``u_stage_buffer.u_port_gate``
     - 2,231
     - 256
     - 37.0, 61.7 ps
     - +55.0, -37.4 ps
   * - ports
     - port ``desc_data``
     - ``u_desc_queue.u_input_gate``
     - 722
     - 108
     - 29.1, 53.6 ps
     - +51.0, -27.8 ps
   * - ports
     - port ``ring_in_data``
     - ``u_ring_node.u_control_gate``
     - 49
     - 17
     - 32.3, 56.4 ps
     - +23.5, -17.8 ps
   * - other functional paths
     - ``u_host_bus_pipe.u_stage1_gate``
     - ``u_host_bus_pipe.u_stage2_gate``
     - 2,427
     - 595
     - 39.1, 69.1 ps
     - +47.5, -4.5 ps
   * - other functional paths
     - ``u_ring_node.u_working_gate``
     - ``u_ring_node.u_shadow_gate``
     - 165
     - 165
     - 32.9, 59.6 ps
     - +24.8, +13.7 ps
   * - other functional paths
     - ``u_stage_buffer.u_clock_gate``
     - ``u_retire_scoreboard.u_gate``
     - 61
     - 23
     - 26.9, 50.1 ps
     - +34.7, +1.2 ps
   * - other functional paths
     - ``u_stage_buffer.u_next_gate``
     - ``u_stage_buffer.u_cur_gate``
     - 59
     - 59
     - 33.4, 55.3 ps
     - +20.5, +9.1 ps
   * - ring to core (``shift``)
     - ``u_ring_node.u_shadow_gate``
     - ``u_config_sync.u_capture_gate``
     - 328
     - 325
     - -14.6, -38.4 ps
     - +52.0, +40.9 ps
   * - core to ring (``shift``)
     - no gate
     - no gate
     - 29
     - 5
     - 77.6, 149.7 ps
     - +15.8, -53.1 ps

Against the release 1.3 record
------------------------------

The report was also run on the release 1.3 database with its own extraction, and on the base database that the release 1.4 record run rebuilt, whose ``chains.tsv`` came out equal byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3 record
     - report, release 1.3 database
     - report, release 1.4 layout
   * - hold buffers
     - 6,789
     - 6,789
     - 6,801
   * - core to ring buffers, chains
     - 22
     - 22, 4
     - 34, 6
   * - other functional paths, median slack and chains failing without the chain
     - +34.0 ps, 470
     - +34.0 ps, 470
     - +33.9 ps, 474
   * - median capture minus launch at SS, ports, other, ring to core
     - 60.5, 60.2, -38.4 ps
     - 60.7, 61.4, -38.4 ps
     - 60.7, 61.4, -38.4 ps
   * - worst tree pin at SS
     - 79.2 ps (own check), 79.4 ps (timer)
     - 79.35 ps
     - 79.35 ps

On the release 1.3 database the report also repeats the record's chains, capture minus launch at FF and slacks by group, and the buffers of the gate pairs that the record names.
It does not split the buffers by the stage that inserted them, nor give the arrival at each gate's clock pin, which the record took from a separate list of arrivals.

The 12 added buffers are the ECO's, on the paths from the two new status registers into their synchronizers in the ring node, 7 after ``status_halt_reject`` and 5 after ``status_halt_overflow``.
Both bind in ``shift``, where capture is 77 ps after launch at FF because the ring tree ends later than the core tree, as do the four chains that were there before (``status_halted``, ``status_configured``, ``status_idle`` and the configuration request).

The ECO's cells and rerouted nets also change the slack of 1,326 of the 2,065 chains that both layouts share, by 9.1 ps at most.
Four host bus chains pass from +0.03 to +0.13 ps without their chain to -0.04 to -0.15 ps, which moves the count from 470 to 474.

Two figures of the record could not be traced.
Its SS medians for ports and other paths are 60.5 and 60.2 ps, where the report gives 60.7 and 61.4 ps on the same database.
It counts 71 gate pairs of other paths beyond the four that it names, where the report counts 44 with the same 592 buffers.
The path data of the release 1.3 analysis give the report's figures in both cases, and the same SS medians whether the worst SS path of each chain is taken or the FF path's start and end.

The worst tree pin is the record's, with the same net, driver and eight loads.
The own clock slew check reads the netlist in the open timer and gives 79.25 ps there (79.2 in its log), and it gives the same with the low threshold libraries alone.
The 0.1 ps is therefore between the two timers, and not the threshold flavours that the record named.

Bad inputs
----------

Each bad run exited with 2 from make (1 from the table script run alone).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - report
   * - ``HOLD_PARASITICS`` a folder that holds ``SS.spef`` alone
     - ``hold report: FAIL .../FF.spef is missing``
   * - the changed layout with the base layout's extraction
     - ``hold report: FAIL 29 drivers at func_ss have parasitics for part of their net, so the extraction is not of this layout``
   * - the base's placement database (``06_place.odb``) with the changed layout's extraction
     - ``hold report: FAIL 21164 drivers at func_ss have parasitics for part of their net, ...``
   * - an empty ``chains.tsv``, as a database without hold buffers gives, to the table script
     - ``hold report: FAIL no hold buffer found by the repair's names``
   * - ``chains.tsv`` of the release 1.4 run with the last field of line 100 cut, to the table script
     - ``hold report: FAIL unparsed line 100 of .../chains.tsv: ...``

A placement database with the repair's names absent and a matching extraction was not at hand, so the case without hold buffers was run on the table script alone.
Before the annotation check was added, the placement database with the changed layout's extraction passed the timer's part and failed on that case.

Limits
------

Hold buffers are known by the repair's names, so a buffer that another step puts on a hold path is not counted.
Only the worst path of each chain is reported, and the branches of a chain to other endpoints are not.
The slack without the chain takes off the chain's delay alone, and leaves out the wire that would replace it and the change of load on the driver.
The SS figures are those of the mode that binds at FF.

Release 1.5
-----------

``make hold-report`` on the final database of release 1.5's record run (clean checkout of 988fe12, its own sign-off extraction), right after the run:

.. code-block:: text

   group                   buffers  chains  untimed  capture-launch FF  capture-launch SS  slack FF  slack FF without chain  chains failing without
   ports                      1114     727        0              +29.2              +52.9     +22.1                   -17.7                     583
   other functional paths      193     180        0              +31.6              +52.6     +16.4                    +3.1                      18
   ring to core                 12       6        0              +14.3               -2.2     +39.1                   +14.7                       0
   core to ring                 16       6        0              +47.2             +107.2     +38.6                   -20.2                       6
   chain links                  11      10        0              +37.7              +62.3     +19.8                    +1.7                       3
   total                      1346     929        0

   hold report: 1346 hold buffers in 929 chains, worst clock tree pin 71.81 ps at SS (func, clkbuf_leaf_0__028679_/A)

The ports keep most of the buffers: 512 on ``m0_rdata`` (two a bit), 357 on the host bus inputs and 205 on ``desc_data``, where the capture register still lies 25 to 38 ps after the port's reference at FF.
The host bus stage 1 to stage 2 path, which held 2,427 buffers in release 1.4, holds none.
