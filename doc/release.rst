Riobamba-ECE release 1.5
========================

Release 1.5 of ``riobamba_ece`` is commit fda9dfe, which adds the records of its sign-off run to commit 988fe12. The repository holds no tags, so each release is named by its commit.
A clean checkout of commit 988fe12 ran ``make signoff SIGNOFF_FLAGS=--record``, which builds the layout from the RTL, its GDS and views, and runs the sign-off command, the own checks and the ECO stage's null update (``runs/signoff_release.rst``).

``make signoff SIGNOFF_FLAGS=--release`` on a checkout of fda9dfe, with no stage rebuilt, gave SIGNOFF PASS with 30 checks, the comparison with the record (22 of 22 figures) among them.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riobamba_ece: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5 is a new full layout of the function of release 1.4, whose halt cause in STATUS (bit 5 HALT_REJECT, bit 6 HALT_OVERFLOW) and ID 0x0ECE0002 are now in the RTL and bench.
The ECO patches and the ECO's configuration of release 1.4 are retired, and the ECO stage stays as the block's procedure for a later change of function (*Riobamba-ECE integration notes*, section Functional ECO).
Ports, pins, pin order and outline are those of release 1.4, held by the sign-off frozen table.

The layout takes the hold buffers and the clock slew of release 1.4 to their causes (``runs/clock_and_hold_1_5.rst``):

* the host bus fences hold their registers again, which the scan swap had dropped since the first layout,
* the two host bus stage gates stand side by side between the fences on one net of the tree, and the first stage is never delayed,
* every clock gate stands at the centroid of its registers, with a copy where they form two clusters, and stays where the tree was built for it,
* the gates of port registers are sized and delayed toward the mean arrival,
* the ``clk_ring`` chain is set against the latest ``clk`` register that it feeds, and not topped up at global route,
* the trees are built to 45 ps, and tree buffers over 64 ps on the global route estimate become BUFx24,
* hold is repaired to 0 ps at the tree stage with the kit's delay cells allowed, and to 5 ps on extracted wires after routing.

.. list-table:: Release 1.5 against release 1.4 (record runs)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 1.5
   * - hold buffers
     - 6,801
     - 1,346
   * - worst clock tree pin at SS
     - 79.2 ps
     - 71.8 ps (target 70 ps, missed)
   * - setup at SS, ``func``
     - +43.6 ps
     - +96.3 ps
   * - hold at FF
     - +9.6 ps
     - +3.5 ps
   * - power
     - 85.02 mW
     - 84.19 mW
   * - clock skew, port skew at SS
     - 54.5 ps, 21.7 ps
     - 43.2 ps, 18.9 ps
   * - IR drop VDD, VSS
     - 2.19%, 1.54%
     - 2.41%, 1.60%
   * - placed cells
     - 94,471
     - 88,622

The release also answers the review of release 1.4:

* the two halt cause outcomes that the bench cannot reach, two causes in one core cycle and a cause in the cycle of a completing APPLY, are proved on the RTL by a formal property check that runs in CI, each property seen to fail on a mutated copy (``runs/formal_halt_cause.rst``),
* mutant 109 (reset value of ``sched_bypass``) is traced to the ports: it changes no port, since the bypass bit differs only while no operation is valid (``runs/mutants.rst``),
* every figure of the README comes from the run that it names, and the two utilization figures are given with what each counts,
* the integration notes state which RC corner the hand-off SPEF carries and that both timing models use it.

Hand-off views
--------------

Every view is built from the signed-off layout into ``build/riobamba_ece/views/`` by ``make views`` and by ``make signoff``.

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
     - ``views``
     - ``riobamba_ece.lef``
   * - Liberty at SS and FF
     - ``views``
     - ``riobamba_ece_ss.lib``, ``riobamba_ece_ff.lib``
   * - netlist
     - ``views``
     - ``riobamba_ece.v``
   * - SPEF at the slow and fast corners
     - ``views``
     - ``riobamba_ece_ss.spef``, ``riobamba_ece_ff.spef``
   * - SDC of each mode at SS and FF
     - ``views``
     - ``riobamba_ece_func_ss.sdc``, ``riobamba_ece_func_ff.sdc``, ``riobamba_ece_shift_ss.sdc``, ``riobamba_ece_shift_ff.sdc``
   * - pin order
     - ``views``
     - ``riobamba_ece_pins.txt``

The views and what each rests on are described in *Riobamba-ECE integration notes*, section Hand-off views.
In the record run ``own-views-pins`` and ``own-views-timing`` passed on the views (run by hand in the same checkout, see Known limits).

Known limits
------------

* The worst clock tree pin reads 71.8 ps at SS against the 70 ps target of this release, on the net at the top of the tree below the clock gate of parity column 2. The fixes tried are recorded in ``runs/clock_and_hold_1_5.rst``; the one that met it (60.7 ps) took the hold buffers to 2,441, over their target, and was not kept.
* ``make signoff`` stops the own checks at the first that fails, so in the record run the slew target's failure left ``own-hold-buffers``, ``own-views-pins`` and ``own-views-timing`` to be run by hand in the same checkout, where they passed.
* Static IR drop on VDD is 2.41% against 2.5%, at a BUFx24 tree buffer of parity column 2, up from 2.19% in release 1.4.
* Hold at FF is +3.5 ps, against +9.6 ps in release 1.4, since the repair after routing keeps 5 ps on the flow's own extraction and no more.
* The memory macros have no layout in the kit and typical-only timing views. DRC and LVS take them as their LEF pins, and timing through them, power and IR drop are estimates.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck with device extraction.
* The ``LANES`` = 16 build was simulated at the top level only (``runs/bench_lanes16.rst``), with no synthesis or layout.
* The full rate with out-of-order read completion holds for read latencies with 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, with ready bursts returned in the order in which they became ready (*Riobamba-ECE integration notes*, section Fabric).
* The Liberty models carry no usable timing for the two asynchronous reset pins, which the top bounds itself.
* The record port register (64 bits) keeps its enable multiplexers, because ``rec_ready`` leaves too little time to reach a clock gate.
* Six of the 50 mutants that sign-off draws survive (28 of 30 over all modules and 16 of 20 in control logic), the same six as in release 1.4, traced in ``runs/mutants.rst``. No new test catches them.
* The formal check of the halt cause covers the descriptor queue and the status path with the other blocks cut, ideal synchronizers and no scan (``runs/formal_halt_cause.rst``).
* After ``rst_n`` alone during the first parity drain after power-up, the owed parity beats that leave with zero ``wstrb`` carry unknown data, because the drain buffer has no reset and those words were never written. The interface defines only the strobes of such beats (``runs/synthesis_unknown_wdata.rst``).

Open items
----------

The slew target of this release (70 ps at SS) is missed, as above. It is a target of the project's own check, not an item of the sign-off command, so ``signoff/pending`` does not exist and sign-off passes.
