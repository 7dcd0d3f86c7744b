Gaibandha-QM specification
==========================

Gaibandha-QM is the queue manager of one traffic-manager slice of a 25.6 Tb/s switch of 32 slices. It keeps a linked list of cell descriptors for every flow, schedules the slice's eight 100G egress ports by binary scheduling wheels, and hands out and takes back the 12-bit pointers of the 4,096 cells of 256 bytes in the shared buffer. Cell data never enters the block. A 1,088-bit read-data bus of the buffer passes through it from west to east.

The block is one sign-off level, ``qm``, with top module ``qm_top``. It is implemented flat in ASAP7 at 850 MHz at the slow corner (SS, 0.63 V, 100 C). The ports, the registers and the outcome of every request that can meet another are specified in the Interface document. This document describes how the block works.

Function
--------

Lists and pointers
~~~~~~~~~~~~~~~~~~

Every flow owns a singly linked list of cells. The flow's state word holds its head, tail and count, and the link memory holds one word per cell pointer that names the next cell of the same flow. An enqueue appends the descriptor's cell at the tail, and a dequeue removes the head. Free pointers are handed to the ingress from a 64-entry cache. Pointers that the buffer reader returns go back into the cache, and the cache spills to and refills from a free list that is kept in the same link words. The free list only uses link-memory cycles that the flows leave idle.

Scheduling method
~~~~~~~~~~~~~~~~~

Scheduling follows the Binary Scheduling Wheels method (Binary Scheduling Wheels, section "Scheduling Wheels Algorithm"). Flows are grouped on wheels, 256 in all, and every wheel belongs to one of the eight ports. The backlogged flows of a wheel form a circular list, the ring, and a visit to the wheel serves its next flow and advances the ring by one.

A wheel's weight-count product is its weight times its membership, where membership is the live number of backlogged flows on the wheel. Rate setup rounds the product up to a power of two, the binary product. Each port has a binary rate list of 32 rate slots, and a wheel stands on the slot given by its binary product, so that a larger product selects a slot that comes up more often. Every port has its own 32-bit binary counter, and a change of counter bit j makes slot j eligible. The wheels on an eligible slot's active list are then visited once each, which is a round of that slot.

A fast-forward counter skips slots without work. Each slot has a two-bit mask (00 no wheels, 01 wheels that are all to be skipped next time, 10 at least one wheel to be served next time), and the counter is advanced with a carry-in at the lowest slot whose mask is not 00. A slot whose eligible wheels are all to be skipped is rotated inside the selector without a visit.

Rounding up the product would give a rounded-up wheel more than its share, so each wheel carries a skip credit (Binary Scheduling Wheels, section "Scheduling Wheels Algorithm", "Accurate Rate Control"). A served wheel pays the extra bandwidth it received, and a wheel that is to be skipped is credited in advance with the bandwidth it should receive. A wheel whose credit is negative goes to the temporary list at its visit. At the end of a round the inactive list joins the active list and the temporary list becomes the inactive list. Because rates are binary, no wheel needs to be skipped twice in a row, and a wheel's state only changes at its visits.

The structures follow the paper's hardware section (Binary Scheduling Wheels, section "Hardware Implementation"). The rate engine is shared by all ports and only the fast-forward counters are per port. Increment and decrement are computed at every visit from the weight and membership and are not stored, and they are 12-bit floating-point numbers with a 7-bit mantissa and a 5-bit exponent. Wheel status and slot-list heads are kept in memory. The list links and the other per-wheel fields that the serve engine needs in the same cycle are kept in registers (section Ring and list maintenance).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``qm_ingress``
     - Descriptor input register and two-entry skid buffer, descriptor check, free-pointer output register
   * - Enqueue pipeline
     - ``qm_enqueue``
     - Reads the flow's state, writes the old tail's link, writes the new tail and count, raises joins, serves ``FLOW_WHEEL`` accesses
   * - Free-pointer cache
     - ``qm_free``
     - 64-entry cache in its own memory, return FIFO, free list in the link memory, spill and refill
   * - Flow store
     - ``qm_flow_store``
     - ``FLOWS``/256 flow-state memories, SEC-DED, the write-back buffer, leave reads
   * - Link store
     - ``qm_link_store``
     - Two 2048x39 link memories, banked by pointer bit 0, SEC-DED, free-list access
   * - Fast-forward selectors
     - ``qm_selector`` (8)
     - Per port the 32-bit counter, the masks, the swap flags and the rotation
   * - Serve engine
     - ``qm_serve``
     - Port selection and credits, rounds and list walks, wheel status, weights and slot-list memories, per-wheel registers, joins and pushes, table accesses to wheels
   * - Rate setup
     - ``qm_rate``
     - Binary product, rate slot, increment and decrement at every visit
   * - Dequeue pipeline
     - ``qm_dequeue``
     - Reads the served flow's state, chases its head link, splices and leaves, writes head and count, forms the command
   * - Register ring node
     - ``qm_ring_node``
     - Ring registers on ``ring_clk``, request capture and the ring half of the handshake
   * - Register block
     - ``qm_csr``
     - Core half of the handshake, control and status registers, table requests to the core
   * - Init sequencer
     - ``qm_init``
     - Writes every memory word after a core reset, then waits for the cache fill
   * - Pass-through
     - ``qm_pass``
     - Two register stages for the buffer's read data and sideband
   * - Wrappers
     - ``qm_sram_*``, ``qm_secded_enc``, ``qm_secded_dec``, ``qm_clock_gate``, ``qm_sync``, ``qm_reset_sync``, ``qm_clock_mux``
     - Memories with error injection, SEC-DED codecs, clock gates, synchronizers, reset synchronizers, the test clock mux

The sizing parameter ``FLOWS`` (768 to 2,048 in steps of 256) sets the number of flow-state memories and flow bits. A flow number is 11 bits wide at every size.

Slot and throughput
-------------------

The datapath works in slots of two core cycles, phase A then phase B. A slot carries at most one enqueue and one dequeue. Every memory is single-port, so it has two accesses per slot, and the slot schedule gives each access an owner. The phase comes from one toggle flop (``phase_b``) that the core reset clears, so the first cycle after the reset is phase A.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - Cycle at 850 MHz
     - 1.176 ns
   * - Slot (two cycles)
     - 2.353 ns
   * - Cells per second each way
     - 1 / 2.353 ns = 425 million
   * - Throughput each way at 256 bytes a cell
     - 425 M x 2,048 bit = 870.4 Gb/s
   * - Demand of eight 100G ports
     - 800 Gb/s
   * - Headroom over the ports
     - (870.4 - 800) / 870.4 = 8.1%
   * - Target at the ports
     - 500 enqueues and 500 dequeues per 1,000 cycles

The headroom over the ports does not relax the target. The block must sustain one enqueue and one dequeue in every slot, so list maintenance must not take decision slots in ordinary traffic. The cases that run slower are listed in section Rates.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 10 10 36

   * - Store
     - Macro
     - Count
     - Data bits
     - Check bits
     - Contents
   * - Flow state
     - ``fakeram_256x64``
     - ``FLOWS``/256
     - 57
     - 7
     - One word per flow
   * - Cell links
     - ``fakeram7_2048x39``
     - 2
     - 32
     - 7
     - One word per cell pointer, bank by pointer bit 0
   * - Wheel status
     - ``fakeram_256x64``
     - 1
     - 57
     - 7
     - One word per wheel
   * - Weights
     - ``fakeram7_256x32``
     - 1
     - 26
     - 6
     - One word per wheel
   * - Slot-list heads
     - ``fakeram_256x64``
     - 1
     - 57
     - 7
     - One word per port and rate slot (8 x 32)
   * - Free pointers
     - ``fakeram7_64x28``
     - 1
     - 22
     - 6
     - One free pointer per word

Every macro registers its read data one cycle after the address, and the SEC-DED decode follows in the next cycle. Data bits stand at the bottom of each word and the check bits above them.

Word layouts
~~~~~~~~~~~~

.. list-table:: Flow state
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - head
     - [11:0]
     - First cell pointer
   * - head last
     - [12]
     - Last-cell flag of the head cell
   * - tail
     - [24:13]
     - Last cell pointer
   * - count
     - [37:25]
     - Cells queued, 0 to 4,096
   * - wheel
     - [45:38]
     - Wheel the flow joins
   * - ring link
     - [56:46]
     - Next flow on the ring or on the pending chain. A flow linked to itself ends a chain.

.. list-table:: Cell link
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - next
     - [11:0]
     - Next cell of the flow, or the next pointer of the free list
   * - next last
     - [12]
     - Last-cell flag of the next cell
   * - owner
     - [23:13]
     - Flow that owns the next cell, checked when it becomes the head
   * - reserved
     - [31:24]
     - 0

.. list-table:: Wheel status
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - next flow
     - [10:0]
     - Flow to serve at the next visit
   * - resume valid
     - [11]
     - A resume flow is held
   * - resume flow
     - [22:12]
     - Flow that the last flow of a spliced chain links to
   * - credit
     - [34:23]
     - Skip credit, 12-bit two's complement in units of the wheel's exponent
   * - reserved
     - [56:35]
     - 0

.. list-table:: Weights
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - weight
     - [10:0]
     - Configured weight, 0 acts as 1
   * - port
     - [13:11]
     - Egress port
   * - reserved
     - [25:14]
     - 0

.. list-table:: Slot-list heads
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - first segment
     - [7:0], [15:8], [16]
     - Head, tail and valid bit of the first part of the active list
   * - second segment
     - [24:17], [32:25], [33]
     - Head, tail and valid bit of the second part of the active list
   * - inactive list
     - [41:34], [49:42], [50]
     - Head, tail and valid bit of the inactive list
   * - reserved
     - [56:51]
     - 0

.. list-table:: Free pointer
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - pointer
     - [11:0]
     - Free cell pointer
   * - reserved
     - [21:12]
     - 0

The active list is kept as two segments so that a round end writes no list link (section Rounds and list moves). The temporary list is empty between rounds, so the slot-list word does not hold it.

SEC-DED
~~~~~~~

Every word carries an extended Hamming code. With k data bits, r Hamming bits are the smallest number with 2^r >= k + r + 1, and one more bit holds the overall parity. The codes fill the macro widths exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Word
     - Data
     - Hamming
     - Check
     - Stored width
   * - Flow state, wheel status, slot-list heads
     - 57
     - 6
     - 7
     - 64
   * - Cell link
     - 32
     - 6
     - 7
     - 39
   * - Weights
     - 26
     - 5
     - 6
     - 32
   * - Free pointer
     - 22
     - 5
     - 6
     - 28

A single error is corrected on read and counted, and the corrected word goes back with the owner's next write of that word. The pointer and flow fields of a word with a double error are never used. The outcome of a double error depends on the word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Double error in
     - Outcome
   * - Wheel status at a visit
     - Error command with flow 0, the wheel fails
   * - Served flow's state
     - Error command with flow 0, the wheel fails
   * - Head's link, when a cell stays behind the head (also a wrong owner)
     - Error command with the served flow, the flow's state is not written, the wheel fails
   * - Leave read
     - Error command with the served flow, no leave, the wheel fails. A leave read tried again in the next cycle only cancels the leave, and the successor's own visit finds the error as its served flow's state.
   * - Arriving flow's state at an enqueue
     - The descriptor and its cell are dropped
   * - Slot-list heads
     - The entry is taken as empty, and its wheels stay out of service
   * - Weights
     - The visit uses weight 1
   * - Free-pointer word
     - The pointer is dropped and counted as lost
   * - Free-list link at a refill
     - The word's own pointer is still taken into the cache. The pointers behind it are dropped, the free list starts again empty, and the loss counts as one lost pointer

The cell field of an error command is not used by the egress, so the cells still held by a failed wheel are lost until the next core reset. A failed wheel is dropped at its next selection and never pushed again. Its flow, wheel and memory are latched in ``ECC_FAIL_INFO`` at the first double error. Recovery from a double error is a core reset. For verification, ``ECC_INJECT`` flips chosen bits of the next write to a chosen memory.

Flow placement
~~~~~~~~~~~~~~

A flow's memory and word are a bijective hash of its 11-bit number f, so that flows numbered by port or by any stride spread over all memories. The word is f[7:0]. With M = ``FLOWS``/256 memories, the memory is (f[10:8] + g) mod M, where g = f[2:0] xor f[5:3] xor f[7:6] folds the low byte into three bits. For a given word the high bits f[10:8] take M values that give M different memories, so the map is bijective at every ``FLOWS``. Flows numbered 8k + p, which a port-by-port numbering produces, differ in f[5:3] and fall in all memories.

Slot schedule
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Memory
     - Phase A
     - Phase B
     - Other use
   * - Flow state, each macro
     - Dequeue read of the served flow
     - Enqueue read of the arriving flow, or a ``FLOW_WHEEL`` access
     - Leave reads, then write-back drains, in any cycle in which the macro is not read
   * - Cell links, each bank
     - Dequeue read of the head's link
     - Enqueue write of the old tail's link
     - Free-list spill writes and refill reads in any cycle that the bank's owners leave idle. A dropped descriptor's pointer is appended in the phase B in which its enqueue would have written its link
   * - Free pointers
     - Pop for the ingress, before a push
     - Push of a returned or refilled pointer, before a pop
     - Either access in a phase that the other does not want
   * - Wheel status
     - Read of the visited wheel
     - Write of the visited wheel
     -
   * - Weights
     - Read of the visited wheel
     - Table accesses from the register ring
     -
   * - Slot-list heads
     - Read of the entry of a round that does not start from the port's copy, or write of a closed round's copy
     - The same
     - One access a cycle, the lowest port first

A read that hits the write-back buffer does not use the macro. The buffer merges writes to one flow and drains one word per idle macro per cycle, choosing the entry two cycles ahead and coding the word one cycle ahead. A macro that has no other entry to choose takes its chosen entry again, so a drain refused because the macro is busy is tried again in the next cycle. A word whose flow still has an operation in flight is not drained. An entry is chosen only when its flow has had no read in the four cycles before, and its drain is dropped when the flow is read in the cycle of the choice or in either of the two cycles after it. A word therefore leaves the buffer only after seven cycles in a row without a read of its flow, the cycle of the drain included.

Enqueues and visit selection wait while more than the depth less seven entries are occupied. In a phase B at most seven operations can still add an entry, the five issued before it and the enqueue and visit admitted in it, so a write always finds a free entry. The depth grows as the macro cycles to spare shrink:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``FLOWS``
     - Macro cycles a slot
     - Depth (words)
     - Admission up to
   * - 768
     - 6
     - 32
     - 25 entries
   * - 1,024
     - 8
     - 24
     - 17 entries
   * - 2,048
     - 16
     - 16
     - 9 entries

Ring and list maintenance
-------------------------

A flow's ring link is written only in the read-modify-write that the flow's own word gets anyway, at its enqueue or at its service, or in the write-back buffer. No join or leave rewrites a neighbour's word by an access of its own, because a single-port memory has no room for one. The serve engine is the only writer of wheel status, slot-list entries, list links and other flows' ring links.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Registers
     - Size
     - Use
   * - Flow bits
     - ``FLOWS`` x 2
     - Backlogged, and linked (on a ring or a pending chain), so the serve engine sees a flow's state without reading it
   * - Pending chains
     - 256 x 12
     - Per wheel, the head of the chain of flows waiting to be spliced, with its valid bit
   * - Membership
     - 256 x 13
     - Per wheel, the live number of backlogged flows and a bit that it is not zero
   * - Wheel fields
     - 256 x 22
     - Per wheel, list link (8), listed, skip, moved, failed, ring empty, restart, rate slot (5) and port (3)
   * - Pushed chains
     - 256 x 9
     - Per port and rate slot, the head of the chain of pushed wheels, with its valid bit
   * - Round copies
     - 8 x 4 x 51
     - Per port, the slot-list entries of the last four rounds closed

Flow joins and the splice
~~~~~~~~~~~~~~~~~~~~~~~~~

An enqueue that takes a flow's count from 0 to 1 raises a join, and membership rises by one. If the flow is not linked, it is marked linked and pushed onto its wheel's pending chain. Its own enqueue write sets its ring link to the old chain head, or to itself when the chain was empty, so a flow linked to itself ends the chain.

A visit takes the whole chain at its flow-state read and splices it into the ring in the served flow's own write. The served flow links to the chain head, and its old ring link is kept in the wheel-status word as the resume flow. When the chain's last flow is served, which the engine sees from its ring link pointing to itself, it takes the resume flow as its ring link in its own service write, and the resume flow is cleared. A wheel with no ring starts one at its first visit. It serves the chain head and holds that head as the resume flow, so that the chain's last flow closes the ring.

A chain is spliced only while no resume flow is held, and not behind an earlier visit of the same wheel that is still in flight and may take the served flow out of the ring. Joins that arrive meanwhile stay pending until a later visit. A second splice would overwrite the resume flow, and the flows behind it would stay marked linked while no ring reached them.

Leaves and passes
~~~~~~~~~~~~~~~~~

A leave is lazy. A flow that empties at its service stays linked, and membership falls by one at that service. When its predecessor is next served, the engine sees from the flow bits that the successor is empty. If no resume flow is held, it reads the successor's word once for its ring link, on the flow store's second read port, writes the predecessor past it and clears the successor's linked bit. The second port reads a macro that the other read leaves free in that cycle, or shares the other read when both are for the same flow. A leave read whose macro is busy with the next visit's read is tried once more in the following cycle, in phase B beside the enqueue read, and its word goes straight into the modify stage. A double error in that word only cancels the leave, and the visit to the successor then finds and reports it. The leave is cancelled if the successor has refilled before the predecessor's modify stage, or if its macro was busy in both cycles.

A visit whose flow is empty is a pass. It makes no command, its credit is refunded, and the ring still advances. A visit whose flow an earlier visit of the same wheel has just taken out of the ring (by a leave or by giving the ring up, remembered for eight cycles) also serves nothing, writes nothing and counts as a pass.

Two rules keep passes rare. A visit that empties the only flow of a ring of one gives the ring up: the flow is unlinked and the wheel marked as having no ring, so the next join starts a new ring. This is done only when no other visit of the wheel is in flight and no join of the wheel lands in that cycle, and a visit issued within eight cycles after it does not splice. The served flow's own count-only join is the exception. When it lands in that cycle, the visit has served its cell through the enqueue bypass and membership does not count it yet, so the ring is given up when membership before that join is 0. A ring of one whose only flow is still empty is also given up by the last visit of the wheel in flight, when no resume flow is held, no splice is made and membership is 0, so that a later join does not cost a visit to the empty flow. The last visit in flight cannot do this when it is an orphan of the leave that made the ring one of one. The visit whose leave takes out the empty flow behind its own flow, and so leaves that flow alone in the ring, therefore gives the ring up also when the only other visit of the wheel in flight is two or four cycles behind it. Such a visit took the leaving flow from this visit's history entry, and the entry's leave flag has kept it from a splice. A visit further behind takes the corrected entry and finds the remaining flow itself. A count-only join into a wheel whose membership is 0, with no pending chain and no visit in flight, marks the refilled flow to be served first at the wheel's next visit. A visit to a wheel with no ring and nothing pending is void: it makes no access and no command, and its credit is refunded.

Refills
~~~~~~~

A linked flow that empties and refills, before or after its leave has been applied, raises a count-only join when the enqueue takes its count from 0 to 1. The count-only join adds one to membership and, if the wheel is off its lists, pushes the wheel again. It does not touch the ring. A wheel that drops out keeps its ring and its next flow, so a refilled flow that is still linked is found again at the wheel's next visits. Without the count-only join, a wheel whose last backlogged flow had refilled while linked would drop out with cells queued and never be visited again.

Rounds and list moves
~~~~~~~~~~~~~~~~~~~~~

A wheel that joins while off its lists, and a wheel whose rate slot has changed, is pushed onto the pushed chain of its port and rate slot. The chain lives in registers and ends with a wheel linked to itself. A push never touches the slot-list memory, so it costs no decision slot and no memory phase. A join checks the wheel's listed bit first, so a wheel that is still on a list is never pushed twice. Joins are applied in phase A, one cycle after the enqueue's modify stage, and a push lands two cycles after it is requested. A wheel is never dropped in the cycle in which a join of it is applied, because that join still sees the wheel listed.

When the selector presents a slot, the port loads the slot's entry and walks first the pushed chain, then the first segment and then the second segment of the active list. Every visited wheel goes to the kept list, or to the temporary list when its skip bit is set. The round closes in the cycle in which its last wheel is selected. The new entry then has the old inactive list as its first segment, the kept wheels as its second segment and the temporary list as its inactive list, so a round end writes no list link. A push into a slot whose round is in flight waits on the pushed chain for the next round of that slot, and no round-end write can overwrite it.

Each port keeps copies of the slot-list entries of four of its slots, and writes every closed entry through to the slot-list memory in a free cycle. A closed entry updates the copy of its own slot. The entry of a slot that has no copy takes the place of one of the four, in turn in the order in which they entered, however recently they were used. Only the port writes the entries of its own slots, so the copies stay exact. When the selector hands out the last slot of a step that has wheels to visit, it makes the next two steps at once. The next slot is presented one cycle after the round closes, from the first of these steps, or from the second where the first finds only wheels to be skipped. A round on a slot held in the copies starts in that cycle. A round on any other slot reads its entry from the memory in the cycle after that and loads it two cycles later, so it starts three cycles after a round from the copies would.

The walk steps past a visited wheel in the cycle of its selection, so the next wheel is the port's current wheel in the phase A that follows. A wheel whose membership is 0, or that has failed, is dropped from its lists when the walk reaches it. The drop waits while a visit of the wheel is in flight, up to the cycle after that visit's modify stage, in which the membership is taken with that stage's result. A wheel whose rate slot changed at a visit is pushed to the new slot when the walk next reaches it, once no visit of it is in flight. One move is made per cycle, in phase B or in a phase A in which no join is applied, because a join may need the same push. A drop or move in phase A costs no decision. One in phase B takes the port's slot, which another port's visit fills.

A weight write to a wheel with membership 0 also sets the wheel's rate slot to that of weight times one, where the wheel's next join pushes it. A wheel that is still on its slot list when that join comes is pushed nowhere. Its next visit, made on the old slot, finds the new rate slot different from the slot of its round and marks the wheel moved, and the walk moves it at the next round of the old slot.

Skip credits
~~~~~~~~~~~~

Rate setup runs at every visit, on the weight read in that visit and the membership at the wheel-status decode, in four pipeline stages beside the flow-state access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Rule
   * - Product P
     - max(weight, 1) x max(membership, 1), at most 23 bits
   * - Power b
     - The smallest b with 2^b >= P
   * - Rate slot
     - 31 - b
   * - Exponent e
     - max(b - 6, 0)
   * - Increment
     - Mantissa P >> e (truncated), exponent e
   * - Decrement
     - Mantissa 2^(b - e) - (P >> e), exponent e

The 12-bit floats are {e[4:0], mantissa[6:0]}. The credit is a 12-bit two's complement number in units of 2^e, which is the same for every visit while the wheel stays on its rate slot. At a visit the credit gains the increment mantissa if the wheel went to the temporary list at this visit, and loses the decrement mantissa if a cell was served. The skip bit used at the wheel's next selection is set when the new credit is negative. When one wheel is visited back to back, the skip bit can lag by up to four visits, while the credit stays exact through a bypass of the last three results. When the rate slot changes, the credit and the skip bit are cleared and the wheel is moved. Over many selections of its slot a wheel is served in the proportion increment / (increment + decrement), which is P over its binary product.

Credits
~~~~~~~

Each port has an 8-bit credit counter in the serve engine, saturating at 255. A port is selected only while its counter is above 0, and the credit is debited at selection, so one remaining credit lets exactly one decision out. A visit that ends without a command (a pass) gives its credit back in its modify stage. Credits held, commands outstanding and credits in return therefore always add up to the depth the egress advertised.

``egr_credit`` enters through a plain input register without reset. The counters are held at 0 while the core is in reset and count from the first running edge (edge 5 after the release of ``rst_n``, or edge 6 when the release falls in the setup and hold window of edge 1), which adds the pulse sampled one edge earlier. Pulses are therefore counted from edge 6 at the latest, also during init and while traffic is disabled, and the Interface document forbids earlier ones.

Recurrences
-----------

The serve engine makes one decision a slot, and each decision depends on the previous ones. Each loop below closes in one slot, also when one port takes every slot and when one flow is served back to back.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Loop
     - Path
     - How it closes
   * - Wheel walk
     - Current wheel, list link, next wheel of the port
     - List links and listed bits are registers, so the next wheel is known in the cycle of the visit and the walk steps to it at the selection
   * - Ring advance
     - Served flow's state, ring link or splice, the wheel's next flow
     - A visit issued before the wheel-status write of an earlier visit of the same wheel takes its next flow and resume flow from the dequeue pipeline's history, the decode results of the visits one, three and five cycles ahead, corrected by their modify stage
   * - Link chase
     - Head's link, next pointer, the same flow's next head
     - The head comes from the link read of the dequeue of the same flow two cycles ahead
   * - Skip credit
     - Credit read, update at the modify stage, next visit of the wheel
     - Bypass of the last three results of the wheel, with the skip bit allowed to lag
   * - Round change
     - End of a round, mask update, selector step, next slot, first wheel
     - The selector makes the next two steps when it hands out the last slot of a step, and rotates slots at the step itself. A round on a slot held in the port's copies starts at once. A round on another slot starts three cycles later, after the slot-list read.
   * - Read after write
     - Any flow-state word written and read again
     - The write-back buffer, a second lookup before the modify stage, and a bypass between the enqueue and dequeue modify stages

A step rotates each of its eligible slots that holds only wheels to be skipped (mask 01) inside the selector, in the cycle of the step. The slot's mask becomes 10, and a per-slot swap flag tells the next load of that entry to take the inactive list as the first segment. A rotation costs no decision, no cycle and no memory access. Where a step finds only such slots, the second step made ahead is used, and its carry slot, rotated by the first, has wheels to visit. A step made while no round is in flight takes two cycles. The selector makes one when a port starts, and when the steps made ahead are void because the closing round emptied the lowest occupied slot.

Decision pipeline
~~~~~~~~~~~~~~~~~

Cycle S is the selection, in phase B.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - S
     - Port selection (round robin over ports with a credit and a wheel ready), the port's walk steps to its next wheel, round close if this is the last wheel
   * - S + 1
     - Wheel-status and weights read (phase A), credit debit, list effects of the selection, drop or move of the port's next wheel
   * - S + 2
     - Decode, served flow from the wheel status, the history, a new ring or a restart
   * - S + 3
     - Flow-state read, pending chain taken for a splice, rate setup starts
   * - S + 4
     - Flow-state decode and buffer merge, successor known and kept in the history
   * - S + 5
     - Head's link read, leave read
   * - S + 6
     - Link decode, second buffer lookup, leave read tried again
   * - S + 7
     - Modify with the retried leave read's word, command decided, credit refund of a pass
   * - S + 8
     - ``egr_cmd_valid`` high, wheel-status write

Decision to command is eight cycles, within the limit of nine. The command needs no link read, because the head's last-cell flag is in the flow state and each link word carries the next cell's flag and owner.

The enqueue pipeline has the same stages: read in phase B, decode, link write, second lookup and modify, four cycles after the read.

Rates
-----

The block runs at one enqueue and one dequeue a slot when the ports that have work have wheels ready and the flows spread over the flow-state memories, which the hash gives for any numbering. The cases below run slower. A pair is one enqueue and one dequeue, and figures are per 1,000 cycles (500 slots) with both directions loaded. They are derived from the slot schedule. Measured figures are in the Verification document.

The flow-state accesses per slot are at most five: two reads, two writes and one leave read. Against these stand 2 x ``FLOWS``/256 macro cycles per slot, eight at 1,024 flows and six at 768.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Case
     - Derivation
     - Rate
   * - All flows in one flow-state memory, several cells each
     - A pair needs two reads and two writes of that memory, which has two cycles a slot. A read of a flow whose word is in the buffer takes no memory cycle, and the write of its operation merges into the same entry, which the buffer holds from the read to the modify stage. A flow that is read again only after its word has left costs one read and one drain for each operation, four accesses a pair. Since a word leaves only after seven cycles without a read of its flow (section Slot schedule), a flow that is read at least once in every seven cycles costs the memory nothing once its word is in the buffer. Four flows of the memory on four ports, enqueued in the order in which they are served, are each read by a dequeue every eight cycles and by an enqueue once in between, so no two reads of a flow are more than seven cycles apart.
     - At least 250 enqueues and 250 dequeues. One direction alone runs at 500. Four flows served and enqueued in turn run at 500 and 500, and the memory takes no write.
   * - All flows in one flow-state memory, one cell each
     - A pair also needs the leave read of the emptied flow, five accesses in two cycles a slot
     - At least 200 and 200
   * - Single-cell flows spread over the memories
     - Five accesses against eight macro cycles at 1,024 flows
     - 500 and 500, less the passes below. Measured figures for flows drawn over all flows are in section Rates over FLOWS.
   * - Wheel joins and count-only joins
     - Pushes go to registers in phase A, beside the visit
     - No decision is lost
   * - Passes
     - One decision is lost each time a visit finds its flow empty or has been voided. This follows two or more adjacent empty flows in a ring, a leave read whose macro was busy in both its cycles, a leave held back while a resume flow is held, a splice into a ring whose next flow is empty, or a visit behind an earlier visit that took its flow out of the ring.
     - 500 less one per pass. The credit is refunded.
   * - Round change to a slot outside the port's copies
     - The round starts three cycles after a round from the copies, and visits are selected in phase B only, so the port's next visit comes two slots later. Other ports' visits fill the slots.
     - No loss with two or more ports loaded. One port alone loses two slots per such round change, 135 per 1,000 cycles on eight slots (section Eight rate slots on one port).
   * - Rotations
     - A step rotates its slots of wheels to be skipped at once. The steps made ahead pass over a step that has only such slots.
     - No loss
   * - Round that empties the lowest occupied slot
     - The steps made ahead are void, and the step made without a round in flight takes two cycles. Another port's visit fills the slot.
     - No loss with two or more ports loaded. One port alone loses one slot, or two where that step finds only wheels to be skipped.
   * - Drops and moves
     - A drop or move of the wheel after a visited one is made in the phase A beside that visit. A second drop or move in a row, one at the start of a round, one after a wait for a visit in flight and a move held back by a join take phase B.
     - No loss where another port's visit fills that slot. One port alone loses one slot per drop or move in phase B.

The round-change case misses the requirement that one port alone runs at one decision a slot when its wheels stand on more than four slots.

The workload misses the requirement as well. Its window of 4,000 slots reads 496 to 499 dequeues per 1,000 cycles over seeds 1 to 24 (median 498), and with enqueues at one a slot every lost decision is lost for good, so 500 needs a window without one. Most of the losses are passes at a ring of one that a visit in flight has emptied, and the rest are slots in which no port selects a visit, because every port with a credit is between rounds, dropping or moving a wheel in phase B, or without a ready wheel. Three changes aimed at the passes were specified, reviewed, model-checked where the models reach them and measured, and none is in the design (run records of the rate changes, of the wheel backlog and of the leave record). Holding a wheel with one cell while a visit of it is in flight gave 499 alone and 498 with the other rate changes. Selecting a wheel only while it holds a cell beyond its visits in flight removes nearly all passes at emptied rings of one, and reads 498 to 499 (median 499), but it adds slots without a visit where every port waits on wheels whose cells are all claimed. Taking an emptied flow out of its ring at its own service, on top of that, removes most passes after a refused leave and at adjacent empty flows and leaves the figure as it is. The best figure is therefore 499 at half the seeds, and what limits it is the slots in which no port selects a visit, which the windows' 31 to 51 queued cells over 1,024 flows make common and none of the three changes acts on.

Rates over FLOWS
~~~~~~~~~~~~~~~~

Two loads on flows drawn over all flows were measured at each supported ``FLOWS`` value, at seeds 1 to 8, with default wheels (weight 1), 32 credits a port and the egress and buffer reader returning at once (run record of the write-back buffer). In the single-cell load one descriptor is offered every cycle, each for a flow drawn uniformly from those that hold no cell. In the backlog load 128 draws over all flows (115 to 126 distinct flows) are each kept at 16 cells. Each window is 8,000 cycles after 2,000 of warm-up, and figures are per 1,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - ``FLOWS``
     - Single-cell enqueues
     - Single-cell dequeues
     - Backlog enqueues
     - Backlog dequeues
   * - 768
     - 500.0
     - 483.3 to 490.7
     - 500.0
     - 494.7 to 500.0
   * - 1,024
     - 500.0
     - 470.6 to 484.2
     - 500.0
     - 497.3 to 500.0
   * - 2,048
     - 500.0
     - 443.8 to 461.8
     - 500.0
     - 493.8 to 498.8

The single-cell dequeues are short of the enqueues by passes, 74 to 133 of the window's 4,000 slots at 768 flows, 127 to 235 at 1,024 and 305 to 450 at 2,048. No enqueue waits for the write-back buffer in these loads, nor in the three loads of the testbench's enqueue_rate run, which returns pointers 2 to 30 cycles after their commands and adds cells whose pointers all lie in one link bank. With admission left open, the buffer held at most 18 entries at a phase B at 768 flows, 12 at 1,024 and 7 at 2,048 in those three loads over seeds 1 to 24, against admission levels of 25, 17 and 9 (section Slot schedule). At 768 flows the highest figures come from bursts in which one memory takes most of the reads and writes for some tens of cycles.

Eight rate slots on one port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figure below is for one port alone with one wheel on each of eight adjacent rate slots, every wheel backlogged and its product a power of two. Such a wheel is never skipped, so no slot is rotated and every round is one visit.

The counter steps with its carry at the fastest of the eight slots, so the rounds repeat every 128 steps. In that time the slots make 128, 64, 32, 16, 8, 4, 2 and 1 rounds, fastest first, 255 in all, and a step takes its slots fastest first. The four fastest slots hold the copies between the steps that reach the slower four. Each such step, every 16th, makes one to four rounds on the slower slots, 15 in 128 steps, and each of them reads its entry. Their entries push out copies of fast slots, and because the copies are replaced in turn, each of the four fast slots is then pushed out and read once before the slow entries leave the copies. In 128 steps 8 x 4 + 15 = 47 round changes therefore leave the copies.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Per 128 steps
     - Per 1,000 cycles
   * - Visits, one per round
     - 255
     - 365.3
   * - Round changes to a slot outside the copies
     - 47
     - 67.3
   * - Slots lost, two per such round change
     - 94
     - 134.7
   * - Slots in all
     - 349 (698 cycles)
     - 500

The port therefore makes 255 dequeues in every 698 cycles, 365 per 1,000 cycles, against the 500 of the requirement. The figure holds for this arrangement only.

Reset and init
--------------

Resets ``rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously. Each enters ``qm_reset_sync`` in its own domain, a two-stage synchronizer with asynchronous clear followed by two plain flops. The plain flops make the assertion synchronous as well, so no register outside the synchronizer sees the asynchronous edge. The output is an active-high synchronous reset, and every other register resets synchronously from it, because ASAP7 scan flops have no reset pin. The ring reset also enters the core through a second ``qm_reset_sync`` on ``clk``, for the core's half of the ring handshake.

The synchronous reset is high from the second edge after the pin falls, so the domain's registers are reset at edge 3. A pulse on the pin shorter than a clock period still gives two cycles of reset. After the pin rises, the synchronizer passes the release in two edges and the plain flops in two more, so the domain's registers are reset for the last time at edge 4 and run from edge 5, or from edge 6 when the pin rises inside the setup and hold window of edge 1. The Interface document numbers these edges.

After a core reset the init sequencer runs for 2,048 cycles, one index a cycle. The link banks write 2,048 words each, and link p names p + 1, so the free list runs 0, 1, 2, ... 4,095. The 256-word memories write their words in the first 256 cycles. Every flow-state word is written empty with its wheel field equal to its word index, so flow f is on wheel f[7:0]. Every weights word is written with weight 1 and port w[2:0]. The free-pointer cache then fills from the free list until it holds 32 pointers, and ``STATUS.init_done`` rises. The ports stay closed after init until ``CONTROL.traffic_enable`` is set, so the host can load weights, ports and flow-to-wheel assignments first.

A core reset is asserted together with the resets of the ingress, the egress and the buffer reader, so no pointer or credit survives it outside the block. The pass-through registers have no reset. A ring reset alone clears the ring node and the core's half of the handshake, and does not disturb the core's traffic or its registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns, 10 ns in shift mode
     - Everything but the ring node
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - The ring node. In shift mode its registers take ``clk`` through the test clock mux.

Setup uncertainty is 35 ps and hold uncertainty 5 ps at SS and FF, with 5% on-chip variation. The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and ``scan_en`` are held high by case analysis and ``clk`` runs at 100 MHz. In ``func`` both are held low.

The ring request into the core and the response back cross by a four-phase handshake. The request and response data are held stable while the synchronized request and acknowledge toggle, so they are qualified crossings. The core's half of the handshake is reset by the ring reset, not by the core reset. During a core reset and init it finishes the handshake in progress and answers every request with an error. During a ring reset the core's half holds its acknowledge high until it sees the synchronized request at 0, and the node raises no request while its synchronized acknowledge reads 1, so a request cut by a ring reset is never served afterwards. This ordering needs ``clk`` to be at least as fast as ``ring_clk``, which holds in both modes.

Design for test
---------------

Scan uses mux-D flops (SDFH), swapped in after the floorplan and stitched by location after the first global placement into 16 chains whose lengths differ by at most one. In shift mode the test clock mux clocks the ring node from ``clk``, so every chain is on one clock and needs no lockup latch. The mux is built from kit cells (an inverter on ``scan_mode`` and an AO22), because synthesis turned a plain RTL mux into a cell through which case analysis on ``scan_mode`` still let ``clk`` reach the ring node in function mode. ``scan_en`` drives the test enable of every clock gate. The reset synchronizers stay out of the chains, because their flops need the asynchronous clear that no scan flop has, and no chain ends on the first stage of a synchronizer. The scan ports are in the RTL, with the outputs tied low until stitching.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle whose height is 1.6 times its width, with the long edges east and west. It is sized so that the synthesized standard-cell area is 52% of the core area left after the macros and their 2 um halos.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 18 18

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Halo ring (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 6
     - 4,213
     - 1,505
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 2
     - 6,774
     - 1,527
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351
     - 217
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     - 88
     - 99
   * - Total
     -
     - 10
     - 11,426
     - 3,349

A 2 um halo around a macro of w by h takes 4(w + h) + 16 um2. For a cell area A the core area is C = 11,426 + 3,349 + A / 0.52 um2, the width is sqrt(C / 1.6) and the height is 1.6 times the width. With the planning estimate of 6,000 um2 of cells the core is 26,313 um2, 128.2 um wide and 205.2 um high. Until the outline was fixed, the floorplan computed it from the synthesized cell area. The first full netlist had 22,360 um2 of cells, which gave a core of 57,774 um2, rounded to 190.35 x 304.56 um on the site grid, at 51.8% utilization (placement trial record, section Floorplan).

The RTL was frozen at commit 36a885f with ``FLOWS`` = 1,024, whose netlist had 20,157 um2 of standard cells (131,352 cells without the macros), a core of 183.60 x 293.76 um and a die of 186.30 x 298.08 um (55,532 um2). Three changes followed for the bench runs single_port and one_macro, which missed their rates on it (run record of the rate changes). The netlist of commit a255ed4 has 20,734 um2 of standard cells (136,808 cells), so the core is 11,426 + 3,349 + 20,734 / 0.52 = 54,648 um2. On the site grid this gives a core of 184.95 x 295.92 um (54,730 um2) and a die of 187.65 x 300.24 um (56,340 um2), at 51.9% utilization over the core less macros and halos. A fourth change resets the serve engine's list tails (commit b9b230c), for the ecc run, which failed in the four-state simulator. Its netlist has 20,866 um2 of standard cells (138,279 cells), so the core is 11,426 + 3,349 + 20,866 / 0.52 = 54,902 um2, which the site grid takes to a core of 186.30 x 298.08 um (55,532 um2) and a die of 189.00 x 302.40 um (57,154 um2), at 51.2% utilization over the core less macros and halos. This outline is now fixed and joins the limits as a goal on the die area (at most 57,154 um2). The floorplan takes it as a figure (``die_width`` and ``die_height`` in the layout settings) and reports the utilization that a later netlist gives beside the 52% at which the outline was set. An RTL change after the freeze names in its commit the report, review or failing test that calls for it.

The core is never lower than the flow-state column with its halos and a row band at each end. Four flow-state macros with halos take 4 x 46 = 184 um. Five would take 230 um, more than the planned height, so above 1,024 flows the flow-state macros stand in two columns of at most four.

Macro arrangement
~~~~~~~~~~~~~~~~~

The arrangement follows the data flow from west to east.

1. The stage-1 pass-through registers stand in a column along the west edge and the stage-2 registers along the east edge. Pass-through bit i has its west and east pins at the same height, so each bit runs straight across.
2. The two link macros stand just inside the pass-through columns, full height, with their pins facing the centre. The macro pins are on the west side of the unmirrored view, so the west macro is mirrored.
3. The flow-state macros form one column in the centre (two columns above 1,024 flows). The wheel-status, slot-list-heads, weights and free-pointer macros form a second centre column. Their pins face the logic channels between them and the link macros.
4. The enqueue and dequeue pipelines sit in the west channel beside the flow-state pins, and the serve engine and selectors in the east channel.

At the planned outline the link macros with halos take 2 x 24.3 um of the width and the two centre columns 2 x 20.7 um, which leaves 38.1 um for the two pass-through columns and the two logic channels. A pass-through column holds 1,088 flops of 1.35 x 0.27 um after the scan swap in 760 rows, two flops a row, about 3 um wide. The layout sizes each column at 30% density over its registers and clock gates, 5.02 um at the fixed outline, because the pass-through ports' buffers join the column and the hold and slew buffers of the repairs and of the revision must stand beside the registers. Macros are placed on the placement grid with halos, and soft blockages close the channel mouths. Rows beside macros keep a tap within 30 um.

The macros block M1 to M4. The pass-through crosses on M4 and M6 in the channels and on M6 over the macros, where it takes 1,088 of the 3,206 M6 tracks of a 205 um core height (34%), and about a quarter more go to the power straps. A cell of a west bit that is legalized on the far side of the west link macro makes that bit cross the macro three times, and with about 300 such bits the crossings reach the free M6 tracks over the macro and the router detours them around its ends.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - Edge
     - Ports
     - Pins
     - Length (um)
   * - North
     - Ingress (40), register ring with node strap (120), clocks and resets (4)
     - 164
     - 128.2
   * - South
     - Pointer return (14), scan (34)
     - 48
     - 128.2
   * - West
     - ``pt_in_data``, ``pt_in_side``
     - 1,088
     - 205.2
   * - East
     - ``pt_out_data``, ``pt_out_side`` (1,088), dequeue commands and credits in the middle (45)
     - 1,133
     - 205.2

The block has 2,433 signal pins. The east and west pins alternate between M4 and M6, and the north and south pins are on M5. The east edge is the densest, with one pin per 181 nm on average at the planned height against track pitches of 48 nm on M4 and 64 nm on M6.

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2, straps on M5 and M6 at 2.7 um, and straps on M7, M8 and M9 at 10.8 um. M8 and M9 carry nothing else, and the block's supply pins are its M9 straps. Macro grids reach the macros' M4 supply pins. The static IR-drop limit is 3% per rail, with memory power estimated at 1.5 mW per 256-word macro, 2.5 mW per 2048x39 macro and 0.5 mW for the 64x28 macro, 16.0 mW in all. Signal and clock routing is limited to M1 to M7.

The M5 and M6 pitch is half the kit's usual 5.4 um, because the rails between the straps carried most of the drop. The placement estimate of the drop came down from 6.4% with the usual pitch to 2.4% on VDD and 2.5% on VSS with this grid, at the slow corner with the timer's default activity (power grid pitch record). The M6 straps take about a quarter of the M6 tracks, which leaves room for the pass-through bus over the macros, and M7 gives up about a tenth of its tracks.

Clock tree
~~~~~~~~~~

The core clock tree is built from the north-centre pin with LVT clock buffers and a clock wire model on M5. The macro clock pins join the register tree after clock tree synthesis. Clock transition is at most 80 ps at every corner and data transition 120 ps. SLVT cells are at most 28% of all cells, and LVT is the default flavour.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Item
     - Derivation
     - Figure
   * - Slot
     - 2 x 1.176 ns
     - 2.353 ns
   * - Throughput each way
     - 2,048 bit / 2.353 ns
     - 870.4 Gb/s
   * - Headroom over eight ports
     - 70.4 / 870.4
     - 8.1%
   * - SEC-DED check bits
     - Section SEC-DED
     - 7, 7, 7, 6, 7, 6
   * - Macro area
     - Section Outline
     - 11,426 um2
   * - Halo area
     - 4(w + h) + 16 per macro
     - 3,349 um2
   * - Core at 6,000 um2 of cells
     - 52% over the core less macros and halos
     - 128.2 x 205.2 um
   * - Pins per edge
     - Section Pins
     - 164, 48, 1,088, 1,133
   * - Flops
     - See below
     - about 25,900
   * - Placed timing budget
     - 5% of 1,176 ps
     - worst slack -59 ps
   * - Memory read and decode
     - 1,176 - 35 uncertainty - 229 clock to output with 5% OCV - flop setup
     - about 880 ps for decode and wire
   * - Decision to command
     - Section Decision pipeline
     - 8 cycles, limit 9

The flop estimate at 1,024 flows is the per-wheel registers (256 x 47 = 12,032), the pushed chains (2,304), the flow bits (2,048), the pass-through (2,176), the selectors (8 x 161 = 1,288), the round state and copies of the eight ports (about 2,400), the write-back buffer (24 x 71 = 1,704) and about 2,500 for the pipelines with their history, the port registers, the credit counters and the register block, about 26,500 in all. At 0.36 um2 per scan flop the flops alone take about 9,500 um2, so the cell area is well above the planning estimate of 6,000 um2 and the outline grows with it. The synthesis record gives 24,386 flops and 166,582 cells at 1,024 flows for an earlier netlist, more than three times the planned 50,000 cells, because the per-wheel arrays with several read and write ports need wide multiplexers (synthesis record, sections First full synthesis and Flow count). Every kit flop also needs a multiplexer to hold its value under an enable, so synthesis turns register enables into clock gates, whose test enables the scan swap connects to ``scan_en``. That took the netlist to 133,032 cells (run record First full pass to GDS and sign-off, run 15).

Rules from model checking
-------------------------

The Murphi models (Model checking document) found that the rules below are each needed. Without any one of them a model run stops with a counterexample, which the testbench repeats as a directed case. Rules 13 to 15 were found on the first version of back-to-back visits, and the design must follow them.

1. The free-pointer cache lowers the free-list length when it issues a refill read. The response to a read of the list's last pointer leaves the head as it is, because a spill during the read has already made the returned pointer the head.
2. A refilled flow that is still linked raises a count-only join (section Refills).
3. A wheel join pushes a wheel only when its listed bit is clear, and a push never writes the slot-list entry of a round in flight (section Rounds and list moves).
4. A visit that makes no command gives back its credit (section Credits).
5. Joins wait on the pending chain and are spliced only in a service write, and a held resume flow is never overwritten (section Flow joins and the splice).
6. An enqueue that decodes while the enqueue two cycles ahead of the same flow has not yet written its result takes that enqueue's cell as the old tail.
7. A leave is cancelled when the successor is backlogged again at the modify stage.
8. The write-back buffer keeps a flow's entry from the cycle of its read until that operation's modify stage, the read cycle included.
9. A wheel join is applied in the phase A after the enqueue's result, and a drop in phase B judges membership at the start of its cycle, so a join and a drop of one wheel in one cycle leave the wheel pushed again.
10. A visit issued before the wheel-status write of an earlier visit of its wheel takes its next flow and resume flow from the newest such visit past its decode.
11. A cell is served only when it is the flow's last, or when the link read was made for the head that is present at the modify stage. A visit whose head has moved since its link read is a pass.
12. A visit that took its flow from the history serves nothing and writes no flow word when that flow has been taken out of its ring since the history entry was made.
13. A ring of one is given up only when no other visit of its wheel is in flight, or when the only one is an orphan of the leave that made the ring one of one (section Leaves and passes). This holds also for a ring kept for later visits, which the last of them gives up. A visit that empties its flow by serving the cell of that flow's own count-only join, which lands in the same cycle, gives the ring up when membership before the join is 0.
14. A visit counts as an orphan only for a removal made after its history entry, that is within 4 + e cycles before its modify stage, where e (0, 2 or 4) is the entry's age in cycles past decode when the visit issues. A fixed window of eight cycles also catches a flow that was taken out and spliced back before the entry was made.
15. The join applied in the cycle of a visit's wheel-status read is passed on as the visit's flow only for a new ring. A restarted wheel serves its refilled flow.

The models also showed that an enqueue decoding in the cycle in which a dequeue empties the same flow still writes the old tail's link, one cycle after that cell was freed. The write needs no guard, because no stage reads that link before the cell's next append writes it again.

Verification
------------

A SystemVerilog reference model steps once per scheduling decision, and the self-checking top-level testbench compares every dequeue command with it. The runs and the comparison rules are in the Verification document. The flow-state pipeline and the message protocols (pointer ownership and the wheel lists) are model-checked in Murphi, and what the models cover, leave out and found is in the Model checking document.
