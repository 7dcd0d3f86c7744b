Survivors of the mutants check at commit 122c320
================================================

The sign-off command's mutants check on the RTL of commit 122c320 caught 29 of 30 mutants of the draw over all logic
and 19 of 20 of the draw in control logic, so both bars passed. Two mutants survived every run:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Mutant
     - Draw
     - Change (``mutants.csv``)
   * - 1
     - all
     - ``rtl/qm_flow_store.sv:405: u_flow_store.wr_valid stuck at 0 in 'wr_valid && wr_select[e]', in the logic of u_flow_store.entry_data``
   * - 103
     - control
     - ``rtl/qm_csr.sv:119: 'state == IDLE && req_sync' stuck at 1 as the condition of 'if (state == IDLE && req_sync) begin', in the logic of u_csr.access_wdata``

Both were read in the command's mutated netlist and re-run from it, built with the command's own Verilator options
in the build folder and run with ``+signoff_mutant=N``.

Mutant 1
--------

In the mutated netlist the gate sits in front of entry 20 only (``_03664_[20]``), and it enables the one process
that loads ``entry_flow``, ``entry_macro`` and ``entry_data`` (lines 403 to 411). ``entry_valid`` is loaded by its own
process and still sets. A write given entry 20 therefore leaves a valid entry with the stale flow and word, the
operation's result is lost and a later drain writes the stale word back to a stale address. Both the write and the
drain pick the lowest free or eligible entry, so entry 20 is written only when entries 0 to 19 are all held. That
takes more than the admission level of 17 entries plus most of the seven operations in flight.

A copy of the bench with a probe on the buffer showed that no run at its bench seed writes entry 20. The one_macro
run's bursts on the flows of one memory come closest. They fill the buffer to 20 entries at every seed from 1 to 9,
and they write entry 20 at seeds 1 (12 times) and 9 (8 times) only. The run now adds a phase of 4,000 cycles in which
every flow of that memory is kept at one cell (generator mode single), so that nearly every read misses the buffer
and the memory has no cycle left to drain it. With the probe, entry 20 is written 9 to 22 times in this phase at each
of seeds 1 to 8, and admission stays closed for at most 9 cycles in a row. The phase ends when all its flows are
empty, within 3,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - one_macro, seed 4
     - Before (commit 122c320)
     - After
   * - Mutated netlist, no mutant
     - pass
     - pass, 48,656 cycles
   * - Mutated netlist, mutant 1
     - pass (survived)
     - ``BENCH FAIL one_macro: one cell in every flow of one macro: cells left after 3000 cycles (cycle 23992, 28214000)``
   * - RTL, new phase
     - not run
     - ``FIGURE one_macro_single_enqueue_per_kcycle 266``, ``FIGURE one_macro_single_dequeue_per_kcycle 267``

The mutated netlist with mutant 1 also fails one_macro at seeds 1, 2, 3, 5, 6, 7 and 8, at seed 1 already in the
bursts (``flow 717 served cell 238 last 0, expected cell 2294 last 1``) and at the others in the new phase with the
line above.

With the new phase, ``make bench`` passes all twelve runs in 11.4 s of Verilator time on a machine shared with other
work (0.7 s for one_macro, which now takes 48,656 cycles at seed 4 against 43,384 before), and the eleven other runs
print the same figures as before. ``make bench-seeds BENCH_SEED_JOBS=4`` fails 7 of 288 runs, all of them one_macro on
its stride bar (seeds 2, 5, 7, 11, 13, 18 and 23, 484 to 489 dequeues per 1,000 cycles), the miss already listed for
that run before the new phase, which comes after it. The new phase reads 266 to 268 enqueues and dequeues per 1,000
cycles over seeds 1 to 24 and passes at all of them.

Mutant 103
----------

The mutant loads ``access_wdata`` from the ring node's ``csr_wdata`` in every cycle. The node loads ``csr_wdata``
only when it takes a request in its IDLE state (``qm_ring_node.sv`` lines 92 to 98) and holds it until it has seen
the acknowledge, and the core reads ``access_wdata`` in ACCESS and CFG_WAIT, before it raises the acknowledge. Without
a ring reset the two designs therefore never differ at the ports.

They can differ after a ring reset. The reset sends the core's half to DRAIN and clears ``cfg_req_valid``
(``qm_csr.sv`` lines 131 to 135), but the serve engine keeps a table request that it has started
(``qm_serve.sv`` lines 1831 to 1849). A ``FLOW_WHEEL`` write waits in CFG_FLOW until the enqueue takes it, at a phase
B with admission open (``qm_enqueue.sv`` lines 67 and 70), and the enqueue loads the wheel from ``cfg_req_wdata``
at that take (``qm_serve.sv`` line 1828, ``qm_enqueue.sv`` line 140). Counted through the reset synchronizers for a
ring reset of four ``clk`` cycles in test mode, asserted 0.3 of a period after edge 0, the core's half is in reset
from edge 3 to edge 8, the node takes its first request at edge 10, the mutant's ``access_wdata`` follows it from
edge 11, and the RTL's loads it only at edge 15, after the request has been raised at edge 12 and synchronized. A cut
``FLOW_WHEEL`` write taken by the enqueue at a phase B between edges 11 and 15 then writes the next request's data
bits [7:0] as the flow's wheel on the mutant and its own wheel on the RTL, which a read-back shows. The node loads
``csr_wdata`` from a read request too, so that data can be anything the ring master sends. For this, admission must
stay closed at every phase B from edge 4 to edge 11, eight cycles. The new one_macro phase closes it for at most 9
cycles in a row, so the case is reachable in principle. In function mode the node takes nothing before eight
``ring_clk`` edges after its own release, more than 30 ``clk`` cycles at the bench's periods, and no such closure
was seen.

The mutant is therefore not equivalent, and no run catches it. On the mutated netlist with ``+signoff_mutant=103``
all twelve runs of the new bench pass at their bench seeds. No check was added, because hitting the eight-cycle
window needs a ring reset placed inside a closure of admission that the ports do not show. The statement that the
serve engine ends a table access begun before the reset within a few cycles, made for the same change (mutant 104)
in earlier draws, does not hold for a ``FLOW_WHEEL`` write that waits for admission.

Open
----

The edge counts for mutant 103 come from the RTL and were not simulated. The mutants check of the sign-off command
was not run on the new bench, and neither were the coverage check and the four-state simulator.
