First full pass to GDS and sign-off
===================================

Three runs took the full-size design from synthesis to a merged GDS, and the last of them through the whole sign-off
command. Each ran the stages of ``make gds`` with 8 threads (run 15 with 4): clock tree, timing repair at both
corners with hold, global route, detailed route with fill, extraction and the GDS merge. A stage restarts from the
database of the stage before it.

Run 14: the netlist of commit fc0a5a4
-------------------------------------

The netlist of 155,568 cells reached GDS in 9 min 36 s of wall time. Repair after the tree closed a placed miss of
-205.6 ps (TNS -249 ns), but with 202,390 cells at its end, most of the growth being hold buffers (hold TNS -59 ns
after the tree). After extraction the router's own timer read +21.3 ps of setup at SS and +9.1 ps of hold at FF, with
no overflow, no router violation and no antenna violation.

The sign-off command ran on this layout with ``-j 2`` for 40 minutes before it was stopped, to make room in memory for
run 16 (its Python process alone held 19 GB). Its results up to then:

.. code-block:: text

   PASS  design       14 of 14 items passed, 94 s
   OPEN  size         1 of 2 items passed, 95 s
           fail cells: 1.5387e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  structure    6 of 6 items passed, 220 s
   PASS  placement    4 of 4 items passed, 553 s
   PASS  grid         7 of 7 items passed, 1668 s

The timing reports of functional mode at SS were written before the stop. Setup slack of ``clk`` was +34.9 ps and
hold at SS +18.4 ps, but 827 pins broke the 120 ps transition limit, all on the scan enable's net:

.. code-block:: text

   u_pass.g_group[9].first_word[42]$_DFF_P_/SE    0.120000    0.327145   -0.207145 (VIOLATED)
   load_slew59238/A                               0.120000    0.327031   -0.207031 (VIOLATED)

The layout read the functional constraints, in which ``scan_en`` is held at 0 by case analysis, so repair never
buffered its net, and the shift paths (scan output to the next scan input) were never repaired for hold either. The
layout now leaves ``scan_en`` free (``flow/common.tcl``), while the sign-off modes still hold it.

Run 15: clock gates inferred
----------------------------

Every flop of the kit needs a multiplexer to hold its value under an enable, and the design has about 17,000 enabled
register bits. Synthesis now turns those enables into clock gates (``ICGx1_ASAP7_75t_L``, at least four bits a gate),
which gave 3,229 gates and 133,032 cells in place of 155,568. The equivalence proof of the netlist against the RTL
passed (exit 0). The test enable of every gate goes to ``scan_en`` in the scan swap stage.

===================================  ============  ============
Figure                               Run 14        Run 15
===================================  ============  ============
Synthesized cells                    155,568       133,032
Placed WNS, SS (ps)                  -205.6        -143.9
Placed TNS, SS (ns)                  -249.3        -4.8
Cells after repair                   202,390       176,290
Clock tree skew of ``clk`` (ps)      not read      16.3
Routed setup, SS, extracted (ps)     +21.3         +19.4
Routed hold, FF, extracted (ps)      +9.1          +9.5
===================================  ============  ============

The tree builder kept the skew of ``clk`` at 16 ps with the gates in (its own figure for the registers), so gating
cost no skew.

Run 16: the full sign-off run, commit 57dd991
---------------------------------------------

The RTL of fc0a5a4 with clock gates, and the scan enable free in the layout, went from a clean worktree through
``make gds`` (6 min 28 s of layout stages) and then through the whole sign-off command with ``-j 3``
(``signoff run signoff/qm.toml``). Placed, it missed by -82.2 ps (TNS -4.8 ns, 183 endpoints, all in the serve
engine's selection and the write-back buffer); routed and extracted, the router's timer read +30.9 ps of setup at SS
and +7.9 ps of hold at FF, with no overflow and no router or antenna violation. The run was stopped after 1 h 45 min,
when the DRC check had read 41 of its 114 windows: at that pace the whole deck would have taken about four and a half
hours, beyond the session. Its verdicts up to then:

.. code-block:: text

   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  structure    6 of 6 items passed, 162 s
   PASS  placement    4 of 4 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 762 s
   PASS  grid         7 of 7 items passed, 782 s
   ERROR power        0 of 1 items passed, 1623 s
   ERROR ir           0 of 1 items passed, 1623 s
   PASS  crossings    7 of 7 items passed, 2353 s
   ERROR coverage     1 of 2 items passed, 2396 s
   OPEN  bench        14 of 16 items passed, 2429 s
   PASS  lvs          7 of 7 items passed, 2562 s
   PASS  electrical   13 of 13 items passed, 4449 s
   PASS  parasitics   3 of 3 items passed, 4460 s
   FAIL  slack        41 of 42 items passed, 4472 s
           fail hold/shift/FF: -0.001157 ns (at least 0), u_ring_node.csr_wdata[27]$_DFFE_PP_/QN to
           u_csr.u_req_sync.q$_DFF_P_/SI; 1 of 60335 endpoints miss
   PASS  corners      11 of 11 items passed, 4474 s
   PASS  rtl          7 of 7 items passed, 4496 s
   PASS  macros       19 of 19 items passed, 4557 s
   ERROR mutants      0 of 1 items passed, 4837 s
   FAIL  gatesim      0 of 24 items passed, 6075 s

The checks ``routing``, ``drc``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults`` and
``record`` had not reported when the run was stopped.

Worst slack of ``clk`` in the sign-off reports: setup +40.7 ps in function mode at SS, hold +7.9 ps at FF. The
failures and their fixes:

- Power and drop: the workload was named ``test=workload``, which is neither plusargs nor the full name of a bench
  run. It is now ``test=workload,seed=1``.
- Shift-mode hold at FF: a scan hop from the ring node into the core's request synchronizer. The functional
  constraints leave hops between the ring node and the core out of hold repair, because ``clk`` and ``ring_clk`` are
  asynchronous there, while shift mode clocks the ring node from ``clk``. A stage between timing repair and global
  route (``flow/shift_hold.tcl``) now repairs hold against the shift-mode constraints.
- Gate-level simulation: 73 of 94 runs failed at the first ring clock edge on a frame that the ring node's output
  register held from its random or all-ones start, before the ring reset reached it. The bench now ignores the node's
  output until its first reset has acted. The other failures are the listed rate misses of ``single_port`` and
  ``one_macro``.
- Coverage and mutants refuse to judge while bench runs fail; both are listed.

The DRC windows read before the stop reported these rule classes, with counts over the 41 windows (the check's own
comparison with a stock block did not run):

.. code-block:: text

   V4.M5.AUX.2 14124   V7.M8.AUX.2 12677   V5.M6.AUX.2 12038   V6.M7.AUX.2 9554   V2.M3.AUX.2 7021
   M4.S.5 3254   LIG.S.4-5 2345   M5.S.5 556   GATE.S.1 250   V0.S.1 215   GCUT.AUX.1 97   M4.S.3 95
   M4.S.4 79   M4.W.5 72

Run 17: shorter RTL paths and the shift-mode hold stage, commit 01c8897
-----------------------------------------------------------------------

The RTL with shorter paths in the serve engine, the dequeue and the write-back buffer (bench logs identical to those
before) gave 131,362 cells and a placed miss of -78.0 ps (TNS -6.5 ns). Without clock gates the same RTL placed at
-35.7 ps against -205.6 ps, so under clock gating the selection loop from the visited wheel into the selectors now
limits both netlists alike. The shift-mode hold stage read -20.3 ps of hold at FF before its repair and +7.6 ps after
it, with 207 hold buffers. Routed and extracted, the router's timer read +16.8 ps of setup at SS and +7.6 ps of hold
at FF, with no overflow and no router or antenna violation; SLVT cells are 3.3% of 181,401.

The sign-off command ran on this layout in three parts, so that each fitted in memory beside the others: every
check but DRC, gate-level simulation, coverage and mutants (``-j 3``, 40 GB cap); DRC alone (``-j 10``); and the
gate-level simulation alone, on the bench of the commit after (``-j 3``). A first attempt at every check but DRC with
``-j 4`` ran out of its 36 GB cap while the gate-level netlists compiled. Results:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 1313 s
   OPEN  bench        13 of 16 items passed, 1343 s
   PASS  lvs          7 of 7 items passed, 1465 s
   PASS  macros       19 of 19 items passed, 2913 s
   PASS  power        4 of 4 items passed, 3194 s
   PASS  electrical   13 of 13 items passed, 3246 s
   PASS  parasitics   3 of 3 items passed, 3265 s
   PASS  slack        42 of 42 items passed, 3278 s
   PASS  corners      11 of 11 items passed, 3282 s
   PASS  rtl          7 of 7 items passed, 3813 s
   PASS  ir           2 of 2 items passed, 4150 s
   PASS  routing      6 of 6 items passed, 5816 s
   PASS  drc          3 of 3 items passed, 1650 s
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
           note: 135383 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  gatesim      20 of 24 items passed, 3403 s
           fail synth/test=single_port,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL single_port: one
           port reached 400 dequeues per 1,000 cycles (and the same for one_macro, on both netlists)

The size, design, structure, placement and crossings checks passed on the same layout in the first attempt. The
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults`` and ``record`` checks had not reported when the
run was stopped for the end of the session: the timing audit behind the first four took an hour for function mode
and was still running for shift mode. Coverage and mutants were left out, since they refuse to judge while bench runs
fail (run 16 and CI). The
bench's third failing run is the shares run of 01c8897, whose failure was the bench's own and is mended in the commit
after it. The gate-level runs used that later bench on the same netlists. Every run passes on both netlists, from
three random starts and from all ones, but the two listed rate runs, which fail there as on the RTL.

Worst slack of ``clk`` in the sign-off reports:

=============  ===========  ==========
Mode, corner   Setup (ps)   Hold (ps)
=============  ===========  ==========
func, SS       +25.0        +13.4
func, FF       +323.7       +7.4
shift, SS      +6,453       +11.0
shift, FF      +6,718       +0.8
=============  ===========  ==========

The shift-mode hold at FF passes by 0.8 ps; the stage's hold margin of 5 ps at placement estimates left less after
routing and extraction.

The project's own checks (``make own-checks``) pass on this layout: 16 chains of 1,807 to 1,808 flops, each shifting
a pattern through; no unknown one-bit output after either reset; 68.0% utilization over the core less macros and
halos; 3.3% SLVT cells; clock transition 68.4 ps at SS and 54.3 ps at FF, data transition 108.9 and 76.7 ps; nine
cycles from a credit pulse to its command.

Run 18: the whole command in one run, commit 6608bd5
----------------------------------------------------

Run 18 rebuilt the layout of the frozen RTL from a clean worktree (``placement_repair.rst``), and the whole command
then ran on it once, ``signoff run signoff/qm.toml -j 3 --record``, in 4 h 8 min under a 40 GB memory cap (its
largest use was 36 GB). It ended in SIGNOFF FAIL:

.. code-block:: text

   PASS  design, size, structure, placement, grid, crossings, equiv, lvs, power, electrical, parasitics,
         slack, corners, macros, rtl, ir, routing, drc
   OPEN  bench, coverage, mutants, gatesim   (the single_port and one_macro rate runs, listed)
   OPEN  goals        fail bench_dequeue_per_kcycle: 498 (at least 500)
   ERROR clocks, sdc, constrained, exceptions
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
         see .../timing/func/SS/audit.log
   N/A   levels, faults, record ("15 figures were written to runs/signoff.csv, not compared"), frozen, rebuilt

The slack figures equal those of run 17: setup +25.0 ps (function mode, SS), hold +7.4 ps (function mode, FF) and
+0.8 ps (shift mode, FF). Static drop is 0.83%, power 80.7 mW over the workload run, and the DRC deck ran on 114 of
570 windows with no violation beyond the stock classes.

The four timing-audit checks share one run of the timer per mode and corner. In function mode at SS it audits every
port in turn, and its table held 672 of the 2,433 port bits after 45 minutes, each port taking several seconds
while the timer looked for a common period of ``clk`` and ``ring_clk``. At that pace the audit needs about three
hours, so the configuration now sets ``patience = 4``; it has not been run with it yet, and the four checks stand in
``signoff/pending``. The early sign-off of the placed design, which runs ``sdc``, ``constrained`` and
``exceptions`` in CI, passes.

The ``runs/signoff.csv`` that the run wrote holds the figures of the frozen RTL's layout, which the rate changes have
since replaced (run 21 has 4% more cells), so it is not committed: a ``record`` check against it would fail for a
reason that is not a regression. The next whole run on the present layout writes it again.
