Release runs
============

Release 1.8
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 5d07db4 with its own build folder and a copy of the locked limits beside it, from 23:22 to 02:02 UTC, and exited 0.
It rebuilt the base from the RTL, its GDS and views, ran the sign-off command for ``riobamba_ece`` and ``riobamba_ece_1100``, made the change with ``eco/flagged_rtl.patch`` and ``eco/flagged_tb.patch``, built the changed layout's views and picture, ran ``riobamba_ece_metal`` and ``riobamba_ece_metal_1100``, every own check and the clock pin skew on the changed layout, and the ECO stage's null update on the base.
The record wrote the rows of all four configurations into ``runs/signoff.csv``; those of the base configurations are release 1.7's.
The base's DEF is byte for byte that of release 1.7 (sha256 ``d915121287647ecc...``), and its GDS differs from release 1.7's only in the dates of its headers (sha256 with them zeroed ``614fb856db7a2c55...`` for both, ``scripts/gds_checksum.py``).

An earlier record run of commit a523212 (22:05 UTC) was stopped after its base configurations had passed: its rule for the changed layout's picture ran the stage again without the patches after the views were built, so both metal configurations would have judged the base layout with an unpatched bench (``BENCH FAIL ... unknown test flagged``). Commit 5d07db4 draws the picture from the layout's content alone.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riobamba_ece_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal: 35 spares used, 86 nets routed again, 0 wiring faults
   rerouted nets: 86 nets differ, 86 routed by the change, 0 outside it
   PASS  frozen       5 of 5 items passed, 382 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF PASS riobamba_ece_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riobamba_ece_metal_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks on the changed layout, its clock pin skew and the null update in the run:

.. code-block:: text

   own-scan-chains         pass      3 s  scan chains: pass
   own-scan-shift          pass      5 s  scan shift: pass
   own-scan-enable         pass     58 s  scan enable: pass (26768 pins measured, latest 1.698 ns at u_stage_buffer.landed[71]$_DFFE_PP_/SE, limit 2.5 ns)
   own-host-bus            pass      3 s  host bus: pass
   own-vt-share            pass      2 s  vt share: pass
   own-utilization         pass      1 s  utilization: pass
   own-x-after-reset       pass      3 s  x after reset: pass
   own-clock-slew          pass    111 s  clock slew: pass
   own-clock-slew-target   pass      0 s  clock slew target: pass
   own-hold-buffers        pass      3 s  hold buffers: pass
   own-views-pins          pass      1 s  views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   own-clock-arrival-1000  pass     76 s  clock arrival: pass
   own-clock-arrival-1100  pass     69 s  clock arrival: pass
   own-views-timing-1000   pass     73 s  views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views; core period 1000 ps)
   own-views-timing-1100   pass     72 s  views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views; core period 909 ps)
   own-spares              pass      9 s  spares: pass (1115 spare cells, 35 used, worst reach 41.2 um to a free OAI21x1, limit 30 um, 52.7 um from the port row, limit 60 um)
   own checks: pass (16 passed, 0 open, 0 failed of 16)
   clock pin skew FF: clk -> clk_ring: 8 endpoints, 1 at a scan input, setup +4765.17 ps, hold +21.45 ps
   clock pin skew FF: clk_ring -> clk: 552 endpoints, 1 at a scan input, setup +4770.54 ps, hold +17.59 ps
   clock pin skew FF: clk_ring may reach its pin up to 21.45 ps later or 17.59 ps earlier than clk
   clock pin skew FF: clk_ring 21.45 ps late: setup clk -> clk_ring +4786.62, hold clk -> clk_ring +0.00, setup clk_ring -> clk +4749.08, hold clk_ring -> clk +39.05 ps
   clock pin skew FF: clk 17.59 ps late: setup clk -> clk_ring +4747.58, hold clk -> clk_ring +39.04, setup clk_ring -> clk +4788.13, hold clk_ring -> clk +0.00 ps
   clock pin skew FF: pass
   clock pin skew SS: clk -> clk_ring: 8 endpoints, 1 at a scan input, setup +4714.71 ps, hold +53.22 ps
   clock pin skew SS: clk_ring -> clk: 552 endpoints, 1 at a scan input, setup +4587.59 ps, hold +59.42 ps
   clock pin skew SS: clk_ring may reach its pin up to 53.22 ps later or 59.42 ps earlier than clk
   clock pin skew SS: clk_ring 53.22 ps late: setup clk -> clk_ring +4767.93, hold clk -> clk_ring +0.00, setup clk_ring -> clk +4534.37, hold clk_ring -> clk +112.64 ps
   clock pin skew SS: clk 59.42 ps late: setup clk -> clk_ring +4655.29, hold clk -> clk_ring +112.64, setup clk_ring -> clk +4647.01, hold clk_ring -> clk +0.00 ps
   clock pin skew SS: pass
   clock pin skew: pass (logs in build/riobamba_ece_metal/reports/clock_pin_skew)
   eco null update: 0 nets with other pins, 98427 cells before and 98427 after, fill aside

Release bars
~~~~~~~~~~~~

The run with the release bars on the release commit 1769688 used the same clone, in which no stage was rebuilt (``make final gds views check metal-change metal-views`` with the release's patches ran no tool), from 02:05 to 03:36 UTC.
To fit the session, it ran ``signoff run signoff/NAME.toml --release`` for the four configurations by hand rather than ``make signoff``, each started 17 minutes after the one before, so that no more than one was in the heavy first part of its run at a time (one run takes about 31 GB there and 13 GB after), and then ``make metal-own-checks`` and ``make eco-null``. Every one exited 0:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece_metal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: pass (16 passed, 0 open, 0 failed of 16)
   eco null update: 0 nets with other pins, 98427 cells before and 98427 after, fill aside

The clock pin skew was not measured again in this run.

Release 1.7
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit cf10612 with its own build folder and a copy of the locked limits beside it, from 17:37 to 18:55 UTC, and exited 0.
It built the layout from the RTL to the 909 ps constraints with the spare cells, its GDS and views, ran the sign-off command for ``riobamba_ece`` and then for ``riobamba_ece_1100``, every own check with the clock-dependent ones once per grade, the ECO stage's null update, and the metal-only stage with no patch and the frozen check of ``riobamba_ece_metal``.
The record wrote the rows of both configurations into ``runs/signoff.csv``.
The final DEF is byte for byte that of the last trial build of the same flow (sha256 ``d915121287647ecc...``, GDS ``ad486c4614125f67...``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 1840 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 1849 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS riobamba_ece_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, the null update and the metal-only stage in the run:

.. code-block:: text

   own-scan-chains         pass      3 s  scan chains: pass
   own-scan-shift          pass      4 s  scan shift: pass
   own-scan-enable         pass     46 s  scan enable: pass (26768 pins measured, latest 1.697 ns at u_stage_buffer.landed[71]$_DFFE_PP_/SE, limit 2.5 ns)
   own-host-bus            pass      2 s  host bus: pass
   own-vt-share            pass      2 s  vt share: pass
   own-utilization         pass      1 s  utilization: pass
   own-x-after-reset       pass      2 s  x after reset: pass
   own-clock-slew          pass     97 s  clock slew: pass
   own-clock-slew-target   pass      0 s  clock slew target: pass
   own-hold-buffers        pass      2 s  hold buffers: pass
   own-views-pins          pass      1 s  views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   own-clock-arrival-1000  pass     63 s  clock arrival: pass
   own-clock-arrival-1100  pass     58 s  clock arrival: pass
   own-views-timing-1000   pass     63 s  views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views; core period 1000 ps)
   own-views-timing-1100   pass     60 s  views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views; core period 909 ps)
   own-spares              pass      7 s  spares: pass (1115 spare cells, worst reach 27.3 um to a free OA22x2, limit 30 um, 52.7 um from the port row, limit 60 um)
   own checks: pass (16 passed, 0 open, 0 failed of 16)
   eco null update: 0 nets with other pins, 98427 cells before and 98427 after, fill aside
   metal edits: 0 nets with other pins, 0 cells added, 0 removed, 0 pins moved, 0 nets touched
   metal: 0 spares used, 0 nets routed again, 0 wiring faults
   PASS  frozen       5 of 5 items passed, 126 s
   SIGNOFF PARTIAL riobamba_ece_metal (not signed off): 1 passed; not run: ...

The frozen check of ``riobamba_ece_metal`` gave 0 for cells added, removed, resized and moved and for nets rerouted, and 0 changes in base layers, ports, pins, pin order and outline.
Before it, the run of commit 17ed9ba (16:50 UTC, stopped in its second configuration) gave SIGNOFF FAIL for ``riobamba_ece`` on one goal, the port skew (23.9 ps against 21.7 ps, ``g_column[1].u_column.product[126]``), which commit cf10612 answered (*Spare cells*).

Release bars
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` on a checkout of the release commit c4c14de in the same clone, with no stage rebuilt, from 18:57 to 20:05 UTC, exited 0:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: pass (16 passed, 0 open, 0 failed of 16)
   eco null update: 0 nets with other pins, 98427 cells before and 98427 after, fill aside
   PASS  frozen       5 of 5 items passed, 120 s        (riobamba_ece_metal)

CI (``.ci/run`` in a fresh clone with an empty home folder and the locked files beside it) exited 0 in 506 s at 146447e and in 538 s at c4c14de.

Release 1.6
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit f6fa070 with its own build folder and a copy of the locked limits beside it, from 11:18 to 12:36 UTC.
It built the layout from the RTL to the 909 ps constraints, its GDS and views, ran the sign-off command for ``riobamba_ece`` and then for ``riobamba_ece_1100``, every own check with the clock-dependent ones once per grade, and the ECO stage's null update.
The record wrote the rows of both configurations into ``runs/signoff.csv``.
The final DEF is byte for byte that of the last working run of the flow at that commit (*Closure of the 1.1 GHz grade*).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 319 s
   PASS  clocks       16 of 16 items passed, 1945 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 305 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  clocks       16 of 16 items passed, 1928 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS riobamba_ece_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks and the null update in the run:

.. code-block:: text

   own-scan-chains         pass      3 s  scan chains: pass
   own-scan-shift          pass      4 s  scan shift: pass
   own-scan-enable         pass     49 s  scan enable: pass (26670 pins measured, latest 2.026 ns ..., limit 2.5 ns)
   own-host-bus            pass      3 s  host bus: pass
   own-vt-share            pass      2 s  vt share: pass
   own-utilization         pass      1 s  utilization: pass
   own-x-after-reset       pass      2 s  x after reset: pass
   own-clock-slew          pass    104 s  clock slew: pass
   own-clock-slew-target   pass      0 s  clock slew target: pass
   own-hold-buffers        pass      2 s  hold buffers: pass
   own-views-pins          pass      1 s  views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   own-clock-arrival-1000  pass     67 s  clock arrival: pass
   own-clock-arrival-1100  pass     65 s  clock arrival: pass
   own-views-timing-1000   FAIL     69 s  views timing: FAIL (1 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views; core period 1000 ps)
   own-views-timing-1100   FAIL     66 s  views timing: FAIL (1 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views; core period 909 ps)
   own checks: FAIL (13 passed, 0 open, 2 failed of 15)
   eco null update: 0 nets with other pins, 96798 cells before and 96798 after, fill aside

   over: SS scan_in[6] setup: netlist 226.83, model 221.03, difference -5.80 ps

The worst tree pin was 65.7 ps at ``clkbuf_leaf_8_clk/A`` at SS, the hold buffers 1,168, the ten chains 2,647 to 2,648 flops, ``scan_en`` reached its last pin at 2.026 ns and the memory clocks led their earliest feeding register by 41.4 to 52.6 ps at FF.
The two failures of the model check are one port figure, ``scan_in[6]`` setup at SS, on the pessimistic side at both grades; its cause and the fix for the next layout are in the release notes.
``make signoff`` therefore exited 2. The release commit lists both checks in ``signoff/pending`` with that figure, and the runner was seen to print them as open and to exit 0 on that list in the same checkout.
``make clock-pin-skew`` on the run's layout and extraction gave the budgets of the integration notes (``clk_ring`` up to 35.2 ps later or 17.2 ps earlier than ``clk`` at FF).
CI (``.ci/run`` in a fresh clone of 79398d3 with an empty HOME and the locked files beside it, while a layout run shared the machine) exited 0 in 516 s; f6fa070 changes only the clock gate balance and the hold margin of the layout scripts against it, which CI does not reach.

An earlier record run of 79398d3 failed hold at FF on the host bus inputs and was stopped after the 1.0 GHz configuration (*Closure of the 1.1 GHz grade*).

Release bars
~~~~~~~~~~~~

Commit 922be85 adds to f6fa070 the documents, the layout pictures, the record that the run wrote and ``signoff/pending`` with the two rows of the model check.
``make signoff SIGNOFF_FLAGS=--release`` ran in the same checkout at 922be85 from 12:40 to 13:52 UTC, rebuilt no stage, and gave:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-views-timing-1000   open     71 s  (listed) 5.80 ps at scan_in[6] setup at SS ...
   own-views-timing-1100   open     81 s  (listed) 5.80 ps at scan_in[6] setup at SS ...
   own checks: OPEN (13 passed, 2 open, 0 failed of 15)
   eco null update: 0 nets with other pins, 96798 cells before and 96798 after, fill aside

``make signoff`` exited 0.
CI (``.ci/run`` in a fresh clone of 922be85 with an empty HOME, while the release run shared the machine) exited 0 in 634 s.


Release 1.5
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 988fe12 with its own build folder and a copy of the locked limits beside it, from 06:41 to 07:19 UTC.
It built the layout from the RTL (the final DEF is byte for byte that of the last working run of the flow), its GDS and views, ran the sign-off command, the own checks and the ECO stage's null update.
The record replaced the base configuration's rows of ``runs/signoff.csv``; the rows of ``riobamba_ece_eco`` are those of release 1.4's ECO configuration, which is retired.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 212 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  power        4 of 4 items passed, 589 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  clocks       16 of 16 items passed, 1629 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   drop/VDD 2.4144 % (at most 2.5), 15.2 mV at clkbuf_0_g_column_2__u_column_u_product_gate_u_icg_copy_gclk (281.286, 66.15)
   drop/VSS 1.6043 % (at most 2.5), 10.1 mV at clkbuf_0__028676_ (229.986, 77.22)
   port_skew/func/SS/clk 0.018927 ns (at most 0.05), u_data_writer.m0_wstrb[31]$_DFF_P_/CLK at 0.3398, mean 0.3209

Own checks in the run:

.. code-block:: text

   scan chains: pass                  (2,647 to 2,648 flops, +0.04%)
   scan shift: pass                   (5006 bits over 3148 cycles, 0 mismatches)
   scan enable: pass                  (26667 pins, latest 1.714 ns, limit 2.5 ns)
   host bus: pass                     (600 bits)
   vt share: pass                     (all LVT)
   utilization: pass                  (47.9%)
   x after reset: pass
   clock arrival: pass                (memories 34.7 to 49.0 ps ahead of the earliest feeding register at FF)
   clock slew: pass                   (worst 71.8 ps at SS, limit 80 ps)
   clock slew target: FAIL            (71.8 ps at clkbuf_leaf_0__028679_/A, over 70 ps)
   eco null update: 0 nets with other pins, 95930 cells before and 95930 after, fill aside

``make signoff`` stops ``own-checks`` at the first check that fails, so the last three of its list did not run in the record run.
They were run by hand in the same checkout right after it (``make -k own-hold-buffers own-views-pins own-views-timing``):

.. code-block:: text

   1346 hold buffers (limit 2431)
   hold buffers: pass
   views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views)

The hold report of the run's layout (``make hold-report`` in the same checkout) gives 1,346 hold buffers in 929 chains (ports 1,114, other functional paths 193, ring to core 12, core to ring 16, chain links 11) and the worst tree pin at 71.81 ps.
CI (``.ci/run`` in a fresh clone of 988fe12 with an empty HOME and the locked files beside it) exited 0 in 324 s.

Release bars
~~~~~~~~~~~~

Commit fda9dfe adds to 988fe12 only documents, the layout pictures and the record that the run wrote.
``make signoff SIGNOFF_FLAGS=--release`` ran in the same checkout at fda9dfe from 07:22 to 07:58 UTC, rebuilt no stage, and gave:

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks gave the same results as in the record run, ``own-clock-slew-target`` failing at 71.8 ps and stopping the list, and the three after it passed when run by hand in the same checkout. The null update again changed nothing (95,930 cells).
CI in a fresh clone of fda9dfe exited 0 in 437 s, while the release run shared the machine.

Release 1.4
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 4813fb1 with its own build folder and a copy of the locked limits beside it, from 23:56 to 01:02 UTC (66 minutes, largest process 18.5 GB).
It rebuilt the release 1.3 database from the RTL (the same DEF as release 1.3's, byte for byte), applied the ECO to it, built the views of the changed layout, ran the sign-off command on both configurations one after the other, and then the own checks of the changed layout and the slack at the touched registers.
The base configuration wrote no new figure to ``runs/signoff.csv``, and the ECO's configuration added its own rows.

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 335 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS riobamba_ece_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan chains: pass
   scan shift: pass
   scan enable: pass (26637 pins measured, latest 1.914 ns at u_stage_buffer.land_data[686]$_DFF_P_/SE, limit 2.5 ns)
   host bus: pass
   vt share: pass
   x after reset: pass
   clock arrival: pass
   clock slew: pass
   views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views)

Before it, checks of the ECO's configuration ran in parts on the layout of the same inputs while the scripts were written, and each passed.
The first run of its bench failed the design check, because sign-off takes at most twelve runs and the halt cause run was a thirteenth; the halt cause test now follows the error test in one run.
The ECO's record and its figures against release 1.3 are in ``runs/eco_halt_cause.rst``.

Commit c636964 adds to 4813fb1 only documents, the picture and that run's ``runs/signoff.csv``.
``make signoff SIGNOFF_FLAGS=--release`` ran on a checkout of c636964 in the same clone and build folder, from 01:06 to 02:09 UTC, and rebuilt no stage (make found nothing to do for the layouts).

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views)

Every own check of the changed layout passed again, with the same figures.
The CI command (``.ci/run``) passed in a fresh clone with an empty home folder and the locked files beside it, at 4813fb1 in 381 s and at c636964 in 511 s, while the release run shared the machine.

Release 1.3
-----------

A first whole sign-off run of a clean checkout of commit 5718a3b (``make signoff SIGNOFF_FLAGS=--record``, 19:55 to 20:44 UTC) failed one check, with every other check and every own check passing:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 752 s
           fail drop/VSS: 2.63 % (at most 2.5), 16.6 mV at clkbuf_0__028648_ (266.922, 64.8)
   SIGNOFF FAIL riobamba_ece (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its cause and the fix in the power grid (commit 7d03b8f) are in ``runs/power_recovery.rst``, section Static IR drop.
Its figures were not recorded.

A second run, on a clean checkout of commit 7d03b8f (20:44 to 21:25 UTC), gave SIGNOFF PASS with 28 checks passed, and every own check passed but the Liberty model check:

.. code-block:: text

   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ring SS: setup -5.18 (ring_out_data[12]), hold -4.42 (ring_in_data[11]), late +5.24 (ring_out_data[14]), early +3.89 (ring_out_data[29])
   views timing: FAIL (59 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views)

The models' ``clk_ring`` latency was 3.8 to 4.4 ps above the netlist's, because the delay chain of the ring tree stood beside the tree's root, 61 um from the pin, and the test top takes the pin's wire as input load.
Commit 8e1b903 stands the chain beside the pin (``runs/power_recovery.rst``, section Layout runs), and its figures were not recorded either.

``make signoff SIGNOFF_FLAGS=--record`` then ran in a clean checkout of commit 8e1b903 with its own build folder and a copy of the locked limits beside it, from 21:29 to 22:03 UTC.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  crossings    8 of 8 items passed, 113 s
   PASS  macros       11 of 11 items passed, 114 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  slack        42 of 42 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 372 s
   PASS  rtl          6 of 6 items passed, 382 s
   PASS  power        4 of 4 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  drc          3 of 3 items passed, 799 s
   PASS  routing      6 of 6 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 809 s
   PASS  exceptions   3 of 3 items passed, 1543 s
   PASS  constrained  19 of 19 items passed, 1543 s
   PASS  clocks       16 of 16 items passed, 1543 s
   PASS  sdc          21 of 21 items passed, 1545 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed:

.. code-block:: text

   scan chains: 2646 2647 2646 2647 2647 2646 2647 2646 2647 2647
   check_floorplan: pass
   scan chains: pass
   scan shift: pass
   scan enable: pass (26629 pins measured, latest 1.912 ns at u_stage_buffer.land_data[686]$_DFF_P_/SE, limit 2.5 ns)
   host bus: pass
   vt share: pass
   utilization: pass
   x after reset: pass
   clock arrival: pass
   clock slew: pass
   views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views)

The run wrote ``runs/signoff.csv``, which the release commit carries with the layout picture of this run and documents.

Release bars
^^^^^^^^^^^^

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same clone, checked out at the release commit f982f80 (tag ``v1.3``), from 22:07 to 22:40 UTC.
Its layout inputs are those of 8e1b903, so make rebuilt no stage.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 98 s
   PASS  slack        42 of 42 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  clocks       16 of 16 items passed, 1654 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed again, with ``scan enable: pass (26629 pins measured, latest 1.912 ns ...)`` and ``views timing: pass (0 over 5 ps, 2564 port bits at SS and FF; 0 faults in 4 SDC views)``.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone at f982f80, with a copy of the locked limits beside it) exited 0 in 456 s (7.6 minutes): the sign-off command's lock, design, bench, coverage and mutant checks, both equivalence steps proved, the early sign-off of the placed DEF and the floorplan check.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit ad9c651 with its own build folder and a copy of the locked limits beside it, from 14:54 to 15:46 UTC.
The layout from synthesis to GDS and views took about four minutes, the sign-off command 41 minutes and the project's own checks five.
The layout inputs are those of release 1.1; only the views session changed, which now writes the Liberty models with a gate's inputs timed one by one (``runs/views.rst``).
The final DEF came out byte for byte equal to that of the release 1.1 record run (sha256 ``249d3652e1b2...``), and every figure in the sign-off report equals that run's but the simulation time of the rtl check.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 79 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 399 s
   PASS  slack        42 of 42 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 527 s
   PASS  rtl          6 of 6 items passed, 647 s
   PASS  gatesim      24 of 24 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 575 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  clocks       16 of 16 items passed, 2410 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed:

.. code-block:: text

   check_floorplan: pass
   scan chains: pass
   scan shift: pass
   host bus: pass
   vt share: pass
   utilization: pass
   x after reset: pass
   clock arrival: pass
   clock slew: pass
   views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   views timing: pass (0 over 5 ps, 2564 port bits at SS and FF)

The run rewrote ``runs/signoff.csv`` with the same content as release 1.1's, so the release commit carries it unchanged, with the layout picture of this run and documents.
The figures of this run are those given for release 1.1 below, and the Liberty model figures are those of ``runs/views.rst``, section Inputs timed one by one: none over 5 ps, the largest 4.79 ps (``scan_in[5]`` setup at SS).

Release bars
^^^^^^^^^^^^

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same clone, checked out at the release commit 87bcac5 (tag ``v1.2``), from 15:48 to 16:31 UTC.
Its layout inputs are those of ad9c651, so make rebuilt no stage.
It applies the release bars and compares the figures with the record that the first run wrote.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 86 s
   PASS  slack        42 of 42 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  clocks       16 of 16 items passed, 2225 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed again, with ``views timing: pass (0 over 5 ps, 2564 port bits at SS and FF)``.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone at 87bcac5, with a copy of the locked limits beside it) exited 0 in 7.8 minutes: the sign-off command's lock, design, bench, coverage and mutant checks, both equivalence steps proved, the early sign-off of the placed DEF and the floorplan check.


Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit b9dd961 with its own build folder and a copy of the locked limits beside it, from 12:46 to 13:35 UTC.
The layout from synthesis to GDS and views took about ten minutes, the sign-off command 38 minutes and the project's own checks five.
The layout inputs are those of release 1.0 but for the scoreboard's retirement hold (661c90d) and the cells barred in synthesis (b40f78e).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 75 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 342 s
   PASS  slack        42 of 42 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 437 s
   PASS  rtl          6 of 6 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1004 s
   PASS  clocks       16 of 16 items passed, 2282 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but ``own-views-timing``, which stays open in the pending list as ``views_timing`` (``runs/views.rst``):

.. code-block:: text

   check_floorplan: pass
   scan chains: pass
   scan shift: pass
   host bus: pass
   vt share: pass
   utilization: pass
   x after reset: pass
   clock arrival: pass
   clock slew: pass
   views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   over: SS m1_wready hold: netlist 173.53, model 168.39, difference -5.14 ps
   views timing: FAIL (1 over 5 ps, 2564 port bits at SS and FF)

``runs/signoff.csv`` was written by this run and is committed as it came out in the release commit, which adds only that file, the layout picture and documents to b9dd961.

.. list-table:: Figures against release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - d2d5f1a (release 1.0)
     - b9dd961 (release 1.1)
   * - cells at synthesis, registers
     - 108,071, 26,486
     - 108,756, 26,486
   * - placed cells, hold buffers, utilization
     - 122,950, 2,371, 52.1%
     - 122,694, 2,431, 52.8%
   * - setup slack, ``func``, SS / TT / FF
     - +25.1 / +141.2 / +201.3 ps
     - +19.9 / +140.5 / +205.6 ps
   * - setup slack, ``shift``, SS
     - +974.9 ps
     - +951.0 ps
   * - hold slack, SS / FF, both modes
     - +21.5 / +9.0 ps
     - +19.5 / +9.5 ps
   * - clock latency (SS, ``clk_ring``), clock skew, clock slew at the registers, port skew
     - 364 ps, 45.2 ps, 40.6 ps, 14.9 ps
     - 368 ps, 41.1 ps, 41.1 ps, 15.4 ps
   * - power at SS, IR drop VDD / VSS
     - 100.9 mW, 2.02% / 1.81%
     - 100.4 mW, 1.82% / 1.97%
   * - aligned, shifted, coarse, k2, reorder, interleaved (beats per 1,000 cycles)
     - 1,000, 1,000, 1,000, 690, 1,000, 911
     - 1,000, 1,000, 1,000, 690, 1,000, 911
   * - coverage, mutants
     - 100% / 99.8%, 27 of 30 / 17 of 20
     - 100% / 99.8%, 27 of 30 / 17 of 20
   * - router markers, DRC markers outside stock classes
     - 0, 0
     - 0, 0
   * - Liberty model figures over 5 ps
     - 12, up to 8.7 ps
     - 1, 5.14 ps

The worst setup path still runs from ``desc_valid`` into the descriptor queue (``u_desc_queue.in_tag[15]``), and the worst hold path from ``scan_in[0]``.
The same six mutants survive with the same draw: 14, 26, 28, 92, 94 and 105.
The hold buffers were counted by their instance names in the final netlist.

Release bars
^^^^^^^^^^^^

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same clone, checked out at the release commit 1e26df2 (tag ``v1.1``), from 13:48 to 14:32 UTC.
Its layout inputs are those of b9dd961, so make rebuilt no stage.
It applies the release bars and compares the figures with the record that the first run wrote.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 80 s
   PASS  slack        42 of 42 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  clocks       16 of 16 items passed, 2241 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks gave the same results as in the first run, with ``own-views-timing`` the one listed miss (``views timing: FAIL (1 over 5 ps, 2564 port bits at SS and FF)``).

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone at 1e26df2, with a copy of the locked limits beside it) exited 0 in 7.7 minutes: the sign-off command's lock, design, bench, coverage and mutant checks, both equivalence steps proved, the early sign-off of the placed DEF and the floorplan check.

Release 1.0
-----------


``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit d2d5f1a with its own build folder and a copy of the locked limits beside it.
The layout from synthesis to GDS and views took about nine minutes, the sign-off command 45 minutes and the project's own checks five.
A first attempt with ``--record --release`` together stopped at once, since the command writes the record only in a run of its own, and the layout built by that attempt was reused by content.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 78 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  electrical   13 of 13 items passed, 454 s
   PASS  slack        42 of 42 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  equiv        6 of 6 items passed, 539 s
   PASS  rtl          6 of 6 items passed, 619 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1297 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  clocks       16 of 16 items passed, 2665 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed but ``own-views-timing``, which stays open in the pending list as ``views_timing`` (see *Riobamba-ECE release 1.0*, section Open items, and ``runs/views.rst``):

.. code-block:: text

   check_floorplan: pass
   scan chains: pass
   scan shift: pass
   host bus: pass
   vt share: pass
   utilization: pass
   x after reset: pass
   clock arrival: pass
   clock slew: pass
   views pins: pass (2567 signal pins, 100 supply stripes, 0 faults)
   views timing: FAIL (12 over 5 ps, 2564 port bits at SS and FF)

``runs/signoff.csv`` was written by this run and committed as it came out, in commit 679089b, which adds only that file and documents to d2d5f1a.
The run with the release bars on a checkout of 679089b is recorded below.

.. list-table:: Figures against the last signed-off run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 9db7c8e
     - d2d5f1a (this run)
   * - die
     - 371.52 x 190.08 um, 70,618.5 um²
     - 371.52 x 185.76 um, 69,013.6 um²
   * - cells at synthesis, registers
     - 107,081, 26,470
     - 108,071, 26,486
   * - placed cells, hold buffers, utilization
     - 139,033, 18,082, 54.3%
     - 122,950, 2,371, 52.1%
   * - setup slack, ``func``, SS / TT / FF
     - +62.5 / +168.6 / +222.5 ps
     - +25.1 / +141.2 / +201.3 ps
   * - setup slack, ``shift``, SS
     - +983.1 ps
     - +974.9 ps
   * - hold slack, SS / FF, both modes
     - +22.5 / +9.0 ps
     - +21.5 / +9.0 ps
   * - clock latency (SS), clock skew, clock slew at the registers, port skew
     - 297 ps, 51.1 ps, 38.3 ps, 27.1 ps
     - 364 ps (``clk_ring``), 45.2 ps, 40.6 ps, 14.9 ps
   * - power at SS, IR drop VDD / VSS
     - 101.7 mW, 2.13% / 1.63%
     - 100.9 mW, 2.02% / 1.81%
   * - aligned, shifted, coarse, k2, reorder, interleaved (beats per 1,000 cycles)
     - 1,000, 1,000, 1,000, 690, 982, 943
     - 1,000, 1,000, 1,000, 690, 1,000, 911
   * - coverage, mutants
     - 100% / 99.8%, 27 of 30 / 17 of 20
     - 100% / 99.8%, 27 of 30 / 17 of 20
   * - router markers, DRC markers outside stock classes
     - 0, 0
     - 0, 0

The setup slack is lower because every input now passes a buffer at its pin, and the worst path runs from ``desc_valid`` into the descriptor queue, whose hold buffers follow from the 0 ps hold budget of the ports.
The largest clock latency is now that of ``clk_ring``, whose root is delayed to the ``clk`` registers that it feeds.
Six mutants survive, as in the last run: 14 and 26 (reset conditions in ``config_sync`` and ``stage_buffer``), 28 and 92 (``retire_scoreboard``), 94 (``sync_fifo`` in the data writer's slot FIFO) and 105 (``read_issuer``'s gate enable).

Release bars
^^^^^^^^^^^^

``make signoff SIGNOFF_FLAGS=--release`` then ran in the same clone, checked out at 679089b, whose layout inputs are those of d2d5f1a, so make rebuilt no stage.
It applies the release bars, under which an open item fails, and compares the figures with the record that the first run wrote.
An earlier run with the release bars on the layout before the reset inputs were buffered had failed one bar, ``port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, rst_ring_n``, which led to the reset buffers of this layout.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 581 s
   PASS  slack        42 of 42 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 1308 s
   PASS  clocks       16 of 16 items passed, 3001 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS riobamba_ece: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks gave the same results as in the first run, with ``own-views-timing`` the one listed miss.
