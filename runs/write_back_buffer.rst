Write-back buffer and the enqueue rate
======================================

An enqueue is admitted only in phase B and only while the flow-state write-back buffer has room, and a slot whose
enqueue is refused is lost for good, because the next descriptor waits for the next phase B. The buffer held sixteen
words and closed admission above eight. A drain takes a macro cycle that no read wants, and a drain refused because
its macro was busy was chosen again only three cycles later, since an entry in the two-stage choice could not be
picked a second time. A short run of accesses to one memory therefore took the buffer past eight entries, and with a
descriptor offered in every cycle the enqueue rate fell below the 500 per 1,000 cycles that the Interface document
gives in section Throughput and latency.

The bench's new enqueue_rate run (bench of commit b1861c7) offers a single-cell descriptor in every cycle, returns
each pointer 2 to 30 cycles after its command and measures three loads over 8,000 cycles after 2,000 of warm-up:
flows drawn uniformly over all flows (``spread``), 128 distinct flows held at about 20 cells (``backlog``) and the
first load with every pointer in one link bank (``one_bank``). It watches only the ports. Each window must take 4,000
descriptors, and a descriptor taken more than two cycles after the one before counts as a refused slot. On the RTL of
commit 855fd86 the run fails at every seed from 1 to 16. Seed 13, the run's own seed:

::

    FIGURE rate_spread_enqueue_per_kcycle 500.0
    FIGURE rate_backlog_enqueue_per_kcycle 499.8
    FIGURE rate_backlog_lost_slots 1
    FIGURE rate_one_bank_enqueue_per_kcycle 499.8
    FIGURE rate_one_bank_lost_slots 1
    BENCH FAIL enqueue_rate: backlog: 3999 descriptors taken in 8000 cycles, 1 slots refused
    BENCH FAIL enqueue_rate: one_bank: 3999 descriptors taken in 8000 cycles, 1 slots refused

A probe outside the project counted the phase-B cycles in which the buffer's room signal was low. At seed 3 they
equal the refused slots of all three loads (9, 1 and 0), so the port-level count sees exactly these refusals.

Fix
---

Commit 296707a makes three changes in the flow-state store. Admission now leaves room for exactly the writes that can
still land, which at a phase B are the five operations issued before it and the enqueue and visit admitted in it, so
the level is the depth less seven, not less eight. A macro that has no other entry to choose takes its chosen entry
again, so a refused drain is tried in the next cycle. The copy that follows a successful drain finds its entry gone
and is dropped, and the second choice is made only while the chosen entry still holds its flow and has no read in
flight, the same conditions as a first choice. The depth follows the macro cycles to spare: 32 words at 768 flows, 24
at 1,024 and 16 at 2,048.

The depth was sized with the probe and admission left open (``+room_level=99`` on a copy with 32 entries), on the
enqueue_rate run's three loads at seeds 1 to 24 (seeds 1 to 8 before the fix at 2,048 flows). The highest
occupancy at a phase B was:

============  ==============  ==============  ==============
``FLOWS``     Before the fix  With the retry  Level now
============  ==============  ==============  ==============
768           17              18              25
1,024         13              12              17
2,048         7               7               9
============  ==============  ==============  ==============

The retry lowers the mean occupancy from 5.3 to 4.5 entries at 768 flows and from 4.3 to 3.7 at 1,024, and cuts the
count of phase B cycles at 10 entries or more from 1,299 to 699 (spread load, 768 flows, 24 seeds). The highest
figures at 768 flows come from bursts in which one memory takes most of the reads and writes for some tens of cycles
(seed 10, one_bank load), so the tail falls slowly and a sixteen-word buffer cannot hold it at any level.

At 1,024 flows the buffer gains 8 entries of 71 flops and one bit in two entry indices of each memory, 576 flops. A
generic synthesis of ``qm_flow_store`` alone with open tools, to two-input gates with the memories as black boxes,
gives 1,585 flops and 31,685 cells before and 2,161 flops and 48,349 cells after, with the same longest path of 45
gates. The hit compares, the four data lookups and the drain multiplexers grow with the depth. The kit's netlist and
its timing were not made.

Results
-------

The enqueue_rate run at 1,024 flows, bench of commit df073a5, RTL of commit 296707a, Verilator 5.046. Rates per
1,000 cycles and refused slots per window, lowest to highest over seeds 1 to 16:

================================  ===============  ===============
Figure                            Before the fix   After
================================  ===============  ===============
Spread enqueues                   498.5 to 500.0   500.0
Spread refused slots              0 to 12          0
Backlog enqueues                  498.7 to 500.0   500.0
Backlog refused slots             0 to 10          0
One-bank enqueues                 499.2 to 500.0   500.0
One-bank refused slots            0 to 6           0
Seeds that pass                   none             1 to 16
================================  ===============  ===============

The rates over ``FLOWS`` of the variant in ``tests/cases/bench`` (commands in the run record of the rates over
``FLOWS``, built with the compiler at ``-O0``, which leaves every figure unchanged), seeds 1 to 8:

=====================================  ===============  ===============  ===============  ===============
Figure                                 768 before       768 after        1,024 before     1,024 after
=====================================  ===============  ===============  ===============  ===============
all_flows single-cell enqueues         494.1 to 497.2   500.0            499.5 to 500.0   500.0
all_flows single-cell dequeues         482.5 to 487.2   483.3 to 490.7   473.2 to 485.5   470.6 to 484.2
all_flows single-cell slots no visit   22 to 47         0                0 to 4           0
all_flows backlog enqueues             485.7 to 499.8   500.0            498.7 to 500.0   500.0
all_flows backlog dequeues             485.7 to 496.2   494.7 to 500.0   494.0 to 499.8   497.3 to 500.0
all_flows buffer-full cycles           2 to 210         0                0 to 20          0
enqueue_rate spread enqueues           494.5 to 497.1   500.0            498.8 to 500.0   500.0
enqueue_rate backlog enqueues          496.5 to 499.0   500.0            499.0 to 500.0   500.0
enqueue_rate one-bank enqueues         494.3 to 498.1   500.0            499.2 to 500.0   500.0
=====================================  ===============  ===============  ===============  ===============

At 2,048 flows every figure is the same before and after: the enqueues of all loads read 500.0, the buffer never
held back an enqueue, and the single-cell dequeues read 443.8 to 461.8. The enqueue_rate run fails there at every
seed only on its pointer sweep, which needs flow numbers above ``FLOWS`` for its dropped descriptors and is listed as
not run.

``make bench`` passes all 13 runs on the RTL of commit 296707a. Of the runs that were there before, only one_macro
changes: its figures for all flows in one memory, a load bound by that memory's cycles, go from 400 and 400 to
410 and 411. The
workload run still reads ``FIGURE enqueue_per_kcycle 500`` and ``FIGURE dequeue_per_kcycle 498``, the open item of
the dequeue rate. The enqueue_rate run takes 74,965 cycles at seed 13, and the 13 runs take 7.8 s with the bench of commit
df073a5.

Not checked
-----------

The kit's synthesis, layout and timing of the deeper buffer, whose hit compares lie near the critical paths. The
four-state simulator, the gate-level runs and the coverage and mutants checks. Seeds beyond 16 of the enqueue_rate
run at 1,024 flows and beyond 8 in the variant. The unit bench of the flow store (``make -f tests/unit/core/unit.mk
core-flowstore``) fails its admission check, which fills ten entries and expects room to be low at sixteen words. A
copy of it that fills eighteen entries of one memory passes. The unit bench of the whole core (``core-traffic``) does
not build on this RTL or the one before it, because it names a signal of the selector that no longer exists.
