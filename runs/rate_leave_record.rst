The leave record (third change for the dequeue goal, not taken)
================================================================

With the wheel backlog the workload run still missed its dequeue goal of 500, at 498 to 499 dequeues per 1,000
cycles over seeds 1 to 24. A flow that empties beside other flows used to stay linked until its predecessor's next
service read its word for the ring link (the lazy leave), and a visit that reached such a flow first was a pass. The
leave record takes an emptied flow out of its ring at its own service.
The flow and its successor are written into the wheel-status word, the flow's linked bit is cleared in the late
stage, and the decode of the predecessor's visit takes the record's successor for a link to the recorded flow, with
no leave read. A record is made only with no resume flow held and no later visit of the wheel in flight. The history
carries the record, the visit that clears it passes it on to the visit one slot behind and to no other, no chain is
spliced while a record is held, and a leave whose successor links to the recorded flow is dropped.

The first RTL ("first" below) followed the specification as first worded. The review of that specification (Design review document, rows L1 to L9) found
that a recorded flow that refills at once loses its place and a drained wheel its restart, against two statements of
the Interface document, and that the cleared record must reach one visit only. The specification, the
pipeline model and the RTL ("final" below) then added two conditions: no record while the visit takes the wheel's
membership to 0, and none while an access of the flow is at the enqueue pipeline's decode or late-lookup stage. The
model checks every rule of the record, and each of the five is needed (in the models of the change). ``make
model`` passes its seven runs in 9 min 55 s, and ``make model-faults`` gives all 28 expected counterexamples in 16
min 48 s.

Before ("backlog") is the RTL of release 1.0 with the wheel backlog (run record of the wheel backlog), on
which the record was built. Figures are from the project's
bench in Verilator 5.046. The loss counts come from a monitor outside the project, compiled into a copy of the
bench, that classifies every slot of the workload's measurement window. For first and final the copy and the
project's bench give the same workload figure at all 24 seeds, and the figures before are from the copy.

Losses in the workload window
-----------------------------

The counts are summed over the 24 windows of 8,000 cycles (96,000 slots) at seeds 1 to 24, with the causes of the run
record of the rate changes and the slots that no port used split by what the ports were doing. For first and final
one slot at a window's edge falls in no row.

=========================================================  ==========  ==========  ==========
Cause, 24 windows                                          backlog     first       final  
=========================================================  ==========  ==========  ==========
Commands                                                   95,815      95,828      95,824
Visit to a ring of one emptied in flight                   33          28          28
Visit behind a visit that took its flow out                14          11          11
Visit to an empty flow after a refused leave               15          1           1
Two adjacent empty flows                                   7           0           1
Successor emptied after its predecessor's leave check      1           1           1
Leave dropped because its successor links to the record    0           1           1
Slot with no visit, a port waiting on a wheel backlog      83          86          90
Slot with no visit, a drop or move                         21          30          29
Slot with no visit, every port between rounds              10          11          11
Slot with no visit, a slot-list read                       1           2           2
=========================================================  ==========  ==========  ==========

The record removes the passes that followed a refused leave read and those at a second adjacent empty flow, 20 of
22 in final, and a few of the others. It does nothing for a ring of one that a visit empties while the wheel's next
visit is already in flight, which now makes most of the passes. Of the 567 services in final that emptied a flow
with another flow on its ring, 347 recorded the leave, 163 could not because a resume flow was held, 55 because a
later visit of the wheel was in flight, and 2 for the other conditions. Passes fell from 70 to 43, but the commands
rose by 9 only, because slots that no port used rose from 115 to 132. Such a slot is lost whenever every port is
waiting on wheels whose cells are all taken by visits in flight, dropping or moving a wheel, or between rounds. The
windows end with only 31 to 51 cells queued over 1,024 flows, so ports often run out of ready wheels, and the goal
of 500 needs no lost slot at all in a window.

Figures
-------

==================================================  ========================  ========================  ========================
Run, seeds 1 to 24                                  backlog                   first                     final  
==================================================  ========================  ========================  ========================
workload, dequeues per 1,000 cycles                 498 to 499, median 499    498 to 499, median 499    498 to 499, median 499
workload, mean                                      498.54                    498.58                    498.54
one_macro stride flows, dequeues per 1,000 cycles   487 to 494, median 491    489 to 495, median 493    489 to 496, median 493
one_macro seeds below the bar of 490                4, 7, 10, 11, 12, 13, 19  1 (489)                   3 (489)
==================================================  ========================  ========================  ========================

In final the workload figure for seeds 1 to 24 is 499, 498, 499, 499, 498, 499, 499, 499, 499, 498, 498, 498, 499,
499, 498, 498, 498, 499, 498, 499, 499, 498, 498, 499. Against backlog, seed 3 rose to 499 and seed 10 fell to 498.
The stride figure is 491, 491, 489, 495, 495, 494, 494, 492, 493, 492, 495, 492, 496, 493, 494, 492, 492, 491, 493,
494, 494, 494, 493, 495.

All twelve bench runs pass at their bench seeds in final. The workload run prints 500 enqueues and 499 dequeues
per 1,000 cycles, one_macro 495 stride dequeues and 408 in one macro, and single_port 500 for one port alone and for
one flow back to back. In the ring run's move off a quiet wheel three of four drained flows refused the write, and
they were taken after 2, 1 and 1 of their own cells, within the bound of 3, 2 and 1. The ecc run failed at its seed 9
in backlog and in first with ``no command with the error bit after a wheel status double error``. With the wheel
backlog the four visits of its four cells read the wheel status before the first of them writes it, and the second
write replaces the injected word, so no visit reads it. In first its leave-read phase then failed with ``no command
with the error bit after a double error in a leave read``, because the emptied flow's leave was recorded and never
read. The bench now sends five cells in the first phase and lets the emptied flow join last in the second, where it
is served while the new ring holds its resume flow. That bench change is not in the project's bench.

What failed or was not run
--------------------------

The workload goal of 500 is still missed at every seed, and the record does not change its mean. The review's
suggestion to give a ring of one up while the wheel's other members are on its pending chain (its row L1) was not
taken up. It is not model-checked, and the review measured it at a mean of 498.79. The empty slots need work of their
own. The one_macro stride figure misses its bar at seed 3, where the bench's seed 4 passes. The dropped leave keeps
one pass that the review's row L6 would avoid, and was left as it is.

Only workload and one_macro were swept over seeds 1 to 24. The other ten runs ran at their bench seeds, and the ring
run also at seeds 1 to 8 in first. No bench phase makes a refill whose modify stage falls in the cycle after the
recording visit's modify stage, which the review asked for. The four-state simulator, synthesis, layout and the
sign-off command were not run, so the decode's new compare on the ring-advance loop has no timing figure. The record
adds about 280 flops, within the specification's estimate.

A weakness found by reasoning remains. A flow that refills a few slots after its leave was recorded joins through
the pending chain, which waits until the predecessor's visit has cleared the record, so that flow is served later
than a lazily left flow that refills, and the predecessor can be served twice before it.

Status
------

The change is not in the design. With the wheel backlog beneath it, the best workload figure of the three changes
made for the goal is 499 at half the seeds and 498 at the rest, against 496 to 499 (median 498) for the design. What
limits every one of them is the slots in which no port selects a visit, which none of the three acts on.
