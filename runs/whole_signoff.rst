Whole sign-off runs
===================

Runs 45 and 46, the release run of the mends
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 0255da0 from 23:04 UTC on 22 December 2026, on 15 cores with
47 GB of memory, with nothing built. Its RTL, constraints and flow are those of commit 122c320 (runs 41 to 44); its
bench adds the one_macro phase of commit 20c624b. It synthesized the RTL and laid out the base (run 45) and its
revision (run 46) with its views in ten minutes. The router's timing of both equals that of runs 41 and 42 (base +34.7 ps setup at SS and +9.7 ps
hold at FF; revision +33.5 ps and +8.2 ps), and so do the own checks' figures below. The DEF files' SHA-256 digests
begin ``676f5577`` (base) and ``60899d48`` (revision); those of runs 41 to 44 were not recorded.

The two whole sign-off runs started side by side with seven jobs each. The machine's swap had not been switched on,
and at 23:21 the kernel's out-of-memory killer stopped the base's sign-off process (15.5 GB resident), about
eleven minutes into its run; the make run went on with the revision. Swap (56 GB) was switched on at 23:53, and the base's
run was started again alone, ``make signoff-base SIGNOFF_FLAGS=--record`` in the same clone and on the same build,
at 01:23 UTC. The make run exited 1 for the killed base run alone.

Revision, run 46, from 23:14 UTC, 9,753 s (2 h 43 min, ``routing`` last):

.. code-block:: text

   SIGNOFF OPEN qm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Base, run 45, from 01:23 UTC, alone, 8,750 s (2 h 26 min, ``routing`` last):

.. code-block:: text

   SIGNOFF OPEN qm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

In both, ``goals`` is open on the two pending rates alone: ``bench_dequeue_per_kcycle`` 498 and
``bench_single_port_spread_per_kcycle`` 365 (at least 500 each). Every other check passed. Both runs wrote their rows
of ``runs/signoff.csv``.

Each check's seconds from its run's start (from each run's ``report.json``):

==============  ======  ======  ==============  ======  ======
Check           Base    Rev.    Check           Base    Rev.
==============  ======  ======  ==============  ======  ======
lock            0       0       drc             3,502   3,510
design          93      87      lvs             580     2,566
size            44      85      grid            1,313   3,022
structure       104     153     macros          8,088   3,660
equiv           332     433     placement       281     460
bench           471     470     power           2,715   3,524
coverage        1,711   572     ir              3,253   3,768
mutants         4,137   4,143   corners         3,076   3,784
gatesim         3,147   3,045   parasitics      3,068   3,777
rtl             3,729   2,171   slack           3,076   3,784
crossings       1,492   2,495   electrical      3,064   3,774
frozen          n/a     686     clocks          8,521   9,614
routing         8,750   9,753   sdc             8,523   9,617
goals (open)    0       0       constrained     8,520   9,615
..              ..      ..      exceptions      8,519   9,614
==============  ======  ======  ==============  ======  ======

The base's figures equal those of run 43 in every row below. Coverage is 99.4% of lines (1,809 of 1,820) and 98.8%
of branches (739 of 748) in both runs, and the mutants check caught 30 of 30 and 19 of 20 in control in both; the
survivor is mutant 103 (``runs/mutant_survivors.rst``).

Figures (from each run's report; setup and hold at TT and FF are the lowest slacks of the ``slack`` check's items):

==============================================  ==========================================  ==========================================
Figure (sign-off report)                        Base, run 45                                Revision, run 46
==============================================  ==========================================  ==========================================
Setup slack, function mode, SS / TT / FF        +41.5 / +205.8 / +280.5 ps                 +41.5 / +205.9 / +280.4 ps
Hold slack, worst mode, SS / TT / FF            +22.7 / +12.9 / +7.0 ps (5 ps)             +25.4 / +15.0 / +7.8 ps (10 ps)
Worst data transition, SS / TT / FF             103.7 / 91.3 / 85.6 ps (limit 120)         82.2 / 70.6 / 66.2 ps (limit 90)
Power on the workload at TT, IR drop VDD / VSS  81.67 mW, 0.86% / 0.85% (6.04 / 5.97 mV)   81.89 mW, 0.86% / 0.85% (6.04 / 5.97 mV)
Routing                                         0 of 197,652 signal nets open, no short    0 of 199,229 signal nets open, no short
Frozen items (revision)                         n/a                                         11 of 11, 0 changes each
Cells touched by the revision                   n/a                                         1,600
Cell area, wire length                          28,299.9 um2, 1,512,500 um                 28,415.6 um2, 1,518,030 um
Timed endpoints, exceptions, excepted ends      128,760, 10, 468                           128,760, 10, 468
==============================================  ==========================================  ==========================================

Own checks, from the make run, on the layouts of runs 45 and 46: ``make own-checks``, ``own-checks-cases``,
``eco-own-checks``, ``eco-checks`` and ``eco-checks-cases`` all passed: 16 chains of 1,846 and 1,847 flops shift
in 1,911 cycles, no unknown output after reset, utilization 69.44% and 69.72% (limit 70%), SLVT 3.69% and 3.66%,
worst data transition at SS 100.15 ps and 83.72 ps by the own check (limits 120 and 90), credit to command 9
cycles, 0 of 33,038 registers and 4,794 clock nets changed, 1,600 cells touched (0.82%), hold buffers 2.28% of the
cell area; every spoiled input failed its check. The unit bench of the flow-state memories (``core-flowstore``) was
run on its own at commit 7c2ec20 and passed.

Runs 43 and 44, the mends of the orphan visit and the write-back buffer
-----------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 122c320 from 19:37 UTC, on 15 cores with
47 GB of memory and 56 GB of swap, with nothing built. It synthesized the RTL (142,755 cells) and laid out the base
(run 43) and its revision (run 44), whose DEF files equal those of runs 41 and 42. The base's whole sign-off run
started at 19:42 and the revision's at 19:47, side by side with seven jobs each. The base's run ended after 9,554 s
(2 h 39 min) and wrote its rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN qm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``goals`` is open on the two pending rates alone: ``bench_dequeue_per_kcycle`` 498 and
``bench_single_port_spread_per_kcycle`` 365 (at least 500 each); enqueues read 500 and the die area 57,154 um2.
The revision's run had not ended at 22:40 UTC, when this record was written, and the end of the session stops it:
its timing audit, ``ir`` and ``routing`` were still running, so it has no verdict, and the ``qm_eco`` rows of
``runs/signoff.csv`` are still those of run 35. The project's own checks of the make run had not started either.
They were run on the identical layouts in a worktree of the same commit instead (below).

The revision's lines are told from the base's by the base's ``report.json``, since the log gives each line the
seconds from its own run's start and not the run's name.

==============  ======================  ======================
Check           Base, s                 Revision, s
==============  ======================  ======================
lock            pass, 0                 pass, 0
design          pass, 46                pass, 110
size            pass, 45                pass, 55
structure       pass, 115               pass, 135
equiv           pass, 356               pass, 454
placement       pass, 358               pass, 1,484
lvs             pass, 614               pass, 3,689
grid            pass, 802               pass, 639
bench           pass, 1,524             pass, 641
coverage        pass, 2,382             pass, 1,809
crossings       pass, 1,778             pass, 3,559
rtl             pass, 2,940             pass, 2,729
electrical      pass, 3,102             pass, 4,600
parasitics      pass, 3,114             pass, 4,605
slack           pass, 3,146             pass, 4,614
corners         pass, 3,146             pass, 4,617
power           pass, 3,148             pass, 4,714
gatesim         pass, 4,338             pass, 3,745
ir              pass, 4,134             not ended
macros          pass, 4,137             pass, 4,716
drc             pass, 4,508             pass, 4,133
mutants         pass, 5,220             pass, 4,728
frozen          n/a                     pass, 920
exceptions      pass, 9,326             not ended
constrained     pass, 9,327             not ended
clocks          pass, 9,327             not ended
sdc             pass, 9,329             not ended
routing         pass, 9,554             not ended
goals           open, 0                 not ended
==============  ======================  ======================

``routing`` found 0 of 197,652 signal nets of the base open, no short and no rule violation. The base's IR drop
peaks at the free-pointer SRAM (0.86% on ``VDD``, 6.04 mV).

Figures (the base's from its report and ``runs/signoff.csv``; the revision's read from the reports of its checks that
passed, since it printed no figures line):

==============================================  ========================================  ========================================
Figure (sign-off report)                        Base, run 43                              Revision, run 44
==============================================  ========================================  ========================================
Setup slack, function mode, SS / TT / FF        +41.5 / +205.8 / +280.5 ps                +41.5 / +205.9 / +280.4 ps
Hold slack, worst mode, SS / TT / FF            +22.7 / +12.9 / +7.0 ps (5 ps)            +25.4 / +15.0 / +7.8 ps (10 ps)
Worst transition, SS / TT / FF                  103.7 / 91.3 / 85.6 ps (limit 120)        82.2 / 70.6 / 66.2 ps (limit 90)
Power on the workload at TT, IR drop            81.7 mW, 0.86% / 0.85% (6.04 / 5.97 mV)   power check passed; drop not ended
==============================================  ========================================  ========================================

Setup and hold at TT and FF, and every revision figure, are the lowest slacks in ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of each run and the worst pin of ``max_slew.rpt``. The base's SS setup (+41.5 ps) and FF hold (+7.0 ps)
are also its recorded ``setup_slack_ns`` and ``hold_slack_ns``, and its power 81.67 mW its ``power_mw``.

Own checks, on the layouts of runs 41 and 42 (the same DEF files) at commit 122c320: ``make own-checks``,
``eco-own-checks``, ``eco-checks`` and ``eco-checks-cases`` passed (scan shift of 16 chains in 1,911 cycles, x check,
utilization 69.44% and 69.72% against 70%, SLVT 3.69% and 3.66%, worst data transition 100.2 ps and 83.7 ps at SS
by the own check, 1,600 cells touched, hold buffers 2.28%). ``own-checks-cases`` failed: the case ``chain_bypass``
spoiled nothing on the new netlist, which drives ``scan_out[15]`` from a cell pin. Its sed was mended at commit
874f967, after which every case failed on its bad input. The function checks of commit ac987c4 (``signoff run
signoff/qm.toml --only lock,design,bench,coverage,mutants``) passed with 30 of 30 and 19 of 20 mutants caught.

Runs 34 and 35, the release run of the repaired RTL
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 93913fb, with nothing built, from 09:17 UTC
on 15 cores with 47 GB of memory and 56 GB of swap. The RTL, bench, constraints and flow are those of runs 31 and 33
(the base of commit a116ffb and the revision's stages of commit 20c7167). It synthesized the RTL, laid out the base
(run 34) and its revision (run 35), and ran both whole sign-off runs side by side with seven jobs each, then the
project's own checks. Both runs printed a verdict and wrote their figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN qm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN qm_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

In both, ``goals`` is open on the two pending rates alone: ``bench_dequeue_per_kcycle`` 498 (at least 500) and
``bench_single_port_spread_per_kcycle`` 365 (at least 500). Every other check passed. The base's run took 16,009 s
(routing last), the revision's 17,735 s (routing last; the timing audit ended at 17,263 s).

Each check's seconds from its run's start (from each run's ``report.json``):

==============  ======  ======  ==============  ======  ======
Check           Base    Rev.    Check           Base    Rev.
==============  ======  ======  ==============  ======  ======
lock            0       0       drc             9,647   8,990
design          79      84      lvs             5,155   2,113
size            79      86      grid            5,398   1,321
structure       216     291     macros          9,765   9,027
equiv           1,162   808     placement       682     8,165
bench           4,450   1,568   power           6,759   7,701
coverage        2,408   3,385   ir              9,737   16,635
mutants         10,337  9,640   corners         6,652   8,924
gatesim         9,457   8,683   parasitics      6,634   8,903
rtl             4,662   5,306   slack           6,646   8,920
crossings       6,868   9,037   electrical      6,629   8,904
frozen          n/a     1,762   clocks          15,843  17,259
routing         16,009  17,735  sdc             15,847  17,263
goals (open)    0       0       constrained     15,843  17,259
..              ..      ..      exceptions      15,841  17,257
==============  ======  ======  ==============  ======  ======

Figures
~~~~~~~

==============================================  ==========================================  ==========================================
Figure (sign-off report)                        Base, run 34                                Revision, run 35
==============================================  ==========================================  ==========================================
Setup slack, function mode, SS / TT / FF        +44.8 / +199.6 / +277.5 ps                  +44.7 / +200.1 / +277.7 ps
Hold slack, worst mode, SS / TT / FF            +13.9 / +9.5 / +5.9 ps (5 ps uncertainty)   +25.4 / +14.1 / +7.9 ps (10 ps)
Worst data transition, SS / TT / FF             102.9 / 72.0 / 68.3 ps (limit 120)          83.5 / 72.0 / 68.3 ps (limit 90)
Power on the workload at TT, IR drop VDD / VSS  83.31 mW, 0.87% / 0.85% (6.06 / 5.98 mV)    83.38 mW, 0.87% / 0.85%
Routing                                         0 of 191,758 signal nets open, no short     0 of 193,076 open, no short
Frozen items (revision)                         n/a                                         11 of 11, 0 changes each
Cells touched by the revision                   n/a                                         1,350
Coverage, lines and branches                    99.4% (1,808 of 1,819), 98.8% (739 of 748)  the same
Mutants caught, all and control                 30 of 30, 19 of 20 (mutant 103 survives)    the same
Cell area, wire length                          27,335.3 um2, 1,504,770 um                  27,432 um2, 1.506e6 um                    
Timed endpoints, exceptions, excepted ends      126,296, 10, 304                            126,300, 10, 304
==============================================  ==========================================  ==========================================

These are the figures of runs 31 and 33 where those runs printed them (setup, hold, transition, power, IR, routing,
cells touched), so the release run rebuilt the same layouts from the same inputs.

The surviving control mutant, 103, is ``rtl/qm_csr.sv:119: 'state == IDLE && req_sync' stuck at 1 as the condition of
'if (state == IDLE && req_sync) begin', in the logic of u_csr.access_wdata``. No bench run catches it. It was not
analysed whether it can change the ports' behaviour, and no test was added for it; it stays a listed miss.

Own checks, from the same make run: ``make own-checks``, ``own-checks-cases``, ``eco-own-checks``, ``eco-checks``
and ``eco-checks-cases`` all passed, and the make run exited 0 (scan shift of 16 chains, x check, utilization
67.07%, SLVT 4.18%, every spoiled input failed its check).

Runs 31 to 33, the repaired RTL
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit a116ffb from 02:16 UTC, with nothing built.
It synthesized the RTL (137,222 cells) and laid out the base (run 31) and its revision (run 32), each in about ten
minutes. It then started both whole sign-off runs side by side with seven jobs each, the base's at 02:22 and the
revision's at 02:28. At 05:00 a restart of the shell that had started them stopped every process of the session. So
neither run printed a verdict or wrote its report or ``runs/signoff.csv``, and the project's own checks had not started.
The checks that had ended were printed to the log. The last writes in each run's folder show which run each line
belongs to, and the lines are quoted here.

Base, run 31, every check that ended (seconds from the run's start):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 63 s
   PASS  size         2 of 2 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  placement    4 of 4 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 577 s
   PASS  bench        16 of 16 items passed, 580 s
   PASS  crossings    7 of 7 items passed, 2052 s
   PASS  grid         7 of 7 items passed, 2306 s
   PASS  rtl          7 of 7 items passed, 3007 s
   PASS  electrical   13 of 13 items passed, 3197 s
   PASS  parasitics   3 of 3 items passed, 3197 s
   PASS  slack        42 of 42 items passed, 3212 s
   PASS  corners      11 of 11 items passed, 3213 s
   PASS  power        4 of 4 items passed, 3290 s
   PASS  gatesim      24 of 24 items passed, 3948 s
   PASS  ir           2 of 2 items passed, 4411 s
   PASS  drc          3 of 3 items passed, 4458 s
   PASS  macros       19 of 19 items passed, 4462 s
   PASS  mutants      2 of 2 items passed, 5047 s
   PASS  exceptions   3 of 3 items passed, 8910 s
   PASS  clocks       13 of 13 items passed, 8911 s
   PASS  constrained  19 of 19 items passed, 8911 s
   PASS  sdc          23 of 23 items passed, 8915 s

``lvs`` passed in both runs, at 1,445 and 2,917 s, but the log does not tell which line belongs to which run. Only
``routing`` was still running, with 21 of its tiles done, and ``goals`` comes last.

Figures from the reports in the run's folder:

- Setup slack in function mode: +44.8, +199.6 and +277.5 ps at SS, TT and FF.
- Hold slack, with 5 ps of uncertainty: +13.9, +9.5 and +5.9 ps, and +5.9 ps in shift mode at FF.
- Worst data transition: 102.9 ps (``rebuffer63636/A``, limit 120 ps).
- Power on the workload: 83.3 mW. IR drop: 0.87% (6.06 mV).

The checks that had not ended were then run on the same layout and folder, each in a run of its own:
``signoff run signoff/qm.toml --only bench,routing,goals -j 5`` from 05:01 and ``--only bench,placement,goals -j 3``
from 05:31. The first run's ``goals`` could not read the die area, because ``placement`` measures it.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1239 s
   PASS  bench        16 of 16 items passed, 295 s
   PASS  placement    4 of 4 items passed, 300 s
   OPEN  goals        2 of 4 items passed, 0 s
           fail bench_dequeue_per_kcycle: 498 (at least 500) [open: ...]
           fail bench_single_port_spread_per_kcycle: 365 (at least 500) [open: ...]

``routing`` found 0 of 191,758 signal nets open, no short, no rule violation and 1,504,770 um of wire. Every check of
run 31 has therefore passed but the two pending goals. That is the verdict SIGNOFF OPEN, but no single run printed it.

Revision, run 32, every check that ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 749 s
   PASS  coverage     3 of 3 items passed, 1037 s
   PASS  frozen       11 of 11 items passed, 1163 s
   PASS  bench        16 of 16 items passed, 1164 s
   PASS  placement    4 of 4 items passed, 1771 s
   PASS  rtl          7 of 7 items passed, 2929 s
   PASS  crossings    7 of 7 items passed, 3266 s
   PASS  gatesim      24 of 24 items passed, 3700 s
   PASS  parasitics   3 of 3 items passed, 3874 s
   FAIL  electrical   9 of 13 items passed, 3875 s
           fail slew/func/SS: 11 pins over; worst load_slew81482/A 0.132 ns (at most 0.09), port_buffer_632/Y 0.1228 ns (at most 0.09)
           fail slew/func/TT: 1 pins over; worst load_slew81482/A 0.09186 ns (at most 0.09)
           fail slew/shift/SS: 11 pins over; worst load_slew81482/A 0.132 ns (at most 0.09), port_buffer_632/Y 0.1228 ns (at most 0.09)
   PASS  slack        42 of 42 items passed, 3889 s
   PASS  corners      11 of 11 items passed, 3892 s
   PASS  grid         7 of 7 items passed, 4130 s
   PASS  power        4 of 4 items passed, 4135 s
   PASS  drc          3 of 3 items passed, 4259 s
   PASS  mutants      2 of 2 items passed, 4812 s

Four checks had not ended: the timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``), ``ir``, ``macros``
and ``routing``. The electrical failure comes from the route's detours at the west edge (run record of the revision,
section Transition after the route). The reslew stage now mends it. Slack in both modes is setup +44.9 ps and hold
+7.9 ps at FF, with 10 ps of uncertainty.

Run 33 is the revision with the reslew stage (commit 20c7167, on run 31's base). Before the stop, ``signoff run
signoff/qm_eco.toml --only electrical,slack,frozen -j 3`` gave these lines in 27 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 325 s
   PASS  electrical   13 of 13 items passed, 1590 s
   PASS  slack        42 of 42 items passed, 1596 s
   figures: period_ns=1.176 setup_slack_ns=0.044748 hold_slack_ns=0.00793

The worst data transition is 83.5 ps (``rebuffer8269/A``, SS) against a limit of 90 ps.

A whole run of run 33 was started at 05:01 with nine jobs (``signoff run signoff/qm_eco.toml -j 9 --record``). When
the project's files were last written, at 06:33, it had printed these lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 168 s
   PASS  bench        16 of 16 items passed, 324 s
   PASS  placement    4 of 4 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 392 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  frozen       11 of 11 items passed, 835 s
   PASS  lvs          7 of 7 items passed, 1584 s
   PASS  grid         7 of 7 items passed, 1696 s
   PASS  rtl          7 of 7 items passed, 2861 s
   PASS  gatesim      24 of 24 items passed, 2895 s
   PASS  crossings    7 of 7 items passed, 2973 s
   PASS  drc          3 of 3 items passed, 3167 s
   PASS  parasitics   3 of 3 items passed, 3619 s
   PASS  electrical   13 of 13 items passed, 3620 s
   PASS  slack        42 of 42 items passed, 3630 s
   PASS  corners      11 of 11 items passed, 3632 s
   PASS  mutants      2 of 2 items passed, 3651 s
   PASS  power        4 of 4 items passed, 3664 s

The timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``), ``macros``, ``ir``, ``routing`` and
``goals`` had not ended. The audit of each mode was about halfway through its endpoints. That run is not recorded
here, and it writes ``runs/signoff.csv`` only in its own checkout, so the revision's verdict is still open.

Runs 28 and 29, release 1.0
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit 436350f, with nothing built, from 13:31
to 17:40 UTC (4 hours 9 minutes of wall time, 29.9 hours of processor time). It synthesized the RTL, laid out the base (run 28) and its revision after
the jitter and aging review (run 29), built the revision's hand-off views, ran both whole sign-off runs side by side
with seven jobs each, and then the project's own checks of both layouts. The machine (15 cores, 47 GB of memory) had
64 GB of swap behind it and no memory cap. It also carried the bench and model runs of the rate changes for most of
the time, and a CI run of 19 minutes. The sign-off runs' two Python processes held 14 and 7 GB and up to 11 and 9 GB of
swap while the layout checks ran, and 32 GB of swap were in use at the peak, so a machine with less swap should run the
two sign-offs one after the other. ``runs/signoff.csv`` is the file that ``--record`` wrote in the two runs; it is
generated and committed as written.

The base's run (``signoff run signoff/qm.toml -j 7 --record``) took 3 hours 39 minutes, the timing audit of each mode
about two hours of it. Lines from its report, with the N/A reasons as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        16 of 16 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 7208 s
   PASS  gatesim      24 of 24 items passed, 5844 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 3339 s
   PASS  structure    6 of 6 items passed, 172 s
   PASS  crossings    7 of 7 items passed, 515 s
   N/A   frozen       the configuration freezes nothing
   PASS  placement    4 of 4 items passed, 185 s
   PASS  macros       19 of 19 items passed, 6345 s
   PASS  grid         7 of 7 items passed, 3653 s
   PASS  routing      6 of 6 items passed, 13137 s
   N/A   antenna      the kit has no antenna rules
   PASS  power        4 of 4 items passed, 5250 s
   PASS  ir           2 of 2 items passed, 6124 s
   PASS  drc          3 of 3 items passed, 6653 s
   PASS  lvs          7 of 7 items passed, 3246 s
   PASS  corners      11 of 11 items passed, 4654 s
   PASS  parasitics   3 of 3 items passed, 4628 s
   PASS  slack        42 of 42 items passed, 4662 s
   PASS  clocks       13 of 13 items passed, 12528 s
   PASS  electrical   13 of 13 items passed, 4617 s
   PASS  sdc          23 of 23 items passed, 12532 s
   PASS  constrained  19 of 19 items passed, 12529 s
   PASS  exceptions   3 of 3 items passed, 12528 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 4 items passed, 0 s
           fail bench_dequeue_per_kcycle: 498 (at least 500)
           fail bench_single_port_spread_per_kcycle: 365 (at least 500)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open check is ``goals``, on its two pending rows: the workload's dequeue rate and one port alone on eight rate
slots. Every check that the pending list does not name passes.

The revision's run (``signoff run signoff/qm_eco.toml -j 7 --record``) started seven minutes after the base's, once
the revision's stages and views were built, and took 3 hours 47 minutes. Lines from its report:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  mutants      2 of 2 items passed, 7219 s
   PASS  gatesim      24 of 24 items passed, 6165 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 1107 s
   PASS  rtl          7 of 7 items passed, 4703 s
   PASS  structure    6 of 6 items passed, 246 s
   PASS  crossings    7 of 7 items passed, 1258 s
   FAIL  frozen       11 of 12 items passed, 2239 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   PASS  placement    4 of 4 items passed, 512 s
   PASS  macros       19 of 19 items passed, 12568 s
   PASS  grid         7 of 7 items passed, 3761 s
   PASS  routing      6 of 6 items passed, 13341 s
   N/A   antenna      the kit has no antenna rules
   PASS  power        4 of 4 items passed, 6511 s
   PASS  ir           2 of 2 items passed, 12392 s
   PASS  drc          3 of 3 items passed, 6817 s
   PASS  lvs          7 of 7 items passed, 2768 s
   PASS  corners      11 of 11 items passed, 4858 s
   PASS  parasitics   3 of 3 items passed, 4836 s
   PASS  slack        42 of 42 items passed, 4855 s
   PASS  clocks       13 of 13 items passed, 13706 s
   PASS  electrical   13 of 13 items passed, 4821 s
   PASS  sdc          23 of 23 items passed, 13709 s
   PASS  constrained  19 of 19 items passed, 13706 s
   PASS  exceptions   3 of 3 items passed, 13703 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 6 items passed, 0 s
           fail bench_dequeue_per_kcycle: 498 (at least 500)
           fail bench_single_port_spread_per_kcycle: 365 (at least 500)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qm_eco (not signed off): 27 passed; failed: frozen; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check of the revision passes but two. ``goals`` is open on the base's two rates, which the revision inherits
(pending rows ``qm_eco:goals:*``); its own goals, setup and hold slack at least 0, pass, and it records 1,427 cells
touched. ``frozen`` failed on the configuration, not on the layout: its eleven items found no change in the ports,
pins, pin order, outline, clock tree, logic, placement and the layers V7 to M9, and the twelfth item fails an
exception that matches no change. The table excepted ``FILLER_*`` on the belief that the fill cells that the revision
takes out and puts back would count as removed cells. They do not, so the exception was taken out of
``signoff/qm_eco.toml`` (commit 1a3f945), and ``signoff run signoff/qm_eco.toml --only frozen`` on the same layout
then gave, in 6.5 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 390 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass placement: 0 changes
           pass layer/V7: 0 changes
           pass layer/M8: 0 changes
           pass layer/V8: 0 changes
           pass layer/M9: 0 changes
   figures: cells_added=1398 cells_removed=0 cells_resized=29 cells_moved=0 nets_rerouted=3006
   SIGNOFF PARTIAL qm_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equ ...

A whole run of the revision with that configuration has not been made. It takes about four hours, and it is the next
run to make. Until then the revision's verdict of record is the FAIL above.

Run 25
------

The whole sign-off command ran once on the layout of run 25 (the netlist of run 21, RTL of commit a255ed4, flow of
commit 1abda1a), from a checkout of commit 2fef429, in one run:

.. code-block:: text

   signoff run signoff/qm.toml -j10 --record --out <folder outside the repository>

It took 5 hours 6 minutes (started 04:13, ended 09:19 UTC), under a memory cap of 45 GB with 24 GB of swap behind
it. It shared the machine with bench builds and, from about 06:50, with the layout of run 26 and two sign-off runs
on it (``tail_reset.rst``).
``runs/signoff.csv`` is the file that ``--record`` wrote from this run; it is generated and committed as written.
Notes and the long pending reason are cut; the lines are otherwise as printed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 90 s
   PASS  design       14 of 14 items passed, 93 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 172 s
   PASS  structure    6 of 6 items passed, 219 s
   PASS  placement    4 of 4 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  grid         7 of 7 items passed, 380 s
   PASS  crossings    7 of 7 items passed, 627 s
   PASS  equiv        6 of 6 items passed, 651 s
   PASS  lvs          7 of 7 items passed, 1642 s
   PASS  gatesim      24 of 24 items passed, 3548 s
   PASS  macros       19 of 19 items passed, 3704 s
   PASS  rtl          7 of 7 items passed, 3738 s
   PASS  electrical   13 of 13 items passed, 3916 s
   PASS  parasitics   3 of 3 items passed, 3929 s
   PASS  slack        42 of 42 items passed, 3944 s
   PASS  power        4 of 4 items passed, 3949 s
   PASS  corners      11 of 11 items passed, 3951 s
   PASS  drc          3 of 3 items passed, 3971 s
   PASS  mutants      2 of 2 items passed, 4200 s
   PASS  ir           2 of 2 items passed, 4514 s
   PASS  exceptions   3 of 3 items passed, 17942 s
   PASS  clocks       13 of 13 items passed, 17943 s
   PASS  constrained  19 of 19 items passed, 17944 s
   PASS  sdc          23 of 23 items passed, 17948 s
   PASS  routing      6 of 6 items passed, 18445 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_dequeue_per_kcycle: 498 (at least 500) [open: the workload run reaches 498 dequeues per 1,000 cycles against 500 (sign-off bench check at ec7
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN qm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open check is ``goals``, the workload's dequeue rate, which is on the pending list. The timing audit of the
function mode took about 3 hours 55 minutes and that of the shift mode about 3 hours 34 minutes, against about three hours
each on run 22 with the machine to itself.

==============================================  ==========================================
Figure (sign-off report)                        Run 25
==============================================  ==========================================
Setup slack, function mode, SS / TT / FF        +17.1 / +213.0 / +280.0 ps
Hold slack, function mode, SS / TT / FF         +19.8 / +12.3 / +7.4 ps
Hold slack, shift mode, FF                      +6.9 ps
Clock skew, port skew, clock slew               28.5 ps, 21.0 ps, 37.1 ps
Worst data slew, SS                             107.1 ps (``rebuffer39262/A``)
Timed endpoints, exceptions, excepted ends      126,198, 10, 412
Coverage, lines and branches                    99.3% (1,791 of 1,804), 98.4% (725 of 737)
Mutants caught, all and control                 96.7% (29 of 30), 95.0% (19 of 20); survivors 2 and 104
Power on the workload, IR drop                  83.2 mW (40.3 mW in the macros), 0.86% (6.0 mV)
Wire length, vias, router violations            1,499,963 um, 2,041,245, 0
Crossings                                       90
==============================================  ==========================================

Run 22
------

The whole sign-off command ran once on the layout of run 22 (the netlist of run 21, RTL of commit a255ed4, flow of
commit 120dde5), from a checkout of commit 4c52da7, in one run:

.. code-block:: text

   signoff run signoff/qm.toml -j10 --record --out <folder outside the repository>

It took 4 hours 24 minutes (started 22:21, ended 02:45 UTC), under a memory cap of 42 GB with 24 GB of swap
behind it; the command's own process held up to 19 GB. Its ``--record`` figures were replaced in ``runs/signoff.csv`` by those of the run on run 25.

Verdict lines
~~~~~~~~~~~~~

Notes and the long pending reasons are cut; the lines are otherwise as printed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 135 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  structure    6 of 6 items passed, 192 s
   PASS  placement    4 of 4 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  grid         7 of 7 items passed, 343 s
   PASS  crossings    7 of 7 items passed, 634 s
   PASS  equiv        6 of 6 items passed, 716 s
   PASS  lvs          7 of 7 items passed, 1593 s
   OPEN  electrical   12 of 13 items passed, 3605 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ing_free_ready, ring_rst_n, rst_n [open: run 22: rst_n and ring_rst_n rea
   PASS  parasitics   3 of 3 items passed, 3619 s
   PASS  slack        42 of 42 items passed, 3631 s
   PASS  corners      11 of 11 items passed, 3634 s
   PASS  gatesim      24 of 24 items passed, 3945 s
   PASS  rtl          7 of 7 items passed, 4004 s
   PASS  drc          3 of 3 items passed, 4271 s
   PASS  power        4 of 4 items passed, 4312 s
   PASS  macros       19 of 19 items passed, 4314 s
   PASS  mutants      2 of 2 items passed, 4528 s
   PASS  ir           2 of 2 items passed, 4750 s
   PASS  exceptions   3 of 3 items passed, 14939 s
   PASS  constrained  19 of 19 items passed, 14942 s
   PASS  clocks       13 of 13 items passed, 14942 s
   PASS  sdc          23 of 23 items passed, 14947 s
   PASS  routing      6 of 6 items passed, 15772 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_dequeue_per_kcycle: 498 (at least 500) [open: the workload run reaches 498 dequeues per 1,000 cycles against 500 (sign-off bench ch
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   figures: bench_enqueue_per_kcycle=500 bench_dequeue_per_kcycle=498 bench_cycles=29787 bench_single_port_dequeue_per_kcycle=500 bench_back_to_back_dequ
   SIGNOFF OPEN qm (not signed off): 26 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both open checks are on the pending list at that commit. The port-buffer rule of ``electrical`` is mended in the
layout flow from commit 1abda1a (run 25, ``port_buffers.rst``), where that check passes; the workload's dequeue
rate is still open.

Figures
~~~~~~~

==============================================  ==========================================
Figure (sign-off report)                        Run 22
==============================================  ==========================================
Setup slack, function mode, SS / TT / FF        +22.4 / +207.1 / +280.2 ps
Hold slack, function mode, SS / TT / FF         +17.7 / +12.3 / +6.0 ps
Hold slack, shift mode, FF                      +5.2 ps
Clock skew, port skew, clock slew               23.6 ps, 15.5 ps, 34.0 ps
Timed endpoints, exceptions, excepted ends      126,198, 10, 412
Coverage, lines and branches                    99.3%, 98.4%
Mutants caught, all and control                 96.7% (29 of 30), 95.0% (19 of 20); survivors 2 and 104
Power on the workload, IR drop                  82.0 mW (40.3 mW in the macros), 0.86% (6.0 mV)
DRC                                             0 violations in the 118 windows drawn of 589
Wire length, vias, router violations            1,468,219 um, 2,028,334, 0
Crossings                                       90
==============================================  ==========================================

Timing audit
~~~~~~~~~~~~

The timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``) searched from each of the 2,433 port bits
in each mode, once without and once with the path exceptions, in one session a mode. Both sessions started about an
hour into the run, once the timed sessions of every corner were done, and the four checks gave their verdicts at
14,939 to 14,947 s, about three hours after the sessions started. The function mode's first pass went at about 20
bits a minute; its second, with the exceptions, at about 13 a minute for its first 1,100 bits and through the other
1,300 in about ten minutes. The
``constrained`` check notes that ``rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone, with no port
budget, as the constraints intend for the two asynchronous resets.
