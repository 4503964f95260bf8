Runs
====

Each run that decided something has a record beside this table.
Slacks are setup at SS 0.63 V 100 C, with estimated parasitics and ideal clocks until the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 9 9 10 8 17

   * - run
     - stage reached
     - cells
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area, utilization
   * - first synthesis (``first_synthesis.rst``)
     - synthesis
     - 107,353
     - -29 (estimate)
     -
     -
     -
     -
     - 30,490 um2
   * - first placement (``first_placement.rst``)
     - placement
     - 107,353
     - +86.8
     - 0
     - not built
     - 0.099
     - not routed
     - 33,693 um2, 51.2%
   * - memories clocked early (``first_placement.rst``)
     - placement
     - 107,138
     - +104.4
     - 0
     - -1.2 (ideal)
     - 0.099
     - not routed
     - 33,686 um2, 51.3%
   * - early sign-off (``early_signoff.rst``)
     - placement
     - 107,138
     -
     -
     -
     -
     -
     -
   * - equivalence (``equivalence.rst``)
     - placement
     - 107,138
     -
     -
     -
     -
     -
     -
   * - first CI run from a clean clone (``ci_first.rst``)
     - placement
     - 107,138
     - +104.4
     - 0
     -
     - 0.099
     -
     - 33,686 um2, 51.3%
   * - third CI run at the frozen RTL (``ci_first.rst``)
     - placement
     - 107,091
     - +81.3
     - 0
     -
     -
     -
     - 33,729 um2, 51.2%
   * - floorplan check on a mirrored memory (``check_floorplan_fault.rst``)
     - placement
     -
     -
     -
     -
     -
     -
     -

   * - routed, first back end (``backend_detail_route.rst``)
     - detailed route
     - 137,105
     - +35.5
     - 0
     - +6.8 (FF)
     - 0
     - 3 router markers
     - 54%
   * - whole sign-off, clean checkout of c8e2121 (``signoff_full.rst``)
     - sign-off
     - 138,552
     - +58.0
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 54.2%, IR drop 5.99%
   * - denser grid, M8 and M9 at 10.8 um (``signoff_full.rst``)
     - detailed route
     -
     - +49.6 (flow's own extraction)
     - 0
     -
     - 1 gcell edge at global route
     - 0 router markers
     -
   * - whole sign-off with the denser grid, clean checkout of 9db7c8e (``signoff_final.rst``)
     - sign-off, SIGNOFF PASS
     - 139,033
     - +62.5
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 54.3%, IR drop 2.13%
   * - 2:1 die, chains by clock gate, ring root delayed (``closure_layout.rst``)
     - global route
     - 
     - +23.6
     - 0
     - +14.7 (FF)
     - 0
     - 
     - 9,185 hold buffers
   * - chains stitched again by leaf, 10 ps margin, routed (``closure_layout.rst``, ``hold_buffers.rst``)
     - detailed route
     - 
     - +23.9
     - 0
     - +9.2 (FF)
     - 0
     - 0 router markers
     - 3,635 hold buffers
   * - whole sign-off of that layout (``closure_layout.rst``)
     - sign-off, FAIL
     - 
     - +25.3
     - 0
     - 
     - 0
     - 0
     - 69,014 um2 die; undriven buffer, ``scan_en`` slew, reorder 919
   * - RTL fixes, ``scan_en`` tree repair, ring offset 15 ps (``closure_layout.rst``)
     - detailed route
     - 
     - +37.2
     - 0
     - +6.4 (FF)
     - 0
     - 0 router markers
     - 3,738 hold buffers
   * - input buffers at their pins (``closure_layout.rst``)
     - detailed route
     - 
     - +19.1
     - 0
     - +4.6 (FF)
     - 0
     - 0 router markers
     - 2,876 hold buffers
   * - sign-off with the release bars on that layout (``closure_layout.rst``)
     - sign-off, FAIL
     - 
     - 
     - 0
     - 
     - 0
     - 0
     - reset pins without a port buffer
   * - whole sign-off, clean checkout of d2d5f1a (``signoff_release.rst``)
     - sign-off, SIGNOFF PASS
     - 122,950
     - +25.1
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 52.1%, 69,014 um2 die, IR drop 2.02%
   * - late-piece fix, RTL only, routed (``late_piece.rst``, ``views.rst``)
     - detailed route
     - 
     - +35.7 (flow's own extraction)
     - 0
     - +1.2 (flow's own extraction)
     - 1 gcell edge at global route
     - 0 router markers
     - Liberty model check 38 figures over 5 ps
   * - three-input AND-OR and OR-AND cells barred, routed (``views.rst``)
     - detailed route
     - 108,766 at synthesis
     - +26.3 (flow's own extraction), +19.9 (sign-off slack check)
     - 0
     - +9.5 (FF, sign-off slack check)
     - 1 gcell edge at global route
     - 0 router markers
     - Liberty model check 1 figure over 5 ps
   * - whole sign-off, clean checkout of b9dd961 (``signoff_release.rst``)
     - sign-off, SIGNOFF PASS
     - 122,694
     - +19.9
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 52.8%, 69,014 um2 die, IR drop 1.97%
   * - whole sign-off, clean checkout of ad9c651, models with inputs timed one by one (``signoff_release.rst``, ``views.rst``)
     - sign-off, SIGNOFF PASS
     - 122,694
     - +19.9
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - final DEF equal to the previous row's; Liberty model check 0 figures over 5 ps
   * - FIFO entries gated, routed (``power_recovery.rst``)
     - detailed route, sign-off power check
     - 99,805 at synthesis
     - -26.0 (flow's own extraction, ``desc_valid`` to the descriptor queue's unit gate)
     - 
     - +10.7 (flow's own extraction)
     - 0 gcell edges at global route
     - 0 router markers
     - 94.3 mW on the sign-off workload
   * - every register gate, routed (``power_recovery.rst``)
     - detailed route
     - 77,753 at synthesis
     - +65.8 (flow's own extraction)
     - 0
     - +10.7 (flow's own extraction)
     - 4 gcell edges at global route, with free tracks
     - 0 router markers
     - one clock pin at 81.4 ps of slew against 80 ps
   * - trees built to 55 ps, routed (``power_recovery.rst``)
     - detailed route, sign-off slack, electrical and power checks
     - 77,753 at synthesis
     - +66.6 (flow's own extraction), +74.4 (sign-off slack check)
     - 0
     - +9.7 (FF, sign-off slack check)
     - 7 gcell edges at global route, with free tracks
     - 0 router markers
     - 85.3 mW; Liberty model check 15,300 figures over 5 ps (clk root 84 um from its pin)
   * - clk root moved to its pin, routed (``power_recovery.rst``)
     - detailed route
     - 77,753 at synthesis
     - +47.6 (flow's own extraction)
     - 0
     - +7.7 (flow's own extraction)
     - 7 gcell edges at global route
     - 0 router markers
     - 3 clock pins at up to 150.7 ps of slew
   * - buffer beside the clk pin, routed (``power_recovery.rst``)
     - detailed route, views
     - 77,753 at synthesis
     - +56.2 (flow's own extraction)
     - 0
     - +10.5 (flow's own extraction)
     - 4 gcell edges at global route, with free tracks
     - 0 router markers
     - clk skew 26.9 ps at SS; Liberty model check 0 figures over 5 ps
   * - whole sign-off, clean checkout of 5718a3b (``signoff_release.rst``)
     - sign-off, SIGNOFF FAIL (ir)
     - 93,460
     - +64.6
     - 0
     - +10.2 (FF)
     - 
     - 0
     - IR drop 2.63% on VSS against 2.5%; 85.2 mW
   * - M5 straps 0.27 um further east, routed (``power_recovery.rst``)
     - detailed route, sign-off slack, power and IR checks
     - 77,753 at synthesis
     - +40.3 (flow's own extraction), +44.3 (sign-off slack check)
     - 0
     - +9.4 (FF, sign-off slack check)
     - 4 gcell edges at global route, with free tracks
     - 0 router markers
     - IR drop 2.20%; 84.8 mW
   * - whole sign-off, clean checkout of 7d03b8f (``signoff_release.rst``)
     - sign-off, SIGNOFF PASS
     - 93,628
     - +44.3
     - 0
     - +9.4 (FF)
     - 
     - 0
     - Liberty model check 59 ring figures over 5 ps
   * - clk_ring delay chain beside its pin, routed (``power_recovery.rst``)
     - detailed route, views
     - 77,753 at synthesis
     - +41.5 (flow's own extraction)
     - 0
     - +9.7 (flow's own extraction)
     - 2 gcell edges at global route
     - 0 router markers
     - Liberty model check 0 figures over 5 ps
   * - whole sign-off, clean checkout of 8e1b903, release 1.3 (``signoff_release.rst``, ``power_recovery.rst``)
     - sign-off, SIGNOFF PASS
     - 94,426
     - +43.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 48.8%, 69,014 um2 die, IR drop 1.54%, 85.0 mW
   * - release bars, checkout of f982f80, no stage rebuilt (``signoff_release.rst``)
     - sign-off, SIGNOFF PASS (29 checks, record compared)
     - 94,426
     - +43.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - every own check passed
   * - hold buffers and clock slew read on the release 1.3 layout, no layout run (``hold_and_slew_1_3.rst``)
     - analysis of the routed database
     - 94,426
     -
     -
     - +9.6 (FF, sign-off extraction)
     -
     -
     - 6,789 hold buffers, worst clock pin 79.4 ps at SS
   * - ECO of the halt cause on the release 1.3 database, trial runs (``eco_halt_cause.rst``)
     - ECO, sign-off checks in parts
     - 94,471
     - +43.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 45 cells added, 0 removed or moved, 89 nets rerouted; first bench run over the twelve-run limit
   * - whole sign-off, clean checkout of 4813fb1, release 1.4, both configurations (``signoff_release.rst``, ``eco_halt_cause.rst``)
     - sign-off, SIGNOFF PASS (28 and 29 checks)
     - 94,426 and 94,471
     - +43.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 48.8%, IR drop 2.19%, 85.0 mW; every own check of the changed layout passed
   * - release bars, checkout of c636964, no stage rebuilt (``signoff_release.rst``)
     - sign-off, SIGNOFF PASS (29 and 30 checks, record compared)
     - 94,426 and 94,471
     - +43.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - every own check passed
   * - formal check of the halt cause on the RTL at 0e8dfec (``formal_halt_cause.rst``)
     - RTL, proof
     -
     -
     -
     -
     -
     -
     - 12 properties proved by induction, 6 covers reached, 12 of 12 mutants failed
   * - hold report and release targets on the release 1.4 changed layout, no layout run (``hold_report.rst``, ``own_checks.rst``)
     - analysis of the routed database
     - 94,471
     -
     -
     -
     -
     -
     - 6,801 hold buffers, worst clock pin 79.35 ps at SS, and the hold buffer and 70 ps slew targets fail
   * - clock trees and hold repair of release 1.5, runs 1 to 15 (``clock_and_hold_1_5.rst``)
     - routed, flow's checks
     - 88,622 (run 12)
     - +87.8 (own)
     - 0
     - +5.2 (own)
     - 3
     - 0
     - 1,346 hold buffers and 71.8 ps in run 12; 60.7 ps with 2,441 buffers in run 14
   * - whole sign-off, clean checkout of 988fe12, release 1.5 (``signoff_release.rst``, ``clock_and_hold_1_5.rst``)
     - sign-off, SIGNOFF PASS (29 checks)
     - 88,622
     - +96.3
     - 0
     - +3.5 (FF)
     - 3
     - 0
     - 48.2%, IR drop 2.41%, 84.19 mW; own checks pass but the 70 ps slew target (71.8 ps)
   * - release bars, checkout of fda9dfe, no stage rebuilt (``signoff_release.rst``)
     - sign-off, SIGNOFF PASS (30 checks, record compared)
     - 88,622
     - +96.3
     - 0
     - +3.5 (FF)
     - 3
     - 0
     - own checks as in the record run
   * - clock pin skew in ``shift`` on the release 1.5 layout, no layout run (``clock_pin_skew.rst``)
     - analysis of the routed database
     -
     -
     -
     - +4.6 (FF, ``clk_ring`` into ``clk``, ``shift``)
     -
     -
     - ``clk_ring`` up to 33.2 ps later or 4.6 ps earlier than ``clk`` at its pin
   * - release 1.5 layout timed at 909 ps, no layout run (``grade_1100.rst``)
     - sign-off slack, clocks, power and drop of the 1.1 GHz configuration
     - 88,622
     - +5.3
     - 0
     - +3.5 (FF)
     - 3
     - 0
     - VDD drop 2.63% at 92.07 mW, over the 2.5% limit
   * - release 1.5 flow at 909 ps, commit e8cdce0 (``grade_1100.rst``)
     - routed, sign-off slack, clocks, power and drop
     - 
     - +45.7
     - 0
     - +5.3 (FF)
     - 7
     - 0
     - 1,449 hold buffers, VDD drop 2.73%, clock skew 59.5 ps and port skew 31.5 ps over their goals
   * - grid and gate split trials at 909 ps (``grade_1100.rst``)
     - routed, sign-off power and drop, or slack
     - 
     - -7.6 to +63.5 (own)
     - 
     - +1.7 (FF, split run)
     - 3 to 13
     - 0
     - M5 at 5.4 um: VDD 1.00%, VSS 0.84%; split: 1,024 hold buffers, worst tree pin 64.8 ps
   * - grid and split, commit 868b2cf, whole sign-off of the 1.1 GHz configuration (``grade_1100.rst``)
     - sign-off, SIGNOFF FAIL (port skew goal, record)
     - 89,349
     - +45.4
     - 0
     - +1.8 (FF)
     - 11
     - 0
     - 92.43 mW, VDD 0.98%, clock skew 50.0 ps, port skew 30.7 ps over the 21.7 ps goal
   * - record run of 79398d3, stopped after the 1.0 GHz configuration (``grade_1100.rst``)
     - sign-off, SIGNOFF FAIL (hold at FF)
     - 89,515
     - +136.5 (1.0 GHz)
     - 0
     - -5.4 (FF, host bus inputs)
     - 9
     - 0
     - port skew 17.9 ps, clock skew 48.2 ps, 84.51 mW, drop 0.93%
   * - whole sign-off, clean checkout of f6fa070, release 1.6 (``signoff_release.rst``, ``grade_1100.rst``)
     - sign-off, SIGNOFF PASS in both configurations (29 checks each)
     - 89,490
     - +16.0 (909 ps), +107.0 (1,000 ps)
     - 0
     - +6.6 (FF)
     - 8
     - 0
     - 48.4%, drop 1.00% at 92.43 mW and 0.91% at 84.60 mW; own checks pass but the views model check (5.80 ps at ``scan_in[6]``)
   * - release bars, checkout of 922be85, no stage rebuilt (``signoff_release.rst``)
     - sign-off, SIGNOFF PASS in both configurations (30 checks each, record compared)
     - 89,490
     - +16.0 (909 ps), +107.0 (1,000 ps)
     - 0
     - +6.6 (FF)
     - 8
     - 0
     - own checks 13 passed and the 2 listed open, null update unchanged, exit 0
   * - clock pin skew in ``shift`` on the release 1.6 layout (``clock_pin_skew.rst``, integration notes)
     - analysis of the routed database
     -
     -
     -
     - +17.2 (FF, ``clk_ring`` into ``clk``, ``shift``)
     -
     -
     - ``clk_ring`` up to 35.2 ps later or 17.2 ps earlier than ``clk`` at FF
   * - extraction correlation on the release 1.6 layout (``extraction_correlation.rst``)
     - analysis of the routed database
     -
     -
     -
     - flow's extraction up to 7.05 ps better at the host bus inputs (FF)
     -
     -
     - cause: constraints read on bare wires in the repair after routing; margin 10 ps
   * - spare trial 1, commit 112984f (``spares.rst``)
     - sign-off at 1.0 GHz without clocks of the ring
     - 91,263
     - +114.7 (1,000 ps)
     - 0
     - +10.7 (FF)
     -
     - 0
     - ``equiv`` failed on 43 spare flops; 1,895 hold buffers; port skew 23.0 ps
   * - spare trial 4, commit fa42c6e (``spares.rst``)
     - sign-off, logic, timing and layout of both configurations
     - 90,908
     - +32.2 (909 ps), +123.2 (1,000 ps)
     - 0
     - +9.1 (FF)
     -
     - 0
     - 84.97 mW, 92.91 mW; port skew 33.0 ps over its goal; 1,256 hold buffers
   * - whole sign-off, clean checkout of 17ed9ba (``signoff_release.rst``)
     - sign-off, stopped in the second configuration
     - 91,059
     - +114.1 (1,000 ps)
     - 0
     - +7.5 (FF)
     -
     - 0
     - SIGNOFF FAIL on the port skew goal, 23.9 ps
   * - whole sign-off, clean checkout of cf10612, release 1.7 (``signoff_release.rst``, ``spares.rst``)
     - sign-off, SIGNOFF PASS in both configurations (29 checks each)
     - 91,119
     - +22.2 (909 ps), +113.2 (1,000 ps)
     - 0
     - +7.2 (FF)
     -
     - 0
     - 48.6%, 84.78 mW and 92.71 mW; port skew 16.9 ps; 16 own checks pass; null update and metal-only stage unchanged
   * - metal-only change of release 1.8, dry runs on the release 1.7 layout (``metal_change.rst``, ``metal_only.rst``)
     - routed change, the stage's timing
     - 91,119
     - +37.5 (909 ps, the change's paths)
     - 0
     - +20.4 (FF)
     -
     - 0
     - 35 spares, 86 nets routed, none other moved; first versions: no flop within 30 um, no third OR2x2, -31.2 ps with reach kept, a clock net moved
   * - whole sign-off, clean checkout of 5d07db4, release 1.8 (``signoff_release.rst``, ``metal_change.rst``)
     - sign-off, SIGNOFF PASS in all four configurations (29 checks each)
     - 91,119
     - +22.5 (909 ps), +113.5 (1,000 ps), changed layout
     - 0
     - +7.1 (FF)
     -
     - 0
     - 48.6%, 84.78 mW and 92.71 mW; 0 cells added or moved, 86 nets rerouted; own checks pass (16 passed, 0 open, 0 failed of 16)

Overflow is the global placer's density overflow up to placement, and global-route gcell edges over capacity after it.
