Revision after the jitter and aging review
==========================================

After the netlist was frozen, the clock-jitter and aging review raised the hold uncertainty of every clock from 5 to
10 ps, in both modes and at every corner, and cut the data transition limit from 120 to 90 ps. Setup uncertainty
stays at 35 ps and clock transition at 80 ps. The base, the routed layout of run 26, closes to the original figures.
Run 27 is its revision: an ECO on a copy of the base's routed database that meets the new figures and loses no
setup. The clock tree, the macros, the pins, the power grid and every register stay where the base has them.

The revision's constraints (``eco/func.sdc`` and ``eco/shift.sdc``) read the base's and set the two new values. The
sign-off configuration ``signoff/qm_eco.toml`` includes ``signoff/qm_eco.limits.toml``, a full copy of the locked
limits with only those two values changed, and freezes the base's layout in its ``[frozen]`` table.

Run 29, the revision of release 1.0
-----------------------------------

Run 29 is the same revision, by the same stages and settings, on the routed database of run 28, the base of release
1.0 on the fixed outline (commit 436350f), made by ``make signoff`` from a clean clone. The stages took 5 minutes 13
seconds in all. The sections after this one are the record of run 27, on run 26.

The base read under the new limits with the router's timer (``eco/setup.tcl``): no hold end below 0 with 10 ps of
uncertainty in either mode or at either corner, and 15 pins over 90 ps, the worst ``rebuffer75334/A`` at 106.8 ps.
Its 6,717 hold buffers take 585.8 um2 of 27,404.6 um2 of cell area, 2.14%.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Stage
     - Cells
     - Change
   * - Slew
     - 29 resized, 3 added
     - 57 pins were over the stage's aim of 84 ps. Faster thresholds and sizes in place left 4, and a buffer each
       mended those.
   * - Hold
     - 1,395 added
     - Hold buffers on the ends under 4 ps, with every present cell held.
   * - Route
     - none
     - 2,841 nets routed incrementally, no router or antenna violation.
   * - Finish
     - fill
     - Fill put back, the router's checker clean after fill, extraction.

The revision added 1,398 cells and resized 29, 1,427 of the base's 190,313 cells (0.75% against 4%), and moved or
removed none. Hold buffers of base and revision, 8,112, take 688.0 um2 of 27,507.3 um2, 2.50% against 8%. One clock
net (``_032874_``) has its wiring changed by the router; its cells, pins and sinks are unchanged. ``make eco-checks``
passes, and ``make eco-checks-cases`` shows each check failing on its spoiled input. The frozen check has since been
made to judge the clock wiring, and it fails the same route of the present sources on ``_032874_``. Run 30 holds
the clock wiring.

Figures of the revision's whole sign-off run (``runs/whole_signoff.rst``), beside the base's run against the base's
limits:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Base (run 28), 5 ps hold uncertainty
     - Revision (run 29), 10 ps
     - Limit of the revision
   * - Setup, func, SS, TT and FF
     - +29.7, +242.9, +310.3 ps
     - +29.6, +244.3, +310.7 ps
     - 0
   * - Setup, shift, SS, TT and FF
     - +1,158.9, +1,165.6, +1,167.6 ps
     - +1,158.7, +1,165.6, +1,167.5 ps
     - 0
   * - Hold, func, SS, TT and FF
     - +22.4, +14.7, +9.8 ps
     - +21.5, +12.5, +6.4 ps
     - 0
   * - Hold, shift, SS, TT and FF
     - +22.4, +14.7, +6.7 ps
     - +21.5, +12.5, +6.4 ps
     - 0
   * - Worst data transition, SS, TT and FF
     - 104.8, 73.7, 62.9 ps
     - 84.3, 66.9, 62.9 ps
     - 90 ps
   * - Power on the workload, IR drop
     - 82.3 mW, 0.87%
     - 82.4 mW, 0.87%
     - 3% drop

The revision lost 0.1 ps of setup in function mode at SS and 0.2 ps in shift mode at SS, and stays above 0 in every
mode and corner. The base's own hold figures are with 5 ps of uncertainty; with 10 ps the router's timer found no
miss on it, and the revision's hold buffers keep 6.4 ps at FF. Paths through the SRAMs rest on their typical-only
views, so their figures are estimates.

Run 30, the clock wiring held
-----------------------------

The router moves the wires of any net near a new one, clock nets included, and ``set_dont_touch`` does not stop it.
The route stage (``eco/route.tcl``) therefore makes each clock net special for the route, with a special copy of the
metal of its wires and vias, and takes the copies and the flag off again afterwards. The router neither routes a
special net nor moves its wires. The stage compares every clock net's shapes before and after and stops on a
difference. The cuts are not copied, because the router's checker read each copied cut over the net's own cut as a
cut short (98,975 of them in a trial that copied them). The frozen check (``scripts/check_eco_frozen.py``) compares
the routed paths of every net that the base's DEF marks ``USE CLOCK`` and fails on any change.

Run 30 is ``make eco`` on the present sources, after ``make synth`` and ``make gds`` rebuilt the base. Its first three
stages give the same cells as run 29 (1,398 added, 29 resized). For the comparison, the same hold-stage database was
also routed by the previous route stage and finished. Figures are the router's timer on each layout's own extraction
(``eco/finish.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Previous route, same database
     - Run 30
   * - Clock nets compared, changed
     - 4,841, 1 (``_032874_``)
     - 4,841, 0
   * - Router violations at the route's end, after fill; antenna violations
     - 0, 0; 0
     - 0, 0; 0
   * - Setup, func, SS
     - +17.9 ps
     - +17.9 ps
   * - Hold, func, SS and FF
     - +21.4, +6.4 ps
     - +21.4, +6.4 ps
   * - Hold, shift, FF
     - +5.8 ps
     - +5.7 ps
   * - Worst data transition (limit 90 ps)
     - 86.2 ps
     - 84.8 ps
   * - Route stage
     - 14.0 s
     - 19.9 s

``make eco-checks`` on run 30 passes: registers, taps, supply wiring and supply pins as in the base, 4,841 clock nets
compared and none changed, 1,427 cells touched (0.75%), hold buffers 2.50% of the cell area. ``make
eco-checks-cases`` shows each check failing on its spoiled input, the new ``moved_clock_via`` case included. The
router's own wiring check found no open on either layout.

The pass-through inputs crowd M6 at the west edge, and which base nets the router lengthens there follows its seed.
With the clock held, seeds 0 and 2 left three and four pins over 90 ps (107.1 and 117.2 ps), and seeds 1 and 3 none.
The previous route left four at seed 2 as well (117.25 ps), so the margin there is thin whichever way the clock is
routed. The stage uses seed 1.

Beside a held clock wire, the router keeps the rules' spacing but not the double spacing of the tree's non-default
rule, which 19 root and trunk nets carry. In run 30 two new wires lie at 32 nm, where the rule asks for 64
(``net31182`` beside ``clknet_4_6_0_clk`` on M6, ``net46703`` beside ``clknet_4_5__f_clk`` on M7), and the router
warns of both. Routing obstructions with the rule's spacing on those nets removed both, but left 1,093
violations between the obstructions and the clock's own wires in the router's count, so they were not kept.

Not run on run 30: the sign-off command's checks and ``make eco-own-checks``.

Transition after the route
--------------------------

On run 31's base the route stage, at seed 1, leaves 11 pins over 90 ps (run 32) on the revision's own extraction, the
worst ``load_slew81482/A`` at 137.3 ps, and the sign-off run of that layout failed its electrical check on them. All
of them lie on five nets at the west edge, each a small buffer or an input port driving one or two loads. In the base
each of these nets runs mostly on M6, 27 to 40 um long, and stays under 65 ps. No stage changes their drivers or
loads, but the router rips them up to make way for the new nets and routes them back with detours on M3, M5 and M7,
two to four times as long. Wire lengths are summed over the routed segments of each layer. The slew stage saw none of this, because it works on the base's extraction before the route.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Net (driver)
     - Worst pin
     - Base wire
     - Routed wire
     - Base slew
     - Routed slew
   * - ``port_net_632`` (``BUFx2_ASAP7_75t_R``)
     - ``load_slew81482/A``
     - 27.2 um
     - 78.9 um
     - 55.6 ps
     - 137.3 ps
   * - ``port_net_571`` (``BUFx2_ASAP7_75t_R``)
     - ``hold80326/A``
     - 38.0 um
     - 73.9 um
     - 64.7 ps
     - 116.6 ps
   * - ``net56163`` (``BUFx3_ASAP7_75t_R``)
     - ``rebuffer43152/A``
     - 39.9 um
     - 88.6 um
     - 57.2 ps
     - 112.3 ps
   * - ``net78756`` (``BUFx2_ASAP7_75t_R``)
     - ``hold80310/A``
     - 27.7 um
     - 74.5 um
     - 48.2 ps
     - 108.3 ps
   * - ``pt_in_data[478]`` (input port)
     - ``port_buffer_489/A``
     - 31.7 um
     - 120.0 um
     - 39.6 ps
     - 106.3 ps

A reslew stage (``eco/reslew.tcl``) now stands between the route and the finish. It extracts the routed layout, mends
every pin over 84 ps with the slew stage's procedures (a faster threshold or a larger drive in place, then buffers
with every present cell held), routes the changed nets again with the clock wires held, and extracts once more. It
repeats this at most three times, ends early when a round has nothing left to try, and stops with an error if a pin
stays over 90 ps. The finish stage is now ``6_finish``. A copy of the stage with no rounds, run by hand on the route
stage's database, stopped on that error (``[ERROR ECO-0030] 11 pins over 90 ps after the repairs, worst
load_slew81482/A 137.27``) and wrote no database.

On this layout no resize in place mended a net, because the wire dominates the transition at the far load and the
larger drives do not fit at their origins. The first round added 10 buffers on 8 nets (17 pins were over 84 ps), and
the second added one more. One pin stays between 84 and 90 ps: ``rebuffer8451/A`` at 84.5 ps, on a net driven by a
held register (``u_pass.g_group[6].first_word[54]$_DFF_P_/QN``), where the repair finds no buffering that helps.
Each reroute reported no router violation, and DRT-9933 once (one place beside a held clock wire where the
non-default rule's spacing is not kept).

Figures are the router's timer on each layout's own extraction, before (the route stage's database) and after (the
finish stage):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 32, after the route
     - Run 33, after the reslew stage
   * - Pins over 90 ps, worst data transition
     - 11, 137.3 ps
     - 0, 84.5 ps
   * - Pins over 84 ps
     - 17
     - 1
   * - Setup, func, SS
     - +36.5 ps
     - +36.5 ps
   * - Hold, func, SS and FF
     - +25.4, +8.4 ps
     - +25.4, +8.4 ps
   * - Hold, shift, SS and FF
     - +25.4, +8.4 ps
     - +25.4, +8.4 ps

The whole revision added 1,318 cells (3 by the slew stage, 1,304 hold buffers, 11 by the reslew stage) and resized 32,
1,350 of the base's 189,195 cells (0.71%), and moved or removed none. Hold buffers of base and revision take 2.67% of
the cell area. ``make eco-checks`` passes with 4,835 clock nets compared and none changed, and ``make
eco-checks-cases`` shows each check failing on its spoiled input. ``make eco`` ran with 4 threads, the first four
stages in one call and the rest in a later one on the same sources:

.. code-block:: text

   1_setup             67.0 s  exit 0
   2_slew              19.6 s  exit 0
   3_hold              73.7 s  exit 0
   4_route             26.0 s  exit 0
   5_reslew           130.2 s  exit 0
   6_finish            63.1 s  exit 0
   7_gds               20.3 s  exit 0

The sign-off command's frozen, electrical and slack checks pass on run 33 (worst transition 83.5 ps at SS, setup +44.7 ps, hold +7.9 ps at FF), and its whole run is in the record of whole sign-off runs. The margin of 5.5 ps at ``rebuffer8451/A`` is about what the
sign-off timer read over the router's timer on the base.

The base under the new limits
-----------------------------

The sign-off command's slack and electrical checks on the base's layout, against the revision's limits
(``signoff run signoff/qm_eco.toml --only slack,electrical -D layout=pnr -j 2``, 59 minutes):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3536 s
           fail slew/func/SS: 9 pins over; worst u_clock_mux.u_select/A 0.09857 ns (at most 0.09), u_clock_mux.u_mux/A2 0.09854 ns (at most 0.09)
           fail slew/shift/SS: 9 pins over; worst u_clock_mux.u_select/A 0.09857 ns (at most 0.09), u_clock_mux.u_mux/A2 0.09854 ns (at most 0.09)
   FAIL  slack        41 of 42 items passed, 3542 s
           fail hold/shift/FF: -0.000258 ns (at least 0), u_ring_node.csr_addr[2]$_DFFE_PP_/QN to u_csr.access_addr[7]$_DFFE_PP_/SI; 1 of 61878 endpoints miss, by 0.000258 ns in all
   figures: period_ns=1.176 setup_slack_ns=0.054021 hold_slack_ns=-0.000258

The base misses little: nine pins over 90 ps at SS (two at the test clock mux on the test mode input's tree, two at
port buffers and five at repair buffers), and one scan hop in shift mode at FF, 0.26 ps short. Function-mode hold keeps
0.7 ps at FF. The base's 5,785 hold buffers (named ``hold<N>`` by the repair) take 485.9 um2 of 27,339.4 um2 of cell
area, 1.78%.

The router's timer, with the base's own extraction and the same constraints (``eco/setup.tcl``), read hold 2.5 ps
better than the sign-off timer at FF in function mode (3.2 against 0.7 ps) and 0.7 ps better in shift mode, where it
found no miss. It put the transition of ``u_clock_mux.u_select/A`` 4.9 ps under the sign-off timer's, and that of
``load_slew56986/A`` 10 ps over it. The repairs therefore aim inside the limits by more than these differences: hold
to 4 ps over the new uncertainty, and transition to 84 ps.

Changes
-------

Each stage starts from the one before, locks every placed cell and frees only the cells that it adds or resizes
for the legalizer, so no cell of the base moves. The clock nets and the cells that drive them are held by
``set_dont_touch``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Stage
     - Cells
     - Change
   * - Slew
     - 32 swapped, 1 sized, 5 added
     - 66 pins were over 84 ps on the base's extraction with the test mode input and the scan enable free. The
       drivers took a faster threshold of the same footprint where that was enough (32, all buffers and inverters,
       30 of them from RVT to LVT and two to SLVT), one inverter a larger drive where it fitted at its own
       origin, and five nets a buffer each: one driven by a pass-through register and four whose drivers no
       swap or size in place could mend.
   * - Hold
     - 1,640 added
     - Every cell present was held, so that the repair only adds buffers: 1,617 ``BUFx2_ASAP7_75t_R`` and 23
       ``BUFx4_ASAP7_75t_R``, on ends under 4 ps.
   * - Route
     - none
     - 3,446 nets without wires routed incrementally, with no violation left and no antenna violation, in 37 s.
   * - Finish
     - fill
     - fill put back, the router's checker clean after fill, extraction.

Against the base, 1,645 cells were added and 33 resized, and none moved or went. That is 1,678 of the base's 189,277
cells, 0.89% against the 4% budget. Hold buffers of base and revision together, 7,425, take 606.2 um2 of 27,460.0
um2, 2.21% against the 8% budget. 1,903 nets of the base have new wiring, most of them nets cut by a hold buffer.
Two of them are clock leaf nets (``clknet_leaf_611_clk`` and ``clknet_leaf_7__029489_``), whose wires the router
moved by less than a track at one pin to make way. Their cells, pins and sinks are unchanged.

Results
-------

Slack and transition from the sign-off command's checks on the revision (``signoff run signoff/qm_eco.toml --only
slack,electrical -j 2``), beside the same checks on the base:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off, revision's limits)
     - Base (run 26)
     - Revision (run 27)
     - Limit
   * - Setup, func, SS
     - +54.0 ps
     - +54.7 ps
     - 0
   * - Setup, func, TT and FF
     - +241.8 ps, +304.4 ps
     - +241.2 ps, +304.0 ps
     - 0
   * - Setup, shift, SS, TT and FF
     - +1,046.7, +1,088.0, +1,111.6 ps
     - +1,046.6, +1,088.0, +1,111.6 ps
     - 0
   * - Hold, func, SS, TT and FF
     - +16.4, +5.4, +0.7 ps
     - +20.2, +12.4, +4.5 ps
     - 0
   * - Hold, shift, SS, TT and FF
     - +9.6, +5.3, -0.3 ps
     - +20.2, +12.4, +5.3 ps
     - 0
   * - Pins over 90 ps, SS, either mode
     - 9 (98.6 ps worst)
     - 0 (83.5 ps worst)
     - 0
   * - Worst data transition, TT and FF
     - 75.6 ps, 70.3 ps
     - 73.5 ps, 70.4 ps
     - 90 ps
   * - Cells touched, of the base's 189,277
     -
     - 1,678 (0.89%)
     - 4%
   * - Hold buffers, share of cell area
     - 1.78%
     - 2.21%
     - 8%

Setup moved by no more than 0.6 ps in any mode and corner (function mode at TT) and gained 0.7 ps at SS. The worst
hold of the revision, 4.5 ps at FF, is a pass-through input (``pt_in_data[156]`` to
``u_pass.g_group[2].first_word[28]``). Paths through the SRAMs rest on their typical-only views, so their figures are
estimates.

Sign-off output of the revision:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3613 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 3620 s
           note: paths that touch fakeram7_2048x39, fakeram7_256x32, fakeram7_64x28 and 1 more are estimates: the timing views are typical only
   figures: period_ns=1.176 setup_slack_ns=0.054692 hold_slack_ns=0.004512
   SIGNOFF PARTIAL qm_eco (not signed off): 2 passed; not run: lock, design, bench, ...

The router's timer on the revision's own extraction (``eco/finish.tcl``) reads setup +44.0 ps at SS (+45.0 ps on
the base), hold +7.0 ps at FF in both modes and +20.3 ps at SS, and 84.2 ps as the worst data transition.

Other checks of the revision, run on this layout:

- ``make eco-checks``: registers, taps, supply wiring and supply pins as in the base; 1,678 cells touched; hold
  buffers 2.21% of the cell area. ``make eco-checks-cases`` shows each check failing on its spoiled input.
- ``make eco-own-checks``: the sixteen scan chains shift, no output is unknown after either reset, utilization is
  67.37% over the core less macros and halos, SLVT cells are 6.65%, and a credit pulse reaches its command in 9
  cycles.
- ``make equiv NETLIST=build/eco/final.v``: the revision's netlist is equal to the synthesized netlist register by
  register, and that one to the RTL.
- ``make views``: the abstract of the revision equals the base's but for the tool's stamp line.

Not run
-------

The whole sign-off of the revision has not run. Of its checks only slack and electrical ran here. Frozen, placement,
routing, DRC, LVS, power, IR drop, gate-level simulation and the timing audit are left to the whole run, and so is
the goal on the dequeue rate, which the revision inherits from the base. The two clock leaf nets that the router
moved were counted by ``check_eco_frozen.py`` and not judged. The check now fails on such a change, and run 30 holds
every clock net in place.
