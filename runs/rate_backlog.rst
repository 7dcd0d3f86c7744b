Wheel backlog (second change for the dequeue goal, not taken)
==============================================================

The workload run's goal is 500 dequeues per 1,000 cycles, and the design misses it at every seed, mostly through
visits to a ring of one whose flow a visit in flight has emptied. This change kept a cell count and a ready bit per
wheel in the serve engine, and a port selected its current wheel only while the wheel held more cells than it had
visits in flight. Its specification (a section Wheel backlog, with the rates table recounted), a review of it
(Design review document, rows B1 to B6), the flow-state pipeline model with the new rules (seven configurations
passing, with three new counterexamples) and the RTL were made in that order. In this record "design" is commit
436350f, the RTL of release 1.0, and "backlog" is that RTL with the change.

Bench
-----

The figures are from Verilator 5.046 at a period of 1.176 ns, built with the bench's command line but two compile
jobs instead of four. The twelve runs were made with ``make bench`` at the bench's own seed of each run, and seeds 1
to 24 with ``make bench-seeds BENCH_SEED_JOBS=2``.

============  ====  =========================  =========================
Run           Seed  436350f                    backlog
============  ====  =========================  =========================
workload      1     pass, 498                  pass, 499
single_port   1     pass                       pass
shares        2     pass                       pass
single_cell   3     pass                       pass
one_macro     4     pass, 493 stride flows     fail, 489 stride flows
wheel_join    5     pass                       pass
free_list     6     pass                       pass
credits       7     pass                       pass
ring          8     pass                       pass
ecc           9     pass                       fail
resets        10    pass                       pass
reset_sweep   11    pass                       pass
============  ====  =========================  =========================

.. code-block:: text

   BENCH FAIL one_macro: flows 4k reached 500 enqueues and 489 dequeues per 1,000 cycles
   BENCH FAIL ecc: no command with the error bit after a wheel status double error (cycle 25332, 29791000)

Over seeds 1 to 24 the workload run reads 498 to 499 dequeues per 1,000 cycles with the backlog (median 499) against 496 to
499 on 436350f (median 498). The stride phase of one_macro reads 487 to 494 (median 491) against 486 to 493 (median
490), and misses its bar of 490 at seeds 4, 7, 10, 11, 12, 13 and 19 with the backlog, and at seeds 1, 7, 8, 9, 11, 13, 14,
16, 18 and 22 on 436350f. The ecc run fails at every seed with the backlog and passes at every seed on 436350f. The other
nine runs pass at every seed on both commits. The enqueue figures read 500 throughout.

====  ==================  ==================  ===================  ===================
Seed  Workload, 436350f   Workload, backlog   Stride, 436350f      Stride, backlog
====  ==================  ==================  ===================  ===================
1     498                 499                 488                  491
2     499                 498                 490                  493
3     497                 498                 492                  493
4     498                 499                 493                  489
5     497                 498                 490                  493
6     498                 499                 490                  490
7     497                 499                 489                  489
8     498                 499                 486                  490
9     498                 499                 488                  492
10    497                 499                 491                  489
11    498                 498                 489                  487
12    498                 498                 492                  488
13    496                 499                 486                  487
14    498                 499                 489                  491
15    498                 498                 493                  492
16    498                 498                 488                  492
17    498                 498                 492                  491
18    498                 499                 489                  491
19    497                 498                 493                  489
20    497                 499                 490                  491
21    498                 499                 490                  491
22    497                 498                 489                  493
23    498                 498                 490                  492
24    498                 499                 490                  494
====  ==================  ==================  ===================  ===================

The workload window is 8,000 cycles, or 4,000 slots, and the figure is truncated, so 500 needs a window in which
every slot serves a cell. A single lost decision reads 499. No seed reaches 500 on either commit.

Lost decisions
--------------

The windows were traced with monitors bound into the serve engine and the dequeue pipeline from outside the project,
and with a copy of the testbench that prints the start and end of each measurement window. A print of the window
under a define in the testbench would let the count be made on the project's own bench. It has not been added, and no
project file was changed for the count. A slot is lost when its visit reaches the modify stage inside the window
without serving a cell, or when no visit was selected. A visit to an empty flow is put down to the visit of the same
wheel before it, by what that visit did with the flow:

- It emptied the flow, a ring of one, after the later visit was selected (emptied in flight).
- It emptied the ring of one before the later visit was selected, the ring was kept, and the later visit spliced a
  pending chain (a splice into a ring whose next flow is empty).
- Its leave read of the empty successor was refused in both cycles.
- It left an empty successor whose own successor was empty too (two adjacent empty flows).

With the same monitors the frozen RTL (commit 36a885f with its own testbench, seed 1) loses 13 decisions in the
workload window, five of them after a refused leave and six at rings of one emptied in flight, where the run record
of the rate changes gives 12 (five, five and two). That record's table was made on the frozen RTL, before the leave
read was tried again in phase B, and not on 436350f, where one refused leave remains at seed 1.

=============================================  ========  ========  ========  ===========  ===========
Workload window, lost decisions                36a885f,  design,   backlog,  design,      backlog,
                                               seed 1    seed 1    seed 1    seeds 1-24   seeds 1-24
=============================================  ========  ========  ========  ===========  ===========
Visit to a ring of one emptied in flight       6         9         0         265          4
Visit to an emptied ring of one, splicing      0         1         0         37           29
Visit to an empty flow after a refused leave   5         1         0         36           15
Two adjacent empty flows                       1         1         0         14           7
Visit behind a visit that took its flow out    0         0         1         2            14
Other passes                                   1         0         0         2            1
No visit, a port waiting on its wheel          0         0         1         0            83
No visit, a drop or move                       0         0         0         2            21
No visit, no port with a wheel and a credit    0         0         0         0            11
All                                            13        12        2         358          185
=============================================  ========  ========  ========  ===========  ===========

The wait takes out the visits to rings of one emptied in flight, and costs a slot only when no other port has a ready
wheel. Over the 24 seeds the workload window loses 185 decisions against 358, 115 of them slots with no visit. In the
workload and one_macro windows at seeds 1 to 24, every pass with the backlog to a ring of one emptied in flight was to a
wheel with another backlogged flow or a pending chain, whose cells the visit did not reach. The specification's table
of rates lists these among the passes.

one_macro
---------

The stride phase queues on flows 4k, whose wheels are multiples of four, so only ports 0 and 4 have work. When one of
them waits on its wheel, only the other can take the slot, and a drop, move or round change there leaves it empty. In
the window at seed 4, visits that serve no cell fall from 19 to 11 while slots with no visit rise from 7 to 30:

=============================================  ============  ============  ============  ============
Stride window, lost decisions                  design,       backlog,      design,       backlog,
                                               seed 4        seed 4        seeds 1-24    seeds 1-24
=============================================  ============  ============  ============  ============
Visits that served no cell                     19            11            685           412
No visit, a port waiting on its wheel          0             6             0             91
No visit, a drop or move                       5             16            203           263
No visit, no port with a wheel and a credit    2             8             45            74
All                                            26            41            933           840
=============================================  ============  ============  ============  ============

The RTL does what the section Wheel backlog asks, and a port whose wheels with work all wait leaves the slot empty by
that rule. With two ports loaded the exchange of a pass for a wait loses at seed 4 and gains over the 24 seeds. The
stride bar was already missed at 10 of the 24 seeds on 436350f, and the backlog does not close it.

ecc
---

The wheel-status case holds the port's credits, arms a double error for the next write to the wheel-status memory and
queues four cells on one flow. When the credits return, the four visits are selected back to back, so the first
visit's status write, which takes the error, lands after the fourth visit's status read. On 436350f (seed 9, traced)
a fifth visit, selected in the cycle of that write, reads the bad word, fails and sends the error command. With the backlog
the four cells are all claimed and no fifth visit is selected, and the second visit's write replaces the bad word
before any read. The Specification, section SEC-DED, reports a double error in the wheel status at the visit that
reads it, and this word is never read. The failure therefore comes from the backlog rule meeting a case that relied
on a pass, not from the RTL leaving its specification, and no RTL change was made. The case needs a visit that reads
the bad word, and under the backlog rule such a visit has a cell to serve, so the visits selected behind it, before
the failure takes effect, may serve cells of the failed wheel. The testbench was not changed, and the ecc run stays
failing as a listed miss. The run stops at this fault, so its later cases, the flow-state double error at an enqueue
of design review row B5 among them, did not run with the backlog in the bench. With the wheel-status case taken out of a
copy of the testbench, the rest of the ecc run passes with the backlog at seeds 1 to 24.

A copy that queues eight cells instead of four does bring the error command, but the visits selected before the
failure then serve cells of the failed wheel, which the bench refuses on both commits at seeds 1 to 24 (``BENCH FAIL
ecc: command for flow 145 of wheel 145 after the wheel failed``, backlog, seed 9). The Specification drops a failed
wheel at its next selection and does not say whether visits already selected may still serve, so the bench's rule
that no command follows the error command goes further than the Specification. This is listed and not settled here.

Not run
-------

Synthesis of the change was not run, so the cell count and the worst setup paths that design review rows B3 and B4
expect from this record are missing. Neither the layout, the four-state simulator, the pipeline model nor the
sign-off command was run with the backlog.

Status
------

The change is not in the design. It reaches 499 at half the seeds and 500 at none, and it fails the one_macro and
ecc runs at their bench seeds, the first on the rate bar and the second because the bench relied on a pass. What
limits it is the slots in which no port selects a visit, which the wait itself adds to.
