Synthesis and cell count
========================

The netlist is synthesized at the SS corner (0.63 V, 100 C) against the
functional-mode constraints, with registers kept under their RTL names and the
ten SRAMs as black boxes. The specification plans about 50,000 cells at
``FLOWS`` = 1,024 and lets ``FLOWS`` move between 768 and 2,048 in steps of 256
to come nearest that size. This record gives the counts and the worst paths of
the first full netlists. The commands are ``make synth`` and ``make cells``, and
``tools/README.rst`` names the tool and its settings.

Cells are counted without the macros. Inverters are counted apart from logic,
because every flop of the kit's plain and scan sets has an inverted output only,
so nearly every register bit brings an inverter with it.

First full synthesis
--------------------

The first netlist with every unit in place, at ``FLOWS`` = 1,024:

.. code-block:: text

   Note: [FLOW-040] 162598 cells, 23655 of them registers, area 33065.3; the clock of 1176 ps is missed by 1014 ps
   Note: [BASE-010] rtl/qm_serve.sv:108: ... by a rough count 53% of the gates come from the array membership of
         256 by 12 bits, and more; 21% from ... the array wheel_slot of 256 by 5 bits; 12% from ... the array
         wheel_port of 256 by 3 bits

==================  ========
Item                Count
==================  ========
Standard cells      162,588
Logic               101,042
Buffers             2,870
Inverters           35,021
Flops               23,655
SRAM macros         10
SLVT share          5.4%
==================  ========

The size is more than three times the specification's estimate, and the serve engine holds most of
it. It keeps per-wheel arrays in flops that could stand in the SRAM words: membership
(256 x 12 bits), which has room in the weights and membership word, and
the rate slot (256 x 5) and port (256 x 3), which belong to the wheel-status and
weights words. Each array has several read and write ports, so its multiplexers,
not its flops, make most of the logic.

Flow count
----------

The RTL as it stood after the serve engine was pipelined, at four values of
``FLOWS`` (``make cells``, all four runs from one copy of the sources):

=======  ========  ========  =======  ==========  ======  ======  ==========  ==========  ===========
FLOWS    Cells     Logic     Buffers  Inverters   Flops   SRAMs   Cell area   SRAM area   Worst slack
=======  ========  ========  =======  ==========  ======  ======  ==========  ==========  ===========
768      151,512   88,456    1,427    34,004      27,625  9       20,829 um2  10,567 um2  -236 ps
1,024    155,425   90,955    1,645    34,594      28,231  10      21,450 um2  11,255 um2  -161 ps
1,280    161,262   94,431    1,765    36,209      28,857  11      22,048 um2  11,943 um2  -201 ps
1,536    164,579   97,171    1,637    36,306      29,465  12      22,645 um2  12,631 um2  -165 ps
=======  ========  ========  =======  ==========  ======  ======  ==========  ==========  ===========

Each step of 256 flows adds 3,300 to 5,800 cells, about 610 flops (the two flow
bits per flow and the flow store's share) and one flow-state macro. The rest of
the design does not depend on ``FLOWS``. The slack is the synthesis timing with
ideal clocks and wires by fan-out. The SLVT share stayed between 6.4 and 7.1%.

Register bits at ``FLOWS`` = 1,024:

=====================================  ==============
Registers                              Bits
=====================================  ==============
``u_serve.membership``                 3,072
``u_serve.pend_flow``                  2,816
``u_serve.push_head``                  2,048
``u_serve.list_link``                  2,048
``u_serve.g_selector`` (8 selectors)   2,048
``u_pass`` data stages                 2,048
``u_serve.cache_entry``                1,632
``u_serve.wheel_slot``                 1,280
``u_serve.linked`` and ``backlogged``  2,048
``u_flow_store.entry_data``            912
``u_serve.wheel_port``                 768
other                                  7,511
=====================================  ==============

Recommendation
--------------

``FLOWS`` = 768 comes nearest 50,000 cells, at 151,512. The design stays about
three times the planned size at every value in the accepted range: at the
measured rate of about 4,400 cells a step, the whole range from 768 to 2,048
moves the count by about 22,000 cells (2,048 was not synthesized). The size is
set by the serve engine's per-wheel arrays, which do not depend on ``FLOWS``.
Moving membership, rate slot and port into the SRAM words that have room for
them is the change that brings the count towards the estimate, and the count is to
be taken again after it. The locked limits allow 150,000 cells without buffers
and ties, which the rows from 1,024 up exceed.

Worst paths
-----------

The synthesis timing of the netlist at ``FLOWS`` = 1,024 (ideal clocks, wires by
fan-out, before any repair) has 2,541 endpoints below zero. Grouped by RTL
register:

==========  ==========  =====================================  ==============================================
Slack       Endpoints   From                                   To
==========  ==========  =====================================  ==============================================
-161 ps     150         ``u_serve.cur``                        ``u_serve.g_selector[*].u_selector.inactive``
-157 ps     199         ``u_serve.cur``                        ``u_serve.g_selector[*].u_selector.eligible``
-148 ps     221         ``u_serve.cur``                        ``u_serve.g_selector[*].u_selector.counter``
-145 ps     192         ``u_serve.cur``                        ``u_serve.g_selector[*].u_selector.active``
-138 ps     5           ``u_serve.cur``                        ``u_serve.cur_valid``
-136 ps     697         ``u_serve.cur``                        ``u_serve.cache_entry``
-108 ps     8           ``u_serve.cur``                        ``u_serve.cache_next``
-106 ps     100         ``u_serve.cur``                        ``u_serve.cache_slot``
-81 ps      438         ``u_dequeue.z_flow``                   ``u_flow_store.entry_data``
-78 ps      78          ``u_dequeue.z_flow``                   ``u_flow_store.entry_flow``
==========  ==========  =====================================  ==============================================

The estimate by which the netlist was built, with the clock tree and port
buffers, meets the clock:

.. code-block:: text

   Note: [FLOW-040] 155435 cells, 28231 of them registers, area 32704.6; the clock of 1176 ps is met with 5 ps to spare

Before the serve engine was pipelined, the same report read -1,036 ps, with the
worst endpoints running from ``u_serve.cur`` to ``u_serve.list_link`` (2,048
endpoints, about 70 cells deep), and the estimate missed the clock by 506 ps.

============================  ===========  ============
FLOWS = 1,024                 Before       After
============================  ===========  ============
Standard cells                166,582      155,425
Flops                         24,386       28,231
Worst slack (synthesis)       -1,036 ps    -161 ps
Estimate (FLOW-040)           -506 ps      +5 ps
============================  ===========  ============

Equivalence and constraints
---------------------------

The netlist of the table's ``FLOWS`` = 1,024 row is equal to the RTL
(``make equiv``, under 2 minutes). An earlier netlist was also taken through scan
stitching and detailed placement, and its layout netlist was proved equal to
it register by register, and it to its RTL (``make equiv
NETLIST=build/pnr/placed.v``, 3 minutes):

Both proofs ended equivalent, with exit status 0 (the equivalence tool's own verdict lines are kept in
``tools/README.rst``).

The early sign-off run on that placement passed its constraint checks in both
modes once the sign-off configuration gave ``clk`` and ``rst_n`` their driver:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 51 s
   PASS  exceptions   3 of 3 items passed, 936 s
   PASS  constrained  19 of 19 items passed, 937 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 941 s

Without that entry the ``sdc`` check fails on ``driver/func`` for ``clk`` and
``rst_n``, because no port budget of the functional mode names them.

Open points
-----------

Hold is not timed in synthesis, and the SLVT share is taken from the
synthesized netlist only.

The first netlists mapped the test clock mux to one OA222 cell with a consensus
term, through which the open timer let ``clk`` reach the ring node although
``scan_mode`` was held at 0. The mux is now built from kit cells (AO22 and an
inverter). In the open timer, with the functional-mode constraints on the
netlist at ``FLOWS`` = 1,024, ``clk`` reaches none of the 207 clock pins of
``u_ring_node``. The synthesis timer still lets ``clk`` through to the ring-node
registers, so synthesis defines ``ring_clk`` at the mux output, which the layout
and sign-off do not.

The second reading of the constraints that the layout makes after the clock
tree was tried on the placed design in the open timer, with
``::clock_tree_built`` set but no tree built. Its first measurement of the mean
clock arrival had not finished after 25 minutes, so the time that step takes
after a real tree is not known.
