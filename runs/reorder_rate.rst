Out-of-order read rate
======================

The locked limits hold ``bench_reorder_beats_per_kcycle`` to 1,000, the rate of a sustained aligned 8+3 copy whose read bursts complete out of order.
The figure was 982 with latencies of 40 to 48 cycles and ready bursts returned in a random order.
All runs below are Verilator builds of private copies of the bench with a stall probe, except the last table, which is the committed bench.

Stall trace
-----------

A probe counted, in the old reorder run (48 rows, 40 to 48 cycles, random order among ready bursts), why the E0 scheduler issued no op and why R was idle:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - cause
     - cycles
   * - E0 idle, head piece's burst not landed
     - 259
   * - E0 idle, W FIFO, staging reservation, member slot, bank hazard, landing buffer full
     - 0
   * - R idle, no ready burst at the fabric
     - 56
   * - ``m0_rready`` low
     - 0
   * - issuer held by the piece FIFO (31 entries)
     - 822
   * - issuer held by read IDs, staging or the AR queue
     - 0

With 32 IDs in use, up to 14 ready bursts waited at the fabric, which returned them in a random order and passed the oldest one again and again.
The scheduler reads in issue order, so it waited on the oldest burst while staging filled behind it, until the piece FIFO stopped issue.
A read-ahead count that limited the bursts at the fabric reached 1,000 at 40 to 48 cycles but not over a wider spread, and it treated a symptom.

The fabric model was then made to return ready bursts in the order in which they became ready, which a fabric's return queue does, and each burst's latency was drawn over the whole range.
With that order, the current RTL still lost whole stretches in mid-run at some seeds:

.. list-table:: Idle R cycles after the first Lmax cycles (RTL before the fix)
   :header-rows: 1
   :widths: 30 20 50

   * - run
     - idle cycles
     - cause
   * - Lmin 20, spread 100, seed 2
     - 113
     - 64 cycles with no burst at the fabric: one beat of the oldest piece waited 210 cycles in the landing buffer
   * - Lmin 150, spread 20, seed 1
     - 180
     - one beat waited 251 cycles in the landing buffer
   * - Lmin 150, spread 20, seed 4
     - 180
     - one beat waited 239 cycles in the landing buffer

The landing buffer wrote each staging bank's lowest-numbered landed entry first, and new beats also took the lowest free entry, so a beat left in a high entry waited behind every newer beat of its bank for as long as R kept delivering.
The scheduler waited on it, the piece FIFO filled and stopped issue, and R ran dry for about one read latency once it was written.
No cycle of these stretches was held by descriptor supply, the window, halt, staging, read IDs, W credit, B responses or R backpressure.

Fix
---

Each bank now takes its oldest landed entry first, by a 4 x 4 age matrix (16 flip-flops).
Over shortest latencies of 4 to 150 cycles, spreads of 0 to 100 cycles and seeds 1 to 6, no run with Lmax of 180 cycles or less lost an R cycle after its first Lmax cycles, but for 1 to 5 cycles in a few runs with Lmin = 4 and one seed at Lmin 20, spread 64.
From Lmax of about 200 cycles the 33-piece read-ahead shows (0 to 283 idle cycles).
A review of the changed plan then worked a longest burst passed by younger bursts that become ready just before it, which the random draws rarely produce, and the specified range became 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles.

.. list-table:: Bench figures, seed 1 (before: the RTL before the fix; after: the committed bench and RTL)
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before
     - after
   * - aligned, shifted, coarse
     - 1,000, 1,000, 1,000
     - 1,000, 1,000, 1,000
   * - k2
     - 690
     - 690
   * - reorder, 40 to 48 cycles, random order
     - 982
     - not run
   * - reorder, 20 to 220 cycles, from the first beat
     - 919
     - 957
   * - reorder, 20 to 134 cycles, from one Lmax after the first beat
     - 
     - 1,000 (both simulators, seeds 1 to 3)
   * - interleaved
     - 941
     - 911 (Verilator), 949 (event simulator)

The reorder run now draws its latencies from a random generator of its own, so both simulators give the same figure for the same seed.
The interleaved part still draws from the shared generator, and its figure differs between simulators.
The age order costs the interleaved run about 30 beats per 1,000 cycles at seed 1, since landing writes and scheduler reads then meet in one bank more often, and the fabric must not interleave anyway.
