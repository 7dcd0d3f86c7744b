Early reads of the next round's slot-list entry (not taken)
===========================================================

The single_port run ends with its first port alone on eight rate slots, and reads 365 dequeues per 1,000 cycles
there against the goal of 500 in the sign-off configuration. The requirement is one decision in every slot, also when
one port takes the whole slice rate. This record is of a change that reached 500 in simulation and was left out of
the design, because a review of its rules found a case that corrupts a port's copies.

Cause
-----

A port keeps copies of the slot-list entries of four of its slots. A round on any other slot reads its entry from the
memory at its start and begins three cycles late, so a port alone loses two slots at each such round change. On eight
slots 47 of the 255 round changes in every 128 steps go outside the copies, which gives 255 dequeues in 698 cycles
(Specification, section Eight rate slots on one port). More copies would only move the limit, since a port can stand
on up to 32 rate slots.

The change
----------

The port read the next round's entry while the present round ran. When the selector handed out a slot, it predicted
the slot of the round after it from the masks as they stood, and the port read that entry in the phase A of the
handout, ahead of the write still waiting from the last close. The word took a place among the copies one cycle later
unless its slot already had a copy, had its round in flight or waited for its write. The handout checked the
prediction through the copies, and after a wrong one the round read its entry as before. The specification's
sections Slot schedule, Rounds and list moves and Rates were changed first, then the selectors and the serve engine.
The message model already holds a read-ahead copy of the next round's entry, so the models stood unchanged and
``make model`` passed its five runs on them.

Results
-------

All at ``FLOWS`` = 1,024, in Verilator unless named.

==================================================  ============================  ============================
Figure                                              Design                        With the early reads
==================================================  ============================  ============================
single_port, eight rate slots, seeds 1 to 8         365 at each                   500 at each
workload, enqueues and dequeues, bench seed         500 and 498                   500 and 498
one_macro, stride flows, bench seed                 493                           492
one_macro, stride flows, seeds 1 to 24              486 to 493, 10 below 490      482 to 493, 12 below 490
one_macro, stride flows, four-state simulator       490                           488
Bench runs passing at their seeds (Verilator)       12 of 12                      12 of 12
Synthesized cells                                   138,279                       141,936
Synthesis estimate of the worst slack               -147.9 ps                     -247.7 ps
==================================================  ============================  ============================

The worst synthesized path stayed on the membership write of the serve engine, which the change does not touch; the
paths that end in the new logic met the clock in synthesis (slot-list address +37.0 ps, copies +29.0 ps), while the
handout's paths into the selectors' ``ready`` and ``swap`` registers fell to -67.0 and -70.5 ps.

Review
------

The rules were then worked through case by case by a reviewer who had no part in them (Design review document,
rows E1 and E2). The critical row is E1: an early read may go ahead of the port's own waiting write of the same slot's
closed entry, and the check made only when the word arrives lets that old word into the copies when the slot's copy
has left in the meantime and the write is made before the word arrives. The next round on that slot then starts from
an entry without the wheels of the last close. A corrected rule (keep a word only where its slot has, in the cycle of
the read, no copy, no round handed out or in flight and no waiting write) was written into a second version of the
specification, but its RTL was not finished and was not measured.

Status
------

The change is not in the design, and the single_port goal stays on the pending list at 365 with the cause above. No
layout, equivalence, coverage or mutants run was made on the changed RTL, and ``make bench-seeds`` was not run on it.
Its one_macro figure is worse than the design's, so it would not by itself close that run's seed sweep either.
