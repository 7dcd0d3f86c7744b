Slew on the test mode input's tree
==================================

The sign-off timer read one data transition over the limit on run 21, in both modes and at SS:

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   load_slew84786/A                        0.120000    0.123726   -0.003726 (VIOLATED)

The pin is the second buffer of the ``scan_mode`` input's tree. A ``BUFx3`` next to the port drives it over an
81 um net of 19.7 fF. The router's own reports passed the layout, with a worst data transition of 99.8 ps.

Cause
-----

Both modes hold ``scan_mode`` by case analysis (0 in function mode, 1 in shift mode), and the layout flow times
function mode with the same constraint. Loaded with the routed database and the sign-off parasitics, the router's
timer gives the pin 45.5 ps with the input held and 123.7 ps with it free, while the open timer gives 123.7 ps with
it held. The router's timer gives a constant net no transition from its driver, so ``repair_design`` passed over the
tree. The parasitics were not the cause: the router's extraction and the sign-off one put 19.7 and 19.3 fF on the
net.

A second, smaller difference lay in the extraction. The technology LEF gives the via layers no resistance, and the
flow's final extraction took every via as a short, where the sign-off extraction takes the kit's resistances (17.2
ohm a cut on V1 to V3, down to 6.3 ohm on V8).

Fix
---

- The global-route stage runs ``repair_design`` with ``scan_mode`` free, and sets its case analysis again before the
  timing repair (commit 120dde5). The routed and final limit reports are taken the same way.
- The final extraction gives the cut layers the resistances stated in the kit's RC settings.
- The project's transition check (``scripts/report_transition.tcl``) also times with ``scan_mode`` free (commit
  436977e). On run 21's database it now fails, as it must, with 124.7 ps at ``load_slew84786/A``.

Run 22 took run 21's database at the end of the shift-mode hold stage and ran global and detailed routing again,
with 8 threads.

==========================================  ==========  ==========
Figure                                      Run 21      Run 22
==========================================  ==========  ==========
Worst data transition, SS, own check        124.7 ps    113.6 ps
Worst clock transition, SS, own check       65.2 ps     67.1 ps
Repaired setup, SS, at global route         +24.9 ps    +1.3 ps
Routed setup, SS, extracted                 +34.3 ps    +16.3 ps
Routed hold, FF, extracted                  +6.9 ps     +2.9 ps
Cells after repair                          187,127     186,872
SLVT share                                  6.4%        3.1%
Global-route overflow                       none        none
Router and antenna violations               0           0
==========================================  ==========  ==========

Run 21's own-check figures were taken before the check freed ``scan_mode``, apart from the 124.7 ps, and its routed
timing before the via resistances, so the two columns are not timed alike. Run 22's lower setup slack comes partly
from the via resistances and partly from a different outcome of the timing repair at global route. The worst path is
the same kind as before, a selector's priority chain into ``ahead_changed``. The own checks of ``make own-checks``
pass on run 22: 68.23% utilization, 3.05% SLVT, 9 cycles from credit to command, the scan shift and the four-state
reset simulations.

Sign-off on run 22
------------------

The sign-off command ran on run 22 at commit ec7e5c1 (the bench with the answers to four surviving mutants), with
every check but the four of the timing audit (``--only``, 2 jobs, a 39 GB memory cap), started at 18:38. Two earlier
starts of the same run were killed for memory, once by the machine beside two audits and once by a 22 GB cap. By the
time this record was written it had given these verdicts:

.. code-block:: text

   PASS  design, size, structure, placement, equiv, grid, crossings, lvs
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ing_free_ready, ring_rst_n, rst_n
   PASS  parasitics   3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   PASS  ir           2 of 2 items passed

``mutants``, ``routing``, ``gatesim``, ``drc``, ``goals`` and ``record`` had not ended: 30 of the 118 DRC
windows were done, and 49 of the 96 gate-level runs, every one passing. The sign-off timer's reports:

==========  =================  ===============  ======================================
Mode        Setup, SS          Hold, FF         Worst data slew, SS
==========  =================  ===============  ======================================
func        +22.4 ps           +6.0 ps          112.1 ps (``rebuffer57854/A``)
shift       +1,191.5 ps        +5.2 ps          112.1 ps
==========  =================  ===============  ======================================

The slew miss is gone. The new miss is a port rule that run 18 passed by chance: the flow places no buffers at the
ports, and there the setup repair had put one on each of these three. On run 22, ``rst_n`` and ``ring_rst_n`` reach
the clear pins of their reset synchronizers' flops directly, and ``ing_free_ready`` an ``AO21``. The fix is a step
that puts a buffer on every port that meets a cell other than a buffer, after placement, so that the layout does not
depend on the repair. It has not been made yet.

One such step was tried on a scratch copy of the flow, not kept, as run 23 (the netlist of run 21, every stage from
the floorplan). At the start of the placement stage it put a ``BUFx2`` on each port whose net reached any cell other
than a buffer (1,446 ports) and kept every buffer at a port from the repairs (``set_dont_touch``, 2,431 buffers).
The layout routed clean, with setup +25.0 ps at SS and hold +8.2 ps at FF by the router's timer, and the floorplan and
scan checks passed. But the kept buffers could not be sized, and the one on ``egr_cmd_data[0]`` gave 218.1 ps at the
port at SS (the own transition check failed), and on nine scan outputs the buffer after the chain's last flop also
drove the function logic. Without ``set_dont_touch`` the repairs had removed the buffers of 44 ports again, among them
the three of the miss. The next attempt should place each port's buffer at its pin, drive only the port from an
output buffer, and let the repair size it. Run 24 does so (``port_buffers.rst``).

The timing audit ran apart, with both modes side by side (``-j6``). Its first pass took 3.8 s a port bit in function
mode (1,149 bits in 73 minutes) and 1.9 s in shift mode (2,303 in 74 minutes). The function mode's audit, which would
have needed about five hours, was stopped so that the run above had the memory. The shift mode's audit ran both
passes in about three hours. The four checks then reported the stopped session's error, since they give one verdict
for both modes.
