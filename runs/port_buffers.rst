Buffers at the ports
====================

The sign-off command's electrical check failed one rule on run 22, in both modes:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: ing_free_ready, ring_rst_n, rst_n

Every slew, capacitance and fanout item passed (worst data slew 112.1 ps at SS).

Cause
-----

The flow placed no port buffers. The repairs put a buffer or an inverter on most port nets, for slew or for timing,
but not on nets that needed neither: the two resets reach only the clear pins of their synchronizers, and
``ing_free_ready`` one AO21. On run 18 the repairs had happened to buffer these three as well. Run 23 (not kept,
``test_mode_slew.rst``) put a ``BUFx2`` on every port net that reached anything but a buffer and kept those buffers
from the repairs with ``set_dont_touch``. They could then not be sized, one output buffer gave 218.1 ps at its port,
and an output buffer inserted after a shared driver also drove the function logic on nine scan outputs.

Fix
---

``buffer_bare_ports`` in ``flow/common.tcl`` works on the database directly (commit 5cc616e):

- an input port whose net reaches anything but a buffer gets a buffer at its pin that drives all of the port's
  loads;
- an output port whose driver is not a buffer, or whose net has other loads, gets a buffer at its pin that drives
  the port alone;
- the clock inputs are left to the clock trees;
- the buffers are not kept from the repairs: the placement stage's ``repair_design`` sizes them, and setup repair
  may take one out again, so the global-route stage calls the procedure once more after its setup repair and
  before its last ``repair_design`` and hold repair.

Run 24
------

Run 24 is the netlist of run 21 (136,808 cells, RTL of commit a255ed4) through every stage from the floorplan with
the flow of commit 5cc616e, with 8 threads, in 10 minutes. The placement stage added 1,446 port buffers, and the
global-route stage 38 more, on ports whose buffer the setup repair had taken out (``egr_credit`` among them).

==========================================  ==========  ==========
Figure                                      Run 22      Run 24
==========================================  ==========  ==========
Placed setup, SS, before its repair         -73.8 ps    -79.0 ps
Placed setup, SS, after its repair          +35.2 ps    +33.8 ps
Routed setup, SS, extracted                 +16.3 ps    +31.7 ps
Routed hold, FF, extracted                  +2.9 ps     +7.8 ps
Cells after repair                          186,872     186,376
SLVT share                                  3.05%       5.94%
Utilization, core less macros and halos     68.23%      67.83%
Worst data transition, SS, own check        113.6 ps    118.6 ps
Worst clock transition, SS / FF, own check  67.1 / 56.6 ps  70.7 / 56.8 ps
Global-route overflow                       none        none
Router and antenna violations               0           0
==========================================  ==========  ==========

Run 22's placement is run 21's, so its placed figures are run 21's. The worst data transition of run 24 is at the
input of a hold buffer (``hold79157/A``) that the last hold repair of the global-route stage added, 1.4 ps inside
the limit; no ``repair_design`` follows that repair.

On run 24 a query of the routed database finds no port whose net reaches anything but a ``BUF`` cell, clocks aside.
The same query on run 22 finds 263 such ports, most of them behind inverters, where the sign-off check named three,
so the check takes an inverter as a buffer. The project's own checks (``make own-checks``) pass: 16 chains of 1,808
to 1,809 flops, the scan shift through every chain, the four-state reset simulation, 9 cycles from credit to command.
The floorplan and scan checks of ``make layout-checks`` pass on the placed design, and each of their spoiled inputs
still fails. The final netlist is proved equal to the synthesized one, register by register, and the synthesized one
to the RTL (``make equiv NETLIST=build/pnr/final.v``).

Sign-off on run 24
------------------

``signoff run signoff/qm.toml --only electrical,slack -j2`` ran on run 24 at commit 5cc616e (60 minutes, beside the
whole run on run 22). Every item of both checks passes; the electrical check failed only on the pending row of the
port-buffer rule, under which nothing fails any more, and the row was removed.

==========================================  ====================
Figure (sign-off timer, parasitics of run)  Run 24
==========================================  ====================
Setup slack, function mode, SS / TT / FF    +36.5 / +195.5 / +273.5 ps
Hold slack, both modes, SS / TT / FF        +16.7 / +10.4 / +7.3 ps
Setup slack, shift mode, SS                 +1,159.0 ps
Worst data slew, both modes, SS             117.4 ps at ``hold79157/A`` (limit 120)
Worst data slew, both modes, FF             73.9 ps
Ports without a buffer or pad               none
==========================================  ====================

A further run of ``--only drc,lvs,routing,gatesim,placement,macros,grid,power,ir -j4`` on run 24 passed
``placement``, ``grid``, ``macros`` and ``lvs``, and then failed ``power`` and ``ir``, whose workload run on the
final netlist stopped at once:

.. code-block:: text

   BENCH FAIL workload: pass-through data differs from the last valid beat (cycle 3, 4000)

The gate-level build of the final netlist for ``gatesim`` stopped as well:

.. code-block:: text

   %Error: .../gatesim/final/flat.sv:201332:14: Wire inputs its own output, creating circular logic (wire x=x)
   201332 | assign n_so8 = n_so8;

The run was stopped there. For an output port the procedure had moved the port to the new net and left the old net,
with its name, on the driver: in the DEF, net ``ret_ready`` joins ``rebuffer21431/Y`` to ``port_buffer_1340/A``,
and the port ``ret_ready`` is on ``port_net_1340``. The router's netlist writer renamed the inner net
(``net_ret_ready``), but the open tool's writer, which the sign-off command uses, wrote both as ``ret_ready``, so
the buffer's input and output were shorted through the port, on each output whose net bore its port's name. The
procedure now keeps every port on its own net and moves the cells to the new one (commit 1abda1a). Run 24 is not
kept.

Run 25
------

Run 25 is the same netlist through every stage from the floorplan with the flow of commit 1abda1a, with 8 threads,
in 8 minutes. The placement stage added 1,446 port buffers and the global-route stage 40 more. The flow's netlist now
has no ``assign`` but the 16 scan outputs', so no port is joined to a net of another name.

==========================================  ==========  ==========  ==========
Figure                                      Run 22      Run 24      Run 25
==========================================  ==========  ==========  ==========
Placed setup, SS, before its repair         -73.8 ps    -79.0 ps    -78.8 ps
Placed setup, SS, after its repair          +35.2 ps    +33.8 ps    +34.7 ps
Repaired setup, SS, at global route         +1.3 ps     +6.8 ps     +11.5 ps
Routed setup, SS, extracted                 +16.3 ps    +31.7 ps    +13.3 ps
Routed hold, FF, extracted                  +2.9 ps     +7.8 ps     +7.5 ps
Cells after repair                          186,872     186,376     188,045
SLVT share                                  3.05%       5.94%       5.30%
Utilization, core less macros and halos     68.23%      67.83%      68.34%
Worst data transition, SS, own check        113.6 ps    118.6 ps    108.9 ps
Worst clock transition, SS, own check       67.1 ps     70.7 ps     66.0 ps
Global-route overflow, router violations    none, 0     none, 0     none, 0
==========================================  ==========  ==========  ==========

The query of the routed database finds no port whose net reaches anything but a ``BUF`` cell. ``make own-checks``
passes (16 chains of 1,808 to 1,809 flops, the scan shift, the four-state reset simulation, 9 cycles from credit
to command), and the final netlist is proved equal to the synthesized one, register by register, and that one to
the RTL (``make equiv NETLIST=build/pnr/final.v``).

Sign-off on run 25
------------------

Two runs of the sign-off command at commit 1abda1a, beside the whole run on run 22:
``--only electrical,slack,power,ir,gatesim,drc,lvs,routing,placement,macros,grid -j4`` and ``--only drc,routing -j8``.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 127 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 1263 s
   PASS  electrical   13 of 13 items passed, 4501 s
   PASS  slack        42 of 42 items passed, 4507 s
   PASS  power        4 of 4 items passed, 5236 s
   PASS  ir           2 of 2 items passed, 7198 s
   PASS  macros       19 of 19 items passed, 7404 s
   PASS  gatesim      24 of 24 items passed, 8464 s
   PASS  drc          3 of 3 items passed, 3267 s        (second run)

``gatesim`` ran every bench run from three random starts and from all ones on the synthesized and the routed
netlist (96 runs). Slack, read from the sign-off timing reports: setup +17.1 ps (function mode, SS), hold +7.4 ps
(function mode, FF) and +6.9 ps (shift mode, FF); worst data slew 107.1 ps at SS (``rebuffer39262/A``) and 78.1 ps
at FF. The ``routing`` check had not ended in either run when this record was written, and ``equiv``, ``rtl``,
``structure``, ``crossings``, ``corners``, ``parasitics`` and the timing audit have not run on run 25. The whole sign-off run on run 25 that followed (``whole_signoff.rst``) passes all of them, and only ``goals`` stays open.
