Riobamba-ECE release 1.1
========================

Release 1.1 of ``riobamba_ece`` is commit 1e26df2, tagged ``v1.1``.
A clean checkout of commit b9dd961 ran ``make signoff SIGNOFF_FLAGS=--record`` with the result below, and commit 1e26df2 adds to it only documents, the layout picture and the record of figures that the run wrote (``runs/signoff_release.rst``).
``make signoff SIGNOFF_FLAGS=--release`` on a checkout of 1e26df2, which runs ``signoff run signoff/riobamba_ece.toml --release``, gave SIGNOFF PASS with 29 checks passed, the comparison with the record included, and the same own-check results.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1 replaces release 1.0 (679089b, tag ``v1.0``) with two changes.
The scoreboard keeps the first segment of the window from retiring while a piece is issued to it, so a late piece of an overlapping extent can no longer reach a retired segment without the overflow flag and a halt (``runs/late_piece.rst``).
Synthesis no longer uses the three-input AND-OR and OR-AND cells, which it placed with two inputs on one net, so the Liberty models now differ from the netlist at one figure instead of 12 (``runs/views.rst``).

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
In the release run ``own-views-pins`` passed and ``own-views-timing`` failed at one figure, the open item below.

Known limits
------------

* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* Synthesis of the release gives 47.2% utilization (cells and memories over the core) against the 46.3% at which the outline was fixed at RTL freeze, since the barred cells cost 1.7% of area. The routed layout is at 52.8%, with no router or DRC markers.
* Setup slack at SS is +19.9 ps, and hold slack at FF +9.5 ps.
* The equivalence work found 70 register bits that nothing reads, one signal synchronized twice into ``clk`` (``u_pending_sync`` at the top and in ``config_sync``), and two groups of registers in ``stage_buffer`` that load the same net, all listed in ``runs/equivalence.rst`` and left as they are.
* Six of the 50 mutants that sign-off draws survive (27 of 30 caught over all modules and 17 of 20 in control logic, above the bars of 85% and 70%). ``runs/mutants.rst`` gives for each what it changes at the ports, as read from the RTL and not proved: three change no output, two move one event by a cycle or two, which no specified figure bounds, and one changes only bytes that the interface leaves undefined.

Open items
----------

``signoff/pending`` holds one row of the project's own, ``views_timing``.
The Liberty models differ from the netlist and its parasitics by more than 5 ps at one port figure of 5,128, ``m1_wready`` hold at SS, by 5.14 ps on the pessimistic side.
On that path an ``OAI22x1`` has two inputs driven from ``m1_wready``. The timer that writes the models gives the cell a shorter minimum delay where two inputs switch from one source, 7.6 ps against 12.3 ps in the open timer that times the netlist in the check.
A top that uses the model therefore sees 5.14 ps less hold slack at ``m1_wready`` than the block has.
