Riobamba-ECE design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Rows 45 to 52 are the review of the release 1.4 change (the halt cause in STATUS) and its ECO plan, made before the patch was written.
Rows 53 to 72 are the review of the release 1.5 layout plan (*Clock trees and hold repair of release 1.5*), made before its first layout run.
Rows 73 to 80 are the review of the closure plan of the 1.1 GHz grade (*Closure of the 1.1 GHz grade*), made after its baseline run and before the layout of the release.
Rows 81 to 85 are the findings of the design review of the architecture on spare cells and metal-only changes (its sections 15 to 19), and rows 86 to 94 the review of the spare plan (plan, section Spare cells), made after the first trial layout and before the mix was fixed.
Rows 95 to 104 are the review of the release 1.8 change (STATUS bit 7 FLAGGED and ID 0x0ECE0003), of its interface and plan (*Metal-only change of release 1.8*), made after the stage's dry runs and before the bench patch and the sign-off runs.
Each row gives a case that failed, its severity, the fix now in the plan or the reason for none, and the test or run that covers it.
Bench runs are entries of the testbench's run list. Each named run passes on the RTL in the run recorded in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Aligned 8+3 copy, row by row. The accumulator banks are busy in each cycle outside the eight first touches of a row, and a drain read yields three words while ``m1_`` takes one. Without a buffer the drain steals 16 cycles per row, which gives 800 beats per 1,000 cycles.
     - serious
     - ``parity_drain`` holds 24 words (16 at least), read during first touches.
     - Murphi pipeline model, bench run ``+test=workload_aligned``
   * - 2
     - The fabric returns beat j of each of 32 bursts in turn. The landing writes then fall into one staging bank, ``m0_rready`` falls, and the rate drops to 667.
     - serious
     - The fabric must not interleave bursts, which may still complete in any order. The four-entry landing buffer is written in any order.
     - bench run ``+test=reorder``: interleaved beats with data checked (stated, not targeted), and out of order at 1,000 (see rows 27 to 32)
   * - 3
     - A ring write during the core copy is lost, a copy taken halfway through the coefficient writes mixes two sets, ``rst_ring_n`` during the capture clears registers under it, and a descriptor right after both resets runs with reset coefficients.
     - serious
     - Ring writes land in the working registers. APPLY loads a shadow whose valid flag ``rst_ring_n`` clears. The core copies it when idle through a four-phase handshake, discards a torn round, and holds ``desc_ready`` low until a valid copy has landed.
     - bench runs ``+test=ring``, ``+test=ring_reset`` and ``+test=both_resets``
   * - 4
     - ``rst_n`` falls with reads outstanding and a write burst partly sent. After release a reused read ID takes stale beats, new W beats complete the old burst, a stale B response retires a segment early, and ``awvalid`` is withdrawn before its handshake.
     - serious
     - The AXI4 port logic is reset only when both resets are asserted. Under ``rst_n`` alone it keeps its valids, completes started W bursts with zero strobes, accepts and drops owed R beats and B responses, and starts nothing, while ``desc_ready`` stays low.
     - bench run ``+test=core_reset``, with the AXI4 protocol assertions of every run
   * - 5
     - 4 KiB extents per member close 16 segments during the extent of the last member, and their 384 parity words leave only in later first touches, which gives 810.
     - serious
     - The descriptor queue holds eight descriptors, and the read issuer cuts them into one-segment pieces issued oldest segment first, so the copy runs row by row.
     - bench run ``+test=coarse``
   * - 6
     - A beat stalls at E2 behind a write to its bank after the staging read of the next beat has been issued. That read data is driven for one cycle only and is lost.
     - moderate
     - The stall is decided at E0 from the destination word, and the staging read is withheld.
     - Murphi pipeline model, bench run ``+test=cases`` (model cases P1 and P2)
   * - 7
     - With k = 3, a repeated descriptor for member 1 or one for member 5 brings a segment to 768 bytes before member 2 arrives, and the segment closes without error. Member 5 also selects a coefficient beyond k, and an extent past the window hangs the engine.
     - moderate
     - Bytes are counted per member, and more than 256 is an overflow. A member of k or more, a zero length and an extent over 16 segments are rejected. Descriptors come in the order of their first segment.
     - retirement model, bench run ``+test=errors``
   * - 8
     - The bursts of all members of a row share one ``awid``. An interconnect that orders B responses per ID holds each target behind the one before, and with 100 cycles of B latency the rate falls to about 80.
     - moderate
     - ``awid`` names the destination member, and a FIFO of segment slots per ID attributes each response.
     - the testbench's memory model, which gives every ``awid`` its own B latency in every run
   * - 9
     - The only ASAP7 flip-flop with a reset (DFFASRHQNx1) has no scan version, and SDFHx1 has no reset pin. About 2,700 asynchronously reset flip-flops would each need a multiplexer, and the scan swap cannot convert them.
     - moderate
     - Only ``reset_sync`` asserts asynchronously, and all other registers have a synchronous reset.
     - the scan shift simulation of the final netlist (``make own-scan-shift``), and the reset runs
   * - 10
     - The macro rule put each side other than the pin side at the core edge or against another macro. Eight of the ten macros broke it as drawn, and the stacks on the south edge left no row for the ``m1_`` registers.
     - moderate
     - The pin side faces its channel, and the other sides are at the core edge, abutted, or behind a stated halo. The parity columns stand on a port row of about 9 um.
     - floorplan check in CI (pin sides, halos, orientation)
   * - 11
     - An early macro clock of 50 ps built at SS shrinks to about 30 ps at FF, so most of the 2,136 macro inputs still need a hold buffer.
     - minor
     - The offset is 50 ps at FF, about 85 ps at SS.
     - hold at FF in sign-off, and the hold buffer count in the run record
   * - 12
     - A member base ending in 0xF80 gives a write burst from 0xF80 to 0x107F, across a 4 KiB boundary.
     - minor
     - Member base addresses are aligned to 256 bytes.
     - the testbench's AXI4 assertions on both managers, in every run
   * - 13
     - A flush word at the end of each aligned 256-byte extent takes nine cycles for eight beats, which gives 889.
     - minor
     - The aligner issues a flush word only while it holds bytes.
     - bench run ``+test=workload_aligned``
   * - 14
     - At k = 2 a segment has 16 source beats and 24 parity beats on ``m1_``, which limits the rate to about 667.
     - note
     - None, because the target covers 8+3 copies only. The plan states the rate.
     - bench run ``+test=k2`` (690 per 1,000 cycles)
   * - 15
     - An APPLY arrives while a segment is partly described. If ``desc_ready`` fell at once the segment would never close and the engine would hang, and a copy taken before it closed would mix two coefficient sets in its parity.
     - serious
     - While an apply is pending, ``desc_ready`` stays high until each touched segment is fully described (by the described-byte count) and then falls. The copy is taken when the engine is idle.
     - bench run ``+test=ring``
   * - 16
     - The asynchronous assertion of a reset pin reaches registers with a synchronous reset at any time, so at one edge some of them take the reset and others do not.
     - moderate
     - ``reset_sync`` follows its two asynchronously set flip-flops with two flip-flops without reset, so both edges of the domain reset are synchronous. The minimum reset lengths include them.
     - bench runs ``+test=core_reset``, ``+test=ring_reset`` and ``+test=both_resets`` at the minimum lengths; the random start state comes from the sign-off gate simulations
   * - 17
     - A rejected descriptor or a member overflow leaves its segment unable to close, and the window and all later segments of the zone stall.
     - serious
     - The engine halts. Issued reads finish, closing segments retire, and once quiescent the open segments are discarded with records. Queued and new descriptors are dropped, and the next APPLY restarts the engine.
     - retirement model, bench runs ``+test=errors`` and ``+test=cases`` (model case R5)
   * - 18
     - After a core reset, or for a new zone, nothing sets the first segment of the window, so the first descriptor is judged against a stale window and may be rejected or held for good.
     - serious
     - The first descriptor accepted after a core reset or a completed copy arms the window.
     - bench runs ``+test=ring``, ``+test=errors`` and ``+test=both_resets``
   * - 19
     - An extent held whole until all its segments are inside the window lets a set of 4 KiB extents start only once the window has emptied, so the pipeline drains every 16 segments.
     - moderate
     - Each one-segment piece is held on its own until its segment is inside the window. The coarse figure is expected near 1,000.
     - bench run ``+test=coarse``
   * - 20
     - A piece of an overlapping extent is still in flight when every member's count reaches 256, so the segment closes and its late bytes reach a closed segment (found by the retirement model).
     - moderate
     - A segment closes only when every issued piece has been accumulated. A piece that reaches a closed segment counts as an overflow.
     - retirement model, bench run ``+test=cases`` (model cases R1 and R2)
   * - 21
     - A piece whose segment has retired is held until its segment is inside the window, which never happens, so the engine never goes idle and no APPLY completes (found by the retirement model).
     - moderate
     - Such a piece is dropped without a read or write, and the engine halts as for an overflow.
     - retirement model, bench run ``+test=cases`` (model case R3)
   * - 22
     - A rejected descriptor arriving while the engine is quiet with a segment open let the discarded record leave ahead of the rejected one (found by the bench).
     - minor
     - The discard waits while a rejected record is arriving.
     - bench runs ``+test=errors`` and ``+test=cases`` (model case R5)
   * - 23
     - The die, which is what the chip's floorplan reserves, was 371.52 x 190.08 um (1.955:1), and only the core was twice as wide as it is tall.
     - moderate
     - The die is 371.52 x 185.76 um, exactly 2:1, with 4.32 um east and west and 2.16 um north and south of the frozen core (plan, RTL freeze). The only other exact 2:1 dies within the area goal would change the frozen core.
     - the floorplan check in CI, which holds the die to exactly 2:1, and the sign-off goal on the die area
   * - 24
     - With the core 2.16 um lower in the die, a position computed in core coordinates on M6 lands 16 nm off the die's M6 tracks (review of the outline change).
     - minor
     - Pins are placed by the pin placer on the die's tracks, and the bus band is now given in core coordinates in the settings and in the plan.
     - the placement and routing checks of sign-off
   * - 25
     - The plan gave the bus band (y = 110 to 158 um), the host bus fences (x = 107 and 213 um) and the legs (107 um) from the first estimate of the outline, and placed staging 2 on a 0.432 um step that its abutment to staging 1 rules out (review of the outline change).
     - minor
     - The plan now gives the band at 110.16 to 173.88 um in core coordinates, the fences at one and two thirds of the core width (121 and 242 um), legs of 121 to 125 um, and staging 2 at x = 46.096 um.
     - the host bus check among the own sign-off checks, and the floorplan check in CI
   * - 26
     - The plan did not say how the chip reaches the M8 and M9 supply straps, nor in which orientation the two instances may be placed (review of the outline change).
     - minor
     - The straps span the core and are reached from above, with their first positions given in die coordinates (plan, Power grid). The integration notes give the allowed orientations.
     - none needed beyond the documents
   * - 27
     - A sustained aligned 8+3 copy whose read bursts complete out of order ran at 982, and at 919 with latencies of 20 to 220 cycles. The landing buffer wrote each bank's lowest slot first, so a beat left in a high slot waited up to 254 cycles behind newer beats while R streamed, the in-order scheduler waited on it, and the piece FIFO then stopped issue.
     - serious
     - Each bank now takes its oldest landed beat first (4 x 4 age matrix). The plan bounds the read latency range by the read-ahead of 33 pieces and states it in the integration notes.
     - bench run ``+test=reorder``: sustained 64-row copy, latencies drawn from 20 to 134 cycles, 1,000 in both simulators over seeds 1 to 3
   * - 28
     - The first bound on the read latency range (Lmax up to 180 cycles) left out the spread: a burst of the longest latency passed by younger bursts that become ready just before it lands up to Lmax + S + 8 cycles after its request, beyond the 264 cycles of read-ahead (review of the changed read path).
     - serious
     - The range is 2 Lmax - Lmin <= 248 cycles from Lmin = 20 cycles, so 20 to 134 cycles or 100 to 174 cycles, for any order of completion.
     - plan, section Read-ahead; bench run ``+test=reorder`` at 20 to 134 cycles
   * - 29
     - ``head_open`` read 0 for one cycle after each retirement, so a pending APPLY could be copied while the next row was open and partly described. The copy then took a descriptor of that row under the new coefficients and rejected the rest (found with a smaller read-ahead, and by review of the changed read path).
     - serious
     - ``head_open`` compares against the base that follows the retirement.
     - bench run ``+test=cases`` (apply case ``apply_at_retire``, which fails on the RTL before the fix)
   * - 30
     - A fabric that returns ready bursts in a random order can pass the oldest burst again and again, and an in-order scheduler then idles whatever the read-ahead.
     - moderate
     - The fabric must not pass a ready burst with one that became ready after it, a rule of the integration notes like the one against interleaving.
     - bench run ``+test=reorder``, which returns ready bursts in that order
   * - 31
     - The reorder figure measured from the first R beat counts the start-up of the read-ahead, which a fabric with random latencies imposes on any in-order reader, and which recurs whenever the engine starts again from empty (review of the changed read path).
     - moderate
     - The figure is the sustained rate from one Lmax after the first beat, and the plan states the start-up loss and when it recurs.
     - bench run ``+test=reorder``
   * - 32
     - The interleaved figure falls from about 943 to about 912 (seed 1), since the age order makes landing writes and scheduler reads meet in one bank more often when beats of bursts alternate.
     - minor
     - None: the fabric must not interleave, and the figure is stated, not targeted. The integration notes give the measured figure.
     - bench run ``+test=reorder``, interleaved part
   * - 33
     - Back-end repair added 18,082 hold buffers (13% of the placed cells). Scan inputs are timed for hold in both modes, and links between flip-flops on different gated branches shared only the root (8,633 buffers). In shift, the ``clk_ring`` tree sat 150 ps ahead of ``clk`` (6,314 buffers on ring-to-core paths). Ports took 2,727.
     - moderate
     - Chains keep each clock gate's flip-flops together and are stitched again by leaf buffer after the tree. A BUFx4 chain at the ``clk_ring`` root brings the ring registers 15 ps past the ``clk`` registers they feed. Global-route hold repair keeps the tree's 10 ps margin. Ports keep theirs, since their hold budget is 0 ps.
     - hold buffers by endpoint class in the runs of the layout, ``scripts/hold_buffers.tcl``
   * - 34
     - The ring tree offset of 5 ps left the 5% derate on two trees that share no cell (about 18 ps at FF) to hold buffers on the 548 shadow bits (review of the changed read path).
     - minor
     - The offset is 15 ps.
     - hold buffers by endpoint class in the runs of the layout
   * - 35
     - The project's own equivalence proof of the RTL against the synthesized netlist stayed open. The drain buffer was read with an index whose unused fourth value passed the end of the array, which leaves the data undefined.
     - moderate
     - The read is guarded, and the RTL step proves register by register against the word-level design of synthesis, in CI, which fails on anything but a proof.
     - ``make equiv`` in CI
   * - 36
     - The own clock-slew check passed whenever no SDC set a clock-path slew limit, so it could not fail.
     - minor
     - Both modes limit clock-path slew to 80 ps, the tree is built to 60 ps, and the check fails where a mode sets no limit.
     - own check ``own-clock-slew`` at SS, TT and FF in both modes
   * - 37
     - CI left out coverage after the RTL freeze.
     - minor
     - CI runs coverage with the other checks of the RTL, beside the flow to placement.
     - ``make ci``
   * - 38
     - A late piece of an overlapping extent issued in the cycle in which its closed segment retires, or one cycle before, is written to the retired segment, and the record carries no overflow flag and the engine does not halt (found by the bench while working the surviving mutants).
     - moderate
     - The issuer tests a piece against the window base of its issue cycle, and the scoreboard counts the issue two cycles later. The scoreboard now keeps the first segment of the window from retiring in the cycle in which a piece is issued to it and in the next, so the piece reaches a closed segment, the record carries flag bit 6 and the engine halts.
     - bench run ``+test=cases`` at release offsets 0 to 3, which fails at 0 and 1 on the RTL before the fix, and ``+test=closed_at_issue`` alone
   * - 39
     - Register clock gates (release 1.3). The rule that no gate enable comes from an input port cannot hold at the AXI4 port registers, which must load in the cycle in which the fabric takes a beat (``!wvalid | wready``). With a registered ready a beat is sent twice or W carries one word in two cycles (500 per 1,000 cycles), and host bus stage 1 is already gated by ``hbi_valid``.
     - moderate
     - Ready pins of the managers and ``hbi_valid`` may drive gate enables, with about 510 ps and 410 ps from the pin to the gate's enable, stated in the plan. Every other port input reaches registers as data only.
     - bench runs ``+test=backpressure`` and ``+test=workload_aligned`` (W data checked beat for beat against the model), setup at SS in the sign-off run
   * - 40
     - Descriptor input register loading on ``desc_ready``: if the valid flag shares its gate, it keeps its value while ``desc_ready`` is low and the same descriptor is queued twice, and ``rst_n`` does not clear it.
     - moderate
     - ``in_valid`` is not behind the group gate. It takes ``desc_valid & desc_ready`` in every cycle of the unit clock and is reset by ``core_reset``. The unit gate is opened by ``desc_ready`` instead of ``desc_valid``.
     - bench runs ``+test=backpressure``, ``+test=core_reset`` and ``+test=both_resets`` (a descriptor in the first cycle after each reset)
   * - 41
     - Cascaded gates. A group enable that the unit enable does not cover never loads (a first descriptor after idle would be lost), and a group of the AXI4 port logic gated open by ``core_reset`` would load while ``core_reset`` alone is asserted and break the AXI4 rules.
     - moderate
     - A group register loads when both enables are high, as it did behind the unit gate alone, and a new load enable is added to the unit enable. Each group gate takes its own group's reset (``axi_reset`` for the port registers).
     - bench runs ``+test=core_reset`` (AXI4 rules toward a fabric that is not reset) and ``+test=cases``, equivalence of the netlist with the RTL
   * - 42
     - The ``scan_en`` bound of 4.5 ns gave the whole half period to the block. With 3.0 ns of chip distribution the fall reaches the last pin after the capture edge, and the rise could miss a test-enable pin before the first shift edge and drop a bit of a chain.
     - moderate
     - The chip's distribution of ``scan_en`` is given 2.0 ns of the half period, and both edges must arrive at every scan-enable and test-enable pin within 2.5 ns of the port. The 3.0 ns of the other scan ports would leave 1.5 ns, which the 26,500-pin tree of release 1.2 (2.1 ns) does not meet.
     - own check ``own-scan-enable`` on the final layout
   * - 43
     - The aim of 10% fewer cells counts synthesis only, while gated branches can add hold buffers after the tree, and the baseline was not named against the freeze figure of 107,091.
     - minor
     - The baseline is the synthesized netlist of release 1.2 (108,756 cells), and the routed count is reported beside it.
     - ``runs/power_recovery.rst``
   * - 44
     - The frozen outline leaves utilization near 43% once the multiplexers go, and the freeze record still names the last change to the RTL.
     - minor
     - The outline stays. The floorplan check allows 40% to 62%, and the freeze section records the change after freeze with its reason.
     - CI floorplan check, the plan's section RTL freeze
   * - 45
     - Release 1.4 ECO. A netlist update from the resynthesized RTL to the routed database would lose what the flow added after synthesis (clock trees, hold and repair buffers, the buffer beside each port, sizes) and the synthesis's new instance names, so it would remove thousands of cells and break the goals.
     - serious
     - None needed. The update pairs cells by function, not by name, and keeps every cell whose signal still serves. Its target netlist carries the base's scan flop sizes and chains by name. Updated to the base's own netlist, the routed database changed in no cell and no net.
     - the ECO record in ``runs/eco_halt_cause.rst``, and the frozen check and goals of the ECO's sign-off run
   * - 46
     - Release 1.4 ECO. No patch of the bench or model is planned, so the locked bench, which expects ID 0x0ECE0001 and STATUS bits 5 and 6 at 0, either fails on the changed design or leaves the new bits unchecked.
     - serious
     - The RTL and bench changes are patches in ``eco/`` that make applies to a copy. The copied bench expects the new ID and checks bits 5 and 6, and a new run reads STATUS and ID over the ring through each cause and reset. The ECO's sign-off runs bench, coverage and mutants on the copy.
     - bench run ``+test=halt_cause`` on the patched copy, ECO sign-off checks ``bench``, ``coverage`` and ``mutants``
   * - 47
     - An APPLY written before the halt began ends it as soon as the engine is idle, about 150 ns later, so HALT_OVERFLOW (which posts no record) can clear before software has read STATUS.
     - moderate
     - The change defines both bits as clearing when the halt ends, so the rule stays. The interface now states that a pending APPLY ends the halt once the engine is idle, and that a rejected descriptor still posts its rejected record.
     - the interface, section Errors
   * - 48
     - Ring reset alone during a halt. The register table gave STATUS a reset value of 0, while the reset table says that the first read after the reset shows the core's bits.
     - moderate
     - The register table now gives reset values for bits 0 and 1 only. Bits 2 to 6 follow the core through synchronizers that take no reset, the two new ones included.
     - bench run ``+test=halt_cause`` (ring reset alone during a halt)
   * - 49
     - A descriptor accepted in the cycle in which the halt ends, and a new halt that starts within one ``clk_ring`` cycle of the end of the last, so that the ring sees HALTED stay set while the cause bits change.
     - moderate
     - The first cannot occur: an APPLY that is pending holds ``desc_ready`` low from the halt's start until the copy completes. The second can, about three core cycles after the end, and the interface now states it.
     - reading of the descriptor queue's ready logic; no bench run provokes the second case
   * - 50
     - APPLY during a halt. PENDING and HALTED fall through different synchronizers, so a read can show PENDING clear while HALTED and its cause are still set.
     - minor
     - The interface states that HALTED and the cause bits clear at most one ``clk_ring`` cycle after PENDING falls, counted from the capture edge in the core through both paths.
     - the interface, section Register ring
   * - 51
     - The two new crossings from the core to the ring are not in the plan's crossing table.
     - minor
     - Added to the table. The crossing constraints are set between the two clocks, so the new paths are bounded like the others, and the ECO's sign-off names the new status registers in its crossing entry.
     - checks ``crossings`` and ``constrained`` of the ECO's sign-off run
   * - 52
     - The estimates do not add up: each new flop may bring an output inverter, STATUS bits 5 and 6 were constant 0 in release 1.3 so no cells of theirs can be removed, and removed fill would count as removed cells.
     - minor
     - Recounted before the ECO was signed off: 48 cells added, 4 removed and 90 nets rerouted, with goals of twice these. Fill is not counted by the frozen check, as a start layout with one fill cell removed and one renamed showed.
     - the plan in ``runs/eco_halt_cause.rst``, goals of the ECO's sign-off run
   * - 53
     - Release 1.5 layout plan. The repair stage after routing passes the database on unchanged whenever hold and setup are both at or above 0 ps, so the ends between 0 and 5 ps that the plan leaves to it are never repaired.
     - serious
     - The stage now repairs whenever the worst hold slack on its own extraction is under 5 ps, and then only the ends under that margin.
     - the repair stage's report in the record run (hold before and after), sign-off ``slack`` on its own extraction
   * - 54
     - The 0 ps aim at the tree stage rests on the medians of buffered chains, while the tail and the paths that were never buffered decide what the repair after routing must do, and global route still runs electrical and setup repair with nothing repairing hold after them.
     - serious
     - Judged by runs instead of medians. In the record run the stage after routing found a worst hold of -26.1 ps on its own extraction and added 95 hold buffers, with no router marker, and the run's sign-off hold is +3.5 ps at FF.
     - *Clock trees and hold repair of release 1.5*, section Runs, repair stage report in the record run
   * - 55
     - The two host bus stage gates cannot stand halfway between the fences, since each is a member of its own exclusive fence, and the tree builder moves gates toward their registers.
     - serious
     - Each gate leaves its fence group before it is moved, and the two are fixed in place before the tree is built, since the builder had moved them back into their fences. The builder then feeds both from one net, and their stage means at FF differ by 1.9 ps (203.6 and 201.7 ps).
     - tree stage log (fence gates), *Clock trees and hold repair of release 1.5*
   * - 56
     - Delaying the earlier host bus stage would delay stage 1, which captures the 600 ``hbi_`` inputs whose hold budget is 0 ps, and add to the port skew.
     - serious
     - Stage 1 is never delayed. Only a second stage that arrives before the first would be, and neither run needed it.
     - tree stage log (0 delay cells), hold report by group, sign-off goal ``port_skew_ns``
   * - 57
     - The port gate rule and the host bus rule give the stage 1 gate two positions, and the port gate rule also catches gates that are mostly not port registers.
     - moderate
     - The host bus rule wins for the two stage gates. A port gate is one whose registers take or drive ports for at least half of them, and it is sized, and delayed where it is early, to bring its registers to the mean arrival at FF. The tree stage log names every gate moved, copied and sized.
     - tree stage log, sign-off goal ``port_skew_ns``
   * - 58
     - A 60 ps bound at the tree stage does not secure 70 ps routed, since the routed wires added 11 ps in release 1.3, and the memory taps and the ring chain are not built by the tree builder.
     - moderate
     - Not fixed. Tree buffers over 64 ps on the global route estimate get a stronger driver, and the record run's worst pin is 71.8 ps, which misses the target. Repeaters, wider wires, stronger drivers at the tree stage and second drivers at global route were tried and are recorded with their cost, and the one that met 70 ps took the hold buffers over their target.
     - own check ``own-clock-slew-target`` (70 ps), which fails in the record run and is an open item, *Clock trees and hold repair of release 1.5*
   * - 59
     - The hold buffer and 70 ps slew targets are judged by own checks that do not exist.
     - moderate
     - Both checks were added to ``own-checks`` and seen to fail on release 1.4 (6,801 buffers, 79.2 ps).
     - own checks ``own-hold-buffers`` and ``own-clock-slew-target``, *Own sign-off checks*
   * - 60
     - The hold buffer target has no derivation, and the expected gains of the rows overlap and add up to more buffers than there are.
     - moderate
     - The plan's gains are kept as written, and the record gives the measured count by group for the baseline run and for each run of the changed flow.
     - ``make hold-report``, *Clock trees and hold repair of release 1.5*
   * - 61
     - The plan compares with release 1.4's 6,801 buffers, while the same RTL through the unchanged flow gave 6,372 before routing repair and 6,547 routed.
     - moderate
     - The baseline run is recorded beside release 1.4 in the before-and-after table.
     - *Clock trees and hold repair of release 1.5*
   * - 62
     - Setting the ring chain against the latest fed register costs hold on the paths from ``clk`` into the ring in ``shift``, most at SS, and the integration notes still say the ring tree ends 15 to 25 ps after the registers that it feeds.
     - moderate
     - The paths from ``clk`` into the ring are repaired like the others (16 buffers in the record run), and the integration notes give the new arrivals.
     - sign-off ``slack`` in ``shift`` at SS and FF, the integration notes (Clocks)
   * - 63
     - The chip integrator gets no limit on the skew between the two clock pins in ``shift``, and with the ring buffers gone the crossing paths keep less slack to absorb it.
     - moderate
     - Answered for release 1.5. ``make clock-pin-skew`` times ``shift`` in both directions at FF and SS on the routed layout with sign-off's extraction, and applies the budget that it finds as a source latency on each pin to see the binding slack reach 0. ``clk_ring`` may reach its pin up to 33.2 ps later or 4.6 ps earlier than ``clk``, and hold at FF binds both ways. The run also found that the open timer passes no rising clock through a clock gate while ``scan_en`` is held at its port, and the earlier +37.1 ps equals its figure with the port held, which leaves out one gated path into the ring and every path from the ring into ``clk``.
     - ``make clock-pin-skew``, *Clock pin skew in shift*, the integration notes (Clocks)
   * - 64
     - Port hold at 0 ps leaves no room for the 5 ps by which the hand-off models may differ from the netlist.
     - moderate
     - The repair after routing keeps 5 ps at every end on the flow's extraction, ports included, and the model check compares every port figure with the netlist.
     - own check ``own-views-timing``, sign-off ``slack``
   * - 65
     - Moving and copying gates changes their enable paths, which come from ports with 320 to 420 ps.
     - moderate
     - The gating checks are among the setup checks of sign-off, and setup repair fixes them with the gates fixed in place.
     - sign-off ``slack`` (setup at SS, gating checks included), goal ``setup_slack_func_SS_ns``
   * - 66
     - Copied and resized gates may break the equivalence proofs and the null update of the ECO stage.
     - moderate
     - Both run on the final layout in ``make signoff``.
     - sign-off ``equiv`` and ``rtl``, ``make eco-null`` in the record run
   * - 67
     - The 50 ps memory hold advance is no longer protected between the tree stage and routing.
     - moderate
     - The taps are built as before, and the inputs of the memories are repaired after routing like every other end.
     - tree stage report ``cts_memories.txt``, sign-off ``slack`` at FF
   * - 68
     - Power must fall below 85.0 mW while the changes add clock power that is not estimated.
     - moderate
     - Measured on the sign-off workload.
     - sign-off goal ``power_mw``
   * - 69
     - Repair buffers join the host bus fences.
     - minor
     - Buffers that the repair puts on the fenced registers' nets join their group, as the placer keeps them with their driver. The fences hold about half their area in flops, so there is room.
     - placement check ``check``, *Clock trees and hold repair of release 1.5*
   * - 70
     - The plan cites the ``u_issue_gate`` net as 154 um where its source gives both 154.3 um routed and 118 um to the far registers.
     - minor
     - Both figures are right for what they measure: 154.3 um is the routed length of the net and 118 um the distance between its two clusters.
     - *Hold buffers and clock slew of release 1.3*
   * - 71
     - The ``scan_en`` arrival bound is not among the checks of mode changes, while copies add test enable pins.
     - minor
     - It is an own check of ``make signoff``.
     - own check ``own-scan-enable``
   * - 72
     - Stages balanced at FF may differ more at SS.
     - minor
     - The two stage gates are fed from one net with no delay cells, so the stages differ only by their own trees.
     - sign-off goal ``clock_skew_ns``, *Clock trees and hold repair of release 1.5*
   * - 73
     - No make target or CI step runs the 1.1 GHz configuration, so a drop of 2.73% at 909 ps on the baseline would not appear in ``make signoff``, and the plan does not say which grade the hand-off views are timed at.
     - serious
     - ``make signoff`` runs both configurations on the one layout and fails if either fails, ``make early`` and CI run the early check and the lock of both, and the functional SDC views are written for each grade. The Liberty models and the shift views serve both grades.
     - record run of release 1.6 (both verdicts), ``make ci``, own checks ``own-views-timing-1000`` and ``own-views-timing-1100``
   * - 74
     - The rule that puts BUFx16 and larger tree buffers under the straps acts on no cell, since the tree stage uses BUFx12f and the BUFx24 drivers come at global route, and the worst points are memory clock taps whose drop grows with their distance to the nearest strap (1.1 um 6.2 mV, 5.6 um 12.6 mV, 8.8 um 17.2 mV).
     - moderate
     - The buffer rule was dropped. With the M5 straps at 5.4 um no cell stands more than 2.7 um from a strap of each supply, which answers the distance rule for every driver, the taps included.
     - sign-off ``ir`` in both configurations, with the drop at the memory clock taps and the BUFx24 drivers tabulated in *Closure of the 1.1 GHz grade*
   * - 75
     - On a layout built for 909 ps the 1.0 GHz goals are the tighter ones. Power scales by 0.914 between the two clocks, so 93.5 mW at 909 ps gives 85.5 mW at 1.0 GHz, the ceiling at 909 ps is about 92.96 mW, and the baseline's drop at 1.0 GHz is about 2.50%. SLVT would spend that margin and is not in the flow's libraries.
     - moderate
     - Every candidate layout is judged with both configurations' power, drop, clock skew and port skew. No SLVT cell is used.
     - sign-off ``power``, ``ir`` and ``clocks`` of both configurations in the runs of *Closure of the 1.1 GHz grade* and in the record run
   * - 76
     - The gate split as written copies more than the parity column gates (columns 1 and 2, the data writer and descriptor queue unit gates), a data writer copy could add about 70 ps to ``m0_bvalid`` into its enable, and a split lowers the clock reconvergence credit by 3.5 to 4.6 ps on hold paths between the two halves of a column.
     - moderate
     - The rule stays general, since every split gate meets the same cluster test, and the copies are listed in the run record. The enable paths and hold are judged on the built layout.
     - sign-off ``slack`` (setup of the port enables, hold at FF), own check ``own-hold-buffers``, ``make eco-null`` in the record run
   * - 77
     - The plan counts the lost M5 tracks wrongly (225 tracks per 10.8 um, of which about 8 are lost) and leaves out the doubled M2 to M5 via stacks, which block M3 and M4 in the lane channels.
     - minor
     - The figures were corrected, and the change is judged by global route overflow on every layer and by the router's markers.
     - global route overflow and detailed route markers in *Closure of the 1.1 GHz grade*
   * - 78
     - The drop check counts each memory's Liberty power as well as the stated 2.75 and 2.2 mW, so the memories draw 56.3 of 92.1 mW, not 24.2.
     - minor
     - The plan states what the check counts.
     - sign-off ``power`` (``macro_power_mw``)
   * - 79
     - The early memory clock was justified by over 400 ps of setup into the memories, while at 909 ps the worst memory write has +80.8 ps against a lead of 73 to 98 ps at SS.
     - minor
     - The premise is restated with the 909 ps figures, and the memory write class is watched against the lead. The memory views are typical only, so these figures are estimates.
     - sign-off ``slack`` (memory write class in *Closure of the 1.1 GHz grade*)
   * - 80
     - Figures of the plan were wrong: 329 ps, not 359 ps, inside the block at the record port, the stage 1 gate 216 um from ``hbi_valid``, not 120 um, the tightest windows at the gate enables (151 ps for ``m1_bvalid``, 142 ps for ``hbi_valid``), 1,449 hold buffers on the baseline, and the worst VDD point in the lane channel of ``g_column[1]``.
     - minor
     - Corrected in the plan.
     - *Closure of the 1.1 GHz grade*
   * - 81
     - The ECO stages build their target netlist from synthesis, which has no spares, so the null update of a base with spares would remove every spare, and a spare flop on a chain would stop the target build as a base flop that is gone.
     - serious
     - The flow writes the spares with their tie nets, clocks and chain places to a list, and the functional ECO stage and the metal-only stage add them to their target netlists.
     - ``make eco-null`` and ``make metal-frozen`` in the record run (no cell or net changed)
   * - 82
     - One spare stage 25 um from its logic costs 60 to 80 ps at SS, more than the +16.0 ps of setup at 909 ps on the worst path of release 1.6, and the stage can neither place nor size.
     - serious
     - The plan gives the setup room by region at both grades, and the metal-only stage times every mapped path at both grades before routing and stops on one that misses. A change that cannot close at 909 ps in the metal layers is not made as a metal-only change.
     - plan, section Spare cells (setup room by region); the stage's stop on a test patch at the host bus gate enable (-21.5 ps at SS at 909 ps) in *Metal-only change*
   * - 83
     - A spare flip-flop with its clock tied stops the scan stitch and fails the chain checks, and clocked ones draw power against 0.40 mW of room under the 85.0 mW goal.
     - moderate
     - Spare flip-flops are scan flip-flops on the chains with their data input tied low, clocked from a unit gate (in the north band the second from its nearest register's clock, gated or not), not dont_touch.
     - sign-off ``power`` of the trial layout and the record run at 1.0 GHz; own checks ``own-scan-chains``, ``own-scan-shift``, ``own-spares``
   * - 84
     - An own check of the GDS layers below V0 would repeat the sign-off command's frozen and DRC checks.
     - moderate
     - No own GDS check. The metal-only stage has its own configurations, whose frozen table starts from the base's routed layout and keeps ``base_layers``, ports, pins, pin order and outline.
     - ``make metal-frozen`` (sign-off ``frozen`` of ``riobamba_ece_metal``) on the empty change in the record run
   * - 85
     - The halt-cause change of release 1.4 needs AND-OR logic and eight flip-flops, six of them at one spot, which a group without AND, OR and AO cells and with one flop could not serve.
     - moderate
     - The mix takes AND, OR, AO and OA cells as the base netlist uses them, two inverters and two AND2 gates as the remapped change used most, and two flip-flops in each north group, the second on the clock of its nearest register, gated or not.
     - *Spare cells for the halt cause change* (the remapping of the change onto the group kinds)
   * - 86
     - A new register mapped onto the nearest free spare flip-flop could take a unit gate that does not open when the register must load, and 16 bits of one unit may not find 16 flops on its gate.
     - serious
     - The metal-only stage maps a new flip-flop only onto a free spare on the same clock gate or clock port, and stops naming the register otherwise. The own check prints the spare flops by clock and band. The plan sets no minimum for a unit, since the units of later changes are unknown; a register beyond the spares of its gate is not a metal-only change.
     - the stage's flop test patch (*Metal-only change*); the table of ``own-spares`` in the record run
   * - 87
     - The spares had no flip-flop on ``clk_ring`` or on an ungated clock, so the six synchronizer and status flops of the halt-cause change found no spare, and the plan's remapping section did not exist.
     - serious
     - The second flop of each north group takes the clock of its nearest register, gated or not, so that the groups by the ring node carry flops on the ungated ``clk`` and ``clk_ring`` trees. Clock gates and synchronizer cells are not in the mix: a change uses enable multiplexers, and a synchronizer made of two spare flops needs a crossing entry of its own in the change's configuration. The remapping section is in the plan.
     - plan, section Spare cells (remapping); ``own-spares`` (flops by clock) in the record run
   * - 88
     - With an empty patch the functional ECO's source rule stops, no metal-only configuration existed, and the null update does not compare places, fill or wires; a base rebuilt for a change may also differ from the masks made.
     - serious
     - The metal-only stage takes an empty patch and writes the base's layout unchanged, and its configuration's frozen check compares cells, places, fill and wires with the base. The record of the release gives the checksums of the record run's DEF and GDS, which a rebuilt base must match before a change is made.
     - ``make metal-frozen`` in the record run; the checksums in the release record
   * - 89
     - The router may move wires of nets that the change does not touch, such as a clock leaf, while the host bus input hold at FF is +6.59 ps and a metal-only change can add no buffer.
     - serious
     - The change is signed off by its own configurations at both grades, whose slack and clocks checks time the whole design after routing, with the count of rerouted nets reported by the frozen check. The stage's own timing before routing covers only the mapped paths.
     - sign-off of the change's configurations (next release); the test patch of *Metal-only change* routed 14 nets and moved two more
   * - 90
     - The plan's 130 ps of room assumes 25 um, while the grid reaches 30 um in a straight line (up to 42 um Manhattan) and 60 um in the port row, the scoreboard's 5th percentile is 126.8 ps, and the stage's estimate before routing reads up to 20 ps better than sign-off.
     - moderate
     - The plan gives the reach in both measures and the unit table beside the region table, and says that changes in the port row and on the scoreboard's worst paths will mostly fail at 909 ps. The stage's estimate is no sign-off, which the change's configurations give.
     - plan, section Spare cells; the stage's timing report on each change
   * - 91
     - The spare gates, the ties and their nets are dont_touch, which stops the edits of the stage itself, and the tie fanout was given as 17 or 18.
     - moderate
     - The stage clears dont_touch on the tie nets and spares that it edits, for the edit only. The tie fanout is 18 to 21 inputs with the two added gates.
     - the stage's test patch (*Metal-only change*); plan corrected
   * - 92
     - The chosen configuration had only passed equivalence, its spare power was not measured, no trial ran the 1.1 GHz grade, and trial 1 carried 727 more hold buffers than release 1.6.
     - moderate
     - The fourth trial layout, with the mix of the plan, went through the logic, timing and layout checks of both configurations and the scan and spare checks before the mix was fixed; the later change of the spare flops' clock choice and the column gate balance were judged by a sign-off clocks run and the record run. The hold buffers are given against release 1.6.
     - *Spare cells*, trial layouts
   * - 93
     - The functional ECO stage set every fixed cell back to placed, spares included, and the spare check fails every used spare of a changed layout.
     - moderate
     - The ECO stage restores only the cells that it fixed. The spare check of a changed layout, which must take used spares by the change's list, is left to the release that makes the first change, and is listed as open.
     - ``make eco-null``; open item in the release notes
   * - 94
     - The Liberty models carried no leakage, and the integration notes gave neither the chain lengths nor what the spares and a metal-only revision change for the top level.
     - moderate
     - The views add the block's leakage at each corner to the model's cell group, and the integration notes give the chain lengths, the spares and the views that a metal-only revision changes.
     - hand-off views of the record run; integration notes
   * - 95
     - The new crossing from the FLAGGED register (``spare_g46_flop_1``) into the first synchronizer stage (``spare_g38_flop_1``) is timed for hold in shift, where one tester clock drives both trees; the plan gave no figure for it, and release 1.4 needed 12 hold buffers at two new first stages.
     - serious
     - The stage times shift as well as func at SS and FF, through every mapped cell, before and after routing. The routed change reads +26.9 ps of hold at FF and +64.1 ps at SS on that path with the flow's extraction, which reads hold up to 9.5 ps better than sign-off's, so no spare buffer is needed. A miss would stop the stage, and the sign-off configurations of the change time it with their own extraction.
     - the stage's timing report (*Metal-only change of release 1.8*); ``slack`` of ``riobamba_ece_metal`` and ``riobamba_ece_metal_1100``
   * - 96
     - The synchronizer is built from two spare flops whose names are spare names, so the crossing check of the change needs an entry of its own, and equivalence must pair registers whose names differ.
     - serious
     - The change's configurations carry a synchronizer entry from ``spare_g46_flop_1`` to ``spare_g38_flop_1``. Equivalence and the RTL comparison pair renamed registers themselves and read the change's netlist against the patched RTL and its synthesis onto the spare kinds.
     - ``crossings``, ``equiv`` and ``rtl`` of both change configurations
   * - 97
     - The interface did not say when software can trust FLAGGED. IDLE and FLAGGED cross on synchronizers of their own, so a read that first shows IDLE can show FLAGGED stale, and an APPLY written while records are still posted clears the summary of the old set.
     - moderate
     - The interface gives the procedure (wait for IDLE, read STATUS again a ``clk_ring`` cycle later, then write APPLY), says that an APPLY written earlier gives up the old set's summary, and that old records can leave the port after the copy, having been counted before it.
     - interface, section Flagged records; bench run ``flagged``
   * - 98
     - Whether the discarded record of a segment whose member overflowed carries flag bit 6 was not stated, so FLAGGED after an overflow halt without error responses was undefined.
     - moderate
     - The RTL sets bit 6 for such a segment, and the interface now says so in the record table and in the outcomes of FLAGGED.
     - interface, sections Records and Flagged records; bench run ``flagged`` (member overflow)
   * - 99
     - The rule that a flagged record posted in the cycle in which an APPLY completes sets FLAGGED defines a cycle that the interface says does not arise, so no simulation can reach it, and a mutant that gives the clear priority can survive.
     - moderate
     - The rule stays in the RTL, where the set is written ahead of the clear. The bench counts every cycle in which the copy completes while a record is posted and checks the bit where one occurs. No proof that the two never meet was written.
     - bench run ``flagged`` (coincidence count); open item in the release notes
   * - 100
     - The slack of the kept nets was measured on the base's wires, while the stage reroutes each of them whole with new loads, and the flow's extraction reads hold up to 11 ps better than sign-off's.
     - moderate
     - The stage times the kept nets again on the extracted routed change and stops on a miss. The sign-off configurations of the change time every path with their own extraction, the moved neighbour included.
     - the stage's timing report; ``slack`` of both change configurations
   * - 101
     - No test of FLAGGED was planned.
     - moderate
     - A bench patch in ``eco/`` adds the run ``flagged`` (set by retired and discarded records, no set by a rejected record, the clear at APPLY, each reset alone, ID), which the change's configurations run on the patched copy with every other bench run.
     - bench run ``flagged``; ``bench`` of both change configurations
   * - 102
     - The plan's counts did not add up: nine ``INVx1`` were said to take ten spares, and the tie nets were not listed.
     - minor
     - The nine ``INVx1`` take four ``INVx1``, two ``INVx3``, two ``NAND2x1`` and one ``NOR2x1``. The 12 tie nets are the zero nets of groups 30 and 37 and both nets of groups 38, 46, 47, 48 and 55.
     - plan corrected; the stage's list of routed nets
   * - 103
     - The metal-only record still described the stage before this release (one kind per spare, one distance, func timing only), and the empty patch and stops were not run again with the new stage.
     - minor
     - The record describes the stage as it now stands. The empty patch, the stops and the frozen check were run again with it.
     - *Metal-only change*, updated; ``make signoff`` runs the change and its configurations
   * - 104
     - The wording on lag said FLAGGED clears after any APPLY, which is false for an APPLY whose copy a ring reset discards.
     - minor
     - The interface says FLAGGED clears after an APPLY whose copy completes.
     - interface, section Register ring
