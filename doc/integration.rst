Integration
===========

Gaibandha-QM is one flat hard block, ``qm_top``, delivered at ``FLOWS`` = 1,024. It sits between the slice's ingress, its egress, the buffer reader and the register ring, and carries the buffer's read data from west to east. Port timing, the registers and the link rules are specified in the Interface document. This document lists what the chip top must do around the block.

Clocks
------

``clk`` (850 MHz) and ``ring_clk`` (200 MHz) enter on the north edge and are asynchronous to each other. ``ring_clk`` must never run faster than ``clk``, because the ring handshake's recovery from a ring reset relies on it. ``clk`` also clocks the ingress, the egress, the buffer reader and the pass-through neighbours, so every port except those of the ring is synchronous to ``clk`` at the block's boundary. The port budgets are measured from the mean arrival of ``clk`` at the block's registers. The block's own clock tree runs from the north-centre ``clk`` pin, and its insertion delay is given in the Liberty view, so that the top-level tree can balance the neighbours' registers to it.

Resets and their order
----------------------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time, asynchronously. The block synchronizes both itself. Each must stay low for at least four cycles of its clock. ``ring_rst_n`` must also stay low for at least four cycles of ``clk``, because the core's half of the ring handshake is reset through its own synchronizer on ``clk``. With ``ring_clk`` slower than ``clk`` the four ``ring_clk`` cycles already cover this, so it matters when the ring node runs from ``clk`` in test mode.

The core reset must be asserted together with the resets of the ingress, the egress and the buffer reader, and released no earlier than theirs. Pointers and credits held by those neighbours are void after a core reset, because the block rebuilds its free list with all 4,096 pointers and restarts its credit counters at zero. A core reset alone, without the neighbours, leads to pointers handed out twice and is not allowed.

The ring reset may be asserted alone. It clears the ring node and loses the access in progress, but the core's traffic and registers are untouched. At power-up both resets are asserted together and may be released in either order.

The pass-through has no reset and passes data whenever ``clk`` runs.

Traffic enable sequence
-----------------------

After the core reset is released:

1. The block runs its init sequence, 2,048 cycles plus the fill of the free-pointer cache to 32 pointers. The egress may advertise its credits during this time (see below).
2. The host polls ``STATUS`` over the ring until ``init_done`` reads 1. Requests before that are answered with error 2.
3. The host writes ``FLOW_WHEEL`` for flows that differ from the default wheel (flow f on wheel f[7:0]) and ``WHEEL_CONFIG`` for wheels that differ from weight 1 on port w[2:0].
4. The host clears ``STATUS.core_reset_seen`` by writing 1 to it.
5. The host sets ``CONTROL.traffic_enable``. The ingress, free-pointer and return ports open one cycle later.

A wheel's port can only be changed while the wheel has no backlogged flows and is on no list, so ports are best assigned in step 3, before traffic.

Credit advertisement
--------------------

The egress advertises its command queue depth per port by one pulse on ``egr_credit`` per command it can hold, and returns one pulse per command it has taken out of its queue. Pulses are counted from edge 6 after ``rst_n`` rises, including during init and while traffic is disabled, so the egress may start advertising as soon as its own reset ends, provided that this is not earlier than that edge. Releasing the egress reset at least six ``clk`` cycles after ``rst_n`` meets this. The depth advertised per port must not exceed 255.

Ring node id
------------

``ring_node_id`` is a static strap, tied at the top level to the block's node number on the register ring (0 to 63). It must be unique on the ring and must not change while ``ring_rst_n`` is high. Frames that are not addressed to the block pass through an input and an output register, two ``ring_clk`` cycles of delay, and this adds to the ring's round trip.

Pass-through
------------

The buffer's 1,024 read-data bits and 64 sideband bits enter on the west edge and leave on the east edge two cycles later. Bit i of ``pt_in_data`` and of ``pt_out_data`` are at the same height on the two edges, and so are the sideband bits, so the top-level bus runs straight across the block. Sideband bit 0 is the valid bit. Data of a beat whose valid bit is 0 is not passed. The input and output budgets are 590 ps each.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Signal
     - Function mode
     - Shift mode
   * - ``scan_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1 while shifting
   * - ``clk``
     - 850 MHz
     - 100 MHz, clocks every chain including the ring node
   * - ``ring_clk``
     - 200 MHz
     - Unused
   * - ``scan_in``, ``scan_out``
     - ``scan_out`` low
     - 16 chains, lengths within one flop of each other

The scan ports are on the south edge. The tester's input and output delays are 30% of the 10 ns shift period. The reset synchronizers are outside the chains, so ``rst_n`` and ``ring_rst_n`` must be held high during shift.

Pins and edges
--------------

The abstract places every signal pin on the die's edge. The west and east pins alternate between M4 and M6, and the
north and south pins are on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North
     - ``ing_*``, ``ring_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 164
     - M5
   * - South
     - ``ret_*``, ``scan_*``
     - 48
     - M5
   * - West
     - ``pt_in_data``, ``pt_in_side``
     - 1,088
     - M4 and M6
   * - East
     - ``pt_out_data``, ``pt_out_side``, and ``egr_*`` in the middle of the edge
     - 1,133
     - M4 and M6

Clocks and resets at the pins
-----------------------------

The clock figures below are those of the revision (run 42), as ``make eco-clock-figures`` prints them. The minimum pulse widths are the largest that the timing
models' ``min_pulse_width`` groups require over their input transition table, the rise constraint giving the high
pulse and the fall constraint the low one, rounded up to the next picosecond. The insertion delay of the rising edge
runs from the pin to the clock pins of the registers and the SRAMs, earliest to latest. It was read in a timing
session of the revision's routed database with its function-mode constraints and its extracted parasitics, one corner
per session, so it contains the constraints' derates (0.95 early, 1.05 late) and the input transition that their
``BUFx4_ASAP7_75t_R`` driver gives the pin: 20 ps at SS and 10 ps at FF on ``clk``, 19 ps and 10 ps on
``ring_clk``. The driver's own delay is not counted (the ports' arrival is 0).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Pin
     - Period or low time
     - Minimum pulse, high and low, SS
     - Minimum pulse, high and low, FF
     - Insertion delay, SS and FF
   * - ``clk``
     - 1.176 ns (10 ns in shift mode)
     - 138 ps, 133 ps
     - 66 ps, 84 ps
     - 304 to 390 ps, 186 to 235 ps
   * - ``ring_clk``
     - 5.0 ns
     - 95 ps, 106 ps
     - 48 ps, 58 ps
     - 126 to 160 ps, 74 to 94 ps
   * - ``rst_n``
     - low for at least four ``clk`` cycles (4.704 ns at 850 MHz)
     -
     -
     -
   * - ``ring_rst_n``
     - low for at least four ``ring_clk`` cycles and at least four ``clk`` cycles (20 ns at 200 MHz)
     -
     -
     -

The latest ``clk`` arrival is at an SRAM at both corners. The registers alone end at 380 ps at SS and 231 ps at FF.
The models' own clock tree tables (``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge) give 317 to
366 ps at SS and 194 to 221 ps at FF for ``clk``, and 129 to 148 ps and 76 to 87 ps for ``ring_clk``, at the same
input transitions. The session's figures carry the constraints' derates, and the models are written from
constraints without the ports' driving cells; how far each of these accounts for the difference was not measured.

The models' ``minimum_period`` groups give ``clk`` a minimum period of 1.143 ns at SS and 0.769 ns at FF, and
``ring_clk`` one of 0.864 ns and 0.436 ns, from the block's internal paths. These are rounded up as well.

Port budgets
------------

Every budget is an external delay measured from the mean arrival of the port's clock at the block's registers. The
minimum external delay is 0 everywhere. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output is loaded
with 10 fF in the block's constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 16

   * - Interface
     - Ports
     - Clock
     - Input budget
     - Output budget
   * - Ingress
     - ``ing_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - Egress
     - ``egr_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - Pointer return
     - ``ret_*``
     - ``clk``
     - 640 ps
     - 640 ps
   * - Register ring
     - ``ring_*``
     - ``ring_clk``
     - 2.5 ns
     - 2.5 ns
   * - Pass-through
     - ``pt_*``
     - ``clk``
     - 590 ps
     - 590 ps
   * - Scan, and every port in shift mode
     - ``scan_*``
     - ``clk``
     - 30% of the period
     - 30% of the period

Power
-----

The supply pins are the block's M9 straps, 18 for ``VDD`` and 18 for ``VSS``, each 1.6 um wide and running the full
height of the core at a pitch of 10.8 um. Signals use M1 to M7, and M8 and M9 carry power only. The block's own grid
is held to 3% static drop per rail from its M9 pins. The revision's sign-off run (run 46, commit 0255da0, the layout of run 42 rebuilt) gave 81.9 mW on the workload at TT and 0.86% of static drop (6.04 mV) on ``VDD`` and 0.85% (5.97 mV) on ``VSS``, both at the free-pointer SRAM. The base's run (run 45) gave 81.7 mW and the same drop. The SRAMs' power rests on their Liberty views only, so these figures are estimates. The drop of the top-level grid up to the M9 pins adds to the block's own and must be budgeted at
the top.

Placement of the pass-through
-----------------------------

The pass-through bus must run straight across the block. Bit i of ``pt_in_data`` and ``pt_out_data``, and of the
sideband, lie at the same height on the west and east edges, so the west neighbour's output pins and the east
neighbour's input pins must be placed at the heights of the block's pins. The abstract blocks M1 to M9 over the
whole block, so no top-level wire may cross it, and the bus is carried inside the block on M4 and M6. Each side has
590 ps of the ``clk`` cycle for its wire and its neighbour's logic.

Hand-off views
--------------

The views handed to the top level are those of the revision (run 42, a revision of the base run 41, both built from
commit 122c320). Its constraints time hold with 10 ps of clock
uncertainty and hold data transition to 90 ps at every corner. ``make views`` builds the views in
``build/eco/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - File
     - Content
   * - Layout
     - ``qm_top.gds``
     - the routed revision with the kit's cell layouts merged; the SRAMs stay empty cells, as the kit ships no layouts
       of them
   * - Netlist
     - ``qm_top.v``
     - the routed revision, without taps and fill
   * - Abstract
     - ``qm_top.lef``
     - pins and the blocked layers; identical to the base's abstract, because the revision moved no pin and changed
       no outline
   * - Timing models
     - ``qm_top_slow.lib``, ``qm_top_fast.lib``
     - function mode at SS and at FF, each written in a session of its own
   * - Parasitics
     - ``qm_top.spef``
     - the router's extraction of the revision, with the kit's via resistances
   * - Constraints
     - ``qm_top_func.sdc``, ``qm_top_shift.sdc``
     - the revision's constraints of both modes as the timer holds them, with the port budgets written against a
       register clock pin near the mean arrival; they source nothing

Every view comes from the revision. The base's views are built beside them in ``build/pnr/views`` and stay with the
base's sign-off as its record. No view of the base is handed over.

The timing models describe the function mode only, at the slow and the fast corner. There is no typical model and no
model of the shift mode, which the top times from ``qm_top_shift.sdc`` and the netlist. The models leave out the
ports' driving cells, because the top's own drivers take their place, and they carry a transition limit of about
90 ps on the inputs. Paths through the SRAMs rest on the kit's macro views, which have typical timing only and carry
twice the cells' derate, so the figures of those paths are estimates. The models hold no crosstalk.
