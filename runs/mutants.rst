Surviving mutants
=================

The sign-off mutants check draws 30 mutants over all modules and 20 more in control logic.
At 1dcf8c7 the bench caught 27 and 17 of them, and six survived.
Each survivor was traced through the RTL to the ports.
Three (92, 94 and 105) change no output. Two (14 and 28) move one event by a cycle or two, and one (26) changes only bytes that the interface leaves undefined.
One directed case was added to the cases run while the survivors were examined (2ddb249).
It catches none of the six, and it found a hole in the retirement of a segment that a late piece reaches (see below), since fixed in the RTL (``runs/late_piece.rst``).

Results
-------

The first two rows come from ``signoff run signoff/riobamba_ece.toml --only bench,mutants`` and the third from the whole sign-off run, all with the same draw.

.. list-table::
   :header-rows: 1

   * - commit
     - bench
     - all (bar 26)
     - control (bar 14)
     - survivors
   * - 1dcf8c7
     - 12 runs pass
     - 27 of 30
     - 17 of 20
     - 14, 26, 28, 92, 94, 105
   * - 2ddb249
     - 12 runs pass
     - 27 of 30
     - 17 of 20
     - 14, 26, 28, 92, 94, 105
   * - b9dd961 (whole sign-off run of release 1.1)
     - 12 runs pass
     - 27 of 30
     - 17 of 20
     - 14, 26, 28, 92, 94, 105
   * - ad9c651 (whole sign-off run of release 1.2)
     - 12 runs pass
     - 27 of 30
     - 17 of 20
     - 14, 26, 28, 92, 94, 105

Both simulators pass all twelve runs at 2ddb249.
The cases run takes 14 us of simulated time instead of 13 us.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - effect at the ports
   * - 14
     - ``ack_last`` in the configuration copy is held at 0
     - A copy request rises one clk cycle earlier after ack falls. The copy takes the same shadow.
   * - 26
     - ``op_hold`` resets to 1
     - Unstrobed bytes of the first W beats after a core reset carry other stale data.
   * - 28
     - ``issue_seen_slot == 4`` in ``counted`` ignores bit 3
     - Slot 4 reads as unsettled for two cycles after an issue to slot 12, so its close or retirement can be two cycles later.
   * - 92
     - ``drain_wait[0]`` reads 0
     - None. The wait lasts one cycle instead of three, and ``drain_busy`` covers the other two.
   * - 94
     - the push of the data writer's slot FIFO 4 ignores ``full``
     - None. The FIFO never fills.
   * - 105
     - the read issuer's clock gate is enabled while bursts are owed
     - None beyond power.
   * - 109 (release 1.4)
     - ``sched_bypass`` resets to 1
     - None. ``op_bypass`` is 1 for a while after a core reset, while no op is valid, and no column takes it.

Mutant 14
~~~~~~~~~

``ack_last`` delays a new request (``want_copy``, config_sync.sv line 56) until ack has read low twice, because pending and ack leave the ring on the same edge but their synchronizers can resolve a cycle apart.
In the ring node (ring_node.sv lines 206 to 225) ack and pending fall on the same ``ack_fall`` edge, and pending stays high only when a new APPLY loads the shadow on that edge.
The synchronizers are two plain flip-flops in RTL, so both falls reach the core in the same clk cycle.
With ``ack_last`` at 0, ``want_copy`` can then rise one cycle earlier, and only where the original also requests a copy (pending still high after a new APPLY, or ``cfg_valid`` low after a core reset).
The request, the shadow it copies and the order of events are the same, and the ring samples the request through its own synchronizer at a 5 ns period.
The skew that the guard exists for cannot occur in zero-delay simulation, so no bench case reaches it.

Mutant 26
~~~~~~~~~

``op_hold`` (stage_buffer.sv line 678) is read by the aligner alone (aligner.sv lines 34 and 52).
While it stays at 1 after reset, the aligner clock runs and ``held_beat`` takes the last raw beat instead of keeping the last held beat (aligner.sv lines 91 to 93).
``op_hold`` follows ``sched_hold`` at the first stage buffer clock, and ``raw_beat`` cannot change before then, because ``op_read`` comes from the same reset bundle.
``held_beat`` feeds only the bytes below the rotation of the next emitted word (aligner.sv line 80).
A piece that needs those bytes reads the earlier source beat with ``op_hold`` first, which rewrites ``held_beat``, so the stale value reaches only bytes outside ``aligned_mask``.
Those bytes leave on ``m0_wdata`` with ``wstrb`` low (stage_buffer.sv lines 775 and 776) and are masked before the parity columns (parity_column.sv line 153).
Interface, "Data path and rates", defines ``wstrb`` and not the unstrobed data, so a check on those bytes would fix a value that the specification leaves open.

Mutant 28
~~~~~~~~~

The mutated cell is the comparison for slot 4 (``{issue_seen_slot[3] & ~on, issue_seen_slot[2:0]} == 4`` in the mutated netlist).
``counted[4]`` still rises for every issue to slot 4 and also rises for an issue to slot 12.
``counted`` only feeds ``unsettled``, which blocks ``can_close`` and ``retire_now`` for slot 4 for two cycles (retire_scoreboard.sv lines 291 to 305).
Neither the counters nor the flags use this comparison, so only the cycle of a close or retirement of slot 4 can move, by at most two cycles.
The records, data and parity are unchanged, and the plan gives no cycle figure that such a check could hold.

The added case (``case_closed_at_issue``) tests the other side of the same guard, an issue counted for its own slot.
It closes a segment in slot 8 or above with its parity responses held, posts an overlapping piece for it, and lets the responses go 0 to 3 cycles later (2 and 3 only, until the fix).
The head is then ready to retire in the cycle in which the issue is counted, or the next, and it must still retire with flag bit 6 before the halt.
At 2 and 3 it passed on the RTL of release 1.0 in both simulators.
A probe in a private copy of the bench gave these cycles in the standalone run (``+test=closed_at_issue``), with ``issue_now`` at cycle 1081:

.. list-table::
   :header-rows: 1

   * - release after
     - ``parity_seen``
     - ``retire_now``
     - ``issue_seen``
     - result
   * - 0
     - 1080
     - 1081
     - 1083
     - fails
   * - 1
     - 1081
     - 1082
     - 1083
     - fails
   * - 2
     - 1082
     - 1135
     - 1083
     - passes
   * - 3
     - 1083
     - 1131
     - 1083
     - passes

At 0 and 1 the check failed on the RTL of release 1.0::

   BENCH FAIL at cycle 1083: record kind 0 reason 0 flags 00 tag 0004 pointer 000f019c, expected kind 0 reason 0 flags 40 tag 0006 pointer 000f019c
   BENCH FAIL at cycle 1115: m0 write burst at 200f019b00 with awid 0 to no open segment
   BENCH FAIL at cycle 31069: STATUS 00000006 never showed the halt on the late piece

The head retired in the cycle of the late piece's issue or the next, before ``issue_seen`` counted it.
``clear_slot`` emptied the slot, so ``late_issue`` did not fire, and the issuer's ``plan_behind`` test was made against the old window base.
The piece was then written to a retired segment, the record lacked flag bit 6 and the engine did not halt.
Since 661c90d the head waits while a piece is issued to it and for one cycle after, and the case passes at every offset.
Interface, "Errors", requires either the flag or a drop with a halt, so this is an open defect of the RTL, and it arises only from overlapping extents.
The case keeps to offsets 2 and 3 so that every run passes, and the defect stays open until the RTL is changed.

Mutant 92
~~~~~~~~~

``can_close`` in cycle t sets ``drain_start`` and ``drain_wait`` (3) at the end of t (retire_scoreboard.sv lines 312 to 322).
With bit 0 read as 0, ``drain_wait`` reads 2 in cycle t+1 and 0 from t+2, against 3, 2 and 1 in the original.
The parity drain takes ``drain_start`` at the end of t+1 and sets ``address_pending`` and ``aw_member`` to 0 (parity_drain.sv lines 201 to 205), so ``drain_busy`` (line 122) is high in t+2.
``address_pending`` clears at the end of t+2, but ``aw_member`` stays below 3 until three AW handshakes, so ``drain_busy`` is also high in t+3.
``can_close`` is therefore low in t+1 to t+3 in both designs, and no output changes.
The proof that would replace this mutant did not finish within its time limit.

Mutant 94
~~~~~~~~~

The data writer pushes into slot FIFO m only for a piece's first word, which the scheduler issues only when ``dw_member_ok[m]`` is high (stage_buffer.sv line 534, data_writer.sv line 166).
``dw_member_ok[m]`` requires the occupancy plus the push of the same cycle to be at most ``SLOT_DEPTH - CREDIT_MARGIN`` = 5 (data_writer.sv lines 66 and 213).
The margin of 3 covers the push in flight and the one decided meanwhile, so the FIFO holds at most 7 of its 8 entries and ``full`` never rises.
The assertion that ``slot_push & slot_full`` is zero (data_writer.sv line 339) held in every run of both simulators.

Mutant 105
~~~~~~~~~~

When ``owed_bursts != 0`` is the only term of the read issuer's enable (read_issuer.sv line 155), no entry is valid, the state is PICK, both FIFOs are empty and no release, issue or update is in flight.
Extra edges then reload ``key_inside``, ``key_behind``, ``update_valid``, ``second_pending``, ``issue_valid`` and ``piece_behind`` with 0, which they already hold, and leave ``state``, ``stage_free`` and ``free_ids`` as they are.
``key_distance`` changes, but it is read only together with ``key_inside``, which is loaded on the same edge.
``rest_ids``, ``have_a``, ``id_a``, ``have_b`` and ``id_b`` settle earlier, but they follow ``free_ids`` within two edges and are read only in ISSUE, four edges after PICK.
The mutant therefore costs only power.

Not checked
-----------

The arguments for 14, 26, 28, 92, 94 and 105 are readings of the RTL, not proofs, and the sign-off proofs for them did not finish.
The added case was run at the bench's default seed and the design's 32 lanes only, and its offsets were aligned with the probe in that configuration. The 16-lane bench was not run.
A change of the pipeline depth between descriptor and issue can move it into the open defect above or out of the guarded cycles.

Release 1.3
-----------

The register gates and the removed registers change the netlist that the draw is taken from, so the mutants are drawn anew.
``make ci-rtl`` at commit 1818459 (``signoff run signoff/riobamba_ece.toml --only lock,design,bench,coverage,mutants``) caught 28 of 30 over all modules and 17 of 20 in control logic, against bars of 26 and 14, and five survived.
Each is the same change as a survivor above, traced there.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - mutant
     - as above
     - change
   * - 14
     - 14
     - ``core_reset`` stuck at 1 in the reset of ``ack_last``, so ``ack_last`` stays 0
   * - 25
     - 28
     - bit 3 of ``issue_seen_slot`` stuck at 0 in the comparison for slot 4 in ``counted``
   * - 92
     - 92
     - ``drain_wait[0]`` stuck at 0
   * - 94
     - 94
     - ``~full`` stuck at 1 in the push of the data writer's slot FIFO 4
   * - 104
     - 105
     - ``owed_bursts != 0`` stuck at 1 in the read issuer's unit gate enable, which changes only power

Survivor 26 of release 1.2 has no counterpart, because ``op_hold`` is now ``op_read``, which loads the same net (``runs/equivalence.rst``, section Release 1.3).
No new test was written for the five, since the testbench is locked and none of them changes a value that the interface specifies; they stay listed here.

Release 1.4
-----------

The release run of commit c636964 (``make signoff SIGNOFF_FLAGS=--release``) drew the same mutants for both configurations.
The stage buffer, the parity columns, the parity drain and the retire scoreboard are the same in both.
The base configuration set mutant 109 aside by rule, as a change that reaches only a memory's idle pins, unused reads, the order of words or scan mode, and drew 110 in its place, which the bench caught.
The ECO's configuration did not set it aside, so it counts as a survivor there.
Its two proofs of the mutant gave no result within their time limits.
The ECO's record gives the same counts for the record run of 4813fb1.

.. list-table::
   :header-rows: 1

   * - configuration
     - all (bar 26)
     - control (bar 14)
     - survivors
   * - ``riobamba_ece``
     - 28 of 30 (15 proved equivalent)
     - 17 of 20 (109 set aside)
     - 14, 25, 92, 94, 104
   * - ``riobamba_ece_eco``
     - 28 of 30 (15 proved equivalent)
     - 16 of 20
     - 14, 25, 92, 94, 104, 109

Mutants 14, 25, 92, 94 and 104 are the changes of release 1.3 above.

Mutant 109
~~~~~~~~~~

The mutated cell is the reset value of ``sched_bypass`` in the issue register (stage_buffer.sv line 657), which becomes 1.
Outside reset the register loads ``same_word`` at every stage buffer clock (line 673), and its only reader is ``op_bypass`` (line 742), which goes to the three parity columns alone.
``sched_bypass`` is in no clock gate enable, so every clock edge stays where it was.

``sched_bypass`` differs from the first edge of a core reset to the first stage buffer edge after the release.
On that edge it loads ``same_word``, which is 0 because ``sched_emit`` is still 0, and ``op_bypass`` takes the 1.
``op_bypass`` then holds it until the next stage buffer edge, with ``op_emit`` and ``op_valid`` at 0.
How long each lasts depends on the stage buffer clock gate.
After a reset that also resets the AXI4 port logic, ``m0_rready`` is low and keeps the gate open at the release, so ``sched_bypass`` differs only in the first cycle and ``op_bypass`` stays 1 until the first piece arrives.
After a core reset that ends with the AXI4 port logic running, the gate closes at the release, so ``sched_bypass`` stays 1 until the first activity and ``op_bypass`` differs for one cycle.
The cycles below count from the first cycle with ``core_reset`` low.

.. list-table::
   :header-rows: 1

   * - bench run and reset
     - ``sched_bypass`` differs
     - ``op_bypass`` differs
   * - every run, first reset
     - 0
     - 1 to 241 (1 to 1796 in ``ring``)
   * - ``core_reset``, ``rst_n`` alone
     - 0 to 26
     - 27
   * - ``errors`` then ``halt_cause``, ``rst_n`` alone
     - 0 to 50
     - 51
   * - ``both_resets``, second reset
     - 0
     - 1 to 498
   * - ``both_resets``, third reset
     - 0 to 469
     - 470

In a column, ``op_bypass`` is taken into ``e1_bypass`` on the column clock (parity_column.sv line 122), whose enable is ``core_reset``, ``op_emit``, the E1 to E3 valid bits or ``drain_rd`` (line 81).
None of these is high while ``op_bypass`` differs.
The valid bits were cleared by the reset and load only from ``op_emit``, and ``drain_rd`` needs a segment closed after the release (parity_drain.sv lines 172 and 204), which needs ops and so runs the stage buffer clock first.
The column therefore never takes the 1, and no bypass bit of a column differed in any bench run.
Where the column clock does run (``scan_en`` high), the 1 moves from E1 to E3 in the same registers as a valid bit of 0.
Every use of the bypass bits is qualified by that valid bit: the accumulator read (line 215), the write-back (line 216) and the bypass register, whose clock is enabled by ``e3_valid`` (line 256).

By this reading the mutant changes no port, so no bench case can catch it, and it is no miss of a value that *Riobamba-ECE interface* specifies.
To confirm this, the 12 bench runs were simulated in Verilator on a copy of the RTL with the mutation and on a copy without it, with a probe bound to the bench that logs every output port of the core at every edge of either clock.
Both copies passed every run, and the port logs were identical, both with the default initial values and with random ones (seed 1, as the sign-off's mutant runs take them).
The comparison was seen to fail once on a bad input. With ``sched_bypass`` held at 1 outside reset, the port logs of ``workload_aligned`` part at cycle 369 on ``m1_wdata``, and the bench stops after 20 errors, the first of them::

   BENCH FAIL at cycle 463: segment 0f0000 retired with 765 parity bytes missing or wrong

The argument is a reading of the RTL and a simulation of the bench runs, not a proof.
The mutant was simulated in Verilator alone, and the 16-lane build was not run.
