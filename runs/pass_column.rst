Pass-through columns after the write-back buffer grew
=====================================================

The mends of the lone flow beside an orphan visit and of the write-back buffer (commits 6e58746 and 296707a) took
the netlist from 137,222 to 142,755 cells (29,549 registers), most of it the buffer's eight further words and their
compares. The layout flow of release 1.0 no longer met the transition limit on it. Every run below was made with
``make gds`` and ``make eco`` at eight threads, each in about five minutes for the base and four for the revision.

Cause
-----

The routed base of run 36 had 489 pins over the 120 ps limit at the slow corner, up to 314.8 ps
(``u_pass.g_group[6].first_word[5]$_DFF_P_/SI``). All lay within 35 um of the west edge, on nets between the west
pass-through column and the logic east of the west link macro. Their routes were 130 to 195 um long for 26 um of
distance: over the macro only M6 runs east and west, and the router took the overflow around the macro's ends.

The detailed placement stage puts a buffer on each port that meets logic, at the pin. The pass-through column is an
exclusive fence, and the buffer belonged to no group, so legalization moved it to the first free site east of the
macro (258 of the west ports within the macro's height). Such a bit crosses the macro three times: from the pin to
its buffer, back to its register and out again. At placement 1,613 nets crossed the macro, against about 1,450 M6
tracks free over it. Release 1.0's base (run 34's flow, remade here on the old RTL) had 1,570 crossings at placement,
and its timing repair happened to remove about 300 of them, which left 1,289 after the repair. On the new netlist the
repair removed none.

Changes
-------

Run 37 added rounds of slew repair and rerouting after global routing. The count fell from 681 to 581 and 577, since
each reroute detoured other nets, and the change was dropped.

Run 38 puts each port buffer into the fence of the port's registers (``buffer_bare_ports`` in ``flow/common.tcl``).
The crossings at placement fell to 826, and 21 pins stayed over the limit (137.5 ps). The timing repair and the
global route stage, which run after the fences are removed, had moved 28 pass-through registers out of the full
column and across the macro, where their outputs crossed on the register's own weak drive.

Run 39 sizes the columns at 36% density over the pass-through registers and clock gates instead of 45% (4.21 um
instead of 3.35 um). The base routed clean. Its revision (run 40) failed in the reslew stage with 10 pins over
90 ps (126.1 ps at ``load_slew92433/A``): the outputs of SDFHx1 pass-through registers carry 18 to 26 um across the
macro, and the buffers that the stage added found no site in the column and were legalized across the macro too.

Run 41 sizes the columns at 30% (5.02 um), and the two logic channels lose 0.8 um each (43.08 um). Its revision,
run 42, needs one reslew round.

Results
-------

Timing is the router's own after extraction, setup at SS and hold at FF. The revision's hold carries 10 ps of
uncertainty.

=====  ===============================  ===========  ==========  =====================================  ==========
Run    Change                           Setup (ps)   Hold (ps)   Transition                             Crossings
=====  ===============================  ===========  ==========  =====================================  ==========
36     new RTL, flow of release 1.0     +12.2        +8.5        489 pins over 120 ps, worst 314.8      1,613
37     reroute rounds                   0.0          --          445 pins over 120 ps                   --
38     port buffers in the fences       +19.6        +9.6        21 pins over 120 ps, worst 137.5       826
39     columns at 36% (4.21 um)         +16.3        +9.3        none over 120 ps                       --
40     revision of 39                   --           --          reslew stopped, 10 pins over 90 ps     --
41     columns at 30% (5.02 um)         +34.7        +9.7        none over 120 ps                       --
42     revision of 41                   +33.5        +8.2        none over 84 ps                        --
=====  ===============================  ===========  ==========  =====================================  ==========

Crossings are nets with pins on both sides of the west link macro within its height, at detailed placement. Run 36's
revision did not finish either: its route stage left 2,539 router violations (1,432 shorts on M6), and the reslew
stage stopped on the extraction's faults. Run 41 has no router violation, and its utilization over the core less
macros and halos is 69.44% (``make own-checks``, limit 70%), 69.72% for run 42. Run 42 added 1,577 cells and resized 23, of which 1,561 are
hold buffers. Runs 41 and 42 are the inputs of commit 122c320. Their sign-off runs are in the record of whole
sign-off runs.
