Shares after a change of membership or weight
=============================================

A wheel whose flows join while its port has no credit is pushed onto the rate slot of its first join and holds the
product of one member until a visit. Rate setup runs only at a visit, and a visit that serves a cell and finds a rate
slot other than that of its round marks the wheel moved. The walk moves the wheel at the next round of the old slot
that reaches it, without a visit, and the new slot serves it from its next round. A weight written in traffic takes
the same path, because the weight is read at the visit. The Interface document, section Service order, gave no bound
for this and now gives it in rounds of the old slot, with the period of a slot in commands of its port. The RTL is
unchanged.

The figures come from a copy of the project's bench, built outside the repository in Verilator 5.046 on the RTL of
commit 855fd86, with one directed case and a monitor of the serve engine's rounds, visits, marks, moves, weight
writes and membership. One port has five wheels of weights 72, 5, 1, 108 and 8 with 4, 3, 4, 1 and 2 flows, filled to
31 to 34 cells each before the port's first credit and kept there, and the port then gets 32 credits. After 33,000
commands the case writes 40 random weights (1 to 128) to random wheels of the port, 2,500 to 3,500 cycles apart, and
then stops the refills of one flow at a time for 6,000 to 8,000 cycles, eight times. Seeds 1 to 4 put the case on
ports 1 to 4 and give the same figures for the first part.

Shares from the first credit
----------------------------

The weight-1 wheel is first served at the port's command 408, in the first round of rate slot 31 after the credits.
That visit finds rate slot 29 (product 4), the second round of slot 31 moves the wheel, and slot 29 serves it at
command 943 and then every 108 commands. Its shares below start 400 cycles after the credits.

===================  ==========  ===============  ==============  ================  ===============
Wheel                Product     3,000 commands   Share           30,000 commands   Share
===================  ==========  ===============  ==============  ================  ===============
Weight 72, 4 flows   288         2,008            2,004.6         20,050            20,046.4
Weight 5, 3 flows    15          105              104.4           1,045             1,044.1
Weight 1, 4 flows    4           22               27.8            273               278.4
Weight 108, 1 flow   108         753              751.7           7,518             7,517.4
Weight 8, 2 flows    16          112              111.4           1,114             1,113.7
===================  ==========  ===============  ==============  ================  ===============

In that part slot 27 came up every 26.94 commands (26 to 29) and slot 29 every 107.75 (106 to 109), which are
431 / 16 and 431 / 4 for the sum of products 431. The monitor counts only rounds that walk a list, so the faster slots,
which are often rotated without a visit, are not compared.

Rounds to the move
------------------

For each of the 148 moves at seeds 1 to 4, 116 after weight writes and 32 after membership changes, the change is the
earliest weight write or membership change after which the wheel's product stayed on the new rate slot. The table
counts the moves by the rounds of the old slot that started after the change, up to the round of the move (columns),
and by the visits of the wheel that were selected before the first visit with the new rate slot had completed (rows).

=====================  =====  =====  =====  =====  =====  =====
Visits in flight       1      2      3      4      5      6
=====================  =====  =====  =====  =====  =====  =====
None                   1      78     14     3      0      0
One                    0      3      25     4      3      0
Two                    0      0      5      7      0      1
Three                  0      0      0      1      3      0
=====================  =====  =====  =====  =====  =====  =====

No move came later than two rounds plus one for each visit in flight and one for each skipped visit of the wheel,
from its last visit before the change to its last visit in flight. A move after one round is a change that landed in
a round before the wheel's visit in it. Visits in flight were seen only on rate slots 22 to 25, the fastest in use.

Not checked
-----------

The case ran at 1,024 flows only, and not in the four-state simulator. That a visit which serves no cell does not
mark the wheel is read from the RTL, and no case here was made to show it. The limit of four visits in flight is read
from the pipeline (selection in cycle S, the mark seen by the walk from S + 9), and the runs showed at most three.
The rows of the Interface document's sections Registers and Requests that meet that say a new weight applies from the
wheel's next visit were not changed.
