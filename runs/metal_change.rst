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

The changed interface and this plan were reviewed before the bench patch and the sign-off runs, with only the requirements, the interface, the plan of the block and the metal-only record as input.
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

Record run
----------

The change was made in the record run of commit 5d07db4 (``make signoff SIGNOFF_FLAGS=--record``, *Release runs*, section Release 1.8) on the base that the run rebuilt, whose DEF is byte for byte that of release 1.7.
Its DEF is byte for byte that of the last dry run (sha256 ``72f471ae2d6d4252...``).

Plan against what was done
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change took the 35 spares that the plan gives, and the constants took the tie-high net of group 47.
Fourteen of them stand in for another kind, twelve with tied inputs. Their distances from the update's places run from 3.3 to 34.9 um, median 17.9 um.

.. list-table:: Spares used, by the kind of the spare (own spare check of the changed layout)
   :header-rows: 1
   :widths: 20 10 70

   * - spare kind
     - used
     - distance (um)
   * - ``AO22x1``
     - 8
     - 3.3, 4.2, 16.1, 18.4, 19.8, 20.6, 20.8, 20.8
   * - ``OAI21x1``
     - 4
     - 13.6, 16.6, 19.9, 20.9
   * - ``INVx1``
     - 4
     - 11.5, 17.9, 18.9, 19.0
   * - ``AOI21x1``
     - 3
     - 17.5, 17.9, 27.5
   * - ``OA22x2``
     - 3
     - 3.7, 16.2, 18.8
   * - ``SDFHx1``
     - 3
     - 4.1 (FLAGGED), 19.2 and 34.9 (synchronizer)
   * - ``AND2x2``, ``INVx3``, ``NAND2x1``, ``NOR2x1``, ``OR2x2``
     - 2 each
     - 18.4, 18.8; 17.2, 18.0; 4.7, 5.6; 8.3, 28.3; 9.7, 16.2

.. list-table:: Free spares after the change and their reach (straight line, worst core point; the bar of the base is 30 um)
   :header-rows: 1
   :widths: 20 14 14 16 36

   * - kind
     - total
     - free
     - reach (um)
     - worst point
   * - ``AO22x1``
     - 120
     - 112
     - 40.9
     - (183.3, 183.5)
   * - ``OAI21x1``
     - 60
     - 56
     - 41.2
     - (186.3, 183.5)
   * - ``OA22x2``
     - 60
     - 57
     - 29.4
     - (212.3, 148.1)
   * - ``AOI21x1``, ``INVx3``
     - 60 each
     - 57, 58
     - 29.3
     - by the ring node
   * - ``AND2x2``, ``INVx1``
     - 120 each
     - 118, 116
     - 27.1, 27.2
     - 
   * - ``SDFHx1``
     - 95
     - 92
     - 27.2
     - 
   * - ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``OR2x2``, ``XNOR2x2``, ``XOR2x2``
     - 60 each
     - 60, 60, 58, 58, 58, 60, 60
     - 27.2 to 27.3
     - 

Of the 1,115 spares, 1,080 are free. No spare flop is left on ``clk_ring``, and nine on the scoreboard's gate.
The plan estimated 90 nets rerouted; the stage routed 86 and moved none outside them (``rerouted nets: 86 nets differ, 86 routed by the change, 0 outside it``), and 93,675 other nets were held fixed while the router ran.

Changed paths
~~~~~~~~~~~~~

The table gives every path of the change as the stage timed it in the record run, with the flow's extraction: for a spare the worst path through it on estimated wires before routing and on the extracted routed change, for a kept net the base's slack and that of the routed change (ps, before / after).
It was written by ``scripts/metal_timing_table.py`` from the run's ``reports/metal_timing.txt``.
The worst setup at SS is the FLAGGED register's set path from ``hold_valid`` through the flags' ``OR2x2`` tree (+9.9 ps estimated and +37.5 ps routed at 909 ps, through ``spare_g37_ao22_0``), and the worst hold at FF is a ring working register into its shadow through the kept net ``_035998_`` (+20.4 ps). The new crossing into the synchronizer reads +27.1 ps of hold at FF in ``shift`` (+26.9 ps in the dry run with the other nets free).

.. list-table::
   :header-rows: 1

   * - path through
     - serves
     - 909 SS setup
     - 1000 SS setup
     - shift SS setup
     - 909 FF hold
     - 1000 FF hold
     - shift FF hold
   * - ``spare_g30_flop_1``
     - SDFHx1
     - +4343.1 / +4354.9
     - +4343.1 / +4354.9
     - +9343.1 / +9354.9
     - +37.5 / +37.1
     - +37.5 / +37.1
     - +37.5 / +37.1
   * - ``spare_g37_ao22_0``
     - OR2x2
     - +9.9 / +37.5
     - +100.9 / +128.5
     - +9100.9 / +9128.5
     - +172.9 / +161.0
     - +172.9 / +161.0
     - +172.9 / +161.0
   * - ``spare_g38_ao22_1``
     - AO22x1
     - +2145.1 / +2153.3
     - +2145.1 / +2153.3
     - +6145.1 / +6153.3
     - +170.7 / +165.8
     - +170.7 / +165.8
     - +170.7 / +165.8
   * - ``spare_g38_aoi21_0``
     - NOR2x1
     - +2095.2 / +2111.1
     - +2095.2 / +2111.1
     - +6095.2 / +6111.1
     - +162.4 / +158.0
     - +162.4 / +158.0
     - +162.4 / +158.0
   * - ``spare_g38_flop_1``
     - SDFHx1
     - +620.5 / +618.3
     - +711.5 / +709.3
     - +9569.4 / +9566.6
     - +27.7 / +27.3
     - +27.7 / +27.3
     - +26.7 / +27.1
   * - ``spare_g38_invx1_0``
     - INVx1
     - +2158.9 / +2171.5
     - +2158.9 / +2171.5
     - +6158.9 / +6171.5
     - +167.3 / +161.7
     - +167.3 / +161.7
     - +167.3 / +161.7
   * - ``spare_g38_invx1_1``
     - INVx1
     - +2157.9 / +2170.7
     - +2157.9 / +2170.7
     - +6157.9 / +6170.7
     - +170.4 / +163.1
     - +170.4 / +163.1
     - +170.4 / +163.1
   * - ``spare_g38_invx3_0``
     - INVx1
     - +2122.2 / +2142.2
     - +2122.2 / +2142.2
     - +6122.2 / +6142.2
     - +172.2 / +162.2
     - +172.2 / +162.2
     - +172.2 / +162.2
   * - ``spare_g38_oa22_0``
     - OA22x2
     - +2157.9 / +2170.7
     - +2157.9 / +2170.7
     - +6157.9 / +6170.7
     - +143.6 / +138.3
     - +143.6 / +138.3
     - +143.6 / +138.3
   * - ``spare_g38_oai21_0``
     - OAI21x1
     - +1954.2 / +1963.3
     - +1954.2 / +1963.3
     - +5954.2 / +5963.3
     - +118.0 / +114.5
     - +118.0 / +114.5
     - +118.0 / +114.5
   * - ``spare_g46_ao22_0``
     - OR2x2
     - +79.3 / +102.6
     - +170.3 / +193.6
     - +9170.3 / +9193.6
     - +136.0 / +127.1
     - +136.0 / +127.1
     - +136.0 / +127.1
   * - ``spare_g46_ao22_1``
     - OR2x2
     - +74.8 / +92.4
     - +165.8 / +183.4
     - +9165.8 / +9183.4
     - +147.8 / +139.1
     - +147.8 / +139.1
     - +147.8 / +139.1
   * - ``spare_g46_flop_1``
     - SDFHx1
     - +9.9 / +37.5
     - +100.9 / +128.5
     - +9100.9 / +9128.5
     - +37.3 / +36.5
     - +37.3 / +36.5
     - +26.7 / +27.1
   * - ``spare_g46_invx1_0``
     - INVx1
     - +427.5 / +444.4
     - +518.5 / +535.4
     - +9518.5 / +9535.4
     - +114.7 / +110.8
     - +114.7 / +110.8
     - +114.7 / +110.8
   * - ``spare_g46_nand2_0``
     - INVx1
     - +9.9 / +37.5
     - +100.9 / +128.5
     - +9100.9 / +9128.5
     - +114.7 / +110.8
     - +114.7 / +110.8
     - +114.7 / +110.8
   * - ``spare_g46_oa22_0``
     - OR2x2
     - +74.8 / +92.4
     - +165.8 / +183.4
     - +9165.8 / +9183.4
     - +136.0 / +127.1
     - +136.0 / +127.1
     - +136.0 / +127.1
   * - ``spare_g46_oai21_0``
     - OAI21x1
     - +175.1 / +196.7
     - +266.1 / +287.7
     - +9266.1 / +9287.7
     - +114.7 / +110.8
     - +114.7 / +110.8
     - +114.7 / +110.8
   * - ``spare_g46_or2_0``
     - OR2x2
     - +58.5 / +69.4
     - +149.5 / +160.4
     - +9149.5 / +9160.4
     - +127.3 / +115.8
     - +127.3 / +115.8
     - +127.3 / +115.8
   * - ``spare_g47_and2_0``
     - AND2x2
     - +2009.1 / +1974.7
     - +2009.1 / +1974.7
     - +6009.1 / +5974.7
     - +157.4 / +164.8
     - +157.4 / +164.8
     - +157.4 / +164.8
   * - ``spare_g47_and2_1``
     - AND2x2
     - +2095.2 / +2111.1
     - +2095.2 / +2111.1
     - +6095.2 / +6111.1
     - +143.6 / +138.3
     - +143.6 / +138.3
     - +143.6 / +138.3
   * - ``spare_g47_ao22_0``
     - AND2x2
     - +1960.6 / +1963.6
     - +1960.6 / +1963.6
     - +5960.6 / +5963.6
     - +97.6 / +97.9
     - +97.6 / +97.9
     - +97.6 / +97.9
   * - ``spare_g47_ao22_1``
     - AO22x1
     - +2073.5 / +2079.3
     - +2073.5 / +2079.3
     - +6073.5 / +6079.3
     - +79.3 / +75.2
     - +79.3 / +75.2
     - +79.3 / +75.2
   * - ``spare_g47_aoi21_0``
     - NOR2x1
     - +2067.2 / +2046.1
     - +2067.2 / +2046.1
     - +6067.2 / +6046.1
     - +142.8 / +151.4
     - +142.8 / +151.4
     - +142.8 / +151.4
   * - ``spare_g47_invx1_1``
     - INVx1
     - +1954.2 / +1963.3
     - +1954.2 / +1963.3
     - +5954.2 / +5963.3
     - +149.7 / +142.9
     - +149.7 / +142.9
     - +149.7 / +142.9
   * - ``spare_g47_invx3_0``
     - INVx1
     - +1954.2 / +1963.3
     - +1954.2 / +1963.3
     - +5954.2 / +5963.3
     - +79.3 / +75.2
     - +79.3 / +75.2
     - +79.3 / +75.2
   * - ``spare_g47_nand2_0``
     - INVx1
     - +529.1 / +530.3
     - +620.1 / +621.3
     - +9569.4 / +9566.6
     - +111.4 / +112.7
     - +111.4 / +112.7
     - +26.7 / +27.1
   * - ``spare_g47_nor2_0``
     - INVx1
     - +4661.1 / +4658.0
     - +4661.1 / +4658.0
     - +9661.1 / +9658.0
     - +61.6 / +62.7
     - +61.6 / +62.7
     - +61.6 / +62.7
   * - ``spare_g47_oa22_0``
     - OA22x2
     - +2095.2 / +2111.1
     - +2095.2 / +2111.1
     - +6095.2 / +6111.1
     - +172.9 / +169.5
     - +172.9 / +169.5
     - +172.9 / +169.5
   * - ``spare_g47_oai21_0``
     - OAI21x1
     - +2095.2 / +2111.1
     - +2095.2 / +2111.1
     - +6095.2 / +6111.1
     - +162.4 / +158.0
     - +162.4 / +158.0
     - +162.4 / +158.0
   * - ``spare_g47_or2_0``
     - OR2x2
     - +1954.2 / +1963.3
     - +1954.2 / +1963.3
     - +5954.2 / +5963.3
     - +79.3 / +75.2
     - +79.3 / +75.2
     - +79.3 / +75.2
   * - ``spare_g48_aoi21_0``
     - NOR2x1
     - +2009.1 / +1974.7
     - +2009.1 / +1974.7
     - +6009.1 / +5974.7
     - +142.8 / +151.4
     - +142.8 / +151.4
     - +142.8 / +151.4
   * - ``spare_g48_nor2_0``
     - NOR2x1
     - +2009.1 / +1974.7
     - +2009.1 / +1974.7
     - +6009.1 / +5974.7
     - +157.4 / +172.1
     - +157.4 / +172.1
     - +157.4 / +172.1
   * - ``spare_g55_ao22_0``
     - OR2x2
     - +9.9 / +37.5
     - +100.9 / +128.5
     - +9100.9 / +9128.5
     - +127.3 / +115.8
     - +127.3 / +115.8
     - +127.3 / +115.8
   * - ``spare_g55_ao22_1``
     - AO22x1
     - +9.9 / +37.5
     - +100.9 / +128.5
     - +9100.9 / +9128.5
     - +111.4 / +110.8
     - +111.4 / +110.8
     - +111.4 / +110.8
   * - ``spare_g55_oai21_0``
     - OAI21x1
     - +9.9 / +37.5
     - +100.9 / +128.5
     - +9100.9 / +9128.5
     - +114.7 / +110.8
     - +114.7 / +110.8
     - +114.7 / +110.8
   * - ``_003052_``
     - kept net
     - +4545.4 / +4403.4
     - +4545.4 / +4403.4
     - +9545.4 / +9403.4
     - +15.6 / +27.5
     - +15.6 / +27.5
     - +15.6 / +27.5
   * - ``_003291_``
     - kept net
     - +4560.4 / +4423.6
     - +4560.4 / +4423.6
     - +9560.4 / +9423.6
     - +15.1 / +24.0
     - +15.1 / +24.0
     - +15.1 / +24.0
   * - ``_003323_``
     - kept net
     - +4559.1 / +4414.6
     - +4559.1 / +4414.6
     - +9559.1 / +9414.6
     - +16.4 / +28.4
     - +16.4 / +28.4
     - +16.4 / +28.4
   * - ``_003387_``
     - kept net
     - +4516.8 / +4373.0
     - +4516.8 / +4373.0
     - +9516.8 / +9373.0
     - +18.3 / +32.1
     - +18.3 / +32.1
     - +18.3 / +32.1
   * - ``_003419_``
     - kept net
     - +4519.1 / +4346.8
     - +4519.1 / +4346.8
     - +9519.1 / +9346.8
     - +18.1 / +33.6
     - +18.1 / +33.6
     - +18.1 / +33.6
   * - ``_029338_``
     - kept net
     - +586.3 / +364.0
     - +677.3 / +455.0
     - +9677.3 / +9455.0
     - +27.9 / +37.6
     - +27.9 / +37.6
     - +27.9 / +37.6
   * - ``_035067_``
     - kept net
     - +2018.1 / +2009.1
     - +2018.1 / +2009.1
     - +6018.1 / +6009.1
     - +55.6 / +59.3
     - +55.6 / +59.3
     - +55.6 / +59.3
   * - ``_035293_``
     - kept net
     - +2552.3 / -
     - +2552.3 / -
     - +6552.3 / -
     - +58.1 / -
     - +58.1 / -
     - +58.1 / -
   * - ``_035998_``
     - kept net
     - +4692.0 / +4493.7
     - +4692.0 / +4493.7
     - +9692.0 / +9493.7
     - +16.5 / +20.4
     - +16.5 / +20.4
     - +16.5 / +20.4
   * - ``_036070_``
     - kept net
     - +4686.4 / +4356.1
     - +4686.4 / +4356.1
     - +9686.4 / +9356.1
     - +20.4 / +33.8
     - +20.4 / +33.8
     - +20.4 / +33.8
   * - ``_036166_``
     - kept net
     - +4681.2 / +4358.1
     - +4681.2 / +4358.1
     - +9681.2 / +9358.1
     - +21.3 / +32.7
     - +21.3 / +32.7
     - +21.3 / +32.7
   * - ``_049537_``
     - kept net
     - +133.2 / +125.7
     - +224.2 / +216.7
     - +9224.2 / +9216.7
     - +61.0 / +64.4
     - +61.0 / +64.4
     - +61.0 / +64.4
   * - ``_062535_``
     - kept net
     - +2045.2 / +1987.1
     - +2045.2 / +1987.1
     - +6045.2 / +5987.1
     - +78.5 / +84.5
     - +78.5 / +84.5
     - +78.5 / +84.5
   * - ``_062548_``
     - kept net
     - +2117.3 / +2079.3
     - +2117.3 / +2079.3
     - +6117.3 / +6079.3
     - +65.0 / +79.2
     - +65.0 / +79.2
     - +65.0 / +79.2
   * - ``_062584_``
     - kept net
     - +2120.2 / +2093.6
     - +2120.2 / +2093.6
     - +6120.2 / +6093.6
     - +69.2 / +74.4
     - +69.2 / +74.4
     - +69.2 / +74.4
   * - ``_062911_``
     - kept net
     - +2079.5 / +2041.7
     - +2079.5 / +2041.7
     - +6079.5 / +6041.7
     - +63.9 / +70.2
     - +63.9 / +70.2
     - +63.9 / +70.2
   * - ``_070799_``
     - kept net
     - +311.3 / +106.5
     - +402.3 / +197.5
     - +9402.3 / +9197.5
     - +66.2 / +71.8
     - +66.2 / +71.8
     - +66.2 / +71.8
   * - ``_070899_``
     - kept net
     - +309.4 / +109.6
     - +400.4 / +200.6
     - +9400.4 / +9200.6
     - +44.5 / +47.8
     - +44.5 / +47.8
     - +44.5 / +47.8
   * - ``_070905_``
     - kept net
     - +285.4 / +92.4
     - +376.4 / +183.4
     - +9376.4 / +9183.4
     - +60.0 / +62.6
     - +60.0 / +62.6
     - +60.0 / +62.6
   * - ``_071919_``
     - kept net
     - +2157.5 / +2132.5
     - +2157.5 / +2132.5
     - +6157.5 / +6132.5
     - +70.9 / +77.8
     - +70.9 / +77.8
     - +70.9 / +77.8
   * - ``_071920_``
     - kept net
     - +2045.2 / +1987.1
     - +2045.2 / +1987.1
     - +6045.2 / +5987.1
     - +79.1 / +84.4
     - +79.1 / +84.4
     - +79.1 / +84.4
   * - ``_071921_``
     - kept net
     - +2119.2 / +2064.7
     - +2119.2 / +2064.7
     - +6119.2 / +6064.7
     - +61.1 / +72.9
     - +61.1 / +72.9
     - +61.1 / +72.9
   * - ``_071964_``
     - kept net
     - +2209.6 / +2111.1
     - +2209.6 / +2111.1
     - +6209.6 / +6111.1
     - +102.4 / +108.8
     - +102.4 / +108.8
     - +102.4 / +108.8
   * - ``_075092_``
     - kept net
     - +2021.2 / +2003.0
     - +2021.2 / +2003.0
     - +6021.2 / +6003.0
     - +152.1 / +157.5
     - +152.1 / +157.5
     - +152.1 / +157.5
   * - ``_075106_``
     - kept net
     - +2189.5 / +2046.1
     - +2189.5 / +2046.1
     - +6189.5 / +6046.1
     - +112.1 / +121.2
     - +112.1 / +121.2
     - +112.1 / +121.2
   * - ``_075440_``
     - kept net
     - +2063.4 / +1963.3
     - +2063.4 / +1963.3
     - +6063.4 / +5963.3
     - +77.2 / +86.0
     - +77.2 / +86.0
     - +77.2 / +86.0
   * - ``_075442_``
     - kept net
     - +2165.7 / +2035.1
     - +2165.7 / +2035.1
     - +6165.7 / +6035.1
     - +89.5 / +106.3
     - +89.5 / +106.3
     - +89.5 / +106.3
   * - ``_075457_``
     - kept net
     - +2171.7 / +1963.3
     - +2171.7 / +1963.3
     - +6171.7 / +5963.3
     - +64.6 / +77.0
     - +64.6 / +77.0
     - +64.6 / +77.0
   * - ``_076020_``
     - kept net
     - +2113.5 / +2013.9
     - +2113.5 / +2013.9
     - +6113.5 / +6013.9
     - +58.1 / +114.5
     - +58.1 / +114.5
     - +58.1 / +114.5
   * - ``_076096_``
     - kept net
     - +288.9 / +69.4
     - +379.9 / +160.4
     - +9379.9 / +9160.4
     - +69.6 / +80.4
     - +69.6 / +80.4
     - +69.6 / +80.4
   * - ``_076101_``
     - kept net
     - +272.4 / +37.5
     - +363.4 / +128.5
     - +9363.4 / +9128.5
     - +68.8 / +77.0
     - +68.8 / +77.0
     - +68.8 / +77.0
   * - ``_076107_``
     - kept net
     - +280.1 / +46.5
     - +371.1 / +137.5
     - +9371.1 / +9137.5
     - +60.3 / +67.3
     - +60.3 / +67.3
     - +60.3 / +67.3
   * - ``_076197_``
     - kept net
     - +2055.5 / +1963.6
     - +2055.5 / +1963.6
     - +6055.5 / +5963.6
     - +57.4 / +97.9
     - +57.4 / +97.9
     - +57.4 / +97.9
   * - ``_077113_``
     - kept net
     - +299.1 / +102.6
     - +390.1 / +193.6
     - +9390.1 / +9193.6
     - +47.3 / +50.8
     - +47.3 / +50.8
     - +47.3 / +50.8
   * - ``net14622``
     - kept net
     - +208.9 / +195.8
     - +299.9 / +286.8
     - +9299.9 / +9286.8
     - +95.9 / +100.1
     - +95.9 / +100.1
     - +95.9 / +100.1
   * - ``net2152``
     - kept net
     - +255.8 / +37.5
     - +346.8 / +128.5
     - +9346.8 / +9128.5
     - +83.1 / +86.6
     - +83.1 / +86.6
     - +83.1 / +86.6
   * - ``net3530``
     - kept net
     - +162.0 / +154.0
     - +253.0 / +245.0
     - +9253.0 / +9245.0
     - +104.9 / +108.5
     - +104.9 / +108.5
     - +104.9 / +108.5
   * - ``net5164``
     - kept net
     - +337.6 / +328.1
     - +428.6 / +419.1
     - +9428.6 / +9419.1
     - +135.1 / +137.8
     - +135.1 / +137.8
     - +135.1 / +137.8
   * - ``port_input10017``
     - kept net
     - +2431.1 / +2427.3
     - +2431.1 / +2427.3
     - +6431.1 / +6427.3
     - +21.4 / +24.3
     - +21.4 / +24.3
     - +21.4 / +24.3
   * - ``spare_g30_flop_1.scan``
     - kept net
     - +4744.9 / +4354.9
     - +4744.9 / +4354.9
     - +9745.2 / +9354.9
     - +23.1 / +37.1
     - +23.1 / +37.1
     - +23.2 / +37.1
   * - ``spare_g38_flop_1.scan``
     - kept net
     - +4748.5 / +4658.0
     - +4748.5 / +4658.0
     - +9748.5 / +9658.0
     - +18.0 / +27.3
     - +18.0 / +27.3
     - +18.0 / +27.3
   * - ``spare_g46_flop_1.scan``
     - kept net
     - +789.7 / +530.3
     - +880.7 / +621.3
     - +9880.7 / +9566.6
     - +15.2 / +36.5
     - +15.2 / +36.5
     - +15.2 / +27.1

Against release 1.7
~~~~~~~~~~~~~~~~~~~

The changed layout's sign-off figures in the record run, beside those of release 1.7's record run; the free spares by kind are in the table above.

.. list-table:: The changed layout against release 1.7 (record runs)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - 1.7, 1.0 GHz
     - 1.8, 1.0 GHz
     - 1.7, 1.1 GHz
     - 1.8, 1.1 GHz
   * - setup at SS, ``func``
     - +113.2 ps
     - +113.5 ps
     - +22.2 ps
     - +22.5 ps
   * - setup at SS, ``shift``
     - +973.4 ps
     - +973.4 ps
     - +973.4 ps
     - +973.4 ps
   * - setup at FF, ``func``
     - +262.5 ps
     - +262.2 ps
     - +171.5 ps
     - +171.2 ps
   * - hold at FF, both modes
     - +7.2 ps
     - +7.1 ps
     - +7.2 ps
     - +7.1 ps
   * - hold at SS, both modes
     - +29.2 ps
     - +29.4 ps
     - +29.2 ps
     - +29.4 ps
   * - power on the workload
     - 84.78 mW
     - 84.78 mW
     - 92.71 mW
     - 92.71 mW
   * - leakage
     - 2.74 mW
     - 2.74 mW
     - 2.74 mW
     - 2.74 mW
   * - internal, switching
     - 44.92, 15.12 mW
     - 44.92, 15.12 mW
     - 49.23, 16.54 mW
     - 49.23, 16.54 mW
   * - clock, sequential, combinational
     - 6.47, 13.74, 13.18 mW
     - 6.47, 13.74, 13.18 mW
     - 7.05, 14.95, 14.35 mW
     - 7.05, 14.95, 14.35 mW
   * - memories (Liberty and stated)
     - 51.39 mW
     - 51.39 mW
     - 56.36 mW
     - 56.36 mW
   * - IR drop VDD, VSS
     - 1.01%, 0.99%
     - 1.01%, 0.99%
     - 1.10%, 1.08%
     - 1.10%, 1.08%
   * - clock skew, port skew at SS
     - 41.8 ps, 16.9 ps
     - 41.8 ps, 16.8 ps
     - 41.8 ps, 16.9 ps
     - 41.8 ps, 16.8 ps
   * - placed cells, utilization (sign-off)
     - 91,119, 48.6%
     - 91,119, 48.6%
     - 91,119, 48.6%
     - 91,119, 48.6%
   * - wire length, vias
     - 1,214,497 um, 1,070,640
     - 1,215,789 um, 1,071,325
     - same as 1.0 GHz
     - same as 1.0 GHz
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - crossings, timed endpoints
     - 563, 113,596
     - 564, 113,602
     - 563, 113,596
     - 564, 113,602
   * - worst clock tree pin at SS (own check)
     - 64.1 ps
     - 64.1 ps
     - 64.1 ps
     - 64.1 ps
   * - chains
     - 2,656 to 2,657
     - 2,656 to 2,657
     - 2,656 to 2,657
     - 2,656 to 2,657
   * - free spares, worst reach
     - 1,115, 27.3 um
     - 1,080, 41.2 um
     - 1,115, 27.3 um
     - 1,080, 41.2 um
   * - hold buffers (own check)
     - 1,519
     - 1,519
     - 1,519
     - 1,519
   * - bench rates (aligned, reorder, shifted, coarse, k2, interleaved)
     - 1000, 1000, 1000, 1000, 690, 911
     - same, on the patched copy
     - same
     - same, on the patched copy

