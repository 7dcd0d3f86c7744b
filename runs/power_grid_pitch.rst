Power grid strap pitch
======================

The first grid used the kit's usual M5 and M6 strap pitch of 5.4 um. A static drop estimate on the placed trial
netlist (``analyze_power_grid -source_type FULL``, fed over the M9 supply pins, slow corner at 0.63 V, the timer's
default activity, 206 mW in all) put the worst drop on VDD at 6.4%, against the limit of 3%. Its worst points lay
on the M1 and M2 rails of rows beside the flow-state column::

   Worstcase IR drop: 4.06e-02 V
   Percentage drop  : 6.44 %

The grid was then rebuilt on that placement (A) with one pitch changed at a time, and again on the placement that
followed with M5 at 2.7 um (B):

===================================  =========  ==========  ==========
Grid                                 Placement  VDD drop    VSS drop
===================================  =========  ==========  ==========
M5 and M6 at 5.4 um (first)          A          6.44%       not run
M7, M8 and M9 at 10.8 um             A          5.46%       not run
M5 at 2.7 um                         A          2.99%       not run
M5 and M6 at 2.7 um                  A          2.34%       not run
M5 at 2.7 um                         B          2.46%       3.12%
M5 and M6 at 2.7 um                  B          2.07%       2.72%
===================================  =========  ==========  ==========

The rails between the M5 straps carry most of the drop, and the top straps hardly move it while the rails are long.
M5 and M6 now stand at 2.7 um.
The straps then take about a quarter of the M6 tracks, which leaves room for the pass-through bus over the macros.

The next full run, on a newer netlist, placed the cells anew on the new grid (C), and its own estimate read 3.51%
on VDD and 3.19% on VSS, with the worst points in a cluster of repair buffers above the second macro column. A
trial global route of C (M2 to M7, a quarter of each layer held back) weighed the cost in tracks, with the grid
rebuilt each way:

===================================  ==========  ==========  ===================================
Grid on placement C                  VDD drop    VSS drop    Edges over the held-back capacity
===================================  ==========  ==========  ===================================
M5 at 2.7 um, M6 at 5.4 um           4.06%       3.84%       1,064 (1,097 tracks)
M5 and M6 at 2.7 um                  3.51%       3.19%       1,622 (1,685 tracks)
===================================  ==========  ==========  ===================================

In both, every edge over the held-back capacity still has free tracks, and the tightest spot (114%) lies in the
east channel beside the weights SRAM. The drop is a sign-off limit and the route has room, so the finer M6 stays.

With the rails shortened, the upper straps came to matter. On placement C again:

===================================  ==========  ==========
Grid on placement C, M5 and M6 2.7   VDD drop    VSS drop
===================================  ==========  ==========
M7, M8 and M9 at 21.6 um             3.40%       3.34%
M8 and M9 at 10.8 um                 2.80%       2.80%
M7 at 10.8 um                        2.88%       3.10%
M7, M8 and M9 at 10.8 um             2.30%       2.65%
===================================  ==========  ==========

M7 to M9 now stand at 10.8 um as well. M8 and M9 carry no signals, and M7 gives up about a tenth of its tracks. A
full run on this grid read 2.40% on VDD and 2.48% on VSS, and its trial global route stayed as before: 1,611 edges
over the held-back capacity by 1,679 tracks, all with free tracks, and 29 of them on M7.

The estimate rests on the timer's default activity at the slow corner, while sign-off takes the workload's
activity, so the margin against 3% is not known yet. It was not checked against the sign-off IR analysis, and
the fakeram power figures of the limits were not given to the estimate.
