Reset of the list tails
=======================

The ecc run of the bench failed in the four-state simulator at every seed tried, 1 to 12, while it passed in
Verilator:

.. code-block:: text

   BENCH FAIL ecc: double error in a slot-list entry: injection never used (cycle 46088, 54199000)

Cause
-----

A closed round's slot-list entry carries the tails of the kept and temporary lists also when a list is empty, and
``kept_tail`` and ``temp_tail`` in the serve engine had no reset. On a port that had not yet skipped a wheel, every
entry it closed held an unknown tail and unknown check bits, so each read of it gave an unknown double-error flag,
which the serve engine took as no error. The fourth injected double error was read in this way, the corrupted entry
was loaded as valid and the port's round never closed. Silicon would have seen consistent words whatever the tails
held, but the RTL broke the Interface document's rule (section Registers) that two flipped bits give a double
error. The verification document (section Results) has the trace.

Fix
---

Both tails now reset with the core (commit b9b230c), 128 flops with a synchronous reset. The ecc run then passes in
the four-state simulator at seeds 1 to 12, all twelve runs pass there at the bench's seeds, and the twelve Verilator
logs are unchanged, the workload included (500 enqueues and 498 dequeues per 1,000 cycles).

Run 26
------

Run 26 is the new RTL through synthesis and every layout stage with the flow of commit 1abda1a, unchanged since run
25, with 8 threads, in 10 minutes 22 seconds from the synthesis to the merged GDS.

==========================================  ==========  ==========
Figure                                      Run 25      Run 26
==========================================  ==========  ==========
Synthesized cells                           136,808     138,279
Standard-cell area, synthesis (um2)         20,734      20,866
Synthesis estimate of the worst slack       -127.9 ps   -147.9 ps
Placed setup, SS, before its repair         -78.8 ps    -145.2 ps
Placed setup, SS, after its repair          +34.7 ps    -13.7 ps
Routed setup, SS, extracted                 +13.3 ps    +45.0 ps
Routed hold, FF, extracted                  +7.5 ps     +8.2 ps
Cells after repair                          188,045     189,277
SLVT share                                  5.30%       6.71%
Utilization, core less macros and halos     68.34%      67.08%
Worst data transition, SS, own check        108.9 ps    103.5 ps
Worst clock transition, SS, own check       66.0 ps     75.5 ps
Global-route overflow, router violations    none, 0     none, 0
==========================================  ==========  ==========

The few gates of the reset moved synthesis a long way: its worst estimate now runs from ``u_serve.table_read_low``
to ``u_serve.membership``, away from the tails, and placement started 66 ps further behind. The placement stage's
repair left one endpoint at -13.7 ps, inside the placement target of about -59 ps, and the clock-tree and
global-route repairs closed it. The core is 186.30 x 298.08 um, sized from the new netlist at the floorplan.

``make own-checks`` passes on run 26 (16 chains of 1,808 to 1,809 flops, each shifting a pattern through, no
unknown one-bit output after either reset, 9 cycles from a credit pulse to its command), and
``make equiv NETLIST=build/pnr/final.v`` proves the final netlist equal to the synthesized one register by
register, and that one equal to the RTL.
