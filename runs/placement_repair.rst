Setup repair at placement
=========================

Run 18 rebuilt the layout of commit 6608bd5 (the RTL frozen at 36a885f) from a clean worktree with 8 threads, and
gave the figures of run 17 again: 131,352 cells, placed -78.0 ps (TNS -6.5 ns), routed +16.8 ps of setup at SS and
+7.6 ps of hold at FF after extraction. The whole sign-off command then ran on it, as ``first_full_pass.rst`` and the
README describe.

Until then the placement stage repaired only slew, load and fanout, so its timing was that of the synthesized
netlist placed as it came. The worst placed path of run 18 runs from the visited wheel's one-hot copy into a
selector's eligible mask through 34 cells, most of them single-drive RVT gates:

.. code-block:: text

   u_serve.cur_low[4][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     1    1.4   32.3   86.1  288.6 v _155847_/Y (OA332x1_ASAP7_75t_R)
     1    2.9   32.2   74.7  363.3 v _155848_/Y (OA211x2_ASAP7_75t_R)
    24   11.5   48.7   71.6 1061.3 v load_slew56397/Y (BUFx3_ASAP7_75t_R)
     1    0.6   17.4   61.2 1122.4 v _228449_/Y (AO32x1_ASAP7_75t_R)
     1    0.8   21.8   63.1 1185.5 v _228450_/Y (AO332x1_ASAP7_75t_R)
   u_serve.g_selector[7].u_selector.eligible[2]$_DFFE_PP_/D     -78.0   slack (VIOLATED)

Gates of this kind lose tens of picoseconds each to sizing and threshold voltage, which a setup repair on ideal
clocks sets right without touching the logic. ``flow/detail_place.tcl`` now reports the placed slack after the
first legalization and then runs that repair in function mode before the second legalization. Run 19 took the
netlist and stages 1 to 7 of run 18 and ran the changed stage and every later one with 4 threads:

=====================================  ==========  ==========
Figure                                 Run 18      Run 19
=====================================  ==========  ==========
Placed WNS, SS, before setup repair    -78.0 ps    -76.2 ps
Placed WNS, SS, as the stage ends      -78.0 ps    +30.3 ps
Placed TNS, SS                         -6.5 ns     0
Design area at the stage's end         37,192 um2  37,104 um2
Hold buffers after the clock tree      5,535       5,541
Routed setup, SS, extracted            +16.8 ps    +24.3 ps
Routed hold, FF, extracted             +7.6 ps     +9.3 ps
=====================================  ==========  ==========

The repair took 108 s and removed more buffers than it added. After the clock tree the unrepaired setup slack read
-520.8 ps against -295.6 ps in run 18, but the repair after the tree ended better than before. The routed figures are
the router's own timer; the sign-off command has not run on run 19.

The requirement behind the placed figure is about path length in the RTL. The selection loop still holds the longest
paths of the netlist as synthesized: no RTL was changed for this run.

The project's own checks (``make own-checks``) pass on run 19: 16 chains of 1,807 to 1,808 flops, each shifting a
pattern through; no unknown one-bit output after either reset; 68.25% utilization over the core less macros and
halos; 4.57% SLVT cells of 182,803; clock transition 64.8 ps at SS and 57.2 ps at FF, data transition 108.4 and
74.9 ps; nine cycles from a credit pulse to its command.
