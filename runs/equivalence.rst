Equivalence of the placed netlist
=================================

The placed netlist (107,138 cells from synthesis, with 26,458 scan flops, two lockup latches, taps and the repair's buffers) is proved against the RTL in functional mode, with ``scan_en`` held at 0 and the scan outputs taken off both sides.
The verdict and diagnosis lines of every run below are kept with the tools (``tools/logs/equivalence.txt``).

One step
--------

The first form proved the placed netlist straight against the reference netlist of the RTL, guided by the stages of synthesis.
It ended inconclusive because no relation between the registers was found, and the checker asked for the resets to be named.
With both resets named and held for eight cycles it ran out of its budget of 1,800 s instead, after 1,444 s of search.

Timing repair at placement rebuilds cones of logic (355 in this run), which the stages of synthesis cannot guide.

Two steps
---------

The proof now meets at the synthesized netlist.
The layout step proves the placed netlist against the synthesized one, and the RTL step proves the synthesized netlist against the RTL with the stages as hints.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - step
     - time
     - verdict
   * - layout, synthesized against placed
     - 2 min
     - equivalent, scan_en held at 0, taps ignored
   * - RTL, reference against synthesized
     - 15 min budget
     - inconclusive, no relation between the registers
   * - RTL, by hand with a budget of 3,600 s
     - 47 min
     - inconclusive after 2,804 s of search

A paired comparison, register by register, failed at once on names: 50,009 register bits had no partner.
The RTL step therefore stays open in the pending list as ``equivalence_rtl``, and CI reports it without failing, while the layout step must prove.

A bad input
-----------

The layout step was run on a copy of the placed netlist in which the inverter that drives ``hbo_strb[16]`` was replaced by a buffer.
It was found not equivalent, with ``hbo_strb[16]`` among the differing points, and the script failed on that exit.

Registers of the reference and the netlist
------------------------------------------

The first of three attempts on the RTL step counted the registers on both sides, on a snapshot of the RTL as checked in at the start of this work (``retire_scoreboard.sv`` with the held discard).
Synthesis of that snapshot is byte for byte the netlist that the layout build made from it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - register bits
     - reference
     - netlist
   * - in word-level registers of the reference
     - 26,531 in 530 cells
     -
   * - flip-flops
     -
     - 26,470
   * - read by nothing, so left out by synthesis
     - 61
     -
   * - clock gates
     - 17
     - 17

The figure of 50,009 is not a count of the reference.
It is the sum of the bits without a partner on both sides, 25,035 of the reference and 24,974 of the netlist, once 1,496 pairs had been found by behaviour (26,531 + 26,470 - 50,009 = 2 x 1,496).
No register paired by name, because the reference names each bit after its word-level cell (such as ``_28593_[0]``), while the netlist names each flip-flop after its RTL register and bit.
Synthesis joins no constant, equal or complementary registers under the register policy of the flow, and the RTL holds no memory that synthesis builds from cells, so the two sides differ only by the 61 unread bits.
Nine more register bits, the pass flags of the 16-lane build, are loaded but never read, and neither side holds them.

A short script, which is not kept, split the reference's word-level registers into single bits and named each bit after the flip-flop that the register record of synthesis gives for it, so that all 26,470 pair by name.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - form
     - time
     - verdict
   * - registers paired by name
     - 10 s
     - not equivalent at 321 points of the aligner (``aligned_data``, ``aligned_mask``), where the checker suspects a register of holding the complement of its partner
   * - registers paired, either polarity allowed
     - 147 s
     - inconclusive, the pairing by name was lost (53,035 bits without a partner)
   * - registers free, both resets held eight cycles, names as above
     - 951 s
     - inconclusive, no relation between the registers found

The register record of synthesis, written with the polarity of what each cell stores, gives every flip-flop as inverted, so a comparison against the plain reference has to allow the complement.
At full size that comparison did not keep the pairs that the names give.

Units alone
-----------

The second attempt synthesized each unit under the top alone with the flow's script (a 1 ns clock on ``clk`` where the unit has one, the hierarchy of the unit flattened), wrote the unit's reference, named its register bits as above, and compared register by register with either polarity allowed.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - unit
     - registers
     - time
     - verdict
   * - aligner, config_sync, data_writer, desc_queue, host_bus_pipe, parity_column (first column), read_issuer, reset_sync, retire_scoreboard, ring_node, stage_buffer, sync_cell
     - 18,480
     - 0 to 3 s each
     - equivalent
   * - parity_drain
     - 6,682
     - 12 s
     - inconclusive at ``m1_wdata``, which rests on an unknown value of the reference; the diagnosis also lists 7,036 differing points, which were not examined

The second and third parity columns were not run, because the reference writer takes no parameters.
The top against the proved units was not run either.
Joining such a chain to the flat netlist of the layout would need a second, gate-to-gate proof of the flat netlist against the hierarchical one, whose logic synthesis builds separately, or a layout built from the hierarchical synthesis flattened, which gives up the optimization across unit borders and changes the layout's netlist.
Neither was tried, because the third attempt reached the flat netlist directly.

The unknown value comes from ``parity_drain.sv`` line 273, where ``buffer[w_member]`` reads one of three entries with a two-bit index.
The index never reaches 3, because ``w_member`` counts 0, 1, 2 from reset, but a register-by-register proof starts from any state and so sees the read past the end.

Registers paired by name
------------------------

The third attempt used the word-level design that synthesis can write beside its netlist: the RTL as read, in word-level cells, whose flip-flops are the cells of the netlist under their instance names and with their polarity.
The proof compares it with the netlist register by register.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - form
     - time
     - verdict
   * - word-level design against the layout's synthesized netlist, RTL as checked in
     - 3 s
     - inconclusive at ``u_parity_drain.m1_wdata``, the unknown value of line 273
   * - the same, both from a synthesis that fixes every open value as it reads the RTL
     - 8 s
     - equivalent
   * - the same, with the default reading and line 273 guarded (``(w_member == 2'd3) ? '0 :`` before the read)
     - 5 s
     - equivalent
   * - netlist with open values fixed against the layout's netlist, registers paired
     - 6 s
     - not equivalent at the 256 bits of ``u_parity_drain.m1_wdata``, and nowhere else
   * - the same, registers free, both resets held eight cycles
     - 900 s
     - inconclusive, wall budget used up

The synthesis that fixes open values gives 107,354 cells against 107,091 (0.25% more) and an estimated worst slack of -107 ps against -198 ps, which is mapping noise.
The one-line guard gives 107,275 cells.
Writing the word-level design leaves the netlist byte for byte as it was.

CI form
-------

The RTL step now runs the flow's synthesis script a second time, with the word-level design written beside the netlist, and compares that design with the layout's synthesized netlist register by register.
Two runs of the script on the same RTL give the same netlist, so the names fit.
The script compares the two netlists byte for byte first and fails where they differ, as it did for a netlist made from the guarded RTL and checked against the RTL as checked in.
The layout step is as before.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - run, on the placed netlist of the layout build
     - time
     - verdict
   * - second synthesis
     - 21 s CPU
     -
   * - RTL step, RTL as checked in
     - 3 s
     - inconclusive at ``u_parity_drain.m1_wdata``, open in the pending list
   * - layout step
     - 15 s
     - equivalent, scan_en held at 0, taps ignored
   * - whole script
     - 26 s
     - passes, with the RTL step reported as open

The RTL step proves in 5 to 8 s once line 273 is guarded, or once synthesis fixes open values as it reads the RTL, and the whole check then fits well inside the 10 minutes that CI gives it.
The script lets an open RTL step pass only while the pending list names it, and a difference in either step always fails the run.

A second bad input
------------------

The script was run on the guarded RTL with a copy of its synthesized netlist (used as the placed netlist too) in which the first two-input AND gate (``_111174_``) was made an OR gate.
The RTL step was found not equivalent at the one register that the gate feeds (``u_stage_buffer.sched_tag[4]``), naming the changed gate as the cause, and the script exited 1 although the pending list names the RTL step.
With the byte comparison in place, the script now stops at that comparison on the same input, before the proof runs.

Weaknesses of the RTL
---------------------

The register count and the proofs show the following in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - place
     - bits
     - finding
   * - ``parity_drain.sv`` lines 247, 273 and 301
     - 3 reads
     - reads of three-entry arrays with a two-bit index, which synthesis warns of; lines 247 and 301 sit behind a test of the index, while line 273 rests only on ``w_member`` never reaching 3, and blocks the proof
   * - ``u_read_issuer.u_piece_fifo.entries``
     - 32
     - one bit of each of the 32 entries is never read
   * - ``u_data_writer.u_w_fifo.entries``
     - 8
     - bit 0 of each of the 8 entries is never read
   * - ``u_desc_queue.entry_older``
     - 8
     - one bit of each row is never read
   * - ``u_aligner.held_beat[255:248]``
     - 8
     - the top byte of the held beat is never merged, because a rotation of at most 31 bytes takes byte 31 from the new beat
   * - ``u_stage_buffer`` (``aw_words[3]``, ``op_last``, ``sched_last``, ``e1_last``, ``e2_last``)
     - 5
     - never read
   * - pass flags of the 16-lane build (``e1_pass`` and ``e2_pass`` of each column, ``op_pass``, ``sched_pass``, ``cur_pass_read`` of the stage buffer)
     - 9
     - loaded but never read at 32 lanes

   * - ``u_pending_sync`` at the top and ``u_config_sync.u_pending_sync``
     - 2
     - two synchronizers of the same signal on ``clk``, whose first stages load the same net and can disagree for a cycle after a change
   * - ``u_stage_buffer`` (``stage_release``, ``sched_read``, ``sched_hold``; ``sched_emit``, ``sched_final``)
     - 5
     - two groups of registers that load the same net on the same clock, so each group is one register held several times

The register record of synthesis names no bit as constant and none as equal to another, because the flow's register policy keeps such registers.
The copies above were found by the data nets of the word-level design and are not proved equal.
Further registers load the same net on different gated clocks (such as ``u_aligner.e1_emit`` and ``e1_valid`` of each parity column), which is expected where each unit gates its own clock.

Not run
-------

The new form was not run from a clean clone in CI nor through ``make equiv``, whose folder lies in the layout build, but the script was run with the same arguments into a folder of its own.
It was not run on a layout built from the guarded RTL or from a synthesis that fixes open values.
The reference of the new RTL step is written by the synthesis tool itself, as the earlier reference was, so a fault in its reading of the RTL would not be seen, and it takes the 61 unread bits as unread on trust.
Glitches on clocks and resets and the clock crossings are left to sign-off, as before.

Release 1.3
-----------

Release 1.3 removes every finding of the table above but the three guarded reads, which stay, and adds one guard of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - finding
     - change
   * - piece FIFO, one unread bit an entry
     - the piece length is held in 8 bits with 256 stored as 0, so length bit 8 is not stored
   * - W FIFO, bit 0 of each entry
     - the last flag is not stored, because the burst lengths give ``m0_wlast``; the simulation check of the flag against the burst length reads a copy kept outside synthesis
   * - ``u_desc_queue.entry_older``
     - the diagonal, which compares an entry with itself, is a constant
   * - ``u_aligner.held_beat[255:248]``
     - the held beat has 31 bytes
   * - ``u_stage_buffer`` unread bits
     - ``aw_words`` stores its low three bits with 8 as 0, and the chain of last flags toward the data writer is built for simulation only, where the check above reads it
   * - pass flags of the 16-lane build
     - built only when ``LANES`` is under 32, and ``op_pass`` is a constant 0 at 32 lanes
   * - two pending synchronizers
     - the one at the top is removed, and ``u_config_sync.u_pending_sync`` feeds both readers
   * - two groups of equal registers in ``u_stage_buffer``
     - one register of each group feeds all readers (``sched_read`` and ``op_read``, ``sched_emit`` and ``op_emit``)
   * - ``parity_drain.sv``, the AW address read
     - the register gate of the ``m1_`` AW port register hides the test of ``aw_member`` that used to guard this read, so it carries the guard of the W data read, and the RTL step proves again

A synthesis of the RTL of commit 1818459 with the record of removed register bits written lists no register bit that nothing reads, against 61 in release 1.2, and keeps 26,478 flip-flops against 26,486.
Both steps of the proof end equivalent on the RTL of each unit's changes and on the merged RTL (``tools/equivalence.sh`` on the synthesized netlist, and ``make equiv`` on the placed one).
