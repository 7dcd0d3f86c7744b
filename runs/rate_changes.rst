RTL changes for the rate runs
=============================

The bench runs single_port and one_macro failed their rate bars on the frozen RTL (400 and 481 dequeues per 1,000
cycles against 490), and the workload run read 498 against the goal of 500. Traces of each run's measurement window,
made with monitors outside the project, counted where the lost decisions went.

================================================  ===========  ===========  ===========
Cause, per measurement window                     single_port  one_macro    workload
================================================  ===========  ===========  ===========
Rotation of a slot with only wheels to skip       399 of 2000  not counted  0
Slot with no visit (a drop or move in phase B)    0            29           0
Visit to an empty flow after a refused leave      0            21           5
Visit to a ring of one emptied in flight          0            10           5
Two adjacent empty flows                          0            8            2
Visit behind a visit that took its flow out       0            5            0
================================================  ===========  ===========  ===========

The port's copies of closed slot-list entries were never the cause in single_port: both of its slots stayed in the
copies. Three changes followed, each naming its failing run:

- the selector rotates such slots at the step itself and makes two steps ahead at the last take, so the next round
  is ready one cycle after the close (commit ecfba81, single_port);
- a leave read refused in phase A is tried once more in phase B beside the enqueue read (commit a7458f2, one_macro);
- the walk steps past a visited wheel at its selection, makes moves in phase A, and drops a wheel in the cycle that
  applies its last visit's modify stage (commits 003d98e and 08441ca, one_macro).

The ecc run then failed its slot-list checks, because the entry written with the injected double error was written
again from the port's copy before any read. The run now arms the injection again until a read finds it (commit
f816c8c). A fourth change, which held a wheel with one cell while a visit of it was in flight, gave the workload 499
alone but 498 with the others, and lengthened the selection loop in synthesis; it was left out.

============================  ================  =================  ===================
Run                           Frozen (36a885f)  Run 20 (a28f832)   Run 21 (a255ed4)
============================  ================  =================  ===================
single_port, one port alone   400               500                500
single_port, back to back     375               500                500
one_macro, stride flows       481               487                493
one_macro, one macro          386               382                400
workload                      498               497                498
Bench runs passing            10 of 12          11 of 12           12 of 12
============================  ================  =================  ===================

Layout
------

Run 20 took the RTL with the first two changes, and run 21 the RTL with all three, through every stage to GDS with
the placement stage's setup repair (``placement_repair.rst``). Run 20 used 4 threads and run 21 8.

==========================================  ==========  ==========  ==========
Figure                                      Run 19      Run 20      Run 21
==========================================  ==========  ==========  ==========
Synthesized cells                           131,352     135,607     136,808
Standard-cell area, synthesis (um2)         20,157      20,677      20,734
Placed WNS, SS, before setup repair         -76.2 ps    -112.8 ps   -73.8 ps
Placed TNS, SS, before setup repair         -6.5 ns     -38.5 ns    -14.6 ns
Placed WNS, SS, as the stage ends           +30.3 ps    +31.9 ps    +35.2 ps
Routed setup, SS, extracted                 +24.3 ps    +39.7 ps    +34.3 ps
Routed hold, FF, extracted                  +9.3 ps     +9.1 ps     +6.9 ps
Global-route overflow                       none        none        none
Router and antenna violations               0           0           0
==========================================  ==========  ==========  ==========

The worst placed paths before the repair still run from the walk (``u_serve.reslot``, ``u_serve.cur_low``) into the
selectors' lists and masks, 657 endpoints in run 21 against 315 in run 19. The setup repair closes them before the
clock tree. Run 21's core is 184.95 x 295.92 um and its die 187.65 x 300.24 um, at 51.9% utilization over the core
less macros and halos at the floorplan; 187,127 cells after repair, 6.4% of them SLVT, at global route. The figures
are the router's own timer; the sign-off results on run 21 are in the README.

The project's own checks (``make own-checks``) pass on run 21: 16 chains of 1,808 to 1,809 flops, each shifting a
pattern through; no unknown one-bit output after either reset; 68.18% utilization over the core less macros and
halos; 6.44% SLVT cells of 187,127; clock transition 65.2 ps at SS and 55.5 ps at FF, data transition 99.8 and
58.3 ps; nine cycles from a credit pulse to its command.

Sign-off on run 21
------------------

The sign-off command's ``design``, ``size``, ``structure`` and ``equiv`` checks (one run) and its ``lvs`` check
(another) pass on run 21, and ``bench``, ``coverage`` and ``mutants`` pass on its RTL. Both runs that also held the
timing checks were stopped by their memory caps (16 GB, then 30 GB), the first beside the whole run on run 18 and
the second after 29 minutes, when the timer had written its reports but before the ``parasitics``, ``slack``,
``electrical``, ``corners`` and ``rtl`` checks gave their verdicts. The timer's reports of the second run read:

=============  ===========  ==========
Mode, corner   Setup (ps)   Hold (ps)
=============  ===========  ==========
func, SS       +39.3        +16.7
func, FF       +291.4       +8.7
shift, SS      +1,191       +16.7
shift, FF      +1,182       +7.7
=============  ===========  ==========

Its slew report at SS, in both modes, shows one miss:

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   load_slew84786/A                        0.120000    0.123726   -0.003726 (VIOLATED)

The pin is the second buffer of the ``scan_mode`` input, which both modes hold at 0. The router's timer read at most
99.8 ps on data pins at SS, so the sign-off extraction sees that net's load as larger. The fix to try is a slew
margin on the last design repair, or an upsized buffer by an ECO on the routed database; neither has been made. The
miss stands in ``signoff/pending`` under ``electrical`` until a run with the check's own verdict confirms it.
