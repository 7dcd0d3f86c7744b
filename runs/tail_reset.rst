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

Sign-off on run 26
------------------

Two runs of the sign-off command at commit d4e8560 (the RTL of b9b230c and the flow of 1abda1a), beside the whole run
on run 25: ``--only bench,coverage,mutants,gatesim,equiv,rtl,structure,crossings,design,size -j4`` and
``--only placement,grid,lvs,electrical,parasitics,slack,power,corners,drc,macros,ir,routing -j6``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 126 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  structure    6 of 6 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  bench        16 of 16 items passed, 652 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  crossings    7 of 7 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 3515 s
   PASS  gatesim      24 of 24 items passed, 4118 s
   PASS  mutants      2 of 2 items passed, 4670 s
   PASS  grid         7 of 7 items passed, 453 s
   PASS  placement    4 of 4 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 4026 s
   PASS  macros       19 of 19 items passed, 4747 s
   PASS  power        4 of 4 items passed, 4748 s
   PASS  electrical   13 of 13 items passed, 4774 s
   PASS  parasitics   3 of 3 items passed, 4779 s
   PASS  slack        42 of 42 items passed, 4788 s
   PASS  corners      11 of 11 items passed, 4791 s
   PASS  ir           2 of 2 items passed, 5219 s
   PASS  routing      6 of 6 items passed, 6318 s

==============================================  ==========================================
Figure (sign-off report)                        Run 26
==============================================  ==========================================
Setup slack, function mode, SS / TT / FF        +54.0 / +241.8 / +304.4 ps
Hold slack, function mode, SS / TT / FF         +21.4 / +10.4 / +5.7 ps
Hold slack, shift mode, SS / TT / FF            +14.6 / +10.3 / +4.7 ps
Worst data slew, SS                             98.6 ps (``u_clock_mux.u_select/A``)
Coverage, lines and branches                    99.3% (1,794 of 1,807), 98.4% (727 of 739)
Mutants caught, all and control                 93.3% (28 of 30), 95.0% (19 of 20); survivors 2, 29 and 104
Power on the workload, IR drop                  81.3 mW (40.3 mW in the macros), 0.87% (6.1 mV)
Wire length, vias, router violations            1,534,607 um, 2,059,046, 0
==============================================  ==========================================

Hold at FF is 1.7 ps (function mode) and 2.2 ps (shift mode) smaller than on run 25. The new survivor of the mutants
check, 29, keeps the core reset from port 6's ``temp_tail``. The verification document (section Coverage and
mutants) shows it equivalent in two-valued logic. The timing audit (``clocks``, ``sdc``, ``constrained``,
``exceptions``) and the goals were not run on run 26; the workload's figures are those of the bench check above (500 enqueues and 498 dequeues per 1,000 cycles).
