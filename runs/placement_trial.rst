Placement of the trial netlists
===============================

The layout stages were run from the floorplan to detailed placement with ``make place`` on 8 threads, on each
netlist that synthesis wrote at FLOWS = 1,024 while the RTL was still changing. Runs 8 to 10 took their netlists
from ``make BUILD=build/pnr/local synth`` on the RTL of that hour. The next netlist of synthesis itself was the
same as that of runs 9 and 10, and gave run 10's figures to the picosecond. Timing is read at the slow corner
with 5% derates, 35 ps setup uncertainty, scan flops and clock gates in, on placement estimates and ideal clocks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and change
     - Worst slack, all groups (ps)
     - Worst slack, clk (ps)
     - Total negative slack (ns)
     - Endpoints under -59 ps
     - Slew violations
     - Global placement (s)
   * - 1
     - 162,598 cells, first run
     - -1,455.1
     - -1,428.3
     - -10,922
     - not read
     - 292
     - 281.6
   * - 2
     - the same, reset-synchronizer plain flops into the chains
     - -1,915.7
     - -1,915.7
     - -14,790
     - 17,832
     - not read
     - 279.9
   * - 3
     - 167,219 cells, a second repair after legalization
     - -1,434.9
     - not read
     - -9,933
     - not read
     - 9,105
     - 174.6
   * - 4
     - the same, fences sized from the scan twins
     - -1,401.0
     - -1,031.1
     - -6,315
     - 15,391
     - 0
     - 58.0
   * - 5
     - 152,553 cells, M5 and M6 straps at 2.7 um
     - -1,400.8
     - -944.6
     - -5,357
     - 12,846
     - 0
     - 67.0
   * - 6
     - the same, floorplan and repair without tool extensions
     - -1,400.9
     - -963.3
     - -5,445
     - 12,892
     - 0
     - 55.2
   * - 7
     - the same, M7 to M9 straps at 10.8 um
     - -1,400.5
     - -956.1
     - -5,355
     - 12,920
     - 0
     - 54.6
   * - 8
     - 174,465 cells, fences removed after placement
     - -1,399.8
     - -477.1
     - -311
     - 1,233
     - 0
     - 81.2
   * - 9
     - 170,375 cells, test clock mux as kit cells
     - -214.1
     - -214.1
     - -109
     - 627
     - 0
     - 60.7
   * - 10
     - the same, outer macro columns snapped clear of the pass-through columns
     - -247.0
     - -247.0
     - -175
     - 1,157
     - 0
     - 75.4
   * - 11
     - 170,629 cells
     - -155.5
     - -155.5
     - -33
     - 203
     - 0
     - 66.2

Between runs 1 and 2 only four flops joined the chains, yet the worst path moved by 490 ps: the serve engine's
paths are so long that the placement of their logic decides the figure. Runs 9 and 10 differ only by a few tens
of nanometres in the places of two macros, and the worst slack by 33 ps. The results of run 11 follow.

Floorplan
---------

The stage prints its own derivation::

   floorplan: standard cells                23293.1 um2
   floorplan: core = cells / 0.52 + macros with halos = 59569.3 um2
   floorplan: width = sqrt(core / 1.6) = 192.95 um, rounded up to steps of 1.35 um
   floorplan: core 193.050 x 308.880 um (3575 sites, 1144 rows), aspect 1.600
   floorplan: utilization over the core less macros and halos 51.93 %

The die is 195.75 x 313.2 um. The flow-state column needs only 196.1 um of height, so utilization sets the
outline. The pass-through columns are 3.24 um wide and the two logic channels 48.24 um.

Pass-through columns
--------------------

Run 3 sized the pass-through fences from the plain flops at 50% density. After the scan swap and the placer's
upsizing the east fence was about 80% full, the placer spread the stage-two registers along it regardless of their
pins, and the inverters in front of them were left up to 280 um away::

   u_pass.g_group[15].second_word[57]$_DFF_P_/D  120.00 1280.21 -1160.21 (VIOLATED)
   [WARNING RSZ-9988] The repair is taken back: the rows have no places for its cells. A larger core helps.

The fences are now sized from the area of the scan twins at 45% density (runs 3 and 4 in the table). The
registers then follow their pins, with a median offset of 4.5 um on the east edge, and repair leaves no slew
violation. The fences are removed once detailed placement is done, so that the clock tree can put its buffers in
the columns.

Results of run 11
-----------------

=================================  ==========================================
Item                               Result
=================================  ==========================================
Placed cell area                   40,959 um2, 69% of the core with macros
Worst slack, clock ``clk``         -155.5 ps
Total negative slack               -33 ns
Endpoints worse than -59 ps        203
Scan chains                        16, 1,784 to 1,785 flops, 28,551 in all
Static drop estimate               1.80% VDD, 1.62% VSS (power grid record)
Trial global route, M2 to M7       568 edges over the held-back capacity by
                                   577 tracks, all with free tracks
Floorplan check                    PASS, 0 faults
=================================  ==========================================

===================  =========
Stage                Wall time
===================  =========
floorplan            3.5 s
macros               1.1 s
pins                 6.9 s
power grid           3.4 s
scan swap            4.0 s
global placement     66.2 s
scan stitch          3.7 s
detailed placement   36.0 s
===================  =========

The target of -59 ps is still missed, and the misses are in the logic. The worst paths of the core clock:

==============================================  ===========  ==============================================
Endpoint                                        Worst slack  Startpoint
==============================================  ===========  ==============================================
``u_serve.push_entry`` (5)                      -155.5 ps    ``u_serve.push_ask_wheel[0]``
``u_serve.cur`` (26)                            -122.2 ps    ``u_serve.g_selector[7].u_selector.eligible[6]``
``u_serve.g_selector[*].u_selector.eligible``   -103.1 ps    ``u_serve.members_nonzero[10]``
``u_serve.g_selector[*].u_selector.active``      -95.3 ps    ``u_serve.members_nonzero[10]``
``u_serve.g_selector[*].u_selector.inactive``    -91.6 ps    ``u_serve.members_nonzero[10]``
``u_serve.g_selector[*].u_selector.counter``     -85.7 ps    ``u_serve.members_nonzero[10]``
link SRAM write data (2)                         -79.4 ps    ``u_dequeue.z_flow[2]``
``u_flow_store.entry_data`` (129)                -78.1 ps    ``u_dequeue.m_flow[2]``
``u_dequeue.ring_gone``                          -72.4 ps    ``u_serve.vq_wheel[3][3]``
``u_dequeue.gone_ring``                          -72.0 ps    ``u_serve.vq_wheel[3][3]``
``u_serve.v1_temp``                              -68.9 ps    ``u_serve.members_nonzero[10]``
``u_serve.push_ask_port`` (2)                    -68.8 ps    ``u_serve.join_wheel_q[0]``
``u_serve.late_dissolve``                        -60.4 ps    ``u_serve.vq_wheel[3][3]``
==============================================  ===========  ==============================================

The paths from ``u_serve.vq_wheel`` to ``u_dequeue`` cross the central macro columns from the east channel to the
west one. In run 10 two buffers that repair put on that wire across the centre took 127 ps of the worst of them.

In runs 1 to 8 the ``path delay`` group, from the ring node's registers to the ring ports and from the ring ports
into the ring node, was worse still (-1,400 ps). The test clock mux had been mapped to one OA222 cell with the
consensus term (``clk`` or ``ring_clk``), so ``clk`` still reached the ring node's clock pins with ``scan_mode``
held at 0, and the crossing's 1,176 ps limit met the ring port budget of 2,500 ps. From run 9 the mux is built of
kit cells (an inverter and an AO22) in the RTL, and those paths meet their limits.

Not checked
-----------

Hold was not judged at this stage. The early sign-off run (``signoff run signoff/qm.toml --early`` on the placed
DEF) was made on runs 1, 7 and 10. In all three its tap rule, exceptions and constrained endpoints passed, and its
constraint check failed on the driver of ``clk`` and ``rst_n``, which no port budget names. It took 14.7, 15.2
and 14.2 minutes at these sizes.
