Model checking
==============

The list protocols of the block are checked with two Murphi models before and beside the RTL of the units they cover. The message model (``murphi/messages.m``) follows pointers and wheels from unit to unit, one message at a time. The pipeline model (``murphi/pipeline.m``) follows the flow-state pipeline of the enqueue and dequeue sides cycle by cycle, with the write-back buffer, the link store, the pending chains, the lazy leaves and the link chase. Both follow the rules of the Specification, sections Slot schedule, Ring and list maintenance and Decision pipeline, and are explicit-state models checked by rumur. Every field that no unit may use (an idle stage register, the link word of a free pointer, the ring link of an unlinked flow) is kept undefined, so that the state space stays small and any read of a stale value stops the run with an error.

Message model
-------------

The model holds one port with two wheels and two rate slots, three flows (flows 0 and 2 on wheel 0, flow 1 on wheel 1) and four cell pointers. Messages pass through one-deep registers unless the table says otherwise, and each step of a unit is atomic.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - State in the model
     - Messages
   * - Free-pointer cache
     - Cache of 2 pointers, return FIFO of 1, free-list head, tail and length, one refill read in flight
     - Refill read and response, spill write, free pointer to the ingress
   * - Ingress side
     - Pointers held by the buffer writer, descriptor register
     - Descriptor with flow 0 to 2, or out of range
   * - Enqueue
     - Head, tail and count of each flow, and whether the flow is unlinked, pending or in its ring
     - Join request to the serve engine, dropped pointer to the return FIFO
   * - Serve engine
     - Per wheel: membership, pending count, listed flag, rate slot, list link. Per slot: the slot-list entry. Held copies of the entry of the round in flight and of the entry read ahead for the next round. The port's credit counter
     - Command to the egress
   * - Egress and buffer reader
     - Command queue of 2 (the advertised depth), pointers being read
     - Credit pulse, pointer return

A round starts on any slot with a wheel on one of its lists and walks the active list of its held copy. While it runs, the engine may read ahead the entry of another slot. A visit splices every pending flow of the wheel into its ring, adds the pending count to membership, and serves one linked flow. The served flow is a free choice among the linked flows of the wheel, and a visit to an empty one is a pass. One empty linked flow of the wheel may leave at the visit, as long as another flow stays linked. The wheel then drops out when its membership is 0. Otherwise it goes to the inactive list of the held copy (served next round), to its temporary list (skipped next round), or to the active list of the other slot (a move). At round end the entry is written back with the inactive list as the new active list and the temporary list as the new inactive list. The ring order, the skip credits and the rate setup are thereby replaced by free choices, so that every order of service and every pattern of skips and moves is covered.

A wheel join is a request per wheel, set by the enqueue at every flow join and count-only join. The engine takes it in a step of its own. It pushes the wheel onto the active list of its slot unless the wheel is listed, into the held copy when the slot is held.

A message waits in its register while the receiver's ready is low, as on the ports. A message that the receiver takes but cannot handle in its state stops the run: a command beyond the advertised depth, a command whose cell carries another flow's data or is not the flow's oldest, a refill response for a pointer already cached, a pointer returned twice, and a visit that would take membership below 0. Any step that reads a pointer or link that is not defined (a stale next field, a head that was never loaded) also stops the run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Check
   * - Ownership
     - Every pointer has exactly one owner: the free list (walked through the link words), a refill read, the cache, the return FIFO, the buffer writer, the descriptor register, a flow list (walked from its head), the command queue or the buffer reader
   * - Data and order
     - A command's cell holds data written for that flow and is the oldest cell of the flow still queued
   * - Credits
     - Credits held and commands queued add up to the advertised depth
   * - Wheel lists
     - A listed wheel appears exactly once on the lists of its slot, as the engine sees them (the held copy of a held slot), and an unlisted wheel on none
   * - Membership
     - Membership plus the pending count equals the number of backlogged flows of the wheel
   * - No lost wheel
     - A wheel with a backlogged flow is listed or has a join request
   * - Progress
     - From every reachable state, a state in which every flow is empty can be reached (a rumur liveness property)

Pipeline model
--------------

The pipeline model steps one core cycle at a time, alternating phase A and phase B. Its inputs are the only free choices. In phase B an enqueue of any flow with any free cell may arrive, and any listed wheel with members may be selected for a visit. A wheel may be selected again in the next slot, while its earlier visits are still in flight. The stages follow the Specification, section Decision pipeline.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Stage
     - Enqueue (read in phase B)
     - Visit (selected in phase B, read in phase A)
   * - S, S + 1, S + 2
     - 
     - Selection, wheel-status read, decode. A wheel without a ring takes the pending chain's head as its flow and resume flow and clears the chain. A restarted wheel takes its refilled flow
   * - I
     - Flow-state read, or a hit in the write-back buffer without a macro read
     - Flow-state read. A visit whose wheel has an earlier visit 1, 3 or 5 cycles past its decode takes next flow and resume flow from the newest of them (the history). The pending chain, with the join of this cycle, is taken for a splice when no resume flow is held and the history entry used cannot still leave its flow
   * - D
     - Decode. If the enqueue two cycles ahead is for the same flow, its cell stands in for the tail
     - Decode. The successor is the spliced chain, the resume flow after the chain's last, or the ring link. The result enters the history
   * - L
     - Link write of the old tail
     - Link read of the head, which is the link data of a dequeue of the same flow at M in this cycle if there is one. Leave read of an empty successor, when there is no splice and no resume flow, on a free macro or on the flow read in this cycle. A leave read refused here is tried once more in the next cycle, and the visit's history entry keeps its leave flag until both are refused (``LEAVE_RETRY``)
   * - LD
     - Second buffer lookup
     - Leave data from the read of the same flow, the buffer, or the macro
   * - M
     - Merge with every older result. Count, tail, and the head if the flow was empty. A count from 0 to 1 is reported to the serve engine
     - Merge with every older result. A cell is served when one cell is left or the link read was for the present head. Leave (cancelled if the successor is backlogged again), flow word, command, membership, dissolve, wheel status, and the history entry of this visit corrected
   * - M + 1
     - The serve engine applies the join: backlogged, membership, pending chain or restart, and a push of an unlisted wheel
     - 

The model holds every table that these stages read or write: one flow-state word per flow (head, tail, count, ring link, wheel) split into the macro word and a write-back buffer entry, the link word of every cell, the free cells, the flow bits (backlogged, linked), the pending chains, the ring-empty and restart flags, membership, the listed flags, the history, the flows recently taken out of a ring, and each wheel's next flow and resume flow. A write at M goes into the flow's buffer entry, merging with the entry already there. A read at I that hits an entry does not read the macro, and D takes the entry when one is present, else the macro word read at I. In every cycle each macro that is not read drains one entry whose flow is not pinned, and a flow is pinned from its read at I through its M. In either phase the walk drops every listed wheel without members and without a visit in flight, judging by membership at the start of the cycle. It leaves a wheel listed in a phase A in which a join of that wheel is applied. A visit that empties the last backlogged flow of a ring of one gives the ring up (dissolve). This includes a visit that serves the cell of its flow's own count-only join, which is applied in the same cycle and not yet counted in membership, when membership before that join is 0. While a later visit of the wheel is in flight the ring is kept, and the last of those visits gives it up when it finds the same flow still empty and not an orphan, the ring still of one, no resume flow, no splice and membership 0 (late dissolve). A visit whose leave leaves its flow alone in the ring gives the ring up also while later visits are in flight, when every one of them has taken the leaving flow from the history, because each will be an orphan of that leave. A count-only join into a wheel with no members, no pending chain and no visit in flight makes the refilled flow the first one served (restart). A visit that took its flow from the history, when that flow has been taken out of its ring by a leave or a dissolve since the history entry was made, serves nothing and writes no flow word (orphan pass). A served cell is free again in the cycle of its command, which is the shortest possible return.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Check
   * - Cells
     - Every cell is free, carried by an enqueue, or in exactly one flow list, walked from the head for count cells and ending at the tail
   * - Commands
     - A served cell belongs to the flow and is its oldest, and the new head was read whenever cells remain
   * - Flow bits
     - Backlogged (or a join on its way to the engine) is set exactly for flows with cells, and a backlogged flow is linked
   * - Membership
     - Membership, plus a join on its way, equals the number of flows of the wheel with cells, and never falls below 0
   * - Rings
     - Between visits of its wheel, every linked flow is reached from the wheel's next flow (following ring links, and the resume flow from a flow that links to itself), from the pending chain, or as the restart flow
   * - No lost wheel
     - A wheel with members is listed, has a join on its way or is in a visit
   * - Reads
     - No stage uses a word that was not read, and every visit has a flow to read
   * - Waiting
     - A backlogged flow waits at most three visits of its wheel, passes included, before it is served (counted in the one-wheel configuration only)
   * - Giving up
     - No flow is linked, empty and alone in its ring while its wheel has no visit in flight, no join on its way, no pending chain and no restart and no enqueue is in flight (``GIVE_UP_CHECK``, checked in the two give-up runs)
   * - Orphans by place
     - At every leave with a later visit of the wheel in flight, all later visits have taken the leaving flow from the history exactly when the only one is two or four cycles behind, which is how the RTL finds them

The pipeline model has no liveness property. With one, rumur's proof over four million states ran at about 2,400 states a second and was stopped. Progress is checked by the bound on waiting instead. In the one-wheel configuration each flow counts the visits of its wheel that end without serving it while it holds cells, and the count is reset when the flow is served or empties. The count never exceeds three, so a backlogged flow is served at the latest at the fourth visit of its wheel. With the limit set to two the run stops (``wait_limit`` below), so the bound is exact at this size. In the configuration with two wheels the ring and listed invariants stand for progress, and that every flow can drain from every state is checked at the level of messages by the message model's liveness property.

Sizes, runs and results
-----------------------

``make model`` runs seven configurations. The message model runs at one port, two wheels, three flows and four pointers. The pipeline model runs at two wheels, three flows (flows 0 and 1 on wheel 0 and flow 2 on wheel 1) and two macros (flows 0 and 2 in macro 0) with two cells, at two flows on one wheel with three cells, where the waits are counted, and at three flows on one wheel with two cells. The fifth run repeats the second size with ``DISSOLVE_GUARD`` set to true, the dissolve guards that the RTL keeps beside rule 13: no dissolve in the cycle in which a join of the wheel lands, unless it is the served flow's own count-only join, and no splice by a visit issued within eight cycles after a dissolve. Only this run keeps a ring for a join in the dissolve cycle, as the RTL does. The sixth run, ``pipeline_give_up``, has the same guards, one flow on each wheel and three cells, and the seventh, ``pipeline_give_up_one_wheel``, the same guards with two flows on one wheel and three cells. Only these two check that a ring of one empty flow is given up. With back-to-back visits up to four visits of one wheel are in flight, and larger sizes ran past five minutes without finishing: two wheels, three flows and three cells (7.7 million states after five minutes), and three flows on one wheel with three cells (8 million states after five minutes, and unfinished also with the depth bounded to 30 cycles). Four cells were checked only in the first version of the pipeline model, with the wheel interlock and no back-to-back visits, at two wheels, three flows and four cells (4,072,602 states, no error). The counterexamples below reach the larger sizes where they need them, because a run stops at its first error. The figures below are from one run of ``make model`` on the project machine, with two threads.

.. list-table::
   :header-rows: 1
   :widths: 26 40 12 12 10

   * - Run
     - Size
     - States
     - Rules fired
     - Time (s)
   * - ``messages``
     - 1 port, 2 wheels, 2 rate slots, 3 flows, 4 cells, cache 2, return FIFO 1, 2 credits
     - 1,401,307
     - 7,602,967
     - 120
   * - ``pipeline``
     - 2 wheels, 3 flows, 2 macros, 2 cells
     - 799,286
     - 1,650,864
     - 15
   * - ``pipeline_one_wheel``
     - 2 flows on one wheel, 2 macros, 3 cells, waits counted
     - 1,721,160
     - 4,714,826
     - 43
   * - ``pipeline_three_flows``
     - 3 flows on one wheel, 2 macros, 2 cells
     - 1,569,748
     - 3,217,754
     - 27
   * - ``pipeline_rtl_guard``
     - 2 flows on one wheel, 2 macros, 3 cells, waits counted, ``DISSOLVE_GUARD``
     - 1,668,056
     - 4,583,976
     - 43
   * - ``pipeline_give_up``
     - 2 wheels, 1 flow on each, 2 macros, 3 cells, ``DISSOLVE_GUARD``, ``GIVE_UP_CHECK``
     - 896,598
     - 2,586,170
     - 24
   * - ``pipeline_give_up_one_wheel``
     - 2 flows on one wheel, 2 macros, 3 cells, ``DISSOLVE_GUARD``, ``GIVE_UP_CHECK``
     - 1,183,354
     - 3,250,228
     - 31

No run found an error with the rules of the design and the three rules that the model adds to it (rules 13 to 15 below). ``make model`` took 6 minutes 30 seconds in all, including generation and compilation, beside other runs on the machine. With the ring given up beside the orphans of a leave (rule 13), the first four pipeline runs reach 10.5, 6.7, 8.6 and 0.4% fewer states than the model of commit 855fd86 before that rule (892,923, 1,845,032, 1,717,422 and 1,674,420 states), and ``pipeline_give_up`` is unchanged. Against the model without the late dissolve the pipeline runs change by -6, +0.7 and +0.6% in states (948,262, 1,832,506 and 1,707,373 states in the same order). Runs at the size of ``pipeline_rtl_guard`` with an assertion on each case stopped after 21 steps on a late dissolve, 15 steps on a ring kept for a join of another flow and 17 steps on a ring given up beside the flow's own count-only join, so all three cases are reached.

Counterexamples and bench cases
-------------------------------

Every rule that a counterexample below depends on is a constant in its model, true for the design. ``make model-faults`` builds the model with one constant set to false and passes when the run stops on the expected property. One counterexample of each fault is written out as a bench case in ``tests/cases/murphi``. With two threads the search order varies, so a rerun can report another trace of the same fault, of similar length.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Bench case
     - Constant set to false
     - Property that fails
     - Fault
   * - ``count_only_join``
     - ``COUNT_ONLY_JOIN`` (message)
     - Membership counts the backlogged flows
     - A linked flow that refills raises no join, so its wheel drops out with cells queued (second review, case 1)
   * - ``join_checks_list``
     - ``JOIN_CHECKS_LIST`` (message)
     - A listed wheel is on exactly one list
     - A second join pushes a wheel that is still listed, and its list never ends (R3)
   * - ``held_copy``
     - ``HELD_COPY`` (message)
     - A listed wheel is on exactly one list
     - A push into a slot whose round is in flight is overwritten by the round-end write (R3)
   * - ``credit_refund``
     - ``CREDIT_REFUND`` (message)
     - Credits held and commands queued add up to the depth
     - A pass keeps the credit it was selected with (second review, case 4)
   * - ``last_refill``
     - ``LAST_REFILL_KEEPS_HEAD`` (message)
     - Every pointer has exactly one owner
     - The response to a refill of the last free-list pointer overwrites the head set by a spill meanwhile
   * - ``pending_joins``
     - ``PENDING_JOINS`` (pipeline)
     - A linked flow is reachable between visits
     - A join written beside the wheel's next flow is undone by that flow's own service write (R2)
   * - ``second_splice``
     - ``SPLICE_KEEPS_RESUME`` (pipeline, three flows on one wheel)
     - A linked flow is reachable between visits
     - A second splice replaces the held resume flow (second review, case 3)
   * - ``tail_bypass``
     - ``TAIL_BYPASS`` (pipeline)
     - Every cell is in exactly one place
     - Two enqueues of one flow a slot apart write the same old tail's link
   * - ``leave_cancel``
     - ``LEAVE_CANCEL`` (pipeline)
     - A backlogged flow is linked
     - A successor that refills during its leave is unlinked with a cell queued
   * - ``read_pin``
     - ``READ_PIN`` (pipeline)
     - No stage uses a word that was not read
     - A buffer entry drains in the cycle in which a read hits it
   * - ``join_after_drop``
     - ``JOIN_AFTER_DROP`` (pipeline)
     - A wheel with members is listed, joining or in a visit
     - A join in the cycle of the walk's drop sees the wheel still listed and does not push it
   * - ``history``
     - ``HISTORY`` (pipeline)
     - Every visit has a flow to read
     - A visit issued before an earlier visit's wheel-status write reads a next flow that was never written
   * - ``orphan_pass``
     - ``ORPHAN_PASS`` (pipeline, one wheel)
     - A linked flow is reachable between visits
     - A visit whose flow an earlier visit has just taken out of the ring writes that flow's word again
   * - ``head_check``
     - ``HEAD_CHECK`` (pipeline)
     - The new head was read
     - A visit whose head moved after its link read takes a next head that was never read
   * - ``dissolve_alone``
     - ``DISSOLVE_ALONE`` (pipeline, one wheel)
     - A linked flow is reachable between visits
     - A ring of one is dissolved while a later visit of the wheel, taken from the history, splices the pending chain into the dissolved flow
   * - ``orphan_by_age``
     - ``ORPHAN_BY_AGE`` (pipeline, three cells, drops in phase B only, depth bounded to 30 cycles)
     - A linked flow is reachable between visits
     - A flow taken out and spliced back within eight cycles makes the next visit an orphan, whose wheel-status write drops the resume flow
   * - ``dissolve_guard``
     - ``DISSOLVE_ALONE`` set to false and ``DISSOLVE_GUARD`` set to true (pipeline, one wheel)
     - A linked flow is reachable between visits
     - With no dissolve in a join cycle and no splice for eight cycles after a dissolve, the visits already in flight keep the dissolved flow in the history, and a later one writes the word of the rejoined flow and cuts the pending chain
   * - ``own_join_dissolve``
     - ``OWN_JOIN_DISSOLVE`` (pipeline, one flow on each wheel, ``DISSOLVE_GUARD`` and ``GIVE_UP_CHECK`` set to true)
     - A ring of one empty flow is given up when its wheel goes quiet
     - The last visit in flight serves the cell of its flow's own count-only join, and that join, landing in the same cycle, keeps the ring, so the flow stays linked with no cell and no visit to come
   * - ``late_dissolve``
     - ``LATE_DISSOLVE`` (pipeline, one flow on each wheel, ``DISSOLVE_GUARD`` and ``GIVE_UP_CHECK`` set to true)
     - A ring of one empty flow is given up when its wheel goes quiet
     - A ring of one kept for a later visit stays after that visit finds its flow empty
   * - ``late_dissolve_last``
     - ``LATE_DISSOLVE_LAST`` (pipeline)
     - A linked flow is reachable between visits
     - A ring of one kept for later visits is given up by one of them while another is still in flight, and that one splices the pending chain into the flow given up
   * - ``restart_keeps_flow``
     - ``RESTART_KEEPS_FLOW`` (pipeline, three flows on one wheel)
     - A linked flow is reachable between visits
     - A new flow that joins in the cycle of a restarted wheel's status read is served as the restart flow, and the refilled flow is lost
   * - ``orphan_keeps_ring``
     - ``DISSOLVE_BESIDE_ORPHAN`` (pipeline, one wheel, ``DISSOLVE_GUARD`` and ``GIVE_UP_CHECK`` set to true)
     - A ring of one empty flow is given up when its wheel goes quiet
     - A visit serves the last cell of one flow and leaves the other, empty flow, while the only later visit in flight has taken the leaving flow from the history. The ring is kept for that visit, which is an orphan and gives nothing up, so the remaining flow stays linked with no cell and no visit to come
   * - (none)
     - ``WAIT_LIMIT`` set to 2 (pipeline, one wheel)
     - A backlogged flow waits at most the limit
     - None. The run shows that the wait check stops a run and that three waits are reached

Two constants of the pipeline model produce no counterexample at these sizes when set to false. Without ``LINK_CHASE`` a second dequeue of one flow two cycles behind the first reads the link of the old head, and the head check turns it into a pass, so the link chase saves decisions but is not needed for correctness. ``SPLICE_WAITS_FOR_LEAVE`` (no splice from a history entry that may still leave its flow) is not needed with two flows on a wheel. Three flows on one wheel, where it may matter, did not finish.

In the ``late_dissolve_last`` counterexample flow 0 is alone on wheel 0 with two cells, and wheel 0 is selected in cycles 7, 11, 13, 15 and 17. The second visit empties flow 0 at 18 and keeps the ring for the three visits behind it. The third finds flow 0 still empty at 20 and gives the ring up while two visits are in flight, in the cycle in which the join of flow 1 lands. In the same cycle the fifth visit issues with flow 0 from the history, sees the chain of flow 1 through the join bypass and splices it. At its modify stage (24) it is an orphan and writes nothing, so flow 1 is linked and unreachable. The rule is needed only without ``DISSOLVE_GUARD``. With ``DISSOLVE_GUARD`` set to true, as in the RTL, the run without the rule passed at the sizes of ``pipeline`` (1,321,510 states) and of ``pipeline_one_wheel`` without counting waits (1,331,840 states), because no visit splices within eight cycles after a dissolve.

At two flows on one wheel the ``restart_keeps_flow`` counterexample needs a flow left linked alone on a quiet wheel, which the design now gives up. With the rule removed that size passes (1,721,160 states), and with ``DISSOLVE_BESIDE_ORPHAN`` set to false as well it stops after 33 steps. At three flows on one wheel it stops after 39 steps. Flows 0 and 1 are left empty in a ring of two, flow 0 refills into the quiet wheel and is marked for a restart, and flow 2 joins as a new flow in the cycle of the restarted visit's wheel-status read.

The ``orphan_by_age`` run is bounded to a depth of 30 cycles. Its counterexample is 29 cycles long and needs three cells, and without the bound the search order of two threads found it in one run (after 5.2 million states, 184 seconds) and missed it within five minutes in another. The run keeps the walk's drops to phase B (``DROP_IN_PHASE_A`` set to false), as the walk made them when the rule was found. With drops in both phases the bounded search had not found the counterexample after 438 seconds and 11 million states, past the run's time limit.

The earlier join rule (``pending_joins``) fails whenever the join's write to the next flow's word lands between that flow's read and write at a service, whether or not the served flow empties. The second splice (``second_splice``) already fails with three flows when the ring is new, because the first visit of a wheel holds the chain head as its resume flow. The sequence with four flows of the second review is also written into the bench case.

Rules settled by the models
---------------------------

The models depend on the following rules. Each is needed, because the run with the rule removed stops with the counterexample named.

1. The free-pointer cache decrements the free-list length when it issues a refill read. A response to the read of the list's last pointer leaves the head unchanged, because a spill during the read has already made the returned pointer the head (``last_refill``).
2. A refilled flow that is still linked raises a count-only join, which adds one to membership and pushes the wheel if it is off its lists (``count_only_join``).
3. A wheel join pushes a wheel only when its listed flag is clear (``join_checks_list``). A push into a slot whose entry the engine holds, for the round in flight or for the read-ahead of the next round, must not be written into that entry (``held_copy``). The model puts it into the held copy. The pushed chains of the Specification, section Rounds and list moves, meet the rule in another way. A move into the slot read ahead for the next round is a push into a held slot in the same way.
4. A visit that makes no command gives back its credit (``credit_refund``).
5. Joins wait on the pending chain and are spliced only in a service write (``pending_joins``). A splice is made only when no resume flow is held, so a held resume flow is never overwritten (``second_splice``). A wheel whose first visit starts its ring holds a resume flow from that visit on.
6. An enqueue that decodes while the enqueue two cycles ahead of the same flow has not written its result takes that enqueue's cell as the old tail (``tail_bypass``).
7. A leave is cancelled when the successor is backlogged again at the modify stage (``leave_cancel``).
8. The flow store keeps the buffer entry of a flow from its read until the op's modify stage, including the cycle of the read itself (``read_pin``).
9. A wheel join is applied in the phase A after the enqueue result, and the walk's drop in phase B uses membership at the start of its cycle, so a join and a drop of one wheel in one cycle end with the wheel pushed again (``join_after_drop``).
10. A visit issued before the wheel-status write of an earlier visit of its wheel takes next flow and resume flow from the newest such visit past its decode (``history``).
11. A cell is served only when it is the flow's last or when the link read was for the head present at the modify stage. A visit whose head has moved since its link read is a pass (``head_check``).
12. A visit that took its flow from the history serves nothing and writes no flow word when that flow has been taken out of its ring since the history entry was made (``orphan_pass``).

The model adds three rules to the back-to-back visits. Each stops its run with the counterexample named when it is removed.

13. A ring of one is given up (dissolved) only when no other visit of its wheel is in flight (``dissolve_alone``). A weaker guard, with no dissolve in the cycle of a join and no splice for eight cycles after a dissolve, is not enough (``dissolve_guard``). The same holds for a ring kept for later visits, which only the last of them gives up (``late_dissolve_last``), and the last of them must give it up when it finds the flow still empty (``late_dissolve``). A visit that empties its flow by serving the cell of the flow's own count-only join, applied in the same cycle, gives the ring up when membership before that join is 0 (``own_join_dissolve``). A visit whose leave leaves its flow alone in the ring gives the ring up beside later visits in flight when all of them have taken the leaving flow from the history, because each of them is an orphan and none can give it up (``orphan_keeps_ring``).
14. A visit is an orphan only for a removal after its history entry was made, that is within 4 + e cycles before its modify stage, where e (0, 2 or 4) is the entry's age in cycles past decode at the visit's issue. A fixed window of eight cycles also catches a flow that was taken out and spliced back before the entry was made (``orphan_by_age``).
15. The join of the wheel-status read cycle is passed on as the visit's flow only for a new ring. A restarted wheel serves its refilled flow, which is still in the pending-flow register in that cycle (``restart_keeps_flow``).

The first version of the pipeline model, with the wheel interlock, also showed a case that needs no extra logic. An enqueue that decodes in the cycle in which a dequeue empties the same flow still writes the link of the old tail, one cycle after that cell was freed. The write is harmless even when the cell is handed out again at once, because no stage reads that link before the cell's next append writes it again. A run with an assertion on that write confirmed that the case is reached.

Left out
--------

The message model leaves out the flow-state pipeline (each visit is one step), the order of flows in a ring, skip credits and rate setup (replaced by free choices), the fast-forward selector and its masks (a round may start on any slot with wheels), the pushed chains (the model pushes into the held copy instead), several ports, weights, CSR writes, failed wheels and error correction.

The pipeline model leaves out the slot lists, rounds and the selector (any listed wheel with members may be selected in any phase B, also in consecutive slots), credits, skip credits and rate setup, the ports and the egress (a cell returns at its command), CSR writes, failed wheels and double errors, the last-cell flag and owner check of link words, the command's depth, and the write-back buffer's capacity and admission limit. At these sizes each flow has at most one entry, so the buffer cannot overflow, and its drain takes the lowest flow number first where the RTL takes the lowest entry. The serve engine applies a visit's results to its registers at the modify stage and a push takes effect at once, where the RTL applies the results one cycle later through bypasses and lands a push two cycles after its request. A visit of a wheel without a ring and with nothing pending, which the RTL makes void, is never reached with the rules above, because every visit has a flow to read. Four cells, and three flows on one wheel in a passing run, are beyond the five-minute limit, as described above.

Running the models
------------------

``make model`` needs the Debian package rumur and a C compiler. It generates each checker with two threads, compiles it with ``-O2 -mcx16``, runs it with a limit of five minutes and writes the logs to ``build/murphi``. It fails on any error, on a run past the limit, and when rumur is missing. ``make model-faults`` runs the counterexamples above. Neither target runs in CI.
