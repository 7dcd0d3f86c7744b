Interface
=========

The queue manager is the module ``qm_top`` with one parameter, ``FLOWS`` (the number of flows, 1,024 as delivered, 768 to 2,048 in steps of 256). Everything outside the ring node runs on ``clk`` at 850 MHz. The ring node runs on ``ring_clk`` at 200 MHz, which is asynchronous to ``clk``. Every input port is captured by a register directly behind the pin, and every output port is driven straight from a register. There are two exceptions. ``ing_free_ready`` drives the load select of the free-pointer output register through one multiplexer level, because a registered ready would offer a taken pointer a second time. ``pt_in_side[0]`` drives the enables of the stage-1 clock gates of the pass-through.

Cycles are counted in rising edges of the clock named for the port. A transfer on a valid/ready link takes place at a rising edge at which both valid and ready are high. A source that has raised valid holds valid and its data unchanged until the transfer. The block keeps this rule on its own outputs and expects it on its inputs. Ready may rise and fall without a transfer.

Ports
-----

Budgets are external delays measured from the mean clock arrival at the block's registers. The minimum external delay is 0 for every port. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 9 51

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.176 ns in function mode, 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     -
     - Ring reset, active low, asserted asynchronously
   * - ``ing_desc_valid``
     - in
     - 1
     - ``clk``
     - 530 ps
     - A descriptor is offered
   * - ``ing_desc_ready``
     - out
     - 1
     - ``clk``
     - 530 ps
     - The block takes a descriptor at this edge if one is offered
   * - ``ing_desc_data``
     - in
     - 24
     - ``clk``
     - 530 ps
     - Descriptor (see Descriptors)
   * - ``ing_free_valid``
     - out
     - 1
     - ``clk``
     - 530 ps
     - A free pointer is offered
   * - ``ing_free_ready``
     - in
     - 1
     - ``clk``
     - 530 ps
     - The ingress takes the offered pointer
   * - ``ing_free_ptr``
     - out
     - 12
     - ``clk``
     - 530 ps
     - Free cell pointer
   * - ``egr_cmd_valid``
     - out
     - 1
     - ``clk``
     - 470 ps
     - A dequeue command is issued in this cycle (no ready)
   * - ``egr_cmd_data``
     - out
     - 36
     - ``clk``
     - 470 ps
     - Dequeue command (see Dequeue commands)
   * - ``egr_credit``
     - in
     - 8
     - ``clk``
     - 470 ps
     - Bit p high for one cycle gives port p one command credit
   * - ``ret_valid``
     - in
     - 1
     - ``clk``
     - 640 ps
     - A pointer is returned by the buffer reader
   * - ``ret_ready``
     - out
     - 1
     - ``clk``
     - 640 ps
     - The block takes a returned pointer at this edge
   * - ``ret_ptr``
     - in
     - 12
     - ``clk``
     - 640 ps
     - Returned cell pointer
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 2.5 ns
     - A frame arrives on the register ring
   * - ``ring_in_data``
     - in
     - 56
     - ``ring_clk``
     - 2.5 ns
     - Ring frame (see Register ring)
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 2.5 ns
     - A frame leaves on the register ring
   * - ``ring_out_data``
     - out
     - 56
     - ``ring_clk``
     - 2.5 ns
     - Ring frame
   * - ``ring_node_id``
     - in
     - 6
     - static
     - 2.5 ns
     - Node number of this block on the ring, tied at the top level
   * - ``pt_in_data``
     - in
     - 1024
     - ``clk``
     - 590 ps
     - Buffer read data into the pass-through
   * - ``pt_in_side``
     - in
     - 64
     - ``clk``
     - 590 ps
     - Sideband into the pass-through, bit 0 is the valid bit
   * - ``pt_out_data``
     - out
     - 1024
     - ``clk``
     - 590 ps
     - Buffer read data out of the pass-through
   * - ``pt_out_side``
     - out
     - 64
     - ``clk``
     - 590 ps
     - Sideband out of the pass-through
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - 30%
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - 30%
     - Scan chain outputs, low in function mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 30%
     - Scan shift enable, held low in function mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - 30%
     - Test mode, held low in function mode

In shift mode every port has an external delay of 30% of the 10 ns period.

Resets
------

Both resets are asserted asynchronously at the pins and released through a reset synchronizer in their own domain. Assertion also reaches the registers of the domain synchronously, two edges after the pin falls. The edges below are numbered per domain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edge
   * - Reset pin falls between edges
     - The next edge is edge 1
   * - Last edge at which the domain works normally
     - Edge 2
   * - First edge at which every register of the domain is reset
     - Edge 3
   * - Reset pin rises between edges
     - The next edge is edge 1
   * - Last edge at which the domain is held in reset
     - Edge 4, or edge 5 when the pin rises inside the setup and hold window of edge 1
   * - First edge at which the domain runs
     - Edge 5, or edge 6 in that case

A reset pin must stay low for at least four edges of its clock. ``ring_rst_n`` must also stay low for at least four edges of ``clk``, because the core's half of the ring handshake is reset through a second reset synchronizer on ``clk``, whose registers must see edges 3 and 4 of the table as well. In function mode four ``ring_clk`` edges take longer, so the ``clk`` rule only binds while ``scan_mode`` is high and the node runs from ``clk``. All ports of the domain are closed (every ready and valid output low) after edge 3 of the assertion, and a transfer that a neighbour sees at edge 3 is void. While the ports are closed, valid inputs and pulses are ignored, with the exception of ``egr_credit`` below.

Core reset
~~~~~~~~~~

The core reset (``rst_n``) is asserted together with the resets of the ingress, the egress and the buffer reader, because every pointer and credit held outside the block is void after it. It clears every table through the init sequencer, clears ``CONTROL.traffic_enable`` and all counters, status bits and ``ECC_FAIL_INFO``, and sets ``STATUS.core_reset_seen``. Commands and free pointers in flight inside the block are discarded and never appear at the ports.

Init starts when the core leaves reset. It writes every word of every memory with a valid code in 2,048 cycles, which also builds the free list of all 4,096 pointers, and then fills the free-pointer cache to 32 pointers. ``STATUS.init_done`` then reads 1, about 2,125 cycles after the release in the unit test of the free-pointer cache. The fill time depends on the link-memory phases, so the host polls ``init_done`` rather than counting cycles. Until then the core answers every ring request with an error (data 2), so ``CONTROL`` can only be written after init. The ports open one cycle after ``CONTROL.traffic_enable`` is set.

Every ``egr_credit`` pulse that is sampled at edge 6 after the release of ``rst_n`` or later is counted, also during init and while traffic is disabled. The egress must send no pulse earlier than that edge. It advertises its depth by one pulse per credit after its own reset.

The pass-through has no reset and keeps passing data through a core reset.

Ring reset
~~~~~~~~~~

The ring reset (``ring_rst_n``) clears the ring node and the core's half of the ring handshake. The core's traffic, its tables and the register state (``CONTROL``, status bits, counters) are not disturbed. Frames sampled at ``ring_in`` from edge 1 of the assertion to the last edge at which the node is held in reset are lost, and ``ring_out_valid`` is low after edge 3 of the assertion until the first frame sampled after the release leaves. A request in progress when the ring reset asserts gets no response. A write in that request may or may not take effect, so the ring master must read the register back. After the release the node takes a request for itself no earlier than its first running edge and holds it until the core's acknowledge from before the reset has returned to 0. The request is then answered in the normal way.

Descriptors
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - flow
     - [23:13]
     - Flow number
   * - cell
     - [12:1]
     - Cell pointer, taken earlier from ``ing_free_ptr``
   * - last
     - [0]
     - Last cell of its packet, passed to the command

A descriptor appends its cell to the tail of its flow's list. Cells of one flow leave in the order of their descriptors. A descriptor whose flow is ``FLOWS`` or higher is dropped. It takes the place of an enqueue, so drops are taken at the descriptor rate whatever the free-pointer cache and the return FIFO hold, and its cell pointer is appended to the tail of the free list in the link memory. A drop accepted at edge a is counted in ``DESC_DROP_COUNT`` and sets ``STATUS.descriptor_dropped`` at edge a + 2. A register access made in the core cycle that starts at that edge or later therefore sees it, or clears it, and one made in an earlier cycle does neither. The ingress must only send pointers that it has taken from ``ing_free_ptr`` and not yet used.

``ing_desc_ready`` and ``ing_free_valid`` are low while the core is in reset or init and while ``CONTROL.traffic_enable`` is 0. Clearing ``CONTROL.traffic_enable`` is the one case in which the block lowers ``ing_free_valid`` without a transfer. The pointer stays in the output register and is offered again when traffic is enabled. The order in which free pointers are handed out is not specified. A pointer is handed out again only after it has come back on ``ret_ptr`` or through the descriptor check.

Dequeue commands
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - port
     - [35:33]
     - Egress port
   * - flow
     - [32:22]
     - Flow served
   * - cell
     - [21:10]
     - Cell pointer to read from the buffer
   * - last
     - [9]
     - Last cell of its packet, as given by the descriptor
   * - error
     - [8]
     - The command was made from a word with a double ECC error
   * - depth
     - [7:0]
     - Cells of the flow still queued after this one, saturating at 255

``egr_cmd_valid`` is high for one cycle per command and carries at most one command a cycle. Each command uses one credit of its port. The egress gives the credit back by a pulse on ``egr_credit`` when it has room again, and the buffer reader returns the cell pointer on ``ret_ptr`` after the read.

The block holds an 8-bit credit counter per port, readable as ``CREDIT[port]``. Every cycle in which bit p of ``egr_credit`` is high adds one credit to port p. A pulse that finds the counter at 255 leaves it at 255 and sets ``STATUS.credit_overflow``. The egress must therefore advertise no more than 255 credits per port. A port is scheduled only while its counter is above 0. The credit is taken from the counter when the port is selected for a decision. A decision that ends without a command gives its credit back, so credits held, commands outstanding and credits in return always add up to the depth the egress advertised.

A command with the error bit set comes from a visit at which its wheel failed (section Registers). It uses a credit like any other command. Its port is the wheel's port, and its flow is the served flow, or 0 when the wheel's status or the flow's state had the double error. Its cell, last and depth fields are undefined. The egress must not read the buffer for it, and the buffer reader returns no pointer for it, so the pointer of a cell that the failed wheel still held stays lost until the next core reset.

The first error command ends the selection of the wheel, but visits of it selected earlier, at most four, still end. Their commands are sampled at most eight edges after the first error command, and no command of the wheel follows them. Each of these visits that meets a word with a double error gives one more error command, so one failure gives one to five. After a double error in the served flow's state, these visits take the same flow again and end with an error command or with none. After one in a link word, a leave read or the wheel's status, they can also serve flows of the wheel with commands without the error bit.

The depth counts the flow's cells after this one as the flow state holds them when the decision reads it. A descriptor of the flow accepted at an edge at least 16 edges before the edge at which the command is sampled is always counted. A descriptor accepted at or after that edge is never counted. Between the two the order is free.

No decision is made while ``CONTROL.traffic_enable`` is 0, but commands of decisions made before it was cleared still appear, up to nine cycles later.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The block accepts up to one descriptor and issues up to one command every two cycles, sustained (500 of each per 1,000 cycles). A decision's command leaves at most nine cycles after the decision. With no other port contending, the command of a port that waits only for credit is sampled 10 or 11 edges after the edge that samples its credit pulse, by the phase of that edge in the block's two-cycle schedule. The credits run of the testbench measures 10 only, because all its pulses are sampled in the same phase. The rates of the cases that run slower are given in the specification, section Rates.

Pointer return
--------------

``ret_ptr`` returns a pointer after the buffer reader has read the cell. Returned pointers enter a four-entry return FIFO. From there they go into the free-pointer cache while it holds fewer than 48 pointers, and otherwise to the tail of the free list in the link memory, by one link write in a phase that the flows do not use. The cache refills from the head of the free list while it holds fewer than 32. ``ret_ready`` falls when the return FIFO has no room for one more transfer, and is low while the core is in reset or init and while ``CONTROL.traffic_enable`` is 0. While the cache holds 48 pointers or more, the FIFO drains only in cycles that the flows leave idle in the link bank that holds the free list's tail, so ``ret_ready`` can stay low for as long as the flows use every cycle of that bank. A returned pointer is never lost or duplicated, except by a double error (section Registers). The buffer reader must return each pointer named by a command without the error bit once, and no other pointer.

Pass-through
------------

``pt_in_data`` and ``pt_in_side`` pass through two register stages to ``pt_out_data`` and ``pt_out_side``. A beat sampled at edge k is sampled by the east neighbour at edge k + 2. The sideband is passed on every cycle. The data of a beat is passed only when its valid bit (``pt_in_side[0]``) is 1. While valid is 0, ``pt_out_data`` keeps the data of the last valid beat. The pass-through has no reset and works whenever ``clk`` runs, so ``pt_out`` is unknown until two cycles after ``pt_in`` is first driven.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - op
     - [55:54]
     - 00 read request, 01 write request, 10 response OK, 11 response error
   * - node
     - [53:48]
     - Node addressed by a request, or node answering in a response
   * - address
     - [47:32]
     - Register address (32-bit words)
   * - data
     - [31:0]
     - Write data, read data or error code

A frame is on the ring in every ``ring_clk`` cycle in which its valid bit is high. The ring passes through an input register and an output register, so a frame sampled at ``ring_in`` at edge k leaves in the output slot that the next node samples at edge k + 2. A request (op 00 or 01) whose node field equals ``ring_node_id`` is taken by this block, and its output slot is left empty. Every other valid frame, responses included, is forwarded unchanged.

When the access completes, the response ``{op, ring_node_id, address, data}`` goes into the first empty output slot. A read returns the register's value with op 10. A write that is performed, or ignored because the register is read-only, returns op 10 with the written data. Errors return op 11 with one of the codes below in the data field. The block handles one request at a time. A request for this node that arrives while another is in progress, or while its response still waits for an empty slot, is answered at once in its own output slot with error 1 and is not performed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Meaning
   * - 1
     - Busy, a request of this node is still in progress
   * - 2
     - The core is in reset or init
   * - 3
     - Unmapped address
   * - 4
     - Refused write (``WHEEL_CONFIG``)

A request crosses into ``clk`` and its response back into ``ring_clk`` by a four-phase handshake whose data is held stable while the synchronized request and acknowledge toggle. The answer of a register outside the tables is sampled by the next node 7 or 8 ring edges after the edge that sampled the request, by the phase of ``ring_clk`` against ``clk``, when the output slot is free, and later when frames of other nodes fill the slots. Table registers (``FLOW_WHEEL``, ``WHEEL_CONFIG``) add the core's access time. The ring master should allow 64 ring cycles for a response before it assumes the request was lost by a ring reset.

Registers
---------

Addresses are 16-bit word addresses. Bits not listed read 0 and ignore writes. A write to a read-only register is answered OK with the written data and changes nothing. Addresses not listed, and ``FLOW_WHEEL`` addresses of flows ``FLOWS`` and higher, are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x514D0001
   * - 0x0001
     - ``CONTROL``
     - RW
     - [0] traffic_enable
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - [0] init_done (RO), [1] core_reset_seen, [2] ecc_double_seen, [3] credit_overflow, [4] descriptor_dropped. Bits 1 to 4 are sticky and cleared by writing 1
   * - 0x0003
     - ``ECC_SINGLE_COUNT``
     - RO, write clears
     - [15:0] single errors corrected, saturating
   * - 0x0004
     - ``ECC_DOUBLE_COUNT``
     - RO, write clears
     - [15:0] double errors found in any memory, saturating
   * - 0x0005
     - ``LOST_POINTER_COUNT``
     - RO, write clears
     - [15:0] free pointers lost to a double error, saturating
   * - 0x0006
     - ``ECC_FAIL_INFO``
     - RO
     - [10:0] flow, [18:11] wheel, [22:19] memory id, [31] valid. Latched at the first double error after reset
   * - 0x0007
     - ``ECC_INJECT``
     - RW
     - [3:0] memory id, [9:4] bit a, [15:10] bit b, [16] flip bit b too, [31] armed
   * - 0x0008
     - ``DESC_DROP_COUNT``
     - RO, write clears
     - [15:0] descriptors dropped by the ingress check, saturating
   * - 0x0010 to 0x0017
     - ``CREDIT[port]``
     - RO
     - [7:0] credits held by the port
   * - 0x1000 + flow
     - ``FLOW_WHEEL``
     - RW
     - [7:0] wheel of the flow
   * - 0x2000 + wheel
     - ``WHEEL_CONFIG``
     - RW
     - [10:0] weight, [18:16] port, [31:20] membership (RO)

A write to a counter clears it, whatever the data. The counters stop at 0xFFFF. ``ECC_FAIL_INFO`` keeps the first double error until the next core reset.

A ring access to a register outside the tables is made in one core cycle. A read returns the value that the register holds at the start of that cycle, and a write takes effect at its end. An event in the cycle of a write wins over the clear. A ``STATUS`` bit that a write clears in the cycle in which a new event sets it reads 1 afterwards, and a counter written in the cycle of an event counts that event and reads 1. A read made in place of such a write therefore sees exactly the events that the write clears.

A descriptor whose flow-state word reads back with a double error is dropped, and its cell pointer is lost with it. For such an error, and for one found by a ``FLOW_WHEEL`` access, the wheel field of ``ECC_FAIL_INFO`` is undefined. A double error in a free-pointer word loses that pointer. It counts in ``ECC_DOUBLE_COUNT`` as well as in ``LOST_POINTER_COUNT``, sets ``STATUS.ecc_double_seen`` and, if it is the first double error, is latched in ``ECC_FAIL_INFO`` with memory id 13 and flow and wheel 0.

A double error in a free-list link word is found when the cache refills from the pointer of that word. The pointer itself is still handed out, but every pointer behind it on the free list is lost until the next core reset, and the free list starts again empty. The error is reported once, whatever the number of pointers lost. ``STATUS.ecc_double_seen`` is set, ``ECC_DOUBLE_COUNT`` and ``LOST_POINTER_COUNT`` each count 1, and if it is the first double error ``ECC_FAIL_INFO`` latches the id of the link memory that holds the word (8 or 9) with flow and wheel 0. Once the cache has handed out its last pointer, ``ing_free_valid`` stays low until a pointer comes back on ``ret_ptr`` or through the descriptor check. Such pointers are handed out again, and returns beyond a full cache build a new free list as usual. Recovery from a lost pointer is a core reset.

``ECC_INJECT`` flips bit a, and bit b when [16] is set, of the next word written to the chosen memory while [31] is set, and [31] then clears by itself. The bits index the stored word including its check bits (0 to 63 in a 256x64 memory, 0 to 38 in the link memories, 0 to 31 in the weights memory and 0 to 27 in the free-pointer memory). Flipping one bit gives a single error, which is corrected and counted at every read until the word's owner next writes it (the host, for a weights word). Flipping two gives a double error. With bit b equal to bit a, one bit is flipped. A bit index beyond the chosen memory's word flips nothing, and [31] still clears.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Memory id
     - Memory
   * - 0 to 7
     - Flow state, macro 0 to 7 (``FLOWS``/256 of them exist)
   * - 8
     - Cell links, bank 0 (even pointers)
   * - 9
     - Cell links, bank 1 (odd pointers)
   * - 10
     - Wheel status
   * - 11
     - Weights and membership
   * - 12
     - Slot-list heads
   * - 13
     - Free pointers

``FLOW_WHEEL`` sets the wheel that the flow joins. A write is refused with error 4, and changes nothing, while the flow is linked into its wheel's ring. A flow is linked from its first cell after a core reset or a move until it leaves the ring. The only flow of a ring leaves it when its last cell has been served and no other flow of the wheel has joined. A flow that empties beside other flows stays linked until the flow before it on the ring is served while it is still empty, so on a wheel without traffic such a write stays refused. Ring order is not visible at the ports.

To move a drained flow whose write was refused, the host sends one cell to that flow and repeats the write 16 or more cycles after the command of that cell has left. Each service of the flow takes the empty flow behind it out of the ring, and the flow leaves once it is the only one left. The write is therefore accepted after at most n + 1 such cells, where n is the number of other flows of the wheel that have held a cell since the last core reset. The bound holds while no descriptor of another flow whose state is in the same flow-state memory is accepted, because a leave read that meets such an enqueue as well as the next visit's read is cancelled (specification, section Leaves and passes). A core reset also unlinks every flow, and sets every table back to its default. A read or write whose flow-state word has a double error is also answered with error 4.

``WHEEL_CONFIG`` holds the wheel's weight (0 acts as 1) and port. The shares follow a new weight as section Service order states. A write whose port field differs from the wheel's port is refused with error 4, and changes nothing, while the wheel's membership is above 0 or the wheel is on one of its slot lists. A wheel whose membership has fallen to 0 stays on its list until its port's walk next reaches it in a round of its rate slot, and is dropped then (specification, section Rounds and list moves). The walk stops at each wheel of the port that has members until the port holds a credit and traffic is enabled, so the drop, and with it the port change, can wait for the port's next credit. A write with the same port changes only the weight. A ``WHEEL_CONFIG`` read of a weights word with a double error answers OK with an undefined weight. Membership is the wheel's live number of backlogged flows and is read only.

Defaults after init
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Flow f
     - Empty, on wheel f[7:0]
   * - Wheel w
     - Weight 1, port w[2:0], membership 0, on no list
   * - Credits
     - Pulses counted since edge 6 after the release, nothing else
   * - ``CONTROL``
     - 0
   * - ``STATUS``
     - init_done 1, core_reset_seen 1, other bits 0
   * - Counters and ``ECC_FAIL_INFO``
     - 0
   * - ``ECC_INJECT``
     - 0
   * - Free pointers
     - All 4,096 free

A testbench therefore needs to configure only what differs from these values.

Service order
-------------

Cells of one flow leave in the order of their descriptors. A port is served only while it holds a credit, and each decision serves one wheel of the port. The wheels of a port are selected by the binary scheduling wheels method (specification, section Scheduling method), so over a window a wheel's share of its port is in proportion to its product, its weight times its membership (the number of its backlogged flows). The wheel stands on the rate slot of its product rounded up to a power of two, and a rate slot of binary product 2^b comes up about once in S / 2^b commands of the port, where S is the sum of the products of the port's backlogged wheels. Within a wheel, backlogged flows are served one cell each in ring order. When more than one port holds a credit and has work, the serve engine takes them in round-robin order.

A wheel changes its rate slot through its visits (specification, sections Rounds and list moves and Skip credits), with one exception: a weight written while the wheel's membership is 0 also sets the rate slot of the new weight times one, and a wheel that is off its lists when it next joins is pushed onto that slot. In every other case, after a change of its membership or of its weight, the wheel's first visit that serves a cell finds the new rate slot, and the walk moves the wheel to it, in place of a visit, at the next round of the old slot that reaches the wheel. The wheel is first served on the new slot at that slot's next round. The move is therefore made no later than the second round of the old slot that starts after the change, and one round later for each round that the wheel sits out on its skip credit or whose visit serves no cell. Where the wheel is visited back to back, up to four visits selected before that first visit completes are still made on the old slot. Until its first service on the new slot, the wheel's share and the shares of the other wheels of its port follow the old product, and the round that moves the wheel gives its service to another wheel. Services missed or gained meanwhile are not made up later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Enqueue and dequeue of one flow in one slot
     - The dequeue is ordered first. The enqueue sees the new head and count, and the command's depth does not count the new cell. A flow that empties at that dequeue and gets the new cell stays linked and remains served.
   * - A join and a leave on one wheel
     - Both are applied. Membership counts every backlogged flow, and the wheel stays on its lists while any flow of it holds a cell. Which of the two is applied first is free.
   * - A flow that empties and refills while still linked
     - The refill counts the flow in membership again and puts the wheel back on its list if it had dropped out, so the flow is served again.
   * - A wheel join into a slot whose round is in flight
     - The wheel is added once and is served no later than the next selection of that slot after the round in flight. Whether it is served in the round in flight is free.
   * - A write to ``FLOW_WHEEL`` in traffic
     - Refused with error 4 while the flow is linked. Otherwise the flow joins its new wheel at its next enqueue.
   * - A write to a wheel's weight in traffic
     - Answered OK. The shares follow the new weight as section Service order states.
   * - A write to a wheel's port in traffic
     - Refused with error 4 while the wheel has members or is on a list.
   * - A pointer return while the free-pointer cache is full
     - The pointer is taken into the return FIFO if ``ret_ready`` is high and goes to the tail of the free list, since the cache is above 48. ``ret_ready`` falls only when the FIFO is full.
   * - A ring request during core reset or init
     - Answered with error 2. An access that the core had already answered when the core reset asserted keeps its answer, and one not yet answered, or waiting for a table, is answered with error 2.
   * - A core reset in mid-traffic
     - All ports close from edge 3, nothing in flight comes out, and the block reinitializes as in Core reset. The first descriptor after the release is taken in the cycle after ``CONTROL.traffic_enable`` is set.
   * - A ring reset in mid-traffic
     - Traffic continues undisturbed. The access in progress is lost as in Ring reset. A request in the first running cycle after the release is answered.
   * - A credit pulse in reset or init
     - Counted from edge 6 after the release of ``rst_n``, as in Core reset.

Scan
----

``scan_mode`` and ``scan_en`` must be low in function mode. In shift mode both are high, ``clk`` runs at 100 MHz and the ring node is clocked from ``clk``. The 16 chains run from ``scan_in[k]`` to ``scan_out[k]`` and differ in length by at most one flop. The reset synchronizers are not in the chains.
