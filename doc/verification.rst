Verification
============

The top-level testbench ``qm_tb`` (``tb/qm_tb.sv`` with its run sequences in ``tb/qm_tb_tests.svh``) instantiates ``qm_top`` once, with ``FLOWS`` at its default of 1,024, and plays every neighbour of the block. It is written from the Interface document and the specification, and checks every output of the block against a reference model (``tb/qm_model.sv``). The bench uses no DPI, writes no files and never looks inside the design. It runs in Verilator (``--binary --timing``) and in the four-state simulator.

Clocks and resets
-----------------

``clk`` runs at the period given by ``+period_ns`` (1.176 ns by default) and ``ring_clk`` at 5.0 ns, started 1.85 ns later so the two never share an edge. Both resets are active low. They are asserted 0.3 and 0.4 of a period after an edge and released 0.6 and 0.3 of a period after one, so edge numbers follow the Interface document, section Resets, without a metastable case.

Test mode is entered in the ring and resets runs. ``scan_mode`` is raised while the ring reset is held, so that the glitch of the test clock mux reaches the ring node only in reset, and ``ring_clk`` is then stopped low. The ring master follows ``clk`` for as long as ``scan_mode`` is high. ``scan_en`` stays low. It opens every clock gate, so the pass-through would no longer hold the data of the last valid beat, and on the stitched netlist it turns the flops into chains.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Neighbour
     - Behaviour
   * - Ingress
     - Takes free pointers into a pool of up to 16 (``ing_free_ready`` can also be withheld at random), and sends descriptors that use pooled pointers only. A generator feeds it in one of four modes: bursts of 1 to 16 cells (mean 4) on random flows of a list, a backlog kept on every flow of a list, one cell at a time per flow, or one cell for each flow of a list in a fixed turn. Descriptors for flows 1,024 and above are dropped descriptors.
   * - Egress
     - Checks each command and returns its credit by a pulse after a chosen delay (0 in most runs). It advertises its depth per port from a chosen edge, never earlier than edge 4 after the release of ``rst_n``. A port can be held, so that its returned credits wait in the egress.
   * - Buffer reader
     - Returns the pointer of every command without the error bit on ``ret_*`` after 0 to a chosen number of cycles, in command order.
   * - Ring master
     - Sends requests for this node one at a time, waits at most 72 ring cycles for the response, and inserts random frames for other nodes. Those must come out unchanged, in order and after a constant latency.
   * - Pass-through
     - Drives random data and sideband every cycle and compares ``pt_out`` with the beat sampled two edges before, holding the data of the last valid beat.

The core reset is always asserted together with the bench's ingress, egress and buffer reader, whose pointers, credits and queued work are dropped with it.

Reference model
---------------

The model is transaction level. It keeps the list of cells of every flow (pointer, last-cell flag, cycle of acceptance) and a scheduler that steps once per decision of a port: the wheels with their rings, membership, weight and port, and per port a 32-bit counter, a two-bit mask per rate slot, and the active, inactive and temporary lists of every slot. Rate setup follows the specification, section Skip credits: product P, binary product 2^b, rate slot 31 - b, and increment and decrement as mantissas in units of 2^max(b - 6, 0). The egress credits of each port are kept in the bench.

Comparison rules
----------------

Every command is compared as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Rule
   * - port
     - Exactly the port of the flow's wheel. A ``FLOW_WHEEL`` write is accepted only while the flow is not linked, and after it the flow's cells must leave on the new wheel's port.
   * - flow, cell, last
     - Exactly the head of the flow's list in the model. The pointer must be held by the block as a queued cell.
   * - depth
     - Between the model's cells of the flow that were accepted at least 17 cycles earlier with ``ing_desc_ready`` high since, and all cells accepted before the command (saturated at 255). The Interface document leaves the count of the cells in between free.
   * - error
     - 0, except after an injected double error. Then the port must be the failed wheel's port, and the flow must be 0 after a double error in the flow-state word and the served flow after one in a link word. Cell, last and depth are undefined and not compared. After it no command of the failed wheel may appear.
   * - credit
     - The port must hold a credit: commands on a port never exceed the pulses counted on it.

The order in which wheels and flows are served is compared as shares, because the cycle at which a join becomes visible to the scheduler is free. In the share windows every flow is kept backlogged, the model's scheduler takes one decision for each command of the same port, and each wheel's count of commands in the window must be within 3 + N/40 (N the port's commands in the window) of both the model's count and the share given by weight times backlogged members. Within a wheel with k backlogged flows, no flow may be served twice within k consecutive services of the wheel.

The bench also checks:

- pointer conservation: no pointer is handed out while the bench or the block's lists hold it, and at the end of a run every free pointer (all 4,096 less the lost ones) comes out of ``ing_free_ptr`` exactly once after the ingress pool is given back by dropped descriptors;
- credit conservation: at every quiet point ``CREDIT[port]`` equals the pulses counted less the commands, which is the advertised depth once the egress has returned everything;
- latency: with only one port loaded and its credits held, a single pulse must give one command, at most 12 cycles after the edge at which the block samples the pulse (Interface document, section Throughput and latency). The figure counts from that sampling edge to the edge that loads the command onto ``egr_cmd_valid``, so it includes the credit input register, the credit counter, the slot phase, the selection and the seven stages from decision to command;
- closed ports: ``ing_desc_ready``, ``ing_free_valid``, ``ret_ready`` and ``egr_cmd_valid`` stay low from edge 3 of a core reset until ``CONTROL.traffic_enable`` is written, and from ten cycles after the response to a write that clears it until it is set again (decisions made before the clear may leave up to nine cycles later);
- slot phase: every command is sampled at an even edge counted from the release of ``rst_n``. The first cycle after the reset is phase A, a decision is selected in phase B and its command follows eight cycles later (specification, sections Slot and throughput and Decision pipeline), so ``egr_cmd_valid`` is high only in the cycles after odd edges;
- registers: defaults after init, read-back, error codes 1 to 4, write-one-to-clear bits, counters, a clear in the cycle of an event, and ``ECC_FAIL_INFO``;
- no corrected error: ``ECC_SINGLE_COUNT`` reads 0 at the end of every run, or part of a run after a core reset, in which nothing was injected.

Register values and missed rates are reported when they occur and fail the run at its end, so that the rest of the run is still checked. Data-path faults end the run at once. Every run ends with ``BENCH PASS`` or with one ``BENCH FAIL`` line per fault, and a watchdog ends a run after 400,000 core cycles.

Runs
----

Each run is one ``+test`` with one ``+seed``. The seed sets the port, wheels and flows chosen, delays, weights and the node number where the run picks them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``+test=workload +seed=1``
     - All eight ports, 1,024 flows on 256 wheels, 48 of them given weights from 2 to 100, bursts of 1 to 16 cells (mean 4) on random flows, credits returned at once, depths of 24 to 64. Prints ``FIGURE enqueue_per_kcycle`` and ``FIGURE dequeue_per_kcycle`` over 8,000 cycles after 4,000 of warm-up, then drains and sweeps the free list.
   * - ``+test=single_port +seed=1``
     - One port alone with a weight-3 and a weight-1 wheel, each with one backlogged flow (3:1), then one flow served back to back. Both must reach 490 dequeues per 1,000 cycles. Then each of the other seven ports alone, with its own weight-3 and weight-1 wheels, must reach 490 over 2,000 cycles. Two rate slots are always held in the port's copies of closed entries, so no round change waits for a slot-list read. Last, the first port alone has one backlogged wheel on each of eight rate slots, with products 1 to 128 made by weights and by one, two or four members. Its ``FIGURE single_port_spread_per_kcycle`` over 6,282 cycles (nine repeats of its 128 steps) after 1,000 of warm-up must reach the 365 that the specification derives (section Eight rate slots on one port), and its shares are compared against the model.
   * - ``+test=shares +seed=2``
     - A wheel with one of four members backlogged against one member of the same weight (1:1), weight 7 against weight 1 on a second port, four, one and two members at weights 2, 2 and 5 (8:2:10) with ring order, and a weight written in traffic (8:10:10). Then all eight ports at once, each with wheels of weights 1 (0 on the even ports), 3 and 8 on three rate slots (1:3:8), then weight 3 against weight 1 on every port (3:1) while a weight-8 wheel on the next faster slot joins and leaves with one cell at a time, whose last cell must leave once the other wheels have drained. Last, a weight-1 wheel beside a backlogged weight-64 wheel on the same port is given two cells, then weight 64 at one of 18 delays from 0 to 272 cycles after its first cell leaves, then one more cell, so that some writes land while the emptied wheel is still on its slot list. Both wheels are then kept backlogged (1:1), and the wheel is set back to weight 1 once it has drained.
   * - ``+test=single_cell +seed=3``
     - Six single-cell flows on one wheel, two of them moved there by ``FLOW_WHEEL``, at random refill rates and credit delays. Then a flow refilled after its last cell before the other flow is served, and one refilled after its wheel drained. Then the four-flow splice sequence (one flow backlogged, two join, a fourth joins after the splice). Then 512 single-cell flows on all ports, with the rate printed. After a core reset, the enqueue rate: one single-cell descriptor offered in every cycle, with 32 credits a port returned at once, each pointer returned 2 to 30 cycles after its command and an ingress pool of 48. Three loads of 8,000 cycles after 2,000 of warm-up: flows drawn uniformly over all flows, 128 distinct flows held at about 20 cells (filled with the credits held), and flows drawn over all flows with every pointer in one link bank, for which the ingress first takes all 4,096 pointers and keeps those of the other bank. Each window must take exactly 4,000 descriptors, and a descriptor taken more than two cycles after the one before counts as a refused slot and fails the run, as does a cycle without a descriptor offered. Prints ``FIGURE rate_LOAD_enqueue_per_kcycle``, ``rate_LOAD_dequeue_per_kcycle`` and ``rate_LOAD_lost_slots`` for the loads ``spread``, ``backlog`` and ``one_bank``, then drains and sweeps the free list. Built with ``FLOWS`` at 2,048, where no flow number is left for a dropped descriptor, the run fails with the sweep listed as not run.
   * - ``+test=one_macro +seed=4``
     - Flows 4k on ports 0 and 4, which fell into one memory before the hash, must reach 490 pairs per 1,000 cycles. Then all flows of one flow-state memory, with the rate printed and held to the specification's 250. Then every flow of that memory kept at one cell for 4,000 cycles, with the rate printed, so that nearly every read misses the write-back buffer and the buffer fills to its top entries, and all of them must drain within 3,000 cycles. Then, for each flow-state memory in turn, one of its flows on each of ports 0 to 3, enqueued in the order in which the ports serve them, at each of the four offsets of the enqueues against the dequeues. Over 600 cycles at each offset the four flows must reach 490 pairs per 1,000 cycles, and a single-bit injection armed for that memory must still be armed at the end, because no word may leave the buffer while every flow is read at least once in every seven cycles (specification, sections Slot schedule and Rates).
   * - ``+test=wheel_join +seed=5``
     - Wheel joins into the slot of a lone wheel served back to back, a lone wheel whose only flow refills 0 to 13 cycles after the command that emptied it, and both wheels backlogged (1:1). Then a port write to an idle wheel with the first of eight cells of one of its flows accepted 0 to 20 ``clk`` edges after the ring edge that samples the write, at both ``clk`` parities of that edge, with no credit on either port until the answer: after an OK answer no cell accepted later may leave on the old port. Last, the only flow of a wheel gets two cells 1 to 41 edges apart at both slot phases with exactly two credits on its port, so that two visits are in flight, and a ``FLOW_WHEEL`` write 40 cycles after the last command must be taken. After a core reset, the orphan sweep of the directed run below follows.
   * - ``+test=free_list +seed=6``
     - The ingress takes all 4,096 pointers, queues them with the credits held (300 on one flow, whose depth field saturates at 255), then all returns flood the cache while the ingress takes nothing (spill), then mixed traffic with dropped descriptors, a slow ingress and slow returns (refill). Then, with the cache full and the ingress taking no pointer, 100 back-to-back dropped descriptors must be taken at one every two cycles and counted in ``DESC_DROP_COUNT``, and in 16 trials a cell accepted right behind a drop, while seven ports dequeue at full rate, must be counted in its flow's command sampled 25 to 37 edges later.
   * - ``+test=credits +seed=7``
     - Pulses from the first counted edge (edge 4) on every port with depths of 1 to 255, one pulse beyond 255 (saturation and ``STATUS.credit_overflow``), one to three pulses to a held port (exactly as many commands, latency), one credit in circulation at full load, and single-cell flows on 24 wheels of a port with lost decisions.
   * - ``+test=ring +seed=8``
     - Unmapped addresses, a write to ``ID``, ``ECC_INJECT`` read-back, defaults of ``WHEEL_CONFIG`` and ``FLOW_WHEEL``, a busy request, then in traffic: flows moved to wheels of other ports, weights written, membership of a waiting wheel, a refused port write and its read-back, a port write to an idle wheel, and a move off a quiet wheel (all its flows drained and written, never exactly one write refused, then one cell of each refused flow at a time until the write is taken, within the Interface document's bound, and its next cells on the new port). Counters and write-one-to-clear bits follow, then the clear sweep (``DESC_DROP_COUNT`` and ``STATUS.descriptor_dropped`` read and written beside a dropped descriptor placed at each of seven cycles around the write's cycle, for both slot phases), then traffic disabled and enabled. Then traffic is disabled again with flows backlogged on every port and their credits held by the egress, the credits are returned while it is off, and no command may follow until it is enabled, while ``CREDIT`` must count them. Last, the ring node runs in test mode from ``clk`` with ``ring_clk`` stopped, forwards frames and answers reads of ``ID`` and ``CONTROL``, and is returned to function mode. Random frames for other nodes pass through the whole run.
   * - ``+test=ecc +seed=9``
     - A single error in each memory in traffic, then a double error in a free-pointer word (``LOST_POINTER_COUNT``, one pointer fewer in the sweep, counters cleared by writes), a double error in a flow-state word (error command, failed wheel, ``ECC_FAIL_INFO``), and a double error in a link word. Then, each after a core reset, double errors in a wheel status word (error command with flow 0, failed wheel), in a flow-state word read by the next enqueue (descriptor and cell dropped), in the word of an emptied flow read by the leave at its predecessor's service (error command with the served flow), in a weight word (every visit counts it and uses weight 1, checked as 1:1 against a weight-1 wheel), in a slot-list entry (its wheels stay out of service) and in the free list's tail link, written by the first spill after init (pointer 4095 still handed out, the pointers spilled behind it lost, the counters, ``STATUS`` and ``ECC_FAIL_INFO``, ``ing_free_valid`` low once the cache is dry, pointers given back handed out again, and a new free list).
   * - ``+test=resets +seed=10``
     - Three ring resets alone in traffic, each with the request in flight lost and a request in the first running cycle answered. Then the shortest ring resets that the Interface document allows, in the same way: one of four ``ring_clk`` edges, and 16 of exactly four ``clk`` cycles in test mode, where the node runs from ``clk``, placed 1 to 16 cycles after a ``WHEEL_CONFIG`` read so that some of them cut it while the core waits for the table. Then a core reset alone in traffic with a request in flight and one in the first cycle after the release, defaults after init, credits counted from edge 4, and the first free pointer taken before the enable's response. Then two more core resets, one released after an even and one after an odd number of ``clk`` edges since the start, each followed by traffic, so that a slot phase counted from the start of the run rather than from the reset would break the slot phase check after one of them.
   * - ``+test=reset_sweep +seed=11``
     - The core reset asserted at every core cycle from the ring request to two cycles after its undisturbed response (50 cycles with the present node), so it meets every cycle after the acknowledge rises. Every answer must be the correct data or error 2. A wheel given another port and weight before the sweep must have its defaults after it, and every other wheel is then moved to another port and must serve one cell there.

Two directed runs repeat phases of the twelve on their own, so that each can be run and seeded alone, because the sign-off bench check takes twelve runs at most. ``make bench-enqueue_rate`` (``+test=enqueue_rate +seed=13``) is the enqueue rate phase of the single_cell run. ``make bench-orphan_ring`` (``+test=orphan_ring +seed=12``), the orphan sweep of the wheel_join run, gives two flows of one wheel two cells and one, with 3 to 6 credits on a port that had none, at offsets of -6 to 16 edges between them, both slot phases and 0 to 2 other busy ports (504 points), and then writes ``FLOW_WHEEL`` to both flows 40 cycles after the last cell. One flow refused beside one taken is a flow left alone in its ring and still linked, and fails the run. The points include cells at edges 0, 2 and 16 with four credit pulses from edge 6 on a port with no other work. On the RTL of commit 855fd86 the single_cell run at seed 3 fails on the enqueue rate (``backlog: 3995 descriptors taken in 8000 cycles, 5 slots refused`` and ``one_bank: 3997 descriptors taken in 8000 cycles, 3 slots refused``) and the wheel_join run at seed 5 on the orphan sweep (``84 points left a flow linked after its last cell``). Both pass at seeds 1 to 24 on the RTL of this release (run records of the write-back buffer and of the lone flow beside an orphan visit).

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Finding
     - Run
     - Check
   * - R1
     - ``one_macro``, ``single_cell``, ``workload``
     - Stride flows reach 490 pairs per 1,000 cycles, one-memory and single-cell rates are printed and held to the specification
   * - R2
     - ``single_cell``
     - Every cell of single-cell flows joining and leaving one wheel leaves in order, within the drain limit
   * - R3
     - ``wheel_join``
     - Joins into a slot with a round in flight drain, and the joined wheel takes half, not more or less
   * - R4
     - ``single_port``
     - Weight 3 against weight 1 on one port gives 3:1
   * - R5
     - ``shares``
     - One of four members backlogged gives 1:1 against a one-member wheel
   * - R6
     - ``shares``
     - Shares of wheels with products 2, 8, 10 and 20 against the model
   * - R7
     - ``single_port``, ``workload``
     - Dequeue rate of one port and of the workload
   * - R8
     - ``resets``
     - Closed ports, defaults after init, credits from edge 4, first transfer after the enable
   * - R9
     - ``reset_sweep``, ``resets``
     - No response with wrong data at any cycle of the handshake, no response for a request cut by a ring reset
   * - R10
     - ``ecc``
     - Error command on the failed wheel's port only, no pointer handed out twice, ``ECC_FAIL_INFO``, ``LOST_POINTER_COUNT``
   * - R11
     - ``credits``
     - Exactly one command per pulse to a held port, and no command beyond the credits in any run
   * - R12
     - ``credits``
     - Credit-to-command latency of at most 12 cycles
   * - R13
     - none
     - Floorplan only, not visible at the ports

Results
-------

The runs below were made by the sign-off command's bench check (Verilator 5.046, ``signoff run signoff/qm.toml --only bench,coverage,mutants``) on the RTL of commit a255ed4, with the seeds listed above, which are also those of ``make bench`` (``tb/bench.mk``). The twelve runs take a few seconds together once built. With the phases added for the survivors of the mutants check (section Coverage and mutants), ``make bench`` on the same RTL passes all twelve runs in 9.2 s of Verilator time (2.3 s for reset_sweep, the longest), and the workload run still prints ``FIGURE enqueue_per_kcycle 500`` and ``FIGURE dequeue_per_kcycle 498``. The runs without added phases print the same lines as before. The one_macro run's phase of four flows in turn was added at commit ddcd562. There ``make bench`` passes all twelve runs in 10.7 s of Verilator time (0.9 s for one_macro), the other eleven logs are the same as those of the sign-off bench check at commit 1a1e045, and the phase passes at seeds 1 to 8 in Verilator and in the four-state simulator, where at seeds 1, 7 and 8 the run still misses its stride bar (see below). With the enqueue rate folded into single_cell and the orphan sweep into wheel_join, ``make bench`` on the RTL of commit 296707a with the serve engine of commit 6e58746 passes all twelve runs in 8.8 s of Verilator time (2.1 s for wheel_join, the longest). The shares run failed in its last sequence until its joining flag was made static: Verilator gives a process forked with ``join_none`` its own copy of an automatic variable, so the refill loop never saw the flag cleared and kept one cell queued.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result
   * - workload
     - pass; enqueue 500, dequeue 498 per 1,000 cycles, all cells and pointers accounted for; the dequeue goal of 500 is open
   * - single_port
     - pass; 3:1 held, one port alone at 500 dequeues per 1,000 cycles, one flow back to back at 500, each of the other seven ports alone at 500
   * - shares
     - pass; every share within tolerance, 1:3:8 on all ports, 3:1 held beside the joining wheels, the last cell of each joining wheel leaves once the refills stop, and 1:1 after each of the 18 weight writes around the drop
   * - single_cell
     - pass; 500 and 500 per 1,000 cycles, the four-flow second-splice sequence drains; enqueue rate 500.0 in each of the three loads with no refused slot (dequeues 485.6, 500.0 and 474.1)
   * - one_macro
     - pass; stride flows on two ports at 500 enqueues and 493 dequeues per 1,000 cycles, one macro at 400 and 400 (420 and 420 with the write-back buffer of commit 296707a), one cell in every flow of one macro at 266 and 267 (RTL of commit 122c320), four flows of each macro in turn at 498 to 500 with the injection unused in all 16 windows (commit ddcd562)
   * - wheel_join
     - pass; shares and drains held (the port-write and second-visit phases were added at commit d792614); no flow left linked at any of the 504 points of the orphan sweep
   * - free_list
     - pass; spill, refill and the sweep held (the drop phases were added at commit 3772805)
   * - credits
     - pass; credit pulse to command at most 9 cycles, saturation and conservation held
   * - ring
     - pass; writes to linked flows refused with error 4 and read back unchanged, idle flows moved and served on the new port, no command while traffic is off with cells queued and credits returned, 72 frames forwarded in test mode
   * - ecc
     - pass; error commands carry flow 0 after a flow-state or wheel status double error and the served flow after a link or leave-read double error, a weight word with a double error gives 1:1 against weight 1, the slot-list double error found by a read after four injections
   * - resets
     - pass; all checks held, and every command in phase B after releases at either parity
   * - reset_sweep
     - pass; every answer correct or error 2 over 50 offsets

On the frozen RTL (commit 36a885f) single_port reached 400 dequeues per 1,000 cycles and one_macro 481, both below the 490 that the runs require. The changes that answered them are in the run record of the rate changes. A closed round's slot-list entry is often written again from the port's copy before any read, and after those changes the ecc run's injected double error fell on such a write, so the run now arms the injection again until a read has found one (at most 20 tries).

Until the serve engine reset ``kept_tail`` and ``temp_tail``, the ecc run failed in the four-state simulator at every seed from 1 to 12 with ``BENCH FAIL ecc: double error in a slot-list entry: injection never used (cycle 46088, 54199000)`` (cycle 46071 at seed 4), while the other eleven runs passed at their seeds. A closed round's slot-list entry carries the tails of its kept and temporary lists also when a list is empty, and the two registers had no reset and were written only at a visit. On a port that had not yet skipped a wheel, the inactive tail of every entry it closed was therefore unknown, and so were the check bits coded over it. Each read of such an entry gave an unknown single and double error, which the serve engine took as no error, and the unknown syndrome spread into the corrected fields. The run's fourth injection was read in this way, so ``STATUS.ecc_double_seen`` stayed 0, the corrupted entry was loaded as valid and the port's round never closed. A chip would have found the error, because the stored bits and their check bits agree whatever the tails hold, and the run passed in Verilator, which starts the two registers at 0. The RTL still broke the rule of the Interface document, section Registers, that two flipped bits give a double error, which the specification (section SEC-DED) takes as an empty entry. With both tails reset by the core reset, no unknown word reaches the slot-list memory in any of the twelve runs, the ecc run passes at seeds 1 to 12 in the four-state simulator with four injections at each, and the twelve Verilator logs are unchanged.

The one_macro stride figure has little margin. At seeds 1 to 24 it read 486 to 493 dequeues per 1,000 cycles, and ten of the 24 seeds fall below the run's bar of 490 (1, 7, 8, 9, 11, 13, 14, 16, 18 and 22). The bench's seed 4 reads 493. Over the same seeds the workload run reads 496 to 499 dequeues, and every other run passes at every seed.

The port check was seen to fail on a spoiled design (a mutant in which one wheel keeps its port after a port write), in the reset_sweep run. The check that a flow moved by ``FLOW_WHEEL`` leaves on the new port fails the ring run on a copy whose enqueue takes the wheel of every join and pending chain from the flow number (f mod 256) rather than from the flow's word. At seed 8 Verilator gives ``BENCH FAIL ring: command for flow 193 on port 1, which none of its wheels uses (cycle 5292, 6224000)`` and the four-state simulator ``BENCH FAIL ring: command for flow 784 on port 0, which none of its wheels uses (cycle 5310, 6245000)``, both in the first moves of the run.

A drained flow that shares its ring stays linked until the flow before it is served (Interface document, section Registers), so the first moves of the ring run keep another flow of the wheel backlogged while they repeat the write. The move off a quiet wheel then checks the host's own way out. Three to five flows of one wheel are filled with three cells each while their port has no credit, so that every flow is served once per turn of the ring, and are drained. Each is written. The last cells and the visits in flight behind them may take any of the empty flows out, but a flow left linked alone is an empty ring of one, which must have been given up, so exactly one refused write fails the phase. For each refused flow one cell at a time is sent and the write repeated 16 cycles after its command, until it is taken within the bound of n + 1 cells. Its next cells must then leave on the new wheel's port. At seeds 1 to 24 in Verilator (RTL of commit 6e58746) two of the four drained flows refused the write (f and f + 512 of wheel f), three of five at seed 18 and none of three at seeds 11 and 15, and each refused flow was taken after one cell, so the bound was never tight. On a copy whose serve engine never gives up a ring of one, the phase fails at every seed of 1 to 40 that reaches it, at seeds 6 and 33 because one of three flows is left linked (``BENCH FAIL ring: drained flow 710 alone on quiet wheel 198 refused a FLOW_WHEEL write``) and at the others on the bound (seed 8: ``BENCH FAIL ring: FLOW_WHEEL write of drained flow 136 on quiet wheel 136 refused after 2 of its own cells``).

The clear sweep of the ring run tests the rule of the Interface document, section Registers, that an event wins over a clear in its cycle. The ring-to-core latency of a request depends only on the phase of ``ring_clk`` against ``clk``, which recurs every 147 ring cycles at the bench's periods, each time with the other slot phase. Every access of the sweep is therefore driven at a ring edge of one chosen phase, and the dropped descriptor is placed in ``clk`` edges counted from the first edge behind it. A read is made in the cycle in which a write would take effect, so reads of ``DESC_DROP_COUNT`` find, by bisection, the first placement whose drop a read no longer sees. Reads and writes of ``DESC_DROP_COUNT`` and of ``STATUS.descriptor_dropped`` follow at the seven placements around it, and every write must keep exactly the drop that the read at the same placement misses. The phase fails if the phase of the clocks does not recur within 800 ring cycles, if a descriptor is not taken at its edge, or if the reads do not step once inside the window. On the present RTL it fails at every seed from 1 to 8 in Verilator. At seed 8 a read misses drops from edge 14 in both slot phases, and the write beside the drop at edge 14 clears it:

.. code-block:: text

   BENCH FAIL ring: DESC_DROP_COUNT write cleared a drop in its own cycle, which a read in its place does not see (drop at edge 14 of the request, parity 0)
   BENCH FAIL ring: STATUS.descriptor_dropped write cleared a drop in its own cycle, which a read in its place does not see (drop at edge 14 of the request, parity 0)
   BENCH FAIL ring: DESC_DROP_COUNT write cleared a drop in its own cycle, which a read in its place does not see (drop at edge 14 of the request, parity 1)
   BENCH FAIL ring: STATUS.descriptor_dropped write cleared a drop in its own cycle, which a read in its place does not see (drop at edge 14 of the request, parity 1)

The register block took a write to a counter or to ``STATUS`` in place of the events of that cycle, so the clear won and the event was lost. This was a fault of the RTL. The register block now adds the events of the cycle after the clear (commit db9e718), and the ring run passes at seeds 1 to 8 in Verilator and in the sign-off bench check at commit 436350f.

The ecc run's free-list link phase follows a core reset, after which the free list ends at pointer 4095. With returns held, 24 cells are queued and served, the ingress stops taking pointers and a double error is armed on link memory 9. The returns are then let out one at a time, and the first that finds the cache full (the 16th at seeds 1 to 9) takes the injection, because it is appended to the list by writing the link of pointer 4095. The ingress then takes every pointer it is offered until ``ing_free_valid`` has been low for 400 cycles. Exactly the pointers held by the block must come out, 4095 among them, less the returns from the 16th on. ``LOST_POINTER_COUNT`` and ``ECC_DOUBLE_COUNT`` must read 1, ``STATUS.ecc_double_seen`` 1 and ``ECC_FAIL_INFO`` memory id 9. A dropped descriptor and a returned pointer must then be handed out again, and 60 returns with the ingress stopped, 12 of them beyond the full cache, must all come out again. On the RTL before commit db9e718 every figure held except ``ECC_FAIL_INFO``, which named the free-pointer memory (id 13) rather than the link memory that held the bad word, at every seed from 1 to 8 and at the bench's seed 9: ``BENCH FAIL ecc: ECC_FAIL_INFO after a free-list link error: register 0006 reads 80680000, expected 80480000 under mask ffffffff``. The Interface document names the memory that holds the bad word, as for every other double error. The free-pointer block now hands the register block the link memory's id (8 or 9) with a pointer lost to a link error, and 13 otherwise, and the ecc run passes at seeds 1 to 8 in Verilator and in the sign-off bench check at commit 436350f. A copy whose refill keeps the next pointer of the failed word fails the phase on pointer conservation (Verilator, seed 9: ``BENCH FAIL ecc: pointer 0 handed out while owner is 1 (cycle 59417, 69875000)``).

A ring reset of four ``clk`` cycles in function mode is shorter than one ``ring_clk`` cycle and breaks the Interface document's minimum of four ``ring_clk`` edges, so the resets run gives the shortest ring reset in two forms. One holds ``ring_rst_n`` for four ``ring_clk`` edges. The other 16 hold it for exactly four ``clk`` cycles in test mode, with traffic running, asserted 0.3 of a period after an edge and released 0.3 of a period after the fourth. Those follow a ``WHEEL_CONFIG`` read by 1 to 16 cycles, so some cut it while the core's half waits for the table. All pass at seeds 1 to 8 in Verilator and at seed 10 in both simulators. On a copy in which the ring reset does not reach the core's half of the handshake, the stale answer of the cut read is given to the request in the first running cycle (Verilator, seed 10: ``BENCH FAIL resets: request in the first cycle after a ring reset of four clk cycles answered 1 op 10 data 00020001 (cycle 5440, 6398000)``). The longer ring resets of the same run pass on that copy, because the table access ends long before the node leaves its reset.

With these phases the ring run takes 98,992 cycles at seed 8 (25,639 before), the ecc run 73,903 (60,267) and the resets run 29,525 (26,696), and the other nine Verilator logs are unchanged. ``make bench`` takes 10.2 s on a machine with a load average of 20, of which 9.6 s is Verilator time (1.9 s for the ring run, 1.4 s for the ecc run and 2.1 s for reset_sweep). In the four-state simulator all twelve runs were made at their bench seeds. On the RTL of that time the ring and ecc runs failed with the misses above, and the other ten passed. A first version of the bench kept the time of the last ``clk`` edge in an ``always`` block of its own, which changed the order of the bench's processes in the four-state simulator, so that the one_macro run read 488 stride dequeues per 1,000 cycles at seed 4 against 490 with the bench before and failed its bar of 490. The time is now kept in the block that counts the cycles, and the run reads 490 again. The sign-off command's coverage, mutants and gate-level checks were not run on this bench. Coverage and mutants judge only a bench whose runs all pass, and the ring and ecc runs then failed. The whole sign-off runs on layout runs 28 and 29 (commit 436350f) ran them on the present RTL and bench.

The steps of the ring run that follow the moves used to take their flows by number, as if every flow still sat on wheel f mod 256, and set the port check's wheel of those flows back to that wheel. This concerned the other flow kept backlogged on the wheel, the members of the waiting wheel, the flow that uses up the held port's credits and the flows of the idle wheel. The run failed at seeds 5, 12, 21, 24 and 39 of 1 to 40 in Verilator, and at seeds 8 and 10 in the four-state simulator. A moved flow was served on its new wheel's port while the bench expected the old one, a flow moved twice found no other flow on its new wheel, and at seed 12 the flow meant to use up port 7's credits had moved to a wheel of port 0, so the waiting wheel was served at once, its membership read 0 and its port write was taken. In each case the block did what the Interface document gives in section Requests that meet, because a flow joins its new wheel at its next enqueue and a port write is refused only while the wheel has members or is on a list. The steps now take the flows of a wheel from the model, and seeds 1 to 40 pass in both simulators. At the bench's own seeds all twelve logs are unchanged, and ``make bench`` takes 9.1 s of Verilator time (1.9 s for reset_sweep).

Weight written before a drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shares run's last phase tests a weight write to a wheel whose membership is 0 while the wheel is still on its slot list. Such a write sets the wheel's rate slot for its next join (specification, section Rounds and list moves), but a join of a listed wheel pushes nothing, so a refill that comes before the drop leaves the wheel on its old slot. The slow wheel stands on rate slot 31 and the weight-64 wheel on slot 25, so slot 31 comes up once in 64 steps, about every 130 cycles. A trace of the serve engine, made with a monitor outside the project on the bench of this phase, placed the writes alike at seeds 1 to 8. Cycles are counted from the command of the first of the two cells, the flow empties at the visit of +129 and the walk drops the wheel at +251 where no refill has come first.

.. list-table::
   :header-rows: 1
   :widths: 14 18 46 22

   * - Delay
     - Write lands
     - Wheel at the write, and what follows
     - Moved or pushed to slot 25
   * - 0 to 96
     - +19 to +119
     - Membership 1. The next visit (+129 to +147) reads the new weight and marks the wheel moved, and the walk moves it
     - +261 to +269
   * - 112 to 192
     - +131 to +213
     - Listed with membership 0. The refill's join comes before the drop and pushes nothing
     - +391 to +393
   * - 208 and 224
     - +227 to +247
     - Listed with membership 0. The drop comes first and the join pushes the wheel to slot 25
     - +262 to +286
   * - 240 to 272
     - +259 to +293
     - Dropped. The join pushes the wheel to slot 25
     - +294 to +332

Six of the 18 writes at every seed therefore fall in the case in which the wheel was thought to stay on its old slot for good, and it does not. Its first visit after the refill, on slot 31, computes rate slot 25 from the new weight and one member, compares it with the slot of the round and marks the wheel moved, and the walk moves it at the next round of slot 31. The wheel reaches slot 25 about 130 cycles later than after a write that lands before the emptying visit. That follows the rules of the specification's section Rounds and list moves, which give no bound in cycles. In every window of 400 cycles, which starts 400 cycles after the refill, each wheel was served 100 times and the model's count was also 100, in all 144 windows at seeds 1 to 8 in Verilator (RTL of commit a8752c8). The shares run now takes 56,840 to 56,942 cycles over those seeds, 56,942 at its bench seed 2, and the twelve runs at their bench seeds pass in 9.6 s of Verilator time. The phase fails if no write was taken before the emptying, or if none was answered more than one slow round and 32 cycles after it, because a write lands up to about 32 cycles before its answer. The sweep must therefore reach past the drop.

The share check was seen to fail on a copy of ``qm_serve.sv`` whose visits compare the new rate slot with the wheel's stored rate slot instead of the slot of the round (``tests/cases/bench/stored_slot.sed``). On that copy the weight write in the window leaves the wheel on slot 31 for good. It fails at seeds 1 to 8, each time at the first write in the window (seed 2: ``BENCH FAIL shares: weight written 112 cycles after the first of two cells: wheel 245 served 3 of 200, expected 100 (cycle 41941, 49323000)``, and the same against the model's 100). The earlier phases and the writes at delays 0 to 96 pass on that copy. A bench copy whose sweep stops at a delay of 112 cycles fails the span check (Verilator, seed 2: ``BENCH FAIL shares: weight in the drop window: writes do not span the drop (before the emptying 1, after 0) (cycle 42227, 49660000)``). Both copies were built in a scratch folder outside the repository. The phase was not run in the four-state simulator.

Eight rate slots on one port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The single_port run's last phase measures the case of the specification's section Rates in which one port alone has its wheels on more than four rate slots. With the bench of commit 9340a46 on the RTL of commit b9b230c, ``make bench`` passes all twelve runs in 8.9 s of Verilator time (0.9 s for single_port and 1.8 s for reset_sweep, the longest), and single_port prints ``FIGURE single_port_spread_per_kcycle 365``. The other figures are unchanged. The sign-off command's bench check at commit 07ccada (``signoff run signoff/qm.toml --only bench -j 4``) passes its 16 items with the same figure, and ends ``SIGNOFF PARTIAL`` since it runs no other check. Run with the goals check as well, it reports the new goal of 500 as open on the pending list. At seeds 1 to 8 single_port passes in Verilator and in the four-state simulator, and the figure reads 365 at every seed in both.

The specification had counted one slot per round change outside the copies, which for this case makes 422. The first measurement, over 6,040 cycles, read 364. A trace of the port's round state, made with a monitor outside the project, showed 47 slot-list reads in every 698 cycles, and after each read the next visit came six cycles after the one before instead of two. The port takes the slot in the cycle after the close and issues the read in the cycle after the take. The entry is decoded and registered in the next cycle and loaded in the one after that, so the walk starts in a phase A and the visit waits for the next phase B. The specification now derives two slots per such round change and 365 for this case. The window holds whole repeats of the 128 steps, so the figure does not depend on where the window falls.

The phase's check was seen to fail on two copies of ``qm_serve.sv``, each built in a scratch folder outside the repository with the bench of commit 9340a46 and run at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Copy
     - Failing line
   * - The port never starts a round from its copies (``take_buffered`` held at 0)
     - ``BENCH FAIL single_port: port 1 alone on eight rate slots reached 166 dequeues per 1,000 cycles, below 365``. The rate checks of the earlier phases fail too, each at 166.
   * - Three copies in place of four (the replacement pointer wraps after the third)
     - ``BENCH FAIL single_port: port 1 alone on eight rate slots reached 308 dequeues per 1,000 cycles, below 365``, the only failure of the run. The specification's count with three copies gives 79 reads in 128 steps and 308.7 dequeues per 1,000 cycles.

Not measured are the specification's statement that no slot is lost to these round changes with two or more ports loaded, and arrangements with skip credits, whose rotated slots leave the copies unchanged. The coverage and mutants checks were not run on this bench.

Coverage and mutants
--------------------

The sign-off command's coverage check requires 90% of the RTL's lines and of its branches over all runs, and its mutants check requires 85% of 30 drawn mutants and 70% of 20 in control logic to be caught. Both judge only a bench whose runs all pass with no mutant. On the RTL and bench of commit a255ed4 (``signoff run signoff/qm.toml --only bench,coverage,mutants``, 39 minutes with ``-j 2``) both pass. Mutant numbers are those of the command's ``mutants.csv`` at its default seed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Frozen RTL, ten runs only
     - Commit a255ed4, all twelve runs
   * - Lines
     - 99.2% (1,611 of 1,624)
     - 99.3% (1,791 of 1,804)
   * - Branches
     - 98.2% (673 of 685)
     - 98.2% (724 of 737)
   * - Mutants, all
     - 25 of 30
     - 28 of 30
   * - Mutants, control logic
     - 12 of 20
     - 16 of 20

On the same RTL with the present bench, ``signoff run signoff/qm.toml --only bench,mutants -j 4`` (32 minutes) passes both checks with 29 of 30 mutants caught over all logic and 19 of 20 in control logic. The draw is unchanged, and mutants 22, 93, 95 and 100 are now caught, by the ring, single_port, ring and resets runs, the same runs that failed on the mutated copies below. Mutants 2 and 104 survive. The coverage check passes on the present bench too (the sign-off run on layout run 22 at commit ec7e5c1), with 12 branch points not reached. The whole sign-off run on layout run 22 at commit 4c52da7 (same RTL and bench) passes ``bench``, ``coverage`` (99.3% of lines, 98.4% of branches) and ``mutants`` (29 of 30 and 19 of 20, with the same two survivors), and ``gatesim`` passes every run on the synthesized and the routed netlist.

The left column comes from a scratch copy of the frozen project whose bench list left out the two runs that failed then, so it counts ten runs only. Before that, the bench of commit fc0a5a4 read 97.8% of lines, 96.8% of branches and 22 and 10 mutants caught. The additions caught mutants 4 (enqueue read of a bad word), 10 (injection taken by the wrong memory), 20 (link words corrupted without an injection), 97 (a port write that does not take effect) and 108 (a selector that never takes its slot).

.. list-table:: Points not reached
   :header-rows: 1
   :widths: 34 66

   * - Place
     - Reason
   * - ``qm_csr``, request high in DRAIN
     - The node clears its request at edge 3 of its own ring reset, long before the core's half leaves its ring reset, so DRAIN never sees the request.
   * - ``qm_ring_node``, acknowledge high in LAUNCH
     - With ``clk`` at 850 MHz the core lowers its acknowledge within one ring cycle, before the node can launch its next request.
   * - ``qm_selector``, eligible slot not taken
     - The serve engine's round state leaves IDLE at the take that sets ``busy`` and returns at the close that clears it, so a free selector is always taken.
   * - ``qm_selector``, eligible slot on no list
     - Eligibility is set only for occupied slots, and only the slot of a closing round loses occupancy, after its take cleared its eligibility.
   * - ``qm_serve``, unmapped table request
     - The register block forwards only ``FLOW_WHEEL`` and ``WHEEL_CONFIG`` addresses to the core.
   * - ``qm_serve``, membership 0 when a flow empties
     - A flow that empties was counted in its wheel's membership.
   * - ``qm_csr``, ``ECC_DOUBLE_COUNT`` saturation
     - Reachable, but 65,535 double errors take over 130,000 cycles of visits to a bad weight word.
   * - ``qm_free``, double error in a free-list link at a refill
     - Reached by the ecc run's free-list link phase since that phase was added, which the coverage check has not yet counted.
   * - ``qm_free``, two refilled pointers waiting; ``qm_dequeue``, write-back hit at a restarted visit; ``qm_serve``, slot-list read of a swapped entry
     - Reachable, not reached by the present stimulus.

.. list-table:: Survivors of the draws since commit a255ed4
   :header-rows: 1
   :widths: 8 38 54

   * - Mutant
     - Change
     - Answer
   * - 2
     - A constant bit of the index into the buffer's chosen flows inverted, so the entry chosen for a drain to macro 2 is compared with the read issued in the same cycle against macro 3's chosen flow.
     - Caught by the one_macro run's four flows in turn. Macro 2 then drains a word although its flow was read in the cycle of the choice, which the specification's section Slot schedule forbids and which breaks rule 8 of its section Rules from model checking. The read has already taken the entry's word and its operation's write takes a new entry, so every later read still returns the newest word. Only the memory's writes and cycles change. In the phase each flow of the memory is read by a dequeue every eight cycles and by an enqueue once in between, so on the RTL no word leaves the buffer, the memory takes no write and the injection armed for it stays armed. At two of the four offsets each flow is read five cycles after its previous read and not in the two cycles after, so the mutated copy drains the word chosen in that cycle and the injection is used. The rate does not show the change. Both designs run the phase at 500, since the memory has cycles to spare for the extra drains. The phase with random bursts on all flows of one memory uses macro seed mod 4 and so never meets the change at the bench's seed 4, where the copy reads 390 and 390 only because the stride phase before it has diverged from the RTL's. At seeds 2 and 6, which use macro 2, the copy reads 377 and 396 against 393 and 389 on the RTL, while the RTL itself reads 373 to 400 over seeds 1 to 8, so no floor can part them. The figures of 384 and 385 given here before for this mutant did not come from the sign-off command's change.
   * - 22
     - ``clk`` stuck at 1 at the test clock mux, which only ``scan_mode`` selects for the ring node.
     - Caught by the ring run's test-mode phase, in which the node gets no clock and forwards no frame.
   * - 29
     - The core reset no longer reaches port 6's ``temp_tail``. The command holds ``u_reset_sync.hold_second`` at 1, which reads as out of reset, in that register's reset, so the register keeps its start value, or its value from before a core reset, until port 6 next skips a wheel.
     - Equivalent in two-valued logic, so neither Verilator nor a chip can show it at the ports. The register is read in two places. The list-link write of a visited wheel that goes to the temporary list uses it only while ``temp_valid`` of the port is set. That bit is cleared at every round load and set only in the cycle in which a skipped visit writes the register, so while it is set the register holds the round's last skipped wheel in the RTL and in the mutant alike. Otherwise the register gives the tail of the inactive list of the entry closed by the round, with that list's valid bit at 0. That tail moves with the entry into the port's copies and the slot-list memory, into the inactive-list register at the next load of the slot, and at that round's close into the first segment's tail, still with valid bit 0, after which it is replaced. A list or segment with valid bit 0 is never walked. The walk enters the first segment only from a load whose first-segment valid bit is set, or from the pushed chain when that bit is set. The selector forms its masks from valid bits only. It rotates a slot, which makes the next load take the inactive list as the first segment, only when the closed entry's inactive list is not empty. The check bits are coded over whatever the word holds, and ``ECC_INJECT`` flips one or two chosen bits whatever the data, so every read of such an entry finds the same error as on the RTL. Every output is therefore the same in every cycle, from any start value of the register. The four-state simulator does see the change, because it starts the register unknown. Until port 6 first skips a wheel, its closed entries carry unknown check bits, and a read of one gives unknown error flags, which the serve engine takes as no error, as in the ecc run's miss before the tails' reset (section Results).
   * - 93
     - A port's copy of a closed slot-list entry (bit 20 of the eight ports' four copies, port 5 copy 0 in the mutated copy) always taken as the closing slot. The port then keeps no copy, and every round starts with a slot-list read.
     - Caught by the single_port run's ports alone. Port 5 reaches 166 dequeues per 1,000 cycles at 3:1.
   * - 95
     - ``traffic_enable`` stuck at 1 in the visit request.
     - Caught by the ring run's traffic-off phase, in which credits returned while traffic is off must not start a decision.
   * - 100
     - The reset of the slot phase lost, so ``phase_b`` toggles from the start of the simulation.
     - Caught by the slot phase check. The first command after the first release already stands in the wrong phase in the workload, single_port, ring and resets runs, and the two resets added to the resets run give a mismatch whatever the start value.
   * - 104
     - The register block loads the ring node's write data in every cycle, not only when it takes a request.
     - Not equivalent, and not caught. The node loads its request registers only when it takes a request in IDLE and holds them until it sees the synchronized acknowledge, and the core reads ``access_wdata`` only in ACCESS and CFG_WAIT, before it raises that acknowledge. A ring reset clears the core's half at edge 3 of ``clk``, but the serve engine keeps a table request it has started, and a ``FLOW_WHEEL`` write waits there until the enqueue admits it. In function mode the node takes no new request before its own release at least eight ``ring_clk`` edges later, more than 30 ``clk`` cycles, and the bench's loads never keep admission closed that long. In test mode, with a ring reset of four ``clk`` cycles, the node takes its first request at edge 10 and the core loads its data at edge 15, so a cut ``FLOW_WHEEL`` write that admission has held from edge 4 to edge 11 takes the next request's data bits [7:0] as its wheel on the mutant. The one_macro run closes admission for at most 9 cycles in a row, and no run places a ring reset inside such a closure (run record of the survivors at commit 122c320).

The draw on the RTL of commit b9b230c, which resets the serve engine's list tails, keeps survivors 2 and 104 and adds survivor 29. The sign-off command's mutants check passed there with 28 of 30 caught over all logic and 19 of 20 in control logic (sign-off run at commit d4e8560, and CI at commit 3089766), and again on the same RTL and bench at commit 1a1e045 (``signoff run signoff/qm.toml --only bench,mutants -j 4``, 21 minutes for the mutants), whose ``mutants.csv`` gives the changes in the table above. With the one_macro run's four flows in turn, the same command at commit ddcd562 catches mutant 2 in that run at its bench seed and passes with 29 of 30 caught over all logic and 19 of 20 in control logic (21 minutes for the mutants). The draw is unchanged, and survivors 29 and 104 remain. The coverage check was not run on that bench. A copy of the RTL in which ``temp_tail`` is written 0 in every cycle fails three runs at their bench seeds (shares: ``wheel 5 served 0 of 1000, expected 286``; free_list: ``command for flow 542 on port 0, which none of its wheels uses``; one_macro: ``flow 0 still holds 18 cells after 20000 cycles``), because it also clears the tail that a skipped visit has just written. That copy is not the command's mutant 29.

On the RTL of commit 122c320 the check caught 29 of 30 mutants over all logic and 19 of 20 in control logic. Mutant 1 of that draw keeps entry 20 of the write-back buffer from loading the flow, memory and word of a write while its valid bit still sets. It survived because no run wrote entry 20 at its bench seed, as a copy of the bench with a probe on the buffer showed. The one_macro run's phase with one cell in every flow of one memory writes entry 20 9 to 22 times at each of seeds 1 to 8, and with ``+signoff_mutant=1`` the command's mutated netlist fails the run at seed 4 (``BENCH FAIL one_macro: one cell in every flow of one macro: cells left after 3000 cycles (cycle 23992, 28214000)``) and at seeds 1 to 8. Mutant 103 of the control draw is the change listed as 104 above and survives. With the phase, ``make bench`` passes all twelve runs in 11.4 s of Verilator time (0.7 s for one_macro). The mutants check itself was not run on this bench.

Each answer was seen on a mutated copy of the one RTL file, made outside the repository and built with the present bench (``make bench-build BENCH_DIR=... BENCH_RTL=...`` with the copy in place of the file, and the compiler at ``-O0`` to shorten the build). The copies of mutants 2 and 29 were built by the bench's Verilator command with its output split and the compiler at ``-O1``, and run in the four-state simulator from the bench's file list with the copy in place of the file. The same bench built on the unchanged RTL passes all twelve runs.

.. list-table:: Mutated copies
   :header-rows: 1
   :widths: 8 18 74

   * - Mutant
     - Run
     - Failing line
   * - 22
     - ring
     - ``BENCH FAIL ring: ring frame for another node not forwarded (cycle 25327, 29785000)``
   * - 93
     - single_port
     - ``BENCH FAIL single_port: port 5 alone reached 166 dequeues per 1,000 cycles``
   * - 95
     - ring
     - ``BENCH FAIL ring: egr_cmd_valid high while the core is closed (cycle 22898, 26929000)``
   * - 100
     - resets
     - ``BENCH FAIL resets: command on port 1 at edge 2383 after the core reset's release, outside phase B (cycle 2389, 2810000)``. The workload, single_port and ring runs fail on the same check. With a random start (``+verilator+rand+reset+2 +verilator+seed+2``) the first release matches by chance and the resets run fails at cycle 22742, after the first of the two added resets, where the RTL passes from the same start.
   * - 104
     - all twelve
     - none, every run passes
   * - 2
     - one_macro
     - ``BENCH FAIL one_macro: macro 2 took a write while each of its four flows was read every eight cycles (offset 0)``, and the same at offset 3. At seeds 1 to 8 the run fails at two of the four offsets, in Verilator and in the four-state simulator.
   * - 29
     - ecc, four-state simulator
     - ``BENCH FAIL ecc: double error in a slot-list entry: injection never used (cycle 46088, 54199000)`` at seed 6. At the ecc run's seed 9 and at the other ten seeds from 1 to 12 it passes there, as do the other eleven runs at their seeds. In Verilator all twelve runs pass from a start of all zeros and from a random start, and from all ones in the sign-off command's own build.

Mutant numbers follow the RTL, so they differ from those of the frozen RTL's draw.
