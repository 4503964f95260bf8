Testbench for FLAGGED
=====================

Release 1.8 adds STATUS bit 7, FLAGGED, and moves ID to 0x0ECE0003, as *Riobamba-ECE interface* gives them (sections Errors, Flagged records, Register ring and Resets).
The change is made in the metal layers alone. Its RTL is ``eco/flagged_rtl.patch`` and its bench ``eco/flagged_tb.patch``, which is applied after the RTL patch to copies of ``rtl/``, ``tb/`` and ``model/``.
The bench change was written from the interface specification, before the RTL patch was read.

Bench change
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - part
     - change
   * - ring check
     - ID responses must read 0x0ECE0003. Every STATUS response is checked at bits 31:8 (zero) and at bit 7 against the bench's expectation of FLAGGED, beside the existing checks of the other bits.
   * - error responses
     - ``next_read_resp`` and ``next_write_resp`` give one chosen response to the next read, data write or parity write burst, for cases that need one error of one kind. The random injection is unchanged.
   * - ``+test=flagged``
     - a new run in ``tb/flagged_test.sv``, which the bench includes as it includes ``tb/halt_cause_test.sv``
   * - model
     - unchanged, because it holds neither STATUS nor ID

A first version of the patch bound a probe (``copy_record_probe``) into ``retire_scoreboard`` that reported every cycle with ``copy_done`` or ``record_push`` high. Sign-off's design check refuses a bench that reaches inside the design (``fail bench/inside: 1 places where the bench reaches inside the design: .../tb/flagged_test.sv:20 bind retire_scoreboard``), so the probe was taken out, and the RTL patch asserts instead, outside synthesis, that FLAGGED is set in the cycle after every flagged record posted, a copy in that cycle or not.
The counts of copies below come from runs of the first version, with the probe.

Expected FLAGGED
~~~~~~~~~~~~~~~~

The bench holds FLAGGED as clear, set or either, and checks a STATUS response only once a set number of ring cycles has passed since the expectation changed.
Four ring cycles are allowed after a record is taken or a core reset reaches the core: three for the synchronizer and one for the response.

A retired or discarded record with flags, taken from the record port, sets the expectation.
An open segment of the model with flags makes a clear expectation either, because its record can be posted in any cycle.
An APPLY seen at the node makes a set expectation either, because the copy may clear it before the bench sees PENDING fall.
The first STATUS response without PENDING after the APPLY marks the copy, and from the next ring cycle on FLAGGED must read clear, unless a flagged segment of a later epoch may have set it again.
Records of the epochs before the APPLY are all posted before that copy, because the core takes a copy only with no segment open, so such a record taken after the copy was seen changes nothing.
A core reset makes the expectation clear.
A ring reset during an APPLY leaves a set expectation either until the next copy is seen or the next core reset, because the core may or may not have taken the copy.

The flagged run
---------------

``+test=flagged`` reads STATUS and ID over the ring as software does. Each case checks FLAGGED after the synchronizer's lag, and each APPLY is followed by a STATUS read in every ring cycle until the read after the one where PENDING fell, which must show FLAGGED clear (and HALTED and both cause bits clear where the APPLY ends a halt).

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - case
     - expected
   * - four rows with no error response
     - clear
   * - one read, data write or parity write response of SLVERR or of DECERR (six cases), read back to back from the take of its record
     - set, and the record carries that flag alone. Still set after a further row without flags. Clear after the APPLY.
   * - member overflow
     - set by the discarded record with flag bit 6 alone. Clear with HALTED and the cause bits after the APPLY that ends the halt.
   * - rejected descriptor as the first after a copy, no segment open
     - one rejected record, FLAGGED clear
   * - half-described segment discarded on a reject, no flags
     - clear
   * - the same with a read DECERR in the segment
     - set by the discarded record. Clear with HALTED and the cause bits after the APPLY.
   * - the same without flags, FLAGGED set before by a parity SLVERR
     - set through the halt
   * - ring reset alone while set
     - set in every answered read from the first ring cycle after the reset, ID 0x0ECE0003, set after further rows
   * - core reset alone while set
     - clear during the reset after the lag and after it, ID 0x0ECE0003
   * - APPLY written with a flagged row retired and the next row half described
     - PENDING and FLAGGED both set at once and 200 cycles later. The rest of the row, with a data write DECERR, is taken and retired before the copy, and FLAGGED reads clear after it.
   * - flagged row whose parity responses are released 0 to 9 cycles after an APPLY, with a rejected descriptor waiting for the copy (ten cases)
     - clear after the copy. The rejected record that follows does not set it.
   * - APPLY pending when a reject discards a segment with a read DECERR, the reject offered 0 to 4 cycles after the APPLY (five cases)
     - the copy ends the halt at once, and FLAGGED, HALTED and the cause bits read clear one ring cycle after PENDING falls

The last two groups seek a copy in the cycle in which a record is posted, over two ring clock periods of offsets.

Results
-------

The figures of this section, apart from the last paragraph, come from runs of the first version of the patch, with the probe, on the first version of the RTL patch, whose FLAGGED register stood at the top level on the ungated clock. Its behaviour at the ports is that of the present one.
Every run of ``design.json`` (``bench.plusargs``) and ``+test=flagged`` passed in Verilator and in the event simulator, on a copy of the locked sources with ``eco/flagged_rtl.patch`` and then ``eco/flagged_tb.patch`` applied.
The patch was checked to apply cleanly to a fresh copy, and the patched ``tb/`` and ``model/`` equal the working copy from which it was made.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - runs
     - sources
     - Verilator
     - event simulator
   * - the 12 runs of ``design.json``
     - patched RTL and bench
     - pass
     - pass
   * - ``+test=flagged``
     - patched RTL and bench
     - pass, 19,819 cycles
     - pass, 19,807 cycles
   * - the 12 runs of ``design.json``
     - locked RTL and bench
     - pass
     - pass
   * - the 12 runs and ``+test=flagged``, ``LANES`` = 16
     - patched RTL and bench
     - not run
     - pass
   * - ``errors`` then ``halt_cause``, ``cases``, ``backpressure``, ``ring``, ``core_reset``, ``ring_reset``, ``both_resets`` and ``flagged``, seeds 2 to 9 (64 runs)
     - patched RTL and bench
     - not run
     - pass
   * - the 12 runs and ``+test=flagged``, zero-delay gate-level
     - synthesized netlist of the patched RTL (77,981 cells)
     - elaborated, not run
     - pass

The rates are those of the locked bench on the locked RTL:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - beats per 1,000 cycles
     - aligned
     - shifted
     - coarse
     - reorder
     - k2
     - interleaved
   * - Verilator
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - 690
     - 911
   * - event simulator
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - 688
     - 949

In the 26 copies of the flagged run that cleared a set FLAGGED, it read clear one ring cycle before PENDING fell, in both simulators.
The general ring check, which applies the same bound to every STATUS response, passed in every run.

Copy and record in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first version, the probe saw no cycle in which the core took a copy while a record was posted, in any run.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - run
     - copies
     - with a record
     - nearest record before and after a copy, cycles (Verilator, event simulator)
   * - ``workload_aligned``, ``shifted``, ``coarse``, ``k2``, ``reorder``, ``backpressure`` (each)
     - 2
     - 0
     - 216 and 179, 214 and 181
   * - ``errors`` then ``halt_cause``
     - 11
     - 0
     - 189 and 79, 177 and 79
   * - ``ring``
     - 24
     - 0
     - 17 and 211, 16 and 216
   * - ``core_reset``
     - 3
     - 0
     - 216 and 179, 214 and 181
   * - ``ring_reset``
     - 40
     - 0
     - 15 and 179, 15 and 181
   * - ``both_resets``
     - 4
     - 0
     - 216 and 179, 214 and 181
   * - ``cases``
     - 14
     - 0
     - 16 and 179, 15 and 181
   * - ``flagged``
     - 41
     - 0
     - 15 and 18 in both
   * - total
     - 149
     - 0
     - 

The 64 seeded runs took 1,112 copies, none with a record posted.
The nearest that the flagged run came is a record 15 cycles before a copy and another 18 cycles after one.
As the specification says, the coincidence does not arise with the present core: every record of a window is posted before the engine reads idle, and the copy follows only after the request and acknowledge have crossed to the ring and back, while ``desc_ready`` is low.

Checks seen to fail
-------------------

Each mutation below was made in a scratch copy of the patched RTL, and the flagged, ``errors`` then ``halt_cause``, ``cases``, ``workload_aligned`` and ``ring`` runs were made in the event simulator.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - RTL
     - runs failing
     - first message of the flagged run's own checks
   * - locked RTL (ID 0x0ECE0002, no FLAGGED)
     - flagged, errors, cases, ring
     - ``ID 0ece0002 before the flagged records``
   * - copy does not clear FLAGGED
     - flagged, errors, cases
     - ``STATUS 00000096 one ring cycle after PENDING fell after a read SLVERR, expected FLAGGED clear``
   * - every record sets it
     - all five
     - ``STATUS 00000096 after rows without error responses, expected FLAGGED 0``
   * - retired records alone set it
     - flagged, errors, cases
     - ``STATUS 0000005e after a member overflow, expected FLAGGED 1``
   * - flag bit 6 left out
     - flagged, errors, cases
     - ``STATUS 0000005e after a member overflow, expected FLAGGED 1``
   * - cleared by the ring reset
     - flagged, errors
     - ``STATUS 00000014 in read 3 after a ring reset, expected FLAGGED``
   * - not cleared by the core reset
     - flagged, errors
     - ``STATUS 00000082 during a core reset, expected FLAGGED 0``
   * - one more ring flop before the synchronizer
     - flagged, errors
     - none. The general check fails: ``STATUS FLAGGED 0, expected 1``
   * - three more ring flops before the synchronizer
     - flagged, errors, cases
     - ``STATUS 00000096 one ring cycle after PENDING fell after a read SLVERR, expected FLAGGED clear``
   * - copy takes priority over a flagged record in the same cycle
     - none
     - none

The clearing bound alone fails only from three more ring flops on, because FLAGGED reads clear a ring cycle ahead of PENDING. One or two more flops are caught by the four-cycle lag allowed after a record is taken.
The probe's coincidence check, in the first version, was seen to fail with a scratch probe that took every flagged record as posted in the cycle of a copy: on the patched RTL the flagged run passed with 28 such cycles, and with ``record_flagged`` tied low it failed with ``STATUS 00000016 after a flagged record posted in the cycle of a copy, expected FLAGGED``.

Not covered
-----------

The priority of a flagged record over a copy in the same cycle, which the specification requires, is not exercised: no stimulus at the ports reached that cycle, and the mutant that reverses the priority passes every run. The RTL's assertion would fail if the cycle were reached and the priority were lost.
``+test=flagged`` is not among the runs of ``design.json``, which stays that of the base. The metal-only configurations run it after the 2+3 copy (``+test=k2 +then=flagged``), since sign-off takes at most twelve runs of a bench.
The gate-level runs here were zero-delay runs of the synthesis netlist, not of the metal-only layout's netlist. Sign-off's own gate-level runs of the changed layout are in the record run (*Metal-only change of release 1.8*).
Where a ring reset meets an APPLY, or a record of an earlier epoch is taken while an APPLY is pending, the general check accepts either value of FLAGGED until the next seen copy or core reset.

No place was found where the patched RTL disagrees with the specification.

Present version
---------------

The present patches, ``eco/flagged_rtl.patch`` with its assertion and ``eco/flagged_tb.patch`` without the probe, passed sign-off's lock, design and bench checks of ``signoff/riobamba_ece_metal.toml`` on the patched copy (``make ci-metal``): design 14 of 14, bench 16 of 16 runs, rates 1,000, 1,000, 1,000, 1,000, 690 and 911. The run ``+test=k2 +then=flagged`` printed ``flagged run: FLAGGED read clear 1 to 1 ring cycles before PENDING fell, over 26 copies that cleared it`` and ``BENCH PASS``.
The assertion was seen to fail on a scratch copy whose scoreboard writes 0 instead of 1 on a flagged record, in ``+test=flagged`` in Verilator:

.. code-block:: text

   [1309000] %Error: retire_scoreboard.sv:570: Assertion failed in riobamba_ece_tb.dut.u_retire_scoreboard: riobamba_ece_tb.dut.u_retire_scoreboard: FLAGGED clear after a flagged record was posted
