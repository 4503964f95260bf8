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
   * - ``riobamba_ece_func.sdc``, ``riobamba_ece_shift.sdc``
     - the constraints of each mode, copied from ``constraints/``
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

Open items
----------

* ``own-views-timing`` fails until the ``hbi_`` input nets are buffered nearer their pins, or the top allows 7 ps of hold margin at those ports, and the reset ports are timed at the top with their own bound instead of the model's arcs.
* Timing through the memories rests on their typical-only models, so these figures are estimates.
* Neither check has been run by ``make own-checks`` in ``build/``, and neither has seen the layout with the denser grid.
* The outside loads are single flip-flop inputs rather than the 10 fF of the port budgets, so the output tables were compared at their smallest loads only.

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
     - 7,839 figures over 5 ps, all but the 123 above at FF, such as ``m1_wdata[130]`` setup 296.81 ps pessimistic
   * - ``own-views-timing``
     - a views folder without ``riobamba_ece_ss.spef``
     - ``riobamba_ece_ss.spef is missing``
