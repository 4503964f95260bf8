Bench at 16 lanes
=================

The design was simulated at the top with ``LANES`` set to 16, from the same RTL and the same bench as at 32 lanes.
Defining ``BENCH_LANES`` when the bench is built passes that value to the design's ``LANES`` parameter (``make sim-lanes16``, or ``BENCH_LANES=16`` in front of ``scripts/run_bench``).
Without the define the bench names no parameter, because the synthesized and placed netlists have none, and the sign-off bench check still builds and runs the 32-lane design.

At 16 lanes a beat takes two passes through the parity columns, so the bench scales every rate floor by ``LANES / 32`` and adds ``_lanes16`` to the name of each figure.
Every run compares the written data and parity with the reference model byte for byte, as at 32 lanes.

Runs
----

All twelve runs of the bench passed at commit 1bad0e1, in Verilator (``make sim-lanes16``) and in the simulator (``scripts/run_bench`` with the simulator command of the tools include), with seed 1.
The runs backpressure, k2, errors, cases, reorder and shifted also passed with seeds 2, 3 and 4 in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 20 20

   * - run
     - figure, beats per 1,000 cycles
     - floor
     - Verilator
     - simulator
   * - workload_aligned
     - ``aligned_lanes16``
     - 500
     - 531, pass
     - 531, pass
   * - shifted
     - ``shifted_lanes16``
     - 250
     - 562, pass
     - 562, pass
   * - coarse
     - ``coarse_lanes16``
     - 475
     - 531, pass
     - 531, pass
   * - k2
     - ``k2_lanes16``
     - 300
     - 599, pass
     - 600, pass
   * - reorder
     - ``reorder_lanes16``
     - 500
     - 519, pass
     - 512, pass
   * - reorder
     - ``interleaved_lanes16``
     - 300
     - 559, pass
     - 641, pass
   * - backpressure, errors, ring, core_reset, ring_reset, both_resets, cases
     - none
     -
     - pass
     - pass

The figures count R beats between the first and the last, so they run ahead of the parity columns by what the staging buffer holds.
The aligned run took 4,096 beats in 7,720 cycles, while the copy from its first descriptor to its last record took 8,354 cycles (``FIGURE cycles``), which is 490 beats per 1,000 cycles.
At 32 lanes the aligned run gives 1,000 beats per 1,000 cycles and takes 4,280 cycles.

The scaled floor was seen to fail once.
The reorder run at 16 lanes with ``+reorder_latency_min=300 +reorder_latency_spread=600`` reached 299 beats per 1,000 cycles against its floor of 500, and the run ended in BENCH FAIL.

Out-of-order reads
------------------

The reorder run copies 64 rows of an aligned 8+3 code, as many as the aligned run.
Each read burst draws its latency uniformly from 20 to 220 cycles, and the bursts complete whole, in the order of their latencies.
At 32 lanes it misses its floor of 1,000 and fails, which stands in the pending list.
At 16 lanes the parity columns, not the reads, set the rate, and the run passes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reorder run, 32 lanes
     - seed
     - beats per 1,000 cycles
   * - Verilator
     - 1, 2, 3, 4, 5, 6
     - 919, 921, 850, 925, 894, 954
   * - simulator
     - 1
     - 839

Note that the two simulators give different figures for the same seed.
Several clocked blocks of the bench draw from one random generator, and the simulators run those blocks in different orders within a cycle, so each burst gets another latency.
The reorder figure therefore depends on the simulator as well as on the seed.

Not run
-------

Only the RTL was simulated at 16 lanes.
The design was not synthesized, placed, timed or proved at 16 lanes, and no gate-level simulation, coverage or mutant run was made with it.
The sign-off command has no 16-lane run.
