Metal-only change of release 1.8
================================

Release 1.8 adds STATUS bit 7, FLAGGED, and moves ID to 0x0ECE0003 (interface specification, sections Flagged records and Register ring).
The change is made on the routed release 1.7 layout from the base's spare cells in the metal and via layers alone.
``rtl/`` keeps the release 1.7 RTL; the change is ``eco/flagged_rtl.patch``, which ``make metal-change`` applies to a copy.

Plan
----

The plan below was written after dry runs of the metal-only stage on the release 1.7 record layout (``make metal-change METAL_PATCHES=eco/flagged_rtl.patch``, 40 s each), which gave its figures, and before the review and the sign-off runs.
The first version of the patch held the register at the top level on the ungated core clock; the stage found no free spare flop on that clock within 30 um of its logic (the nearest, by the ring node, stood 46.5 um away), which led to the placement below.

Where the logic goes
~~~~~~~~~~~~~~~~~~~~

FLAGGED is set where a record enters the record port, from two signals that the scoreboard already has: the push of the record queue and the flags field of the record word (bits 55:48) that the push writes.
A rejected record is pushed with its flags field zero, so the same push serves retired, discarded and rejected records without a test of the kind.

.. list-table:: Places considered
   :header-rows: 1
   :widths: 22 78

   * - place
     - outcome
   * - posting point (scoreboard, record queue push)
     - taken. The push and the record word exist as nets, the OR of the seven flag bits stands beside the queue, and the scoreboard's gate is enabled in every cycle in which the bit can change (``window_armed`` for a retirement or discard, ``hold_valid``, ``copy_done`` and ``core_reset`` are all in its enable), so the register needs no new enable term
   * - record port (``rec_valid``, ``rec_ready``, ``rec_data``)
     - not taken. The port register's flag bits drive output ports, and its load needs ``rec_ready``, an input port with a 550 ps budget, so the set term would load port nets and the views
   * - top level beside the other status registers (ungated ``clk``)
     - not taken. The nearest free spare flop on the ungated clock stands by the ring node, 46.5 um from the logic, and the set term would cross 50 um of the core

The sticky register therefore sits in the scoreboard on its gated clock, and its output crosses to the ring node, where a synchronizer of its own (``u_ring_node.u_flagged_sync``) feeds STATUS bit 7 of the read multiplexer.
ID bit 0 becomes 1.

Cells
~~~~~

``make spare-remap SPARE_REMAP_PATCHES=eco/flagged_rtl.patch`` with the group kinds synthesizes the RTL before and after the patch onto those kinds and finds 21 new cells: 3 flops, 8 ``OR2x2``, 4 ``INVx1``, 2 ``AND2x2``, 2 ``OAI21x1``, 1 ``NOR2x1`` and 1 ``AO22x1``.
On the routed netlist, whose read multiplexer is built from wider cells (``OA211x2``, ``AND4x1``, ``AO322x2``), the stage's netlist update brings 37: the 3 flops, 32 gates and two constants, which take a group's tie-high net.
The gates are 9 ``INVx1``, 7 ``OR2x2``, 4 ``NOR2x1``, 4 ``OAI21x1``, 3 ``AND2x2``, 3 ``AO22x1`` and 2 ``OA22x2``.
A group holds one ``OR2x2`` and one ``NOR2x1``, so the stage now lets a spare of another kind stand in with its other inputs held by the group's tie nets (flow/metal_change.tcl, table ``substitutes``).

.. list-table:: Spares that the dry run took (distance from the update's place, Manhattan)
   :header-rows: 1
   :widths: 20 50 30

   * - new cell
     - spares
     - distance (um)
   * - flops
     - ``spare_g46_flop_1`` (FLAGGED, scoreboard gate), ``spare_g38_flop_1`` and ``spare_g30_flop_1`` (synchronizer, ``clk_ring``)
     - 4.1, 19.2, 34.9
   * - 7 ``OR2x2``
     - ``spare_g46_or2_0``, ``spare_g47_or2_0``, four ``AO22x1`` and one ``OA22x2`` standing in (g46, g37, g55)
     - 3.3 to 20.8
   * - 9 ``INVx1``
     - four ``INVx1``, two ``INVx3``, two ``NAND2x1`` and one ``NOR2x1`` standing in
     - 4.7 to 19.0
   * - 4 ``NOR2x1``
     - ``spare_g48_nor2_0`` and three ``AOI21x1`` standing in
     - 17.5 to 28.3
   * - 3 ``AND2x2``
     - two ``AND2x2`` and one ``AO22x1`` standing in (g47)
     - 18.4 to 18.8
   * - 4 ``OAI21x1``, 3 ``AO22x1``, 2 ``OA22x2``
     - their own kinds in g38, g46, g47 and g55
     - 13.6 to 20.9

Every gate stands within the 30 um bar, the farthest 28.3 um away. Flops are held to 60 um (``METAL_SPARE_FLOP_DISTANCE_UM``), because only a spare flop on the register's own clock serves it, and the clock tree, not the logic, fixes where those stand.

Clocks
~~~~~~

FLAGGED needs a flop on the scoreboard's unit gate (``u_retire_scoreboard.u_gate``). Ten spare flops stand on it (groups 28, 37, 46, 47, 55, 56 and 57); the change takes ``spare_g46_flop_1`` and leaves nine.
The synchronizer needs two flops on the ungated ``clk_ring`` tree. The release 1.7 layout has exactly two, ``spare_g30_flop_1`` and ``spare_g38_flop_1`` by the ring node, and the change takes both, so a later change can add no register on ``clk_ring``.
The synchronizer's first stage (g38) and second stage (g30) stand 17.8 um apart. The crossing into the first stage is held by the constraints' core-to-ring maximum delay of one core period.

Kept nets and their paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The change moves pins on 42 kept nets: 39 signal nets (record word bits at the record queue and other scoreboard nets that the new logic reads, and frame decode and register nets of the ring node) and the scan output nets of the three spare flops used. The tie nets of the groups used are left out, since they carry constants.
Every path through the 42 was timed on the base's extracted wires at both grades in both modes, SS and FF.

.. list-table:: Worst slack through the 42 kept nets on the release 1.7 layout, flow extraction (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func, 909 ps
     - +133.2
     - +476.1
     - +37.3
     - +15.1
   * - func, 1000 ps
     - +224.2
     - +567.1
     - +37.3
     - +15.1
   * - shift
     - +6018.1
     - +6417.6
     - +37.3
     - +15.1

The worst setup path through them runs from the record queue's count into ``head_open`` (net ``_049537_``), and the worst hold path from a ring working register into its shadow (net ``_003291_``).
No kept net lies on a path within 100 ps of the block's worst setup slack at SS (+22.2 ps at 909 ps in the release 1.7 record), so no critical net gains a load.
The new path into FLAGGED reads +9.9 ps at SS at 909 ps on wires estimated from the placement in the dry run, which counts every wire as a straight run at the placement's average, and +45.3 ps on the extracted routed change.

Rerouting
~~~~~~~~~

The change routes the nets whose pins move: 32 new nets, the 42 kept nets and 12 tie nets of the groups used (the zero nets of groups 30 and 37 and both nets of groups 38, 46, 47, 48 and 55), 86 in all.
The router may move neighbours beside new wires; the dry run moved one signal net (``_024794_``, 0.144 um from a new net on M5) and, with the clock nets held fixed, no clock net.
The estimate is 90 nets rerouted, so the bar of the sign-off goal is 180.

Review
------

The changed interface and this plan were reviewed before the bench patch and the sign-off runs, by a reviewer who had only the requirements, the interface, the plan of the block and the metal-only record.
Its ten findings are rows 95 to 104 of *Riobamba-ECE design review*. They led to the interface's procedure for taking the summary (wait for IDLE, read STATUS again a ``clk_ring`` cycle later, then write APPLY), to flag bit 6 of an overflowing segment stated in the record table, to the corrected counts above, and to the shift hold of the new crossing given below.

What the stage found and fixed
------------------------------

Each entry below is a dry run of ``make metal-change METAL_PATCHES=eco/flagged_rtl.patch`` on the release 1.7 record layout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - outcome
   * - FLAGGED at the top level on the ungated clock
     - ``no free spare SDFHx1_ASAP7_75t_L on clock clk within 30 um of status_flagged$_DFFE_PP_ at (178.605, 159.321), the nearest free one is 46.5 um away``. The register moved into the scoreboard, onto its gate.
   * - spares of exactly the cell's kind
     - the seven ``OR2x2`` and four ``NOR2x1`` found no third spare of their kind within 30 um. The stage took stand-in kinds with tied inputs.
   * - spares chosen to keep every kind's reach within 30 um
     - the ``OR2x2`` tree of the flags took spares in group 37, 21 to 25 um away, and the stage stopped on ``estimated func_909_ss setup -31.2 ps from u_retire_scoreboard.hold_valid$_DFFE_PP_/QN to spare_g46_flop_1/D``. The nearest spare is taken again, and the reach reported.
   * - routing with the other nets free
     - the router moved the clock net ``clknet_0__028651_`` and the signal nets ``_031068_``, ``_035536_`` and ``net13775`` beside new wires
   * - global routes of the change held to M2 to M4
     - the detailed router still used M5 to M7 and moved the same clock net
   * - detailed routing held to M2 to M4
     - 155,266 violations on the wires of the base above M4, which the router then took as faults. Dropped.
   * - clock nets held fixed while the router runs
     - no clock net moved, one signal net (``_024794_``, 0.144 um from a new net on M5) did
   * - every routed net outside the change held fixed
     - no net outside the 86 moved, and the router's repair took four passes; the FLAGGED path read +37.5 ps at SS at 909 ps after routing, against +45.3 ps with the other nets free
