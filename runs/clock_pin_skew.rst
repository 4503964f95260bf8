Clock pin skew in shift
=======================

In ``shift`` one tester clock drives both clock ports at 100 MHz, so the paths between ``clk`` and ``clk_ring`` are timed against each other, and any skew that the chip adds between the two pins uses up their slack.
``make clock-pin-skew`` times those paths on a routed layout with its sign-off extraction, at FF and at SS, and gives how much later or earlier than ``clk`` the tester clock may reach the ``clk_ring`` pin.
``scripts/clock_pin_skew.tcl`` runs in the open timer, one session for each corner, and ``scripts/clock_pin_skew.mk`` holds the target.
A run takes about 3 min and 1.9 GB with 4 threads.

Running it
----------

.. code-block:: text

   make clock-pin-skew
   make clock-pin-skew SKEW_BUILD=<build folder of the layout> SIGNOFF_PARASITICS_DIR=<its sign-off parasitics>

.. list-table:: Inputs
   :header-rows: 1
   :widths: 26 36 38

   * - variable
     - default
     - content
   * - ``SKEW_BUILD``
     - ``build/riobamba_ece``
     - folder of the routed layout, ``final.def``
   * - ``SIGNOFF_PARASITICS_DIR``
     - ``build/signoff/riobamba_ece/parasitics``
     - folder of the sign-off extraction, ``FF.spef`` and ``SS.spef``
   * - ``SKEW_SDC``
     - ``constraints/shift.sdc``
     - constraints of the mode
   * - ``SKEW_REPORT``
     - ``build/riobamba_ece/reports/clock_pin_skew``
     - output folder, one log for each corner

Make prints the lines of each log that begin with ``clock pin skew`` and exits non-zero unless both corners end with a pass line.
The logs also hold the timer's full report of the worst setup and hold path in each direction.

Method
------

Each session reads the low threshold libraries of ``flow/settings.tcl`` at its corner, the layout from ``final.def`` (the router writes its database in a newer schema than the open timer reads), the corner's extraction file and the constraints, with propagated clocks.
Every driver with a load must be annotated in full, and outputs without a load are counted and allowed.

With ``scan_en`` held at 1 at its port, as ``constraints/shift.sdc`` holds it, no clock gate passes the rising clock in the open timer.
The kit's clock gates carry their rising ``CLK`` to ``GCLK`` arc only in the arc set that has no condition.
With ``SE`` at 1 the timer lists that set as disabled by the constant, and the conditional set that stays active carries the falling edge alone.
Every gated register then has no rising clock edge, and the paths from or to it are not timed.
The script therefore takes the case off the port and holds the scan-enable pin of each flip-flop at 1 instead, which leaves the test-enable pins of the gates unknown.
The gates then pass both edges with the delays of an open gate, and the script fails if any of them still stops the rising edge.
In this netlist ``scan_en`` reaches only the scan enables of the 26,474 flip-flops and the test enables of the 193 gates, through buffers and inverters (counted in a separate session of the timer).

The crossing paths are all paths launched by one clock and captured by the other, worst path of each endpoint.
For each direction the worst setup slack bounds how much earlier the capturing pin may be, and the worst hold slack how much later.
The budget of ``clk_ring`` against ``clk`` is therefore:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - budget
     - taken as
   * - ``clk_ring`` later than ``clk``, at most
     - the lesser of hold from ``clk`` into ``clk_ring`` and setup from ``clk_ring`` into ``clk``
   * - ``clk_ring`` earlier than ``clk``, at most
     - the lesser of setup from ``clk`` into ``clk_ring`` and hold from ``clk_ring`` into ``clk``

Both budgets are then applied, one at a time, as a source latency on the later pin (``set_clock_latency -source``), and the four worst slacks are timed again.
The least of them must come to 0 within 0.05 ps.
The hold and setup uncertainty of the constraints (8 ps, and 30 or 150 ps) stays in every slack, so the budgets come on top of it.

The run fails on a missing layout, extraction file or constraints file, an extraction that the timer can't read, a loaded driver without parasitics or with part of its net, a clock that the constraints do not define, a gate that still stops the rising clock, a direction without crossing paths for setup or for hold, a negative slack with equal pins, or an applied budget that does not bring the least slack to 0.
A timer session that ends with an error, a crash or the 30 min time-out has no pass line, so it fails the run as well.

Release 1.5 layout
------------------

The check ran at commit 000450f on the routed layout of release 1.5's record run, ``final.def`` with sha256 ``6e3e35a6bc28...``.
It read that run's sign-off extraction, where ``FF.spef`` and ``SS.spef`` are one file under two names (sha256 ``55f29d137c75...``), which annotates every loaded driver and leaves 1,662 unloaded outputs without parasitics.
Both corners passed in 3 min 1 s.

.. code-block:: text

   clock pin skew FF: clock gates passing the rising clock with scan_en held at its port: 0 of 193
   clock pin skew FF: clock gates passing the rising clock with 26474 scan enables held instead: 193 of 193
   clock pin skew FF: clk -> clk_ring: 7 endpoints, 1 at a scan input, setup +4757.67 ps, hold +33.23 ps
   clock pin skew FF:   worst setup scan_lockup_5_0/Q -> u_ring_node.u_halt_overflow_sync.first$_DFF_P_/SI
   clock pin skew FF:   worst hold u_config_sync.request$_DFFE_PP_/QN -> u_ring_node.u_request_sync.first$_DFF_P_/D
   clock pin skew FF: clk_ring -> clk: 552 endpoints, 1 at a scan input, setup +4805.34 ps, hold +4.59 ps
   clock pin skew FF:   worst setup scan_lockup_5_1/Q -> g_column[0].u_column.product[83]$_DFF_P_/SI
   clock pin skew FF:   worst hold u_ring_node.shadow[249]$_DFF_P_/QN -> u_config_sync.cfg[249]$_DFF_P_/D
   clock pin skew FF: clk_ring may reach its pin up to 33.23 ps later or 4.59 ps earlier than clk
   clock pin skew FF: clk_ring 33.23 ps late: setup clk -> clk_ring +4790.91, hold clk -> clk_ring +0.00, setup clk_ring -> clk +4772.11, hold clk_ring -> clk +37.82 ps
   clock pin skew FF: clk 4.59 ps late: setup clk -> clk_ring +4753.08, hold clk -> clk_ring +37.82, setup clk_ring -> clk +4809.93, hold clk_ring -> clk +0.00 ps
   clock pin skew FF: pass

.. list-table:: Crossing paths with equal clock pins
   :header-rows: 1
   :widths: 8 18 14 14 14 32

   * - corner
     - direction
     - endpoints (at a scan input)
     - worst setup
     - worst hold
     - worst hold path
   * - FF
     - ``clk`` into ``clk_ring``
     - 7 (1)
     - +4757.67 ps
     - +33.23 ps
     - ``u_config_sync.request`` to its synchronizer in the ring node
   * - FF
     - ``clk_ring`` into ``clk``
     - 552 (1)
     - +4805.34 ps
     - +4.59 ps
     - ``u_ring_node.shadow[249]`` to ``u_config_sync.cfg[249]``
   * - SS
     - ``clk`` into ``clk_ring``
     - 7 (1)
     - +4705.34 ps
     - +58.52 ps
     - ``status_halt_reject`` to its synchronizer in the ring node
   * - SS
     - ``clk_ring`` into ``clk``
     - 552 (1)
     - +4636.72 ps
     - +53.09 ps
     - ``u_ring_node.shadow[249]`` to ``u_config_sync.cfg[249]``

.. list-table:: Budget of ``clk_ring`` against ``clk``
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - later, at most
     - earlier, at most
   * - FF
     - 33.23 ps
     - 4.59 ps
   * - SS
     - 58.52 ps
     - 53.09 ps
   * - both
     - 33.2 ps
     - 4.6 ps

Hold binds in both directions and at both corners, and the setup limits lie near half a period.
With each budget applied the binding hold slack came to +0.00 ps at both corners, and every other slack stayed above +37 ps.
The worst setup path in each direction is the chain link through a lockup latch, and the worst hold paths are functional paths into the ``D`` pins of scan flip-flops.
The timer keeps the checks at ``D`` in ``shift`` because the flip-flops' unconditional data checks stay enabled with ``SE`` at 1, and they matter in the capture cycle, which the tester clocks with ``scan_en`` low.

Against the constraints as written
----------------------------------

A separate session at each corner timed the same layout with ``scan_en`` held at its port, as ``constraints/shift.sdc`` holds it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - FF, port held
     - FF, flip-flops held
     - SS, port held
     - SS, flip-flops held
   * - gates passing the rising clock
     - 0 of 193
     - 193 of 193
     - 0 of 193
     - 193 of 193
   * - ``clk`` into ``clk_ring``: endpoints, worst hold
     - 6, +37.12 ps
     - 7, +33.23 ps
     - 6, +58.52 ps
     - 7, +58.52 ps
   * - ``clk_ring`` into ``clk``: endpoints, worst hold
     - none
     - 552, +4.59 ps
     - none
     - 552, +53.09 ps

The +37.1 ps that the integration notes gave as the only limit is the figure with the port held.
With the gates open the gated ``u_config_sync.request`` adds one endpoint and brings the limit to +33.2 ps at FF, and the 552 endpoints from the ring into ``clk``, among them the configuration copy and the chain link after ``scan_lockup_5_1``, are timed only with the gates open.
They allow ``clk_ring`` to be only 4.6 ps earlier than ``clk`` at FF.

Failing inputs
--------------

The check was run on four bad inputs, and each run failed with make's exit status 2.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - input
     - result
   * - parasitics folder without ``FF.spef`` and ``SS.spef``
     - ``clock pin skew FF: FAIL .../FF.spef is missing``, the same at SS
   * - both files cut after the first half of their nets, at a net boundary
     - ``clock pin skew FF: FAIL 39673 loaded drivers have no parasitics (first _080039_/Y), so .../FF.spef is incomplete or of another layout``, the same at SS
   * - both files cut at 80 MB, inside a net
     - ``clock pin skew FF: FAIL cannot read .../FF.spef: STA-1670`` (a syntax error at line 2,860,746), the same at SS
   * - ``constraints/shift.sdc`` with ``set_clock_groups -asynchronous`` between the two clocks
     - ``clock pin skew FF: FAIL no paths from clk to clk_ring for setup``, the same at SS

Not checked
-----------

Only FF and SS were timed, not TT, and the layout of release 1.6 has not been run.
The source latency is one figure for both edges and both early and late paths, so skew that the chip's own variation adds between the two pins is not modelled beyond the derates of the constraints.
The script relies on ``scan_en`` reaching nothing but scan-enable and test-enable pins, which was counted on this netlist only.
The budget counts functional paths into ``D`` pins, which the flip-flops do not capture while the chains shift, so the shift alone would allow more than 4.6 ps of early ``clk_ring``, and that larger figure was not taken.
The +37.1 ps of the integration notes equals the open timer's figure with the port held, but the run that gave it was not traced, and whether the sign-off timing of ``shift`` times the gated crossings was not examined.

Release 1.6
-----------

``make clock-pin-skew`` ran on the record layout of release 1.6 (commit f6fa070) with the sign-off extraction of its record run, in a session per corner.
The gate split and the port gate balance of that release moved the binding paths, and the budget at FF grew from 4.6 to 17.2 ps on the early side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk_ring`` against ``clk`` at the pins
     - FF
     - SS
     - both
   * - later, at most
     - 35.25 ps
     - 67.79 ps
     - 35.25 ps
   * - earlier, at most
     - 17.20 ps
     - 68.57 ps
     - 17.20 ps

Hold binds in every case: from ``u_config_sync.request`` into the ring's request synchronizer for a late ``clk_ring``, and from ``u_ring_node.shadow[190]`` into ``u_config_sync.cfg[190]`` for an early one, at FF.
