Hand-off views
==============

The views are written by ``make views`` from the routed database, in one session for each corner, and checked by ``own-views-pins`` and ``own-views-timing``.
The figures below were taken on views written by ``flow/views.tcl`` from the finish stage's ``final.odb`` (sha256 ``7cf104691341...``, with ``final.def`` ``9942455886ca...``), which still has the upper grid at a 43.2 um pitch.
The layout was being rebuilt at the time and ``make -n views`` would have redone every stage from synthesis, so the view sessions and both checks were run on a copy of that database outside ``build/``, by the scripts with the arguments that the make targets pass.
``make views`` and ``make own-checks`` have not yet been run on the new layout.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file in ``build/riobamba_ece/views/``
     - contents
   * - ``riobamba_ece.lef``
     - 371.52 x 190.08 um, 2,567 signal pins on M4 to M7 at the die edge, ``VDD`` and ``VSS`` with their M8 and M9 straps as pin shapes (12 and 13 straps on this layout), obstructions over the whole die on M1 to M7 only
   * - ``riobamba_ece_ss.lib``, ``riobamba_ece_ff.lib``
     - timing models with setup and hold at each input, clock-to-output at each output and the clock tree delays of ``clk`` and ``clk_ring``, each written with the cell libraries of its corner and the typical memory models
   * - ``riobamba_ece_ss.spef``, ``riobamba_ece_ff.spef``
     - parasitics of every net, extracted with the kit's rules
   * - ``riobamba_ece.v``
     - the final netlist without fill, decap and tap cells
   * - ``riobamba_ece_func_ss.sdc``, ``riobamba_ece_func_ff.sdc``, ``riobamba_ece_shift_ss.sdc``, ``riobamba_ece_shift_ff.sdc``
     - the constraints of each mode at each corner, with every port delay a number against the clock port (section SDC views)
   * - ``riobamba_ece_pins.txt``
     - one line for each signal pin (name, edge, layer, offset in um along the edge from the south-west corner, direction), sorted by edge and offset and written by ``flow/pin_order.py`` from ``final.def``

The abstract writer blocks every layer in use over the whole die, M8, M9 and the implant layers included, so the obstruction covered the supply pins.
``flow/views.tcl`` now keeps only the M1 to M7 obstructions.
The models are written from a copy of ``func.sdc`` without ``set_driving_cell``, because the model would otherwise count the driver of the clock port into every arc.
The kit has one set of extraction rules, so both SPEF files carry the same values, as in the sign-off extraction.

Pins
----

``own-views-pins`` holds the LEF, the final DEF, the netlist view and the pin order file to the same signal pins, with the same direction, layer and shape (to 1 nm) or edge and offset.
It also requires the LEF's ``VDD`` and ``VSS`` shapes to equal the M8 and M9 stripes of the DEF's special nets, the LEF size to equal the die, and obstructions on M1 to M7 exactly.

.. code-block:: text

   views pins: pass (2567 signal pins, 25 supply stripes, 0 faults)

Liberty models against the netlist
----------------------------------

``own-views-timing`` builds a test top with the block instantiated once, a flip-flop and a BUFx4_ASAP7_75t_L driver outside each input bit and a flip-flop outside each output bit.
Each corner is timed twice in OpenSTA, once with the model and once with the netlist view and its SPEF (``read_spef -path u_block``), with the same constraints.
The outside flip-flops take ideal clocks whose latency places their edges at the port budgets of *Riobamba-ECE plan*, section Port timing, counted from the mean clock arrival at the block's registers, which the netlist run measures and passes to the model run.
The clock uncertainties, the 5% derates and the clock crossing bounds are those of ``func.sdc``.
For each port bit the check compares the setup and hold slack through the port and, at outputs, the latest and earliest arrival at the outside flip-flop (clock-to-output).

The tolerance is 5 ps.
That is less than the 8 ps hold uncertainty, so a model within it cannot lose a hold miss that the top's uncertainty would not already cover, and it is 0.5% of the ``clk`` period for setup.

The first comparison differed by up to 122 ps on inputs and 8 ps on outputs.
The netlist run left 4,555 drivers unannotated and 2,545 partly annotated, because with ``-path`` the block's port nets annotate only the block's side of the hierarchy.
The ``hbi_data[251]`` net, for example, has 25.6 fF of wire between the pin and its first buffer, and the netlist run drove it with no wire at all.
The check now copies the parasitics of the 2,564 port nets out of the block SPEF into a SPEF of the test top, named from the outside pin into the block.

Layout at 2144b87
^^^^^^^^^^^^^^^^^

The figures below were taken at commit ``2144b87`` on the views that ``make views`` wrote from the current layout (``final.def`` sha256 ``732ff9f4dae8c90eec1fcc84eace1da96fd2ec2aeef0b2048a13e3c5c2065a86``), copied out of ``build/`` and checked there by the script with the arguments of the make target.
The layout stages were not rerun.

An earlier run of the check in ``build/`` had read the views that were in place before ``make views`` replaced them, from the layout before this one (mean ``clk`` arrival 233.31 ps at SS, against 285.68 ps now).
There the model put every ``clk`` output 13.0 to 15.7 ps later than the netlist did, and setup and hold moved by about as much at every ``clk`` port, which is the mark of a model and a netlist with different clock latency.
Those views no longer exist, so their cause could not be traced.
On the current views the offset is gone (clock-to-output within +1.5 ps at ``clk`` and +2.5 ps at ``clk_ring``), and the other suspects were ruled out as follows.

* The outside clock edges and the mean arrival are set once from the netlist run and used unchanged in the model run, so they shift both slacks alike and cancel in the difference.
  The mean is taken over every ``clk`` register of the block, as ``at_mean_arrival`` does for the constraints. The 276.0 ps of the clock-arrival check is the mean over the port registers only.
* Models written from ``func.sdc`` with ``set_driving_cell`` left in were arc for arc the same as the views on this layout, and the check gave the same 141 figures over 5 ps.
* The model's clock latency agrees with the netlist's (table below).

The check now compares that latency first.
The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` values at zero input slew, derated by 0.95 and 1.05 as in the test top, are held to the earliest and latest sink of each clock in the netlist run, to the same 5 ps.
A model and a netlist from different layouts then fail on that line, before the port figures.

.. list-table:: Clock tree latency, netlist and model, in ps (``own-views-timing``, current layout)
   :header-rows: 1
   :widths: 20 10 20 25 25

   * - clock
     - corner
     - sink
     - netlist
     - model
   * - ``clk``
     - SS
     - earliest, latest
     - 182.65, 332.90
     - 183.03, 333.49
   * - ``clk``
     - FF
     - earliest, latest
     - 111.78, 205.22
     - 112.16, 205.76
   * - ``clk_ring``
     - SS
     - earliest, latest
     - 323.73, 382.63
     - 325.32, 384.51
   * - ``clk_ring``
     - FF
     - earliest, latest
     - 189.37, 224.05
     - 191.04, 225.93

The two reset pins are no longer compared.
``func.sdc`` bounds ``rst_n`` and ``rst_ring_n`` from the pin with ``set_max_delay -ignore_clock_latency`` and no hold, which a Liberty arc cannot express, so the model's recovery arc counts the clock tree and differed by up to 261 ps.
The check prints that reason and holds each reset to its 1000 ps bound in the netlist run instead:

.. code-block:: text

   SS rst_n: not compared, asynchronous and bounded without clock latency, which no Liberty arc carries, so the top bounds it; netlist slack 904.59 ps to the 1000 ps bound
   SS rst_ring_n: not compared, asynchronous and bounded without clock latency, which no Liberty arc carries, so the top bounds it; netlist slack 902.73 ps to the 1000 ps bound
   FF rst_n: not compared, asynchronous and bounded without clock latency, which no Liberty arc carries, so the top bounds it; netlist slack 945.98 ps to the 1000 ps bound
   FF rst_ring_n: not compared, asynchronous and bounded without clock latency, which no Liberty arc carries, so the top bounds it; netlist slack 944.80 ps to the 1000 ps bound

.. list-table:: Worst difference, model less netlist, in ps (``own-views-timing``, current layout)
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - ports
     - corner
     - setup slack
     - hold slack
     - late clock-to-output
     - early clock-to-output
   * - ``m0_``
     - SS
     - -1.35
     - -4.67
     - +1.34
     - +0.47
   * - ``m0_``
     - FF
     - -1.20
     - -2.85
     - +1.10
     - +0.46
   * - ``m1_``
     - SS
     - -1.44
     - +0.81
     - +1.46
     - +0.55
   * - ``m1_``
     - FF
     - -1.22
     - +0.49
     - +1.20
     - +0.51
   * - ``desc_``, ``rec_``
     - SS
     - -1.21
     - -10.89
     - +1.19
     - +0.42
   * - ``desc_``, ``rec_``
     - FF
     - -0.92
     - -6.10
     - +0.79
     - +0.41
   * - ``hbi_``, ``hbo_``
     - SS
     - -8.25
     - +7.37
     - +1.28
     - +0.50
   * - ``hbi_``, ``hbo_``
     - FF
     - -6.01
     - +5.31
     - +1.13
     - +0.45
   * - ``ring_``
     - SS
     - -8.26
     - -9.71
     - +2.48
     - +1.60
   * - ``ring_``
     - FF
     - -6.73
     - -9.58
     - +2.39
     - +1.63
   * - ``scan_in``, ``scan_out``
     - SS
     - -4.44
     - +4.29
     - +1.09
     - -0.58
   * - ``scan_in``, ``scan_out``
     - FF
     - -3.09
     - +2.89
     - +0.93
     - +0.45

A negative slack difference, a later late arrival or an earlier early arrival means that the model is pessimistic.
The check fails with 141 figures over 5 ps, which it counts by port group and direction:

.. code-block:: text

   over 5 ps: desc, rec FF hold, 2 pessimistic
   over 5 ps: desc, rec SS hold, 2 pessimistic
   over 5 ps: hbi, hbo FF hold, 5 optimistic
   over 5 ps: hbi, hbo FF setup, 11 pessimistic
   over 5 ps: hbi, hbo SS hold, 53 optimistic
   over 5 ps: hbi, hbo SS setup, 50 pessimistic
   over 5 ps: ring FF hold, 3 pessimistic
   over 5 ps: ring FF setup, 2 pessimistic
   over 5 ps: ring SS hold, 12 pessimistic
   over 5 ps: ring SS setup, 1 pessimistic
   views timing: FAIL (141 over 5 ps, 2564 port bits at SS and FF)

The 58 optimistic figures are all ``hbi_`` hold, by up to 7.37 ps at SS (``hbi_data[41]``) and 5.31 ps at FF (``hbi_data[43]``).
These nets carry up to 26 fF of wire from the pin to the first register, which the model gives as a lumped pin capacitance, so it loads the outside driver harder and delays the early path less than the resistive net does.
The excess is below the 8 ps hold uncertainty, but the top must not spend that uncertainty on these pins and should keep 8 ps of hold margin of its own at the ``hbi_`` inputs.
The other 83 figures are pessimistic and cost the top margin only: ``hbi_`` setup (61, up to 8.25 ps), ``ring_`` hold and setup (18, up to 9.71 ps) and ``desc_data[47]`` and ``desc_data[95]`` hold (4, up to 10.89 ps).

Earlier layout
^^^^^^^^^^^^^^

On the layout named at the top of this record the check, before the clock latency and the reset changes, read as follows.

.. list-table:: Worst difference, model less netlist, in ps (``own-views-timing``, on the copy named above)
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - ports
     - corner
     - setup slack
     - hold slack
     - late clock-to-output
     - early clock-to-output
   * - ``m0_``
     - SS
     - -6.05
     - -5.37
     - +1.92
     - +0.77
   * - ``m0_``
     - FF
     - -3.45
     - -2.85
     - +1.34
     - +0.66
   * - ``m1_``
     - SS
     - -1.82
     - -0.85
     - +1.81
     - +0.78
   * - ``m1_``
     - FF
     - -1.54
     - +0.80
     - +1.51
     - +0.75
   * - ``desc_``, ``rec_``
     - SS
     - -1.61
     - -12.22
     - +1.59
     - +0.65
   * - ``desc_``, ``rec_``
     - FF
     - -1.29
     - -7.10
     - +1.17
     - +0.61
   * - ``hbi_``, ``hbo_``
     - SS
     - -7.54
     - +6.80
     - +1.78
     - +0.86
   * - ``hbi_``, ``hbo_``
     - FF
     - -6.01
     - +5.20
     - +1.41
     - +0.60
   * - ``ring_``
     - SS
     - -7.35
     - -11.51
     - +4.64
     - +3.10
   * - ``ring_``
     - FF
     - -4.40
     - -7.51
     - +4.37
     - +3.11
   * - ``scan_in``, ``scan_out``
     - SS
     - -1.78
     - +1.27
     - +1.81
     - +0.67
   * - ``scan_in``, ``scan_out``
     - FF
     - -1.62
     - +1.75
     - +1.35
     - +0.67
   * - ``rst_n``
     - SS, FF
     - +247.07, +156.66
     - not timed
     -
     -
   * - ``rst_ring_n``
     - SS, FF
     - +137.83, +87.47
     - not timed
     -
     -

A negative slack difference means that the model is pessimistic, and a positive one that it is optimistic.
The check fails with 123 of 15,912 compared figures over 5 ps:

.. code-block:: text

   over: SS m0_arready setup: netlist 18.98, model 12.93, difference -6.05 ps
   over: SS rst_n setup: netlist 907.62, model 1154.69, difference +247.07 ps
   over: SS desc_data[91] hold: netlist 182.65, model 170.43, difference -12.22 ps
   over: SS hbi_data[26] hold: netlist 193.65, model 199.63, difference +5.98 ps
   views timing: FAIL (123 over 5 ps, 2564 port bits at SS and FF)

Of these, 102 are ``hbi_`` inputs (52 setup, pessimistic, and 50 hold, optimistic by up to 6.8 ps), whose port nets carry up to 26 fF of wire to the first buffer.
The model gives that wire as a lumped pin capacitance, which loads the outside driver harder than the resistive net does, and its arcs include the wire's delay from an ideal source.
The 12 hold and three setup differences on ``desc_`` and ``ring_`` inputs and the two on ``m0_`` are pessimistic.
The four reset figures are optimistic by 88 to 247 ps, because ``func.sdc`` bounds both resets with ``set_max_delay -ignore_clock_latency``, which a setup arc cannot carry, so the model counts the clock tree into the bound.
Clock-to-output agrees within 4.7 ps at every output.

Two inputs from one source
^^^^^^^^^^^^^^^^^^^^^^^^^^

After the input buffers, release 1.0 left 12 figures over 5 ps, all pessimistic, up to 8.7 ps (``desc_data[95]`` hold at SS).
Both timers read the same table values for each arc (``report_dcalc`` on the same netlist and SPEF), but along a path the router's timer gives a cell a different delay where two of its inputs switch from one source.
Synthesis made that common: 25,763 of 108,037 cells had two inputs on one net, mostly ``AO32x1`` (18,519) and ``OA332x1`` (4,051), used as two-input AND-OR gates.
On the ``ring_in_data[3]`` setup path, for example, an ``AO332x1`` with tied inputs took 47.1 ps in the router's timer and 43.2 ps in the open timer.

Two ways out were tried on the layouts of the RTL with the late-piece fix (661c90d):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - models
     - figures over 5 ps
     - worst
   * - written by the router's timer, as before
     - 38
     - ``ring_in_data[45]`` setup at SS, 15.0 ps pessimistic
   * - written by the open timer from the netlist view and SPEF of the layout before the fix
     - 10,070
     - ``ring_in_data[33]`` setup at SS, 62.5 ps; early clock-to-output up to 36 ps late at every output
   * - written by the router's timer, synthesis barred from the three-input AND-OR and OR-AND cells (b40f78e)
     - 1
     - ``m1_wready`` hold at SS, 5.14 ps pessimistic

The open timer's model writer puts the early clock-to-output near the late one, up to 36 ps later than the netlist, which is optimistic for hold at the top, so the router keeps writing the models.
Barred from ``AO32x*``, ``OA332x*``, ``AO332x*``, ``AO331x*``, ``OA331x*``, ``OA33x*`` and ``AO33x*``, synthesis gave 108,766 cells (+729) and 1.7% more area, with 752 cells that still have two inputs on one net (``OA222x2``, ``AO221x1`` and ``AO222x2``).
Placement slack fell from +110.0 to +88.2 ps and routed setup slack by the flow's own extraction from +35.7 to +26.3 ps. Sign-off's slack check on that layout read +19.9 ps setup and +9.5 ps hold.

The last figure is on the ``m1_wready`` hold path into ``u_parity_drain.m1_wdata[93]``.
Its ``OAI22x1`` has A1 and B1 both driven from ``m1_wready`` (``find_timing_paths -through`` finds paths through A1 and B1 and none through A2 or B2).
The router's timer gives the A1 rise to Y fall 7.6 ps there and the open timer 12.3 ps, with equal slew and load, so the model's hold requirement at ``m1_wready`` is 5.14 ps higher than the netlist's.
The model is on the safe side; it stayed in the pending list as ``views_timing`` in release 1.1.

Inputs timed one by one
^^^^^^^^^^^^^^^^^^^^^^^

The router's timer has a setting for this: by default it times the inputs of one gate that carry the same signal as switching together, and it can time them one by one instead, as the open timer does (the setting and the tool's name are in ``tools/README.rst``, section Hand-off views).
The top reads the models in the open timer, so the views are now written with the inputs timed one by one, through a hook that ``flow/views.tcl`` sources after it reads the routed database.
Nothing else changed: the layout, the constraints and the check are those of release 1.1.

Run: the two view sessions of ``flow/views.tcl`` with the setting, on the ``final.odb`` of the release 1.1 record run (clean checkout of b9dd961) in a scratch folder, then ``scripts/own/views_timing.py`` with the arguments of the make target:

.. code-block:: text

   views timing: pass (0 over 5 ps, 2564 port bits at SS and FF)

``m1_wready`` hold at SS went from 5.14 ps pessimistic to 0.39 ps, and at FF from 3.94 to 0.56 ps.
The ``ring_in_data`` setup figures at SS, 3.9 to 4.2 ps before, fell to at most 2.35 ps for the whole ring group.
Figures over 3 ps fell from 22 to 7, all on ``scan_in[4]`` and ``scan_in[5]``, which the setting does not move: setup up to 4.79 ps pessimistic and hold up to 4.11 ps optimistic at SS.
Their cause, read from path reports of both runs of the test top at SS: the placement stage buffers every input beside its pin but the clocks, ``scan_en`` and the scan inputs, so the net of ``scan_in[4]`` carries 14.3 fF of wire to its first cell, an inverter that repair placed about 10 ps of wire away.
The model gives that wire as a lumped pin capacitance, as it did at the host bus inputs before they were buffered: the outside driver takes 46.7 ps there against 43.0 ps and 10.0 ps of wire in the netlist run, and the hold requirement differs by the rest.

.. list-table:: Worst difference, model less netlist, in ps (``own-views-timing``, release 1.1 layout, inputs timed one by one)
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - ports
     - corner
     - setup slack
     - hold slack
     - late clock-to-output
     - early clock-to-output
   * - ``m0_``
     - SS
     - -1.38
     - +0.70
     - +1.36
     - +0.53
   * - ``m0_``
     - FF
     - -1.10
     - -0.54
     - +1.13
     - +0.48
   * - ``m1_``
     - SS
     - -1.43
     - +0.57
     - +1.42
     - +0.51
   * - ``m1_``
     - FF
     - -1.28
     - -0.56
     - +1.27
     - +0.49
   * - ``desc_``, ``rec_``
     - SS
     - -1.18
     - +0.63
     - +1.16
     - +0.43
   * - ``desc_``, ``rec_``
     - FF
     - -0.97
     - -0.55
     - +0.83
     - +0.46
   * - ``hbi_``, ``hbo_``
     - SS
     - -1.39
     - -0.71
     - +1.42
     - +0.61
   * - ``hbi_``, ``hbo_``
     - FF
     - -1.22
     - -0.54
     - +1.18
     - +0.43
   * - ``ring_``
     - SS
     - -2.35
     - -1.78
     - +2.36
     - +1.51
   * - ``ring_``
     - FF
     - -2.34
     - -1.86
     - +2.28
     - +1.53
   * - ``scan_in``, ``scan_out``
     - SS
     - -4.79
     - +4.11
     - +1.14
     - -1.56
   * - ``scan_in``, ``scan_out``
     - FF
     - -3.25
     - +3.04
     - +1.22
     - -0.79

Synthesis still bars the three-input AND-OR and OR-AND cells, which the setting would also have served, because the layout of release 1.1 was made and signed off with the bar.

SDC views
---------

The constraints in ``constraints/`` count each port budget from the mean clock arrival at the block's registers, which ``at_mean_arrival`` of the sign-off command measures on the layout while they are read.
A top that reads them without that command gets no reference, so the hand-off SDC views carry the arrival as a number.
``flow/views_sdc.tcl`` writes one view for each mode and corner in a router session of its own (``make sdc``).
The session reads the routed database, the corner's cell libraries, the mode's constraints without ``set_driving_cell`` and the corner's SPEF view, and measures the mean arrival of ``clk`` and ``clk_ring`` with ``mean_clock_arrival``.
Each command of the constraints is then written again in its order and with its comments, the driving cells and the ``source`` line left out.
A port delay that counts from the mean arrival becomes a number against the ideal edge at the clock port: an input delay is the budget plus the mean arrival, and an output delay the budget less it (``-min`` delays alike, with a budget of 0).
The first lines of each view name the script, the constraints, the layout with its digest, the SPEF view and the arrivals used.

The driving cells are left out for the reason that the Liberty models leave them out.
The top drives ``clk`` and ``clk_ring`` from its own tree, so the arrival counts from an ideal edge at the pin, as the models' clock tree paths do.
With the ``BUFx4_ASAP7_75t_L`` of the constraints on the clock ports, the mean arrival comes out 4 to 14 ps later, and sign-off's extraction, which gives the vias a resistance, moves it by up to 2 ps:

.. list-table:: Mean clock arrival at the registers, in ps (release 1.2 layout)
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - clock
     - corner
     - SDC views
     - with the driving cells
     - sign-off's reference
   * - ``clk``
     - SS
     - 282.93
     - 290.89
     - 292.73
   * - ``clk``
     - FF
     - 172.18
     - 176.10
     - 177.89
   * - ``clk_ring``
     - SS
     - 356.03
     - 369.60
     - 368.40
   * - ``clk_ring``
     - FF
     - 207.44
     - 213.61
     - 213.03

The second column was measured in the same way with the constraints as they are, and the third is the mean arrival that sign-off's timing check recorded beside its reference pins in the release 1.2 record run.
The ``shift`` views have the arrivals of the ``func`` views, because both modes clock the same trees.

``own-views-timing`` reads the four views.
Each is first searched for a ``source`` line and for ``at_mean_arrival`` and ``mean_clock_arrival``, and then read alone by OpenSTA with the netlist view and written back by ``write_sdc``, which gives every port a line of its own.
The outside registers of the test top take their edges from the ``func`` view of the corner.
The arrival that each view states and every port delay in it are held to the budgets of the check's own table and the mean arrival that the netlist run measures, within the check's 5 ps.
Because model and netlist share those edges, a wrong arrival in a view would cancel in the port figures, and these comparisons are what catch it.

Run: ``make -o build/riobamba_ece/final.def sdc`` and ``make own-views-timing`` at commit b3d687f, in a work tree whose ``build/`` held ``final.def``, ``final.odb``, ``final.v``, ``synth.v``, the views and the views stage's content sums of the release 1.2 record run (clean checkout of ad9c651).
The ``-o`` keeps make from rebuilding the layout stages, whose databases were not copied, and only the four view sessions ran (19 s).
The check took 1 min 19 s.

.. list-table:: Mean clock arrival, SDC view against the netlist run, in ps (``own-views-timing``, release 1.2 layout)
   :header-rows: 1
   :widths: 16 10 37 37

   * - clock
     - corner
     - view, netlist
     - difference
   * - ``clk``
     - SS
     - 282.93, 282.51
     - +0.42
   * - ``clk``
     - FF
     - 172.18, 171.72
     - +0.46
   * - ``clk_ring``
     - SS
     - 356.03, 354.40
     - +1.63
   * - ``clk_ring``
     - FF
     - 207.44, 205.72
     - +1.72

The views of both modes read the same.
The 1.6 to 1.7 ps at ``clk_ring`` is the difference between the router's timer and the open timer on that tree, the same as in the models' clock tree latency (+1.51 to +1.82 ps), and every port delay is within that of its budget and the netlist's arrival.
The port figures are those of the release run to 0.01 ps, as the ``clk`` edges moved by 0.42 ps in both runs.

.. code-block:: text

   func SS SDC view: 2562 port delays read, worst +1.63 ps from the budget and netlist mean (ring_in_valid input -min)
   func FF SDC view: 2562 port delays read, worst +1.72 ps from the budget and netlist mean (ring_in_valid input -max)
   views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views)

On a copy of the four views with ``clk`` 20 ps later in the ``func`` view at SS (the stated arrival and every ``clk`` port delay, as a view written with that arrival would have them), the check fails, while the port figures stay as they were:

.. code-block:: text

   scripts/own/views_timing.py WORK --views build/riobamba_ece/views --sdc-views COPY_OF_SDC_VIEWS

   fault: func SS SDC view: clk latency 302.93 ps, netlist mean 282.51 ps, difference +20.42 ps
   fault: func SS SDC view: 1024 clk input -max delays off the budget and netlist mean, up to +20.42 ps (desc_valid 852.93 ps, expected 832.51)
   fault: func SS SDC view: 1024 clk input -min delays off the budget and netlist mean, up to +20.42 ps (desc_valid 302.93 ps, expected 282.51)
   fault: func SS SDC view: 1434 clk output -max delays off the budget and netlist mean, up to -20.42 ps (desc_ready 247.07 ps, expected 267.49)
   fault: func SS SDC view: 1434 clk output -min delays off the budget and netlist mean, up to -20.42 ps (desc_ready -302.93 ps, expected -282.51)
   views timing: FAIL (0 over 5 ps, 2564 port bits at SS and FF; 5 faults in 4 SDC views)

The check's table of budgets stays in the script as the cross-check, so a change of a budget in ``constraints/`` must be made in both.

Release 1.7: inputs buffered at the pin
---------------------------------------

On the release 1.6 layout ``scan_in[6]`` setup at SS differed by 5.80 ps between the model and the netlist at both grades, over the 5 ps bar, because the scan inputs ran unbuffered from the pin to the first flip-flop and the model lumps that wire into the pin capacitance.
The placement stage now finds by query each input that has no buffer beside its pin, and measures the distance from the pin to its nearest load.
On the first trial layout of release 1.7 the ten scan inputs' first flip-flops stood 85.2 to 391.1 um from their pins and ``scan_en``'s nearest load 21.4 um, all over the 5 um limit (``port_buffer_distance`` in ``flow/settings.tcl``), so all eleven got a BUFx4 beside the pin, as the functional inputs have.

With the buffers the check passed on the fourth trial layout at both grades, with no figure over 1.4 ps: the scan ports' largest difference was 1.11 ps (``scan_out[9]`` setup at FF) and the inputs' 0.66 ps (``scan_in[1]`` hold at SS).
The record run's figures are in the README, and the two rows of the check left ``signoff/pending``.

Open items
----------

* ``own-views-timing`` passes with the inputs timed one by one (above). Until release 1.7 the scan inputs ran unbuffered from the pin to the first cell, and their figures were the largest (section Release 1.7).
* Timing through the memories rests on their typical-only models, so these figures are estimates.
* The outside loads are single flip-flop inputs rather than the 10 fF of the port budgets, so the output tables were compared at their smallest loads only.
* The uniform offset of an early run in ``build/`` was not traced, because its views had been replaced.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - target
     - fault
     - report
   * - ``own-views-pins``
     - the abstract as the writer gives it, and a pin order file with ``m0_araddr[0]`` moved to the layer and offset of ``m0_arready``
     - ``obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9, expected M1 to M7`` and ``m0_araddr[0]: pin order south M7 6.736, DEF south M5 6.972``
   * - ``own-views-pins``
     - a pin order file with a sixth field on one line
     - ``cannot read 'm0_araddr[0] south M5 6.972 output extra'``
   * - ``own-views-timing``
     - the SS model copied in place of the FF model
     - 7,839 figures over 5 ps, all but the 123 above at FF, such as ``m1_wdata[130]`` setup 296.81 ps pessimistic; on the current layout ``FF: clk earliest sink, netlist 111.78 ps, model 183.03 ps, difference +71.25 ps`` and 7,811 figures over 5 ps
   * - ``own-views-timing``
     - a views folder without ``riobamba_ece_ss.spef``
     - ``riobamba_ece_ss.spef is missing``
   * - ``own-views-timing``
     - SDC views with ``clk`` 20 ps later in the ``func`` view at SS (section SDC views)
     - five faults, such as ``func SS SDC view: clk latency 302.93 ps, netlist mean 282.51 ps, difference +20.42 ps``
   * - ``own-views-timing``
     - SDC views with ``source /opt/signoff/sdc.tcl`` in the ``shift`` view at FF
     - ``riobamba_ece_shift_ff.sdc line 33 is not stand-alone``
