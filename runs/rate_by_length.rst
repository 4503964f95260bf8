Rates against the length of the run and the fabric's latencies
==============================================================

The bench's sustained runs are 64 segments long, with reads of 40 cycles and write responses within 63 cycles, and the rate table of *Riobamba-ECE interface* (section Data path and rates) gave every figure for "at least 64 segments" with ``m1_`` always ready and no other backpressure, naming neither latency.
To state the rates of longer copies and of other fabrics, ``scripts/rate_by_length`` builds a scratch copy of the bench in which the aligned, shifted, reorder and 2+3 runs take their number of rows from ``+rows=N``, the read latency and the write-response latency can be set, and the parity beats on ``m1_`` are counted at the ports.
The bench itself is not changed.
This record holds two runs: the run lengths with the bench's latencies, and the read and write-response latencies.

Run lengths
-----------

``make rate-by-length`` runs 64 to 1,024 segments with seeds 1 to 8 in Verilator, 64 to 512 segments at 16 lanes, and 64 and 512 segments in the simulator with seed 1.
The runs used the RTL in ``rtl/`` at commit 4eda69f. The FLAGGED patch of release 1.8 was not applied, since it adds a status register and leaves the data path as it is.
Reads return after 40 cycles, ``m1_`` and ``m0_`` W are always ready, and write responses return 6 + 5 x ID cycles after the last beat plus 0 to 7 drawn from the seed (46 to 63 cycles on the parity IDs 8 to 10).

Aligned 8+3
~~~~~~~~~~~

Every run gave 1,000 beats per 1,000 cycles: 4,096 to 65,536 beats in as many cycles, at every length and seed, in both simulators.
At 16 lanes the figure falls toward one beat in two cycles as the run grows: 531 over 64 segments, 507 over 256 and 504 over 512.

2+3
~~~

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

Read and write-response latencies
---------------------------------

The runs used ``scripts/rate_by_length`` at commit 02525d6 on the RTL in ``rtl/`` (unchanged since 4eda69f, without the FLAGGED patch), in Verilator, one call per line that the list below prints, 12 calls at a time:

.. code-block:: sh

   o=build/rate_by_latency
   j() { echo "\"TESTS=$1\" \"ROWS=$2\" SEEDS=\"$3\" READ_LATENCY=$4 \"RESPONSE_LATENCY=$5\" \"PLUSARGS=$6\" scripts/rate_by_length verilator $o/l32"; }
   j16() { echo "BENCH_LANES=16 \"TESTS=$1\" \"ROWS=$2\" SEEDS=\"$3\" READ_LATENCY=$4 \"RESPONSE_LATENCY=$5\" \"PLUSARGS=\" scripts/rate_by_length verilator $o/l16"; }
   for n in 200 210 220 224 225 230 240 260; do j workload_aligned 128 1 20 "$n $n"; j workload_aligned 128 1 20 "1 $n"; done
   for read in 20 40 134 240; do
     for resp in "1 200" "200 200" "224 224" "225 225"; do
       j workload_aligned "64 512" "1 2 3" $read "$resp"
       j shifted "64 512" "1 2 3" $read "$resp"
       j coarse 64 "1 2 3" $read "$resp"
     done
   done
   for read in 240 241 242 244 248; do j "workload_aligned coarse" 512 1 $read "1 8"; done
   for range in "20 114" "100 74" "150 49" "200 24" "232 8" "240 0" "240 4" "248 0"; do
     set -- $range
     for resp in "1 200" "200 200"; do
       j reorder 512 "1 2 3" -1 "$resp" "+reorder_latency_min=$1 +reorder_latency_spread=$2"
     done
     j reorder "64 512" "1 2 3" -1 "-1 -1" "+reorder_latency_min=$1 +reorder_latency_spread=$2 +reorder_settle=0"
   done
   for read in 20 40 134 240; do
     for resp in "1 1" "1 8" "46 63" "1 200" "200 200"; do
       j k2 512 "1 2 3 4" $read "$resp"
       j k2 64 1 $read "$resp"
     done
   done
   j "workload_aligned k2" "64 512" 1 -1 "-1 -1"
   for read in 20 134 240; do
     for resp in "1 8" "1 200" "200 200"; do
       j16 "workload_aligned shifted coarse k2" 512 1 $read "$resp"
     done
   done

and ``xargs -P 12 -L 1 env`` on its output.
Every read burst returns whole, without gaps, a fixed number of cycles after its request (``READ_LATENCY``), except in the reorder runs, which draw each burst's latency from their range and return the ready bursts oldest first.
Every write response on both managers is due a number of cycles after the last beat of its burst drawn uniformly from ``RESPONSE_LATENCY``; -1 keeps the bench's own latencies.
AR, AW, W and the record port are always ready.
The figure is the interface's, from the first accepted beat to the last, except in the reorder runs without ``+reorder_settle=0``, which count from one longest latency after the first beat, as the bench does.
The coarse run is 64 segments long whatever the rows.
Each run that the scratch bench judged FAIL (121 of the 502) failed on its own rate floor alone, with one error: 1,000 for the aligned and reorder runs, 950 for the coarse run and 600 for the 2+3 run (half at 16 lanes).

Write responses, 8+3 copies at 32 lanes, reads of 20, 40, 134 and 240 cycles, seeds 1 to 3:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 18 20

   * - write responses, cycles
     - aligned, 64 segments
     - aligned, 512 segments
     - shifted, 64 and 512
     - coarse, 64 segments
   * - 1 to 200
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - 200
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - 224
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - 225
     - 1,000, 1,000, 980, 968
     - 899, 857, 864, 891
     - 1,000
     - 1,000, 1,000, 980, 968

With reads of 20 cycles over 128 segments, responses of exactly 200 to 224 cycles gave 1,000, and 225, 230, 240 and 260 cycles gave 940, 927, 908 and 878; responses drawn from 1 to 230 cycles gave 1,000, from 1 to 240 984 and from 1 to 260 958.
A segment of the aligned copy takes 64 cycles and the drain holds at most four segments waiting for their write responses, so a parity response must return within about four segments' time less the drain's own; the shifted copy takes 72 cycles a segment and keeps its rate at 225.

Read latency, fixed, responses within 8 cycles, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - read latency, cycles
     - aligned, 512 segments
     - coarse, 64 segments
   * - 240
     - 1,000
     - 1,000
   * - 241
     - 1,000
     - 1,000
   * - 242
     - 992
     - 993
   * - 244
     - 989
     - 989
   * - 248
     - 974
     - 975

A burst keeps its read ID until its last beat, so the 32 IDs run out first at a latency of 242 cycles, below the 2 Lmax - Lmin <= 248 of the read-ahead, which at a fixed latency allowed 248.

Reads completing out of order, aligned 8+3, seeds 1 to 3:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - latency range, cycles
     - 512 segments, responses 1 to 200 or 200, from one Lmax
     - 64 segments, bench's responses, from the first beat
     - 512 segments, bench's responses, from the first beat
   * - 20 to 134
     - 1,000
     - 989 to 995
     - 999
   * - 100 to 174
     - 1,000
     - 994 to 998
     - 999 to 1,000
   * - 150 to 199
     - 1,000
     - 996 to 998
     - 999 to 1,000
   * - 200 to 224
     - 1,000
     - 998 to 1,000
     - 1,000
   * - 232 to 240
     - 1,000
     - 999 to 1,000
     - 1,000
   * - 240
     - 1,000
     - 1,000
     - 1,000
   * - 240 to 244
     - 986 to 987
     - 987 to 988
     - 986 to 987
   * - 248
     - 973
     - 975
     - 974

2+3 at 32 lanes, 512 segments with seeds 1 to 4, and 64 segments with seed 1 in brackets:

.. list-table::
   :header-rows: 1
   :widths: 15 17 17 17 17 17

   * - reads, cycles
     - responses 1
     - 1 to 8
     - 46 to 63
     - 1 to 200
     - 200
   * - 20
     - 556 (704)
     - 680 (793)
     - 640 to 655 (725)
     - 329 to 333 (392)
     - 280 (343)
   * - 40
     - 602 (727)
     - 588 to 590 (712)
     - 611 to 617 (708)
     - 329 to 336 (388)
     - 279 (338)
   * - 134
     - 640 (715)
     - 627 (702)
     - 625 to 628 (684)
     - 328 to 333 (374)
     - 278 (331)
   * - 240
     - 626 (662)
     - 618 to 619 (656)
     - 617 to 622 (634)
     - 327 to 329 (349)
     - 277 (317)

With the bench's own latencies the 2+3 run gave 690 over 64 segments and 588 over 512, and the aligned run 1,000 over both, as in the run-length run.
Within write responses of 200 cycles the 2+3 copy thus ranges from 277 to 680 over 512 segments and from 317 to 793 over 64, and no latency gives a single figure: the rate neither rises nor falls steadily with the read latency.

16 lanes, 512 segments, seed 1, reads of 20, 134 and 240 cycles:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - copy
     - responses 1 to 8
     - 1 to 200
     - 200
   * - aligned 8+3
     - 504, 503, 502
     - 504, 503, 502
     - 504, 503, 502
   * - shifted 8+3
     - 533, 533, 532
     - 533, 533, 532
     - 533, 533, 532
   * - coarse 8+3 (64 segments)
     - 532, 524, 517
     - 532, 524, 517
     - 532, 524, 517
   * - 2+3
     - 513, 509, 506
     - 336, 332, 330
     - 279, 276, 277

What the documents now say, from these runs: the rate table of *Riobamba-ECE interface* holds with every read burst returned a fixed 20 to 240 cycles after its request and write responses within 200 cycles (24 cycles below the first loss, since read latencies between the four sampled were not run); reads out of order within the bounds of *Riobamba-ECE integration notes* (section Fabric) give 1,000 from one longest latency after the first beat, and lose up to 11 of 1,000 over 64 segments counted from the first; the Fabric section bounds Lmax to 240 cycles for the read IDs and write responses to 200 cycles; the 2+3 rate is not specified, with ``m1_`` allowing 667 in a long run; at 16 lanes the 8+3 rates halve and the 2+3 rate of a long run is at most about 500.

Findings
--------

- With the bench's latencies the 2+3 rate of a long run is 582 to 662, not "about 667". With other fabrics it ranges from 277 to 680 over 512 segments within write responses of 200 cycles, so the interface, the plan and the README now leave the 2+3 rate unspecified, with ``m1_`` allowing 667 in a long run.
- The 8+3 rates hold with write responses up to 224 cycles at the read latencies run; the aligned copy over 512 segments loses 10 to 14% with every response at 225 cycles. The interface and the Fabric section now name 200 cycles.
- A fixed read latency of 242 cycles or more loses rate (992 at 242, 974 at 248), although 2 Lmax - Lmin <= 248 allowed it: the read IDs bind before the read-ahead. The Fabric section, the plan and the release notes now bound Lmax to 240 cycles.
- Counted from the first beat as the interface defines the figure, an aligned copy with reads out of order gives 989 to 995 over 64 segments at 20 to 134 cycles. The interface's table is now stated for fixed read latencies, and the out-of-order figure from one longest latency after the first beat.
- The bench's own floor of 600 for the 2+3 run holds for its 64-segment run, which sign-off runs, but fails in 7 of the 16 runs of 512 and 1,024 segments with its latencies (512 segments: seeds 1, 3, 6, 7 and 8; 1,024 segments: seeds 1 and 7) and at most other latencies above. The requirements set no 2+3 rate, and the bench is locked, so this is listed and not changed.
- At 16 lanes the 8+3 rates halve (502 to 533) and the 2+3 rate of a long run is at most about 500 (276 to 513).
- A figure of the bench can differ between the two simulators with one seed, because the order of the draws from its random stream follows the simulator's order of processes (690 against 688 over the bench's 64 segments, 588 against 661 over 512).

Not run: the patched RTL of release 1.8, the netlist, backpressure on any port, k of 3 to 7, read latencies other than those listed (fixed latencies between 40 and 134 and between 134 and 240, and below 20), in-order returns with varying latency, the latency runs in the simulator, and the shifted, coarse and reorder runs at other lengths with the bench's latencies.
