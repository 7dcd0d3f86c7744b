Repairs of the Interface rules after release 1.0
================================================

Four departures from the Interface document and the requirements were found at the ports of the release 1.0 RTL
(commit 3526054, ``FLOWS`` = 1,024). Each now has a check that failed on that design and passes on the repaired one,
and the repairs went through one new base layout (run 31) and its revision (run 32), both signed off again.

Port change beside a join
-------------------------

A ``WHEEL_CONFIG`` write that changes the port of an idle wheel was answered OK while every cell of a flow of that
wheel, also those accepted after the answer, left on the old port. The serve engine's port check reads the wheel's
membership and list flags in phase B. A join whose enqueue modify stage falls in that same cycle is applied in the next
one, where the port register is being written, and its push read the old port from the table. Joins a slot earlier
set the membership flag in time, and later joins read the new port.

The join now takes the port from the write when both name the wheel in that cycle (commit b8e245d), so the write is
ordered before the join, as the slot written beside it already was. The wheel_join run sweeps the first cell of an
idle wheel from 0 to 20 core edges after the ring edge that samples a port write, at both core-clock parities of that
edge, and fails if a cell accepted after an OK answer leaves on the old port.

.. code-block:: text

   before: port change of wheel 57 from 1 to 4 answered OK, first cell of flow 569 at edge 7 of the write (parity 0)
           BENCH FAIL wheel_join: command for flow 569 on port 1, which none of its wheels uses
   after:  port change from 1 to 4 ... (parity 0, 114 ps): RRRRRRRAAAAAAAAAAAAAA
           port change from 4 to 1 ... (parity 1, 114 ps): RRRRRRRRAAAAAAAAAAAAA

R is a refusal with error 4 and A an accepted write, one letter for each delay. Seeds 1 to 8 failed before, at the
first accepted delay of parity 0 (edge 7, or 9 at seed 6), and with the parities swapped at edge 8 of parity 1.

Dropped descriptors
-------------------

The pointer of a dropped descriptor went only into the free-pointer cache, at the lowest priority and only with room
in the cache, and the ingress popped its skid buffer only when that write was made. With the cache full (64 pointers)
the ingress stalled until it took a pointer, and any descriptor behind a drop waited with it, so that its cell was
missing from a command sampled 27 edges later, against the Interface's 16-edge rule.

A drop now takes the slot of the enqueue that it replaces, and its pointer is appended to the tail of the free list
two cycles later, in the link cycle that the enqueue would have used and that nothing else uses (commit c95dd60). It
needs neither cache room nor the return FIFO, and a refill no longer reads the list's tail word. The drop is counted in
``DESC_DROP_COUNT`` and ``STATUS.descriptor_dropped`` at edge a + 2 for acceptance at edge a. The free_list run gains two
phases: 100 back-to-back drops with the cache full and the ingress taking no pointer, which must be taken at one
every two cycles and counted, and 16 trials of a cell right behind a drop, whose command must carry it.

.. code-block:: text

   before: BENCH FAIL free_list: drop stall: 33 of 100 dropped descriptors taken in 1000 cycles, ing_desc_ready last low at cycle 3772
           BENCH FAIL free_list: late descriptor: flow 122 cell behind a drop accepted at edge 37657, the command at edge 37682 (+25) carries depth 0, expected 1
   after:  drop stall: 100 dropped descriptors taken in 199 cycles
           late descriptor: command 25 to 37 edges after the cell behind the drop, depth 1 (16 trials)

The second line before was taken with the stall phase left out, because a run ends at its first failure. The ecc run
armed its free-pointer injection with a drop, which no longer writes the cache; it now lets the ingress take 40
pointers so that a refill makes the write, with the same check.

Lone flow beside a second visit
-------------------------------

The only flow of a wheel stayed linked after its last cell when two visits of the wheel were in flight. The first
visit emptied the flow and kept the ring for the second. The enqueue of the second cell raised a count-only join that
was applied in the cycle of the second visit's modify stage, and that visit served the same cell through the enqueue
bypass. The join blocked the give-up, and the membership read in that cycle did not count it yet, so no rule gave the
ring up and no later visit came. A ``FLOW_WHEEL`` write to the flow was then refused with error 4.

The ring is now also given up when the visit empties its flow, the membership before the join is 0 and the join that
lands is the served flow's own count-only join (commit b8e245d). A join of another flow still keeps the ring. The same
cycle's join is now also counted in the late stage's zeroing test, so the walk drops the emptied wheel at once. The
pipeline model has the new rule and a check that a ring of one empty flow is given up once its wheel is quiet; the old
rule fails that check in 21 steps (Model checking document). The wheel_join run places the second cell 1 to 41 edges
after the first at both slot phases and writes ``FLOW_WHEEL`` 40 cycles after the last command.

.. code-block:: text

   before: BENCH FAIL wheel_join: FLOW_WHEEL write of flow 74 answered op 11 data 4 40 cycles after its last cell left (cells at edges a and a + 15, a of parity 0)
   after:  last cell beside a second visit: flow 74 unlinked after cells at edges a and a + 1 to 41, both parities

Clock wires in the revision
---------------------------

The revision's incremental route may move any net's wires to make way for new ones. Holding the clock tree's cells
with dont-touch keeps repairs off the clock nets, not their wires, and in run 29 the router changed the wiring of
clock net ``_032874_``. The frozen check counted such nets without judging them, and the sign-off configuration's
frozen layers (V7 to M9) do not reach the clock routing on M4 to M7.

The revision's route now makes each of the 4,841 clock nets special for the route, with a special copy of the metal
of its wires and vias, so that the router neither routes it nor moves its wires, and removes the copies afterwards.
The stage stops if a clock net's wiring differs from its snapshot. ``scripts/check_eco_frozen.py`` compares the
routed paths of every clock net with the base's and fails by net name. On the route of run 29 it fails on
``_032874_``, and on a copy of the revision's DEF with one clock via moved it fails on that net
(``make eco-checks-cases``). Run 30 (the release 1.0 base, revised with the new route) compared 4,841 clock nets and
found none changed, with no router or antenna violation and the same slack as before (run record of the revision, run 30).

Layout and sign-off
-------------------

Run 31 is the repaired RTL (commit a116ffb) through synthesis and every layout stage, on the fixed outline, with
the flow unchanged since release 1.0. Runs 32 and 33 are its revision at the 10 ps hold uncertainty and the 90 ps
transition limit. Run 33 adds the reslew stage, which mends the pins that run 32's route left over 90 ps (run record
of the revision, section Transition after the route). The whole sign-off runs are in their own record.

==============================================  ==============  ==============  ==============
Figure                                          Run 28 (1.0)    Run 31          Run 33
==============================================  ==============  ==============  ==============
Synthesized cells                               138,709         137,222
Placed setup, SS, before its repair             -77.9 ps        -126.4 ps
Placed setup, SS, after its repair              +32.7 ps        +91.4 ps
Routed setup, SS, router's timer                +18.1 ps        +36.5 ps        +36.5 ps
Routed hold, FF, router's timer                 +9.7 ps         +5.7 ps         +8.4 ps
Sign-off setup, func, SS                        +29.7 ps        +44.8 ps        +44.7 ps
Sign-off hold, FF, worst mode                   +6.7 ps         +5.9 ps         +7.9 ps
Worst data transition, sign-off, SS             104.8 ps        102.9 ps        83.5 ps
Cells placed and routed                         190,313         189,195         +1,318 added, 32 resized
Utilization, core less macros and halos         67.24%          67.07%
Power on the workload, IR drop                  82.3 mW, 0.87%  83.3 mW, 0.87%
==============================================  ==============  ==============  ==============

Run 28's hold uncertainty is 5 ps like run 31's, and run 33's is 10 ps.

Not checked
-----------

- The same rule still fails in another case, which the pipeline model found and the bench confirms. With two flows on
  one wheel, the fourth of five visits in flight serves the last cell of one flow and takes the other, empty flow out
  of the ring. The fifth visit was issued with the flow that left, so it serves nothing and does not give the ring up,
  and the remaining flow stays linked with no cell and no visit to come. ``make bench-orphan_ring`` (a directed run
  outside the twelve of the sign-off) fails at 84 of its 504 points, and the case stands on the open list as
  ``bench_orphan_ring``. The ring is given up only at a visit to its own flow, and this case is not mended.
- No assertion checks that a dropped pointer's append always finds the free list ready. It rests on the enqueue's link
  write two cycles after a phase-B issue and on dequeue link reads in phase A only.
- The revision's route holds the clock wires at the router's usual spacing. Two places in run 30 keep 32 nm beside a
  root or trunk clock wire whose rule asks for 64 nm, on M6 and M7; the router warns about both.
