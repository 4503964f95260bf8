Formal check of the halt cause
==============================

The halt cause rules of *Riobamba-ECE interface* (sections Errors, Register ring and Resets) are proved on the RTL with SymbiYosys, by k-induction with the Yices solver.
Two of them cannot be reached by the bench, which drives the ports in whole transactions: two causes in one core cycle, and a cause in the cycle in which an APPLY completes.
Both are proved here, together with the rest of the rules on the descriptor queue's cause bits and their path to STATUS over the ring.

``make formal`` runs three tasks of ``formal/halt_cause.sby``, and ``make formal-mutants`` runs the proofs again on mutated copies of the RTL.
The results below come from commit 0e8dfec with an empty ``build/formal``.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - task
     - design
     - inputs
   * - queue
     - ``desc_queue`` alone, with its 26 clock gates (149 flops with the checker's, 26 latches)
     - every port of the queue is free, ``core_reset`` included
   * - top
     - ``riobamba_ece`` from every RTL file, reduced to the input cone of the checks: the queue's halt logic, the status registers, the core reset logic and the ring node (116 flops with the checkers', 11 latches)
     - 16 nets that these read from the rest of the core are cut and take any value at any step (``cfg``, ``cfg_valid``, ``apply_pending``, ``copy_done``, ``request``, ``window_armed``, ``window_base``, ``overflow``, ``piece_behind``, the five ``update_`` nets, ``axi_owed`` and ``core_idle``). Every port is free.
   * - cover
     - as top
     - as top

The RTL is read with ``SYNTHESIS`` defined, as synthesis reads it, so its own simulation assertions are left out.
The clock gate cell is the bench's behavioural model, a latch that is open while the clock is low.
Because of these latches and the two unrelated clocks, the proof steps on a global clock and ``clk`` and ``clk_ring`` are free inputs, so any order of edges of the two clocks is allowed.
A core cycle takes at least two steps.
``scan_en`` is assumed 0.
Every register starts at an arbitrary value, and the checks begin at the first clk edge that samples ``core_reset``.

Properties
----------

A cause is a rejected descriptor (the queue's ``refuse``) or an overflow (``overflow`` or ``piece_behind`` at the queue).
"At an edge" means the values sampled at a clk edge and the register values after it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - property
     - statement
     - interface rule
   * - ``taken_with_halt``
     - At an edge with no reset, no halt and no completing APPLY, and at most one cause, ``halt`` is set exactly when a cause arrives, and ``halt_reject`` and ``halt_overflow`` equal the two causes.
     - Errors, each bit taken in the core cycle in which the halt begins, and no halt without a cause
   * - ``two_causes``
     - At such an edge with both causes, ``halt`` and both cause bits are set.
     - Errors, both bits set when both causes arrive in that cycle
   * - ``held_while_halted``
     - At an edge while halted with no reset and no completing APPLY, ``halt`` stays set and both cause bits keep their values, whatever arrives.
     - Errors, neither changes while the halt lasts
   * - ``cleared_by_apply``
     - At an edge while halted at which an APPLY completes (``copy_done``), ``halt`` and both cause bits clear, whatever arrives.
     - Errors, both clear in the cycle in which the halt ends
   * - ``apply_cycle_cause``
     - At an edge while not halted at which an APPLY completes, ``halt`` and both cause bits stay clear whatever arrives, and a rejected descriptor still raises ``reject`` for its record.
     - Errors, a cause in the cycle of a completing APPLY starts no halt and sets neither bit
   * - ``cleared_by_reset``
     - At an edge that samples ``core_reset``, ``halt`` and both cause bits clear.
     - Errors and Resets, clear on ``rst_n`` (through the core reset)
   * - ``halt_has_cause``
     - ``halt`` equals ``halt_reject`` or ``halt_overflow``.
     - Errors, a halt always has its cause
   * - ``status_follows_queue``
     - ``status_halted``, ``status_halt_reject`` and ``status_halt_overflow`` hold the queue's three bits of the last clk edge, or 0 after an edge that samples ``core_reset``.
     - Register ring, the three bits leave the core together
   * - ``status_has_cause``
     - ``status_halted`` equals ``status_halt_reject`` or ``status_halt_overflow``.
     - Register ring, HALTED never leaves the core without its cause
   * - ``sync_first_stage``
     - The first flop of the HALTED, HALT_REJECT and HALT_OVERFLOW synchronizers holds the status register sampled at the last clk_ring edge.
     - Register ring, one synchronizer for each bit, with no reset
   * - ``sync_last_stage``
     - Their second flop holds the status register of the clk_ring edge before.
     - Register ring, same path and lag for the three bits
   * - ``status_response``
     - After a STATUS read frame for this node is taken at a clk_ring edge, ``ring_out_valid`` is set and ``ring_out_data`` is a response for index 0x02 whose bits 3, 5 and 6 are the status registers sampled two clk_ring edges earlier.
     - Register ring, STATUS bits 3, 5 and 6. Resets, a ring reset leaves the bits as the core holds them.

The queue properties are checked in both the queue and the top tasks. Together the first six give the next value of ``halt``, ``halt_reject`` and ``halt_overflow`` at every edge after the first reset.
None of the three synchronizer properties has a premise on ``ring_reset``, so they hold through a ring reset.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 12 14

   * - task
     - mode
     - result
     - time
     - checks
   * - queue
     - prove, base case 20 steps
     - PASS, induction closed at its second step
     - 3 s
     - 7 assertions
   * - top
     - prove, base case 20 steps
     - PASS, induction closed at its second step
     - 5 s
     - 12 assertions
   * - cover
     - cover, 40 steps
     - PASS, 6 of 6 covers reached
     - 8 s
     - 6 covers

``make formal`` took 9.3 s of wall time with two jobs.
From ``build/formal/halt_cause.log``::

   [build/formal/halt_cause_queue] summary: successful proof by k-induction.
   [build/formal/halt_cause_queue] DONE (PASS, rc=0)
   [build/formal/halt_cause_top] summary: successful proof by k-induction.
   [build/formal/halt_cause_top] DONE (PASS, rc=0)
   [build/formal/halt_cause_cover] DONE (PASS, rc=0)

The covers show that the premises are reached after a core reset, so no proof holds only because its case never occurs.
They run on the top model, whose behaviours are a subset of those of the queue alone.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - cover
     - case reached
     - step
   * - ``cover_apply_overflow``
     - an overflow in the cycle of a completing APPLY
     - 3
   * - ``cover_apply_reject``
     - a rejected descriptor in the cycle of a completing APPLY
     - 7
   * - ``cover_two_causes``
     - a rejected descriptor and an overflow in one cycle, with no halt before
     - 7
   * - ``cover_apply_ends_halt``
     - an APPLY that ends a halt with both cause bits set
     - 9
   * - ``cover_cause_while_halted``
     - an overflow while halted by a rejected descriptor
     - 9
   * - ``cover_response_both``
     - a STATUS response with bits 3, 5 and 6 set, sampled after the core reset
     - 14

Mutants
-------

``make formal-mutants`` copies ``rtl/``, ``formal/``, ``tb/cells`` and ``tb/macros`` into ``build/formal/mutants/<mutant>``, replaces one piece of text that must occur exactly once, and runs the task that holds the property.
A mutant counts as killed only if the task ends FAIL with a base case counterexample for its property, that is from a reset state and not only from the induction step.
All 12 were killed in 41 s.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - mutant
     - change
     - counterexamples (property aimed at first)
   * - ``piece_not_a_cause``
     - ``halt_overflow`` takes ``overflow`` only
     - ``taken_with_halt``, ``halt_has_cause``, ``two_causes``
   * - ``overflow_masks_reject``
     - ``halt_reject`` is masked by an overflow in the same cycle
     - ``two_causes``
   * - ``overflow_retakes_cause``
     - the cause bits load again on an overflow while halted
     - ``held_while_halted``
   * - ``gate_misses_apply``
     - ``copy_done`` left out of the queue's clock gate enable
     - ``cleared_by_apply``
   * - ``apply_keeps_reject``
     - ``halt_reject`` loads ``refuse`` without the ``copy_done`` mask
     - ``apply_cycle_cause``, ``halt_has_cause``
   * - ``reset_keeps_reject``
     - ``halt_reject`` holds in reset
     - ``cleared_by_reset``, ``halt_has_cause``, ``taken_with_halt``
   * - ``piece_does_not_halt``
     - ``piece_behind`` left out of the next value of ``halt``
     - ``halt_has_cause``, ``taken_with_halt``
   * - ``status_overflow_masked``
     - ``status_halt_overflow`` is masked by ``halt_reject``
     - ``status_follows_queue``
   * - ``status_reset_keeps_reject``
     - ``status_halt_reject`` loads ``halt_reject`` in reset
     - ``status_has_cause``, ``status_follows_queue``
   * - ``reject_sync_from_overflow``
     - the HALT_REJECT synchronizer samples ``halt_overflow``
     - ``sync_first_stage``, ``sync_last_stage``, ``status_response``
   * - ``single_flop_sync``
     - ``sync_cell`` output taken from its first flop's input
     - ``sync_last_stage``, ``status_response``
   * - ``status_bits_swapped``
     - STATUS bits 5 and 6 swapped in the ring node's read value
     - ``status_response``

Of the queue mutants, only the gate mutant lies outside the next-state logic of the three registers. It shows that the proof models the queue's clock gate, so a halt that cannot clear because its gate stays closed is found.

Checks seen to fail
-------------------

Each failure below was made on a copy of the tree, and each make target exited with an error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - outcome
   * - ``sync_first_stage`` removed
     - top ended ``DONE (UNKNOWN, rc=4)`` with the induction failing on ``sync_last_stage``, and ``make formal`` failed
   * - ``cover_two_causes`` made unreachable (``halt`` required clear)
     - cover ended ``DONE (FAIL, rc=2)`` with the cover listed as unreached, and ``make formal`` failed
   * - ``sby`` not on the path
     - ``sby: not found``, and ``make formal`` failed
   * - an added mutant that swaps the operands of an AND
     - the proof passed, the script printed ``FAIL operands_swapped`` and ``make formal-mutants`` failed

Two faults of the checks themselves were found while they were written.
The status checks first kept their own reset flag, and the induction step could start from a state in which that flag was set and the queue's was not, so the top task ended UNKNOWN. The status checks now take the queue checker's flag.
The ring cover was first reached from arbitrary start values, before any core reset. It now counts only samples taken after the core reset, with its own flags starting clear, and is reached at step 14.

Not covered
-----------

* The sources of the causes. The proofs hold for any ``refuse``, ``overflow`` and ``piece_behind``, and do not check that the reject reasons, a member count past 256, or a piece for a closed or retired segment raise them.
* The reset path from ``rst_n``. ``cleared_by_reset`` starts at ``core_reset``, and the reset synchronizer and the hold of the core reset while AXI4 transfers are owed are in the top model but carry no property.
* The APPLY path. ``copy_done`` and ``apply_pending`` are cut, so the end of a halt by an APPLY that was pending when it began, and the clear of HALTED at most one clk_ring cycle after PENDING falls, are not checked.
* Metastability. The synchronizers are ideal flops, so the clk_ring cycle in which a response can show HALTED apart from its cause bits is not modelled.
* Scan mode, and the kit's clock gate cell itself, which is replaced by the bench's model.
* The top's output ports. The cone reduction leaves them undriven, and ``status_response`` reads the ring node's output register, not the ``ring_out_data`` pin.
* Other STATUS bits, other registers and the forwarding of frames that are not for this node.
* The netlist and the layout. These proofs are on the RTL only.
