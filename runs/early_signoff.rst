Early sign-off on the placed DEF
================================

The first early run of the sign-off command on ``build/riobamba_ece/06_place.def`` passed lock, the tap rule, exceptions and constrained, and failed the sdc check on ports that the locked limits give no entry in that mode.

.. code-block:: text

   FAIL  sdc          13 of 21 items passed, 309 s
     fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more: no [[timing.port]] gives input_ns
     fail driver/func: clk, clk_ring, rst_n and 11 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
     fail input_delay/shift: desc_data[0], desc_data[100], desc_data[101] and 1044 more: no [[timing.port]] gives input_ns
     fail output_delay/shift: desc_ready, hbo_data[0], hbo_data[100] and 1447 more: no [[timing.port]] gives output_ns

The limits give budgets to the functional ports in ``func`` and to the scan data ports in ``shift`` only, and no driver for the clocks and resets.
The SDC constrains every port in both modes, so the sign-off configuration now states the budgets that the SDC applies where the limits are silent: the BUFx4 driver and 10 fF load on the clocks and resets, 0.5 ns on the scan ports in ``func``, and 3.0 ns on the functional ports in ``shift``, as the tester holds and samples them on its clock.
None of these entries touches a port that the limits cover.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 26 s
   PASS  exceptions   3 of 3 items passed, 347 s
   PASS  constrained  19 of 19 items passed, 347 s
           note: timed by set_max_delay alone, with no port budget: rst_n, rst_ring_n
   PASS  sdc          21 of 21 items passed, 349 s
   SIGNOFF PARTIAL riobamba_ece (not signed off): 5 passed

The second run passed every check that an early run makes, in 5 minutes 50 seconds.
The scan chains were stitched, so scan inputs and outputs and the exceptions' paths were judged too.
Slack, clock latencies and the reference pins of the port budgets are left to the whole run.
