Design review
=============

The architecture was reviewed by reading the requirements and the architecture alone and working concrete cases through them. Findings R1 to R13 come from the review before design work, and S1 to S6 from a second reading of the same architecture. E1 and E2 come from a reading of a change that read the next round's slot-list entry early (run record of the early slot-list reads), which is not in the design. B1 to B6 and L1 to L9 come from readings of two changes for the workload's dequeue rate, the wheel backlog and the leave record, which are not in the design either (run records of the wheel backlog and of the leave record). For a change left out, the fix column gives the answer that the change took or that the reading proposed. The requirements were not eased. The fix column gives the design's answer as the specification describes it, and the last column names the testbench run (Verification document), the Murphi model (Model checking document) or the layout run record that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - Flows numbered by port (8k + p) all fell into one flow-state memory when the memory was chosen by the low flow bits. That memory was then read in both phases of every slot, its writes never drained and the rate halved. Single-cell flows added two neighbour read-modify-writes per slot.
     - Memory and word chosen by a bijective exclusive-or hash of the whole flow number. A write-back buffer that merges writes and answers hits. Ring links written only in the flow's own read-modify-write, so at most five flow-state accesses per slot. The rates of the one-memory and single-cell cases are stated.
     - Pipeline model. Runs ``one_macro`` and ``single_cell`` with their rate figures, and the ``workload`` figures.
   * - R2
     - critical
     - A join linked a new flow behind the wheel's next flow while that flow was being served and emptied, and the emptied flow's predecessor was relinked past it. The new flow could only be reached through the removed flow and was never served.
     - Joins never touch a neighbour's word. They wait on a per-wheel pending chain, which the serve engine splices into the ring at the wheel's next visit.
     - Pipeline model, counterexample ``pending_joins`` with the earlier rule. Run ``single_cell``.
   * - R3
     - critical
     - A wheel join pushed a wheel onto a list that still held it, making a list that never ended, or wrote a slot-list entry between the read-ahead of a round and its round-end write, which then overwrote the push.
     - The serve engine is the only writer of wheel status and lists. A join checks the wheel's listed bit first. Pushes go to a per-slot chain in registers that the next round walks first, so no push writes the slot-list entry of a round in flight.
     - Message model, counterexamples ``join_checks_list`` and ``held_copy``. Run ``wheel_join``.
   * - R4
     - critical
     - With the carry-in at the lowest slot holding a wheel to serve, a lone wheel moved to the temporary list left its slot with mask 01, which was never selected again. Its flow starved.
     - Carry-in at the lowest slot whose mask is not 00. A step that finds only wheels to be skipped rotates the lists inside the selector without a decision.
     - Run ``single_port``, weight 3 against weight 1 on one port, expecting 3:1.
   * - R5
     - major
     - Membership was the configured member count, so a wheel with three idle members of four was visited four times as often as it should be (80/20 where the method gives 50/50).
     - Membership is the live number of backlogged flows, updated at every join and at every service that empties a flow, and rate setup runs at every visit.
     - Run ``shares``.
   * - R6
     - major
     - Rate setup's increment and decrement had no room in the wheel-status or weights word.
     - Both are computed at every visit from the weight and membership, in a pipeline beside the flow-state access, and are not stored.
     - Run ``shares``. Placed timing of the serve path at the slow corner.
   * - R7
     - major
     - When a visit changed a slot's mask, the chain of wheel-status read, selector step, slot-list read and next wheel-status read took four cycles, costing a slot at every move to the temporary list.
     - Each wheel's skip bit and move are decided at its previous visit and kept in registers, so the selector does not wait for the current visit.
     - Runs ``workload`` and ``single_port``. Placed timing of the loop.
   * - R8
     - major
     - After a core reset the ports reopened with the tables wiped, pointers held outside from before the reset were handed out again, and lost credit pulses left a port without credit.
     - The ports stay closed until the traffic-enable register is set. The core reset is asserted with the neighbours' resets and credits restart at zero. The pass-through has no reset.
     - Run ``resets``, with the neighbour models reset and a transfer in the first cycle after the enable.
   * - R9
     - major
     - A core reset shortly after the core raised its ring acknowledge cleared the response data while the ring node still saw the acknowledge, so zeros were returned as a good answer.
     - The core's half of the handshake is reset by the ring reset only. It completes the handshake in progress and answers with an error during reset and init. After a ring reset the node waits for its acknowledge to read 0.
     - Run ``reset_sweep`` (core reset at each of the 16 core cycles after the acknowledge rises). Run ``resets`` for the ring reset.
   * - R10
     - major
     - A double error in a ring link turned it into a flow of another wheel on another port, so two wheels served one ring. A double error in a free-pointer word handed out a wrong pointer.
     - Pointer and flow fields of a word with a double error are never used. The free-pointer word is dropped and counted. The wheel is taken out of service and its numbers latched. Recovery is a core reset.
     - Run ``ecc``, double errors in a ring link and in a free-pointer word.
   * - R11
     - minor
     - Credits were checked at selection and debited at the command, five cycles later, so one remaining credit let three commands out.
     - The credit is debited when the port is selected.
     - Run ``credits``, one credit left at full rate.
   * - R12
     - minor
     - The command's last-cell and error bits needed the head's link read, which made the decision-to-command path nine stages with no margin.
     - The head's last-cell flag is kept in the flow state and each link word carries the next cell's flag and owner. Seven stages.
     - Run ``credits``, credit-to-command latency. Placed timing.
   * - R13
     - minor
     - The outline ignored the macro halos, which took the row density to 73%, and from 1,280 flows the flow-state column was taller than the core.
     - Utilization is counted over the core less macros and halos. Above 1,024 flows the flow-state macros stand in two columns of at most four.
     - Placement trial record with the floorplan check, at the chosen ``FLOWS``.
   * - S1
     - critical
     - A linked flow emptied, lost its membership at its leave and refilled while still linked, so no join was raised. When the wheel's other flow emptied, membership reached zero and the wheel dropped out with cells queued, never to be visited again. A one-flow wheel failed the same way.
     - A refill of a linked flow raises a count-only join, which restores membership and pushes the wheel again if it is off its lists. A wheel that drops out keeps its ring and next flow.
     - Message model, counterexample ``count_only_join``. Pipeline model. Run ``single_cell``, a linked flow that empties and refills.
   * - S2
     - major
     - Wheel joins took a decision slot of their own and visits to empty flows dequeued nothing. With one dequeue per slot as the target every lost slot is a miss, and ten joins on drained wheels per 1,000 cycles would cut the dequeues to 490.
     - List links, listed bits and membership are registers, and pushes go to register chains, so a join costs no decision slot. A ring of one that empties is given up, and a refill into an empty wheel is served first, which removes most visits to empty flows. A visit that still finds its flow empty costs its decision, with the credit refunded, and the specification states the rate of these passes.
     - Run ``workload`` figures. Run ``single_cell``.
   * - S3
     - critical
     - With a resume flow held after one splice, a second splice at the next visit overwrote it. The flow it named was still marked linked but could no longer be reached, and its cells never left. Four flows are needed to show it.
     - A chain is spliced only while no resume flow is held, and joins that arrive meanwhile stay pending until a later visit.
     - Pipeline model with four flows, counterexample ``second_splice``. Run ``single_cell``, the four-flow sequence.
   * - S4
     - major
     - The credit debited at selection was not returned when the decision produced no command, so a port lost one credit per lost decision and stopped for good once all were gone.
     - A decision that ends without a command refunds its credit inside the serve engine.
     - Message model, counterexample ``credit_refund``. Run ``credits``, credit conservation through lost decisions.
   * - S5
     - major
     - The egress advertises its depth once, after its own reset, and credit pulses that arrived while the block was still in reset or init were lost, so the port stayed short of credits or never sent.
     - Every credit pulse from a stated edge after the core reset's release is counted, also during init and with traffic disabled. Earlier pulses are forbidden. The counter saturates at 255.
     - Run ``credits``, pulses from the first counted edge after reset.
   * - S6
     - major
     - The asynchronous assertion of the core reset reached the handshake logic, which keeps running through a core reset, at different edges in different flops. The handshake could hang or acknowledge a lost write.
     - Each reset synchronizer's output passes through two plain flops before any synchronous logic uses it, so assertion is synchronous too. The ring reset enters the core the same way.
     - Run ``reset_sweep``. Crossing check of the sign-off.
   * - E1
     - critical
     - With the next round's entry read early into the port's copies, an early read may go ahead of the port's own waiting write of the entry closed for the same slot. Where that slot's copy leaves the copies meanwhile and the write is made before the word arrives, a check made only at the word's arrival keeps the old word, and the next round on that slot starts without the wheels of the last close.
     - The change is not in the design. A word read early would be kept only where its slot has, in the cycle of the read, no copy, no round handed out or in flight and no waiting write.
     - Not covered: the change was left out, and the single_port goal on eight rate slots stays open.
   * - E2
     - major
     - Found by reading the design while E1 was worked. A weight write to a wheel with membership 0 sets the rate slot for the wheel's next join, but a wheel still on its slot list when a refill joins is pushed nowhere, so it might stay on its old slot for good.
     - No change. The wheel's next visit on the old slot compares the new rate slot with the slot of its round and marks the wheel moved, and the walk moves it one round of the old slot later. The specification, section Rounds and list moves, now says so.
     - Run ``shares``, weight written at 18 delays around the drop, 1:1 in every window at seeds 1 to 8. Fails on a copy that compares with the stored slot (``tests/cases/bench/stored_slot.sed``).
   * - B1
     - critical
     - Wheel backlog: a ready bit recomputed only where a wheel's cell count changed stays clear after a pass, void, orphan or failed visit gives back its claim, so the port waits for good on a wheel with one cell left.
     - The bit is recomputed in phase B for the wheel of every visit that ends, whatever its outcome.
     - Not in the design. With the change, the pipeline model's invariant that the bit equals the count above the claims, and its counterexample with the recompute limited to served visits.
   * - B2
     - major
     - Wheel backlog: a ``FLOW_WHEEL`` write accepted between a flow's first enqueue and its join would count the first cell on the old wheel and the later ones on the new.
     - The write stays refused while the flow is linked, judged at the access's modify stage with the join of the cycle before as a bypass.
     - Not in the design, and no directed case was written.
   * - B3
     - major
     - Wheel backlog: the ready bit adds a per-wheel lookup to the selection loop.
     - The bit is read through the one-hot selects of the port's current wheel, beside the membership bit.
     - Not in the design. Synthesis of the change was not run.
   * - B4
     - minor
     - Wheel backlog: phase A reads two counts, so the count port is two reads and a write, and its logic was not in the estimate.
     - Two reads and one write in phase A, one of each in phase B.
     - Not in the design. Synthesis of the change was not run.
   * - B5
     - minor
     - Wheel backlog: a descriptor dropped for a double error in its flow's word could raise the count of the wheel named in the broken word.
     - A cell counts only when the enqueue writes it into its flow's word.
     - Not in the design. With the change, the pipeline model's counterexample; the ecc run's case did not run, because the run stopped earlier (run record of the wheel backlog).
   * - B6
     - minor
     - Wheel backlog: a visit within eight cycles of a ring given up was taken to be void and held its wheel's claim.
     - No change: that window bars a splice only.
     - Not in the design. With the change, the pipeline model's configuration with the dissolve guards.
   * - L1
     - major
     - Leave record: the record needs the emptying visit to be the last of its wheel in flight and a successor other than the flow itself, so it does not act on a ring of one or at back-to-back visits, which give most passes, and most of the workload's loss is slots without a visit. A traced copy moved the mean over seeds 1 to 24 from 498.54 to 498.58.
     - Proposed: give a ring of one up at the visit that empties it also while its other members are on the pending chain (498.79 on a copy, not model-checked), and work on the slots without a visit.
     - Not in the design.
   * - L2
     - major
     - Leave record: a recorded flow that refills rejoins through the pending chain and loses the restart a refill into a drained wheel gets, two passes where the design has none, and a flow can be served twice in a row against the Interface document's ring order.
     - Proposed: no record while an enqueue of the flow is in the enqueue pipeline, nor when the visit takes membership to 0.
     - Not in the design.
   * - L3
     - major
     - Leave record: an enqueue whose modify stage is in the cycle after the record must see the flow unlinked, or its cell is stranded (a copy without that bypass failed one_macro at seeds 1, 11 and 29).
     - The bypass, written into the rule.
     - Not in the design.
   * - L4
     - major
     - Leave record: a cleared record must reach exactly the one visit issued one slot behind the clearing visit; passed on further it cuts a flow off (single_cell failed at 36 of 40 seeds on a copy).
     - One hop, taken from that visit's history entry alone.
     - Not in the design.
   * - L5
     - major
     - Leave record: a flow whose successor is itself could be recorded at the visit that cleared a record, leaving an unlinked flow as the wheel's next flow, and a later join cuts another flow off.
     - Never record a flow that is its own successor; such a ring of one is given up by the rule for rings of one.
     - Not in the design.
   * - L6
     - minor
     - Leave record: a leave dropped because its flow links to the recorded flow keeps a pass.
     - Proposed: link the predecessor to the record's successor at that visit's modify stage.
     - Not in the design.
   * - L7
     - minor
     - Leave record: the rates table does not name the new passes (a splice held back by a record, a dropped leave, a recorded flow that refills).
     - The table would list them.
     - Not in the design.
   * - L8
     - minor
     - Leave record: the new ``FLOW_WHEEL`` text promised a leave time that lazy leaves do not keep.
     - "At the earliest at that service, and otherwise at a later service of the flow before it, which comes only while the wheel is visited."
     - Not in the design.
   * - L9
     - minor
     - Leave record: the record adds a compare and a multiplexer to the decode stage in the ring-advance loop.
     - Compare the raw link in parallel, one multiplexer input more.
     - Not in the design. No timing was read.
