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

Edges
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - North
     - ``ing_*``, ``ring_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
   * - South
     - ``ret_*``, ``scan_*``
   * - West
     - ``pt_in_data``, ``pt_in_side``
   * - East
     - ``pt_out_data``, ``pt_out_side``, and ``egr_*`` in the middle of the edge

The block's supply pins are its straps on M9. Signals use M1 to M7, and M8 and M9 carry power only. The block's own grid is held to 3% static drop per rail from its M9 pins. The drop of the top-level grid up to those pins adds to it and must be budgeted at the top.

Hand-off views
--------------

The views handed to the top level are those of the ECO revision: GDS, the netlist, the LEF abstract, the Liberty timing views for the slow and fast corners, the parasitics (SPEF) and the constraints (SDC) for the ``func`` and ``shift`` modes. The base revision's sign-off is kept as the record. Memory timing in these views rests on the kit's abstract macro models and is an estimate.
