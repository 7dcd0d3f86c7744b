Clock tree, repair and routing of the placed trial netlist
==========================================================

The placed database of run 11 in the placement record (170,629 cells from synthesis, worst slack -155.5 ps on
placement estimates and ideal clocks) was taken through the stages that follow placement: clock tree, timing
repair at both corners, global route, detailed route with fill, and the GDS stream. The stages ran with
``make PNR_DIR=build/pnr2 PNR_THREADS=6 gds``, with the placed database kept as it was (``-o`` on
``8_detail_place.odb``). From the clock tree on, timing uses propagated clocks, with the constraints read again
once the tree stands, so that the port budgets count from the mean clock arrival at the registers. Repair and
reports load the SS and FF libraries together, with the 5% derates of the constraints and a hold margin of 5 ps.

Stages
------

====================  =========  ==============================================================
Stage                 Wall time  Result
====================  =========  ==============================================================
clock tree            25.2 s     768 LVT buffers on ``clk`` and one on ``ring_clk``, the SRAMs
                                 on buffers of their own
timing repair         168.1 s    setup and hold met at both corners on placement estimates
global route          144.4 s    no gcell edge over capacity, before and after repair
detailed route, fill  121.3 s    no router violation, no antenna violation
GDS stream            43.7 s     every placed cell from the kit's layouts but the SRAMs
====================  =========  ==============================================================

The detailed route took 4.3 GB of memory at its peak, the most of any stage.

Timing
------

Worst slack of ``clk`` in ps:

=================================  ============  ===========  ===========  ===========
Point                              Setup, SS     Setup, FF    Hold, SS     Hold, FF
=================================  ============  ===========  ===========  ===========
after the tree, before repair      -198.5        280.6        -71.1        -47.6
after repair, placement estimates  38.9          296.9        12.6         5.1
global route, before its repair    -33.0         313.0        11.0         -5.7
global route, after its repair     12.8          315.0        17.6         9.5
detailed route, extracted          40.3          311.9        15.0         7.7
=================================  ============  ===========  ===========  ===========

The total negative slack was -99.2 ns in setup and -60.7 ns in hold after the tree, -0.17 ns and -0.02 ns at
global route before its repair, and zero at the other points.

``ring_clk`` meets setup by over 2 ns at every point. Its worst hold slack after extraction is 6.4 ps at FF. The
worst setup path after extraction still runs in the serve engine, from ``u_serve.cur`` to ``u_serve.v1_temp``.

Repair at the placement removed 11,537 buffers, inserted 8,165, changed 169,670 cells (110,535 of them to
another threshold voltage) and added 4,474 hold buffers. Note that it also rebuilt 2,881 cones of logic, so the
routed netlist is no longer the synthesized one gate for gate. SLVT cells were 6.0% of all after the tree, 7.8%
after repair and 5.2% after the repair at global route, against the limit of 28%. The cell area grew from
40,959 um2 after placement to 41,792 um2, 70% of the core with macros.

Clock tree
----------

The tree for ``clk`` drives 28,557 sinks through 646 leaf buffers, 9 to 13 levels deep. The tree builder's own
estimate gave a latency of 306.5 to 323.1 ps and a skew of 16.6 ps, within the bound of 30 ps. The timer, with
derates, spread the registers over 63.9 ps on placement estimates. After extraction the rising edges arrive as
follows (early and late derates included, so the spread holds 10% of the latency):

============  ======  ==============  ===========
Clock         Corner  Latency (ps)    Spread (ps)
============  ======  ==============  ===========
``clk``       SS      262.6 to 336.4  73.7
``clk``       FF      165.8 to 213.4  47.6
``ring_clk``  SS      157.5 to 194.0  36.4
``ring_clk``  FF      100.1 to 122.2  22.2
============  ======  ==============  ===========

The worst clock transition at a register was 63.2 ps at SS after the tree and 65.1 ps after extraction. No clock
pin exceeds the 80 ps limit at either corner.

The SRAM clock pins are taken off ``clk`` before the tree is built and joined to it afterwards. The first version
joined each of them to the nearest leaf net. Each SRAM clock pin loads 25 fF, more than the 44 registers on such a
leaf together (about 17 fF), and the clock transition on those leaves rose past the limit::

   u_serve.skip[48]$_DFFE_PP_/CLK         80.00  107.22  -27.22 (VIOLATED)

Each SRAM now gets a buffer of its own, of the same cell as the nearest leaf buffer, driven from that leaf buffer's
input net. Its pin then sees about the latency of the registers around it.

=======================================  ======================  ============================
SRAM clock pins                          Worst clock transition  Clock pins over 80 ps
=======================================  ======================  ============================
on the nearest leaf net                  107.2 ps                493
on a buffer beside the nearest leaf      63.2 ps                 0
=======================================  ======================  ============================

Global route
------------

With a fifth of the tracks held back on M2 to M7, the global route ended with 103 gcell edges over capacity by one
track each. All of them lay along the pin edge of the weight SRAM, where the router's tightest area sat at
x = 114 to 119 um and y = 106 to 124 um. Holding back less did not clear it:

==============================  ===========================
Tracks held back, M2 to M7      Gcell edges over capacity
==============================  ===========================
0.2                             103
0.15                            40
0.1                             8
0.05                            9
0                               0
==============================  ===========================

The stage now holds no tracks back and stops on any overflow. The repair at global route rebuffers nets, so the
stage routes the whole design again after it; that route also ended with no overflow, but left eight slew misses
of up to 136 ps (limit 120 ps) at SS on its estimates, which were gone after detailed routing and extraction. The hot spot is still there: the router rates the
tightest gcells at 121% of what detailed routing can fill, and 5.4% of the die above 100%. Detailed routing
cleared it all the same (below), so the setting stands until the placement leaves more room at the SRAM pins.

Detailed route and stream
-------------------------

Detailed routing started from 25,041 violations after its first pass and ended with none. An earlier run of the
same stage, from a global route that had been updated in place rather than made anew, started from 1,130. A check
of the routed and filled layout found no violation either. The signal wires are 1,825,541 um long, with 2,536,372
vias:

===========  ==================
Layer        Wire length (um)
===========  ==================
M2           275,574
M3           435,977
M4           407,704
M5           293,031
M6           268,199
M7           145,053
===========  ==================

The antenna check found no violation, but the technology LEF of ASAP7 states no antenna rules, so that check
cannot find any. 522,355 filler cells were placed after routing, and no decap cells. The stream takes every
standard cell from the kit's GDS. The kit ships no layouts of the four SRAMs, which stay empty cells in
``qm_top.gds``.

The stages stop on their own faults, and each check was seen to stop on a spoiled input
(``make check-late-cases``):

====================================  ===================================================================
Spoiled input                         Stop
====================================  ===================================================================
SLVT limit of 5%                      clock tree: SLVT cells are 6.0 % of all, over 5.0 %
0.3 of the tracks held back           global route: 1366 gcell edges over capacity
no SRAM allowed to lack a layout      stream: 4 cells have no layout, first: fakeram7_2048x39 ...
====================================  ===================================================================

The overflow check reads the total of the router's final congestion report. In one run the second route of the
stage printed no report, because only a verbose route does, and the stage stopped there rather than pass unread.

Problems and next steps
-----------------------

The pass-through registers are clocked far apart. At SS the first-stage register ``u_pass.first_side[50]`` sees its
clock at 263.0 ps and its second-stage partner on the east edge at 336.3 ps, so the hold check across the bus
starts 71.1 ps short and is closed by hold buffers. The same spread meets the sign-off rule on register latency at
the ports. The next fix is to bound the latency of the port registers in the tree, or to give each pass-through
column a branch of its own.

The weight SRAM's pin edge is the most crowded place on the die. The placement should keep cells back from the
SRAM pin edges (padding or a partial blockage along them), after which the global route can hold tracks back again.

Not checked
-----------

The sign-off command was not run on the routed layout, so its slack, electrical, clock and port checks are still
open. The layout netlist (``final.v``) was not proved equivalent to the synthesized one, which matters now that
repair has rebuilt logic cones. No picture of the routed layout was made. The fast corner was timed with the same
extraction as the slow one, because the kit has one set of rules.
