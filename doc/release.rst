Riobamba-ECE release 1.2
========================

Release 1.2 of ``riobamba_ece`` is commit 87bcac5, tagged ``v1.2``.
A clean checkout of commit ad9c651 ran ``make signoff SIGNOFF_FLAGS=--record`` with the result below, and commit 87bcac5 adds to it only documents, the layout picture and the record of figures that the run wrote (``runs/signoff_release.rst``).
``make signoff SIGNOFF_FLAGS=--release`` on a checkout of 87bcac5, which runs ``signoff run signoff/riobamba_ece.toml --release``, gave SIGNOFF PASS with 29 checks passed, the comparison with the record included, and every own check passed.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.2 has the RTL, constraints and layout of release 1.1 (1e26df2, tag ``v1.1``) and changes only how the Liberty models are written.
The timer that writes them had timed the inputs of one gate that carry the same signal as switching together, and the open timer, which reads the models at the top, times them one by one. The models are now written the second way, and agree with the netlist and its parasitics within 5 ps at every port figure, where release 1.1 left one figure over (``m1_wready`` hold at SS, 5.14 ps; ``runs/views.rst``).
Release 1.1 had replaced release 1.0 (679089b, tag ``v1.0``), whose scoreboard let a late piece of an overlapping extent reach a retired segment without the overflow flag and a halt (``runs/late_piece.rst``), and had barred the three-input AND-OR and OR-AND cells in synthesis.

Hand-off views
--------------

Every view is built from the signed-off database by its make target and by ``make views``, into ``build/riobamba_ece/views/`` unless stated.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - view
     - make target
     - file
   * - GDS with the kit's cells merged
     - ``gds``
     - ``build/riobamba_ece/final.gds``
   * - LEF abstract
     - ``lef``
     - ``riobamba_ece.lef``
   * - Liberty at SS and FF
     - ``lib``
     - ``riobamba_ece_ss.lib``, ``riobamba_ece_ff.lib``
   * - netlist
     - ``netlist``
     - ``riobamba_ece.v``
   * - SPEF at the slow and fast corners
     - ``spef``
     - ``riobamba_ece_ss.spef``, ``riobamba_ece_ff.spef``
   * - SDC of each mode
     - ``sdc``
     - ``riobamba_ece_func.sdc``, ``riobamba_ece_shift.sdc``
   * - pin order
     - ``views``
     - ``riobamba_ece_pins.txt``

The views and what each rests on are described in *Riobamba-ECE integration notes*, section Hand-off views.
In the release run ``own-views-pins`` and ``own-views-timing`` passed.

Known limits
------------

* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* Synthesis of the release gives 47.2% utilization (cells and memories over the core) against the 46.3% at which the outline was fixed at RTL freeze, since the barred cells cost 1.7% of area. The routed layout is at 52.8%, with no router or DRC markers.
* The largest difference left between the Liberty models and the netlist is 4.79 ps pessimistic (``scan_in[5]`` setup at SS), and the largest optimistic one 4.11 ps (``scan_in[4]`` hold at SS): the scan inputs have no buffer beside their pins, so the model lumps their wire into the pin capacitance.
* Setup slack at SS is +19.9 ps, and hold slack at FF +9.5 ps.
* The equivalence work found 70 register bits that nothing reads, one signal synchronized twice into ``clk`` (``u_pending_sync`` at the top and in ``config_sync``), and two groups of registers in ``stage_buffer`` that load the same net, all listed in ``runs/equivalence.rst`` and left as they are.
* Six of the 50 mutants that sign-off draws survive (27 of 30 caught over all modules and 17 of 20 in control logic, above the bars of 85% and 70%). ``runs/mutants.rst`` gives for each what it changes at the ports, as read from the RTL and not proved: three change no output, two move one event by a cycle or two, which no specified figure bounds, and one changes only bytes that the interface leaves undefined.

Open items
----------

None: the pending list is empty, and ``signoff/pending`` was removed with the last item, ``views_timing``, once the models agreed with the netlist.
