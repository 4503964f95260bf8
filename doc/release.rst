Riobamba-ECE release 1.0
========================

Release 1.0 of ``riobamba_ece`` is commit 679089b, tagged ``v1.0``.
A clean checkout of commit d2d5f1a ran ``make signoff SIGNOFF_FLAGS=--record`` with the result below, and commit 679089b adds to it only documents and the record of figures that the run wrote (``runs/signoff_release.rst``).
``make signoff SIGNOFF_FLAGS=--release`` on a checkout of 679089b, which runs ``signoff run signoff/riobamba_ece.toml --release``, gave SIGNOFF PASS with 29 checks passed, the comparison with the record included, and the same own-check results.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
The own checks ``own-views-pins`` and ``own-views-timing`` passed in the release run.

Known limits
------------

* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* The equivalence work found 70 register bits that nothing reads, one signal synchronized twice into ``clk`` (``u_pending_sync`` at the top and in ``config_sync``), and two groups of registers in ``stage_buffer`` that load the same net, all listed in ``runs/equivalence.rst`` and left as they are.
* Six of the 50 mutants that sign-off draws survive (27 of 30 caught over all modules and 17 of 20 in control logic, above the bars of 85% and 70%). ``runs/mutants.rst`` gives for each what it changes at the ports, as read from the RTL and not proved: three change no output, two move one event by a cycle or two, which no specified figure bounds, and one changes only bytes that the interface leaves undefined.

Open items
----------

``signoff/pending`` holds one row of the project's own, ``views_timing``.
The Liberty models differ from the netlist and its parasitics by more than 5 ps at 12 port figures of 5,128, all on the pessimistic side, at most 8.7 ps (``desc_data[95]`` hold at SS).
The timer that writes the models adds delay where two inputs of one cell share a net, which about 26,000 cells of the netlist do, and the open timer that times the netlist in the check does not.
A top that uses the models therefore sees slightly less slack at those ports than the block has.

A second row, ``late_piece_at_retire``, was added after the release run.
A bench case written against the surviving mutants found that a late piece of an overlapping extent, issued in the cycle in which its closed segment retires or one cycle before, is written to the retired segment with no overflow flag and no halt, which the interface's section Errors forbids.
``make sim-open`` runs the failing case, and the release's RTL has the fault.
It arises only from overlapping extents, which are an error of the command processor in any case.
