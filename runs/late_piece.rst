Late piece at retirement
========================

A late piece of an overlapping extent must count as a member overflow when it reaches a closed segment, and must be dropped with a halt when its segment has already retired (*Riobamba-ECE interface*, section Errors).
Release 1.0 (679089b) broke this in a window of two cycles, found by the closed-at-issue case of the bench while the surviving mutants were examined (``runs/mutants.rst``, mutant 28).

Cause
-----

The read issuer tests a piece against the window base of its issue cycle (``plan_behind``), and the scoreboard counts the issue two cycles later, when ``issue_seen`` rises.
If the first segment of the window retired in the issue cycle or the next, ``clear_slot`` emptied its slot before the issue was counted.
``late_issue`` then saw an open slot, the piece was read and written into a segment that had already posted its record, the record had no flag bit 6 and the engine did not halt.

.. code-block:: text

   BENCH FAIL at cycle 1083: record kind 0 reason 0 flags 00 tag 0004 pointer 000f019c, expected kind 0 reason 0 flags 40 tag 0006 pointer 000f019c
   BENCH FAIL at cycle 1115: m0 write burst at 200f019b00 with awid 0 to no open segment
   BENCH FAIL at cycle 31069: STATUS 00000006 never showed the halt on the late piece

Fix
---

Commit 661c90d keeps the first segment from retiring while a piece is issued to it and in the next cycle.
The issuer gives ``issue_head`` (an issue in this cycle to the slot of the window base), and ``retire_now`` also waits while ``issue_valid`` names the head's slot.
From the cycle after that, ``issue_seen`` and ``recent`` hold the head as before, and ``settled`` then waits for the piece's bytes.
The piece reaches a closed segment, which sets flag bit 6 and halts the engine.
A piece that waits for read IDs does not hold the head, so a segment that retires during the wait still drops the piece, as the retired-segment case expects.
A first version held the head for the whole wait of the issuer in its issue state. The cases run failed on it, because the retired-segment case then took the overflow path, and it was not committed.

``issue_head`` is combinational from the issuer's resource test to ``retire_now``.
The layout of 661c90d reached +110.0 ps of setup slack at placement against +108.4 ps for release 1.0.

The protocol model of retirement (*Riobamba-ECE protocol models*) takes an issue as one atomic step, so it cannot show this two-cycle window.

Bench
-----

Commit c5b50a1 runs the closed-at-issue case at release offsets 0 to 3 in the cases run, where it ran only at 2 and 3 before.

.. list-table::
   :header-rows: 1

   * - RTL
     - cases run, offsets 0 to 3
     - other runs
   * - 661c90d~1 (release 1.0 RTL)
     - fails, 11 errors, first at offset 0
     - pass
   * - 661c90d
     - passes in Verilator and in the event simulator, flag bit 6 at every offset
     - pass, also at ``LANES`` = 16

On the earlier RTL the cases run ends::

   BENCH FAIL at cycle 30903: late piece with the parity responses let go after 0 cycles did not retire its segment with the overflow flag; kind 0 reason 0 flags 00 tag 00e2 pointer 000f01d9
   BENCH FAIL at cycle 71302: late piece with the parity responses let go after 1 cycles did not retire its segment with the overflow flag; kind 1 reason 0 flags 00 tag 00e3 pointer 000f01da; kind 1 reason 0 flags 40 tag 00e8 pointer 000f01db; kind 1 reason 0 flags 00 tag 00e7 pointer 000f01dc
   BENCH FAIL with 11 errors

On 661c90d::

   segments 000f01d8 and 000f01d9, release after 0 cycles; kind 0 reason 0 flags 40 tag 00e4 pointer 000f01d9; kind 1 ...
   segments 000f01da and 000f01db, release after 1 cycles; kind 0 reason 0 flags 40 tag 00e8 pointer 000f01db; kind 1 ...
   BENCH PASS

The rates are unchanged: aligned, shifted, coarse and reorder 1,000, k2 690 and interleaved 911 in Verilator (688 and 949 in the event simulator).
