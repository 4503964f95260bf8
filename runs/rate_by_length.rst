Rates against the length of the run
===================================

The bench's sustained runs are 64 segments long, and the rate table of *Riobamba-ECE interface* (section Data path and rates) gave every figure for "at least 64 segments".
To state the rates of longer copies, ``scripts/rate_by_length`` builds a scratch copy of the bench in which the aligned run and the 2+3 run take their number of rows from ``+rows=N``, and which counts the parity beats on ``m1_`` at the ports.
The bench itself is not changed.
``make rate-by-length`` runs 64 to 1,024 segments with seeds 1 to 8 in Verilator, 64 to 512 segments at 16 lanes, and 64 and 512 segments in the simulator with seed 1.

The runs used the RTL in ``rtl/`` at commit 4eda69f. The FLAGGED patch of release 1.8 was not applied, since it adds a status register and leaves the data path as it is.
Reads return after 40 cycles, ``m1_`` and ``m0_`` W are always ready, and write responses return 6 + 5 x ID cycles after the last beat plus 0 to 7 drawn from the seed (46 to 63 cycles on the parity IDs 8 to 10).

Aligned 8+3
-----------

Every run gave 1,000 beats per 1,000 cycles: 4,096 to 65,536 beats in as many cycles, at every length and seed, in both simulators.
At 16 lanes the figure falls toward one beat in two cycles as the run grows: 531 over 64 segments, 507 over 256 and 504 over 512.

2+3
---

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - segments
     - Verilator, seeds 1 to 8
     - Verilator, seed 1
     - simulator, seed 1
     - 16 lanes, seed 1
   * - 64
     - 685 to 691
     - 690
     - 688
     - 598
   * - 128
     - 626 to 671
     - 628
     -
     -
   * - 256
     - 600 to 664
     - 600
     -
     - 521
   * - 512
     - 587 to 662
     - 588
     - 661
     - 511
   * - 1,024
     - 582 to 660
     - 582
     -
     -

``m1_`` allows 667, since a segment has 16 source beats and 24 parity beats.
Up to 16 segments can be read ahead of the drain, so the first segments of a run read at up to one beat per cycle and lift the figure of a short run.
Over 512 segments and more the figure settles between 582 and 662, depending on the seed.
The parity beats show why: over 512 segments with seed 1, ``m1_`` carried 12,288 parity beats in 14,190 cycles (87%), and with seed 5 in 12,595 cycles (98%).

Scratch probes (not committed) traced the drain in both simulators at 512 segments.
In the slow pattern the last beat of a segment's first parity burst followed its address by 26.3 cycles on average, against 13.5 in the fast one, and the drain's reads of the next segment were seen waiting for cycles in which an accumulator bank was free of all three parity columns. In both patterns the drain held four segments waiting for their write responses, its limit, in about 90% of cycles (88% and 92%), so it could start the next segment only as a segment's last response came in.
The response latency drawn on the parity IDs was the same in both (54.7 and 54.5 cycles on average), and responses waited about one cycle after they were due.
The bench's processes draw from one random stream, and the two simulators run them in a different order within a cycle. With seed 1 a data write response was due at cycle 375 in Verilator and at 377 in the simulator, the run's first record left two cycles apart, and the runs differ from there on. Seed 1 falls into the slow pattern in Verilator and the fast one in the simulator, and other seeds fall into either in Verilator alone.
The pattern is therefore a property of the design at k = 2, set by how the drain's reads and the accumulation fall into step, and not of either simulator.

At 16 lanes the parity columns take two passes a beat, so 16 source beats take 32 cycles and the 2+3 rate falls toward 500 (511 over 512 segments), below what ``m1_`` allows.

Findings
--------

- The 2+3 rate of a long run is 580 to 667, not "about 667". The interface, the plan and the README now give that range with the run length, and say that shorter runs read higher.
- The bench's own floor of 600 for the 2+3 run holds for its 64-segment run, which sign-off runs, but fails in 7 of the 16 runs of 512 and 1,024 segments (512 segments: seeds 1, 3, 6, 7 and 8; 1,024 segments: seeds 1 and 7). The requirements set no 2+3 rate, and the bench is locked, so this is listed and not changed.
- At 16 lanes the 8+3 rates halve and the 2+3 rate is about 500, limited by the passes.
- A figure of the bench can differ between the two simulators with one seed, because the order of the draws from its random stream follows the simulator's order of processes (690 against 688 over the bench's 64 segments, 588 against 661 over 512).

Not run: the patched RTL of release 1.8, the netlist, backpressure on any port, k of 3 to 7, and the shifted, coarse and out-of-order runs at other lengths.
