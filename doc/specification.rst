Gwadar-SWDP specification
=========================

Gwadar-SWDP is the cut-through datapath of a 16-lane, four-port PCIe Gen5 switch. Each x4 port delivers TLPs on its own receive clock into a two-clock staging buffer. An ingress unit on the 1.0 GHz core clock decodes and routes each TLP as soon as its header beat is in, and asks an allocator for the egress. The TLP then crosses a 4x4 crossbar to the egress unit, which drives the port's transmit stream. A TLP cuts through when its egress is idle and has credits for the whole TLP, and is otherwise stored and forwarded. The block is one flat level, ``gwadar_swdp``, in ASAP7, with about 92,000 synthesized cells and eight ``fakeregfile_128x64`` SRAMs. The core clock runs on a planned trunk into five regional clock gates. Run F2 (commit b0422db) synthesized 91,659 cells and had 99,301 placed after routing. That is twice the first estimate of 46,000, which left out the four-beat holding entries, the receive input registers and header slots, and the full-width egress skid buffers (runs/first_synthesis.rst). No logic is added or removed to approach the estimate.

What is seen at the ports and in the configuration registers is in the interface note (doc/interface.rst). This note covers how the block does it and the sizes, margins and budgets behind it. It refines the architecture note of the requirements, and the review findings that changed it are in doc/design_review.rst.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock and region
     - Job
   * - ``swdp_rx_front``
     - 4
     - ``rx_clkP``
     - input register, SRAM write, header slots, write pointer, receive flush, NP release pulses
   * - ``swdp_ingress``
     - 4
     - ``clk_core``, port region P
     - slot read, decode and route, descriptor queue, holding queue, SRAM read, freed pointer, NP release count
   * - ``swdp_alloc``
     - 1
     - ``clk_core``, crossbar region
     - one round-robin allocator per egress and one for the configuration unit, credit limits and counters, egress and input busy flags
   * - ``swdp_xbar``
     - 1
     - ``clk_core``, crossbar region
     - 4x4 crossbar register, and a narrow fifth output to the configuration unit
   * - ``swdp_egress``
     - 4
     - ``clk_core``, port region P
     - transmit register, skid buffer
   * - ``swdp_config``
     - 1
     - ``clk_core``, ungated
     - configuration space, routing registers, completions, Unsupported Request, broadcast and PME_TO_Ack, unroutable counters
   * - ``swdp_credit_input``
     - 1
     - ``clk_core``, ungated
     - two register stages for the credit returns
   * - ``swdp_clock_ctrl``
     - 1
     - ``clk_core``, ungated
     - region busy and wake terms, enable registers, the five gates
   * - wrappers
     -
     -
     - ``swdp_sram_pair`` (two ``fakeregfile_128x64``), ``swdp_clock_gate`` (ICG cell), ``swdp_clock_mux`` (test clock select), ``swdp_sync`` (two flops), ``swdp_reset_sync``

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - staging buffer per port
     - 128 beats of 128 bits (2 KB)
     - two 128x64 SRAMs side by side, four 512-byte TLPs
   * - header slots and descriptors per port
     - ``DESC_ENTRIES`` = 7 (4 to 16 accepted)
     - the smallest count that keeps full rate at 64-byte payloads, see below
   * - holding entries per port
     - ``NP_ENTRIES`` = 2, four beats each (the fourth beat 32 bits)
     - the longest legal non-posted TLP is a 128-bit CAS with digest, 4 beats
   * - free space to accept a header
     - 32 beats
     - a started TLP always has room to finish, malformed ones included
   * - pointers
     - 8 bits (7-bit row and a wrap bit), Gray coded across clocks
     -
   * - credit counters
     - 12 bits header, 16 bits data, per egress and class
     - scaled flow control fits

At one beat a cycle a 64-byte TLP takes 5 beats and arrives every 5 cycles. Its slot is taken when its header beat is accepted and freed when the freed pointer, after the ingress has read its last beat, has crossed back to the receive side. That is about 20 to 27 cycles, so 5 or 6 slots are in use. The freed pointer follows the reads beat by beat, because it steps one beat a cycle and would otherwise stay a whole TLP behind the reads for as long as they continue.

The first synthesis at 8 entries gave about 95,000 cells, twice the planned 46,000, so ``DESC_ENTRIES`` is the smallest count that keeps full rate. The sustained workload gave 1000 per mille at 7 and 8 entries over ten seeds, with mixed and with pure 64-byte payloads, and 998 to 1000 at 6 (runs/first_synthesis.rst). The buffer then holds at most about 45 beats, well inside the 96 beats that leave 32 free.

Receive side
------------

The receive front end registers each beat it takes and writes it into the SRAM pair at the write pointer, in the next cycle or, behind an early end, once the filling has ended. A header beat is also written into header slot k mod N, where k counts the port's TLPs and N is ``DESC_ENTRIES``. The extent is computed from the header beat and capped at 32. The slot's abort flag is written in the cycle that writes the TLP's last beat. The write pointer and its Gray register advance after the write, one beat per cycle, so the Gray code changes one bit at a time.

A header beat is taken only when a slot is free and at least 32 beats are free, counted against the synchronized freed pointer. A slot is free once the freed pointer has passed the end of the TLP that last used it. ``rxP_ready`` is a register, computed from the state after the current cycle's transfer.

Malformed TLPs are handled at the input. When ``end`` arrives early, the abort flag is set and the write pointer is stepped to the extent, one beat a cycle, which fills the missing beats. ``rxP_ready`` falls one cycle after the early end is taken, so one more beat can be taken, and it waits in the input register until the filling ends. When the extent is reached without ``end``, the abort flag is set with the last beat and later beats are dropped until ``end``.

Core side
---------

Slot read and decode
~~~~~~~~~~~~~~~~~~~~

The ingress keeps the start address of its next TLP. When the synchronized write pointer has passed that address, the header beat is in the SRAM and in its slot, so the ingress captures the slot in a register (the qualified crossing). In the next cycle it decodes class, extent, credits and destination, and enqueues a descriptor. Routing uses the configuration registers as described in the interface note. The decode also marks Type 1 requests that must become Type 0, TLPs for the configuration unit, unroutable TLPs (a pulse to the configuration unit's counter), and non-posted TLPs over 4 beats, which are malformed and dropped once their last beat is in.

Requests and grants
~~~~~~~~~~~~~~~~~~~

Each ingress presents two requests to ``swdp_alloc`` in every cycle, each from a register of its own: its ring head and its oldest parked entry. A ring head that is not complete asks as cut-through, and a parked entry always asks as store-and-forward. A request drops for one cycle after its own grant, while the register loads the next ring head or parked entry; a grant of the other request leaves it standing, so neither is kept out of the allocator's view in a pattern of cycles set by the other's grants. The allocator decides a grant within the cycle, and the grant steers the SRAM read address of the same cycle, so the grant register and the SRAM's address capture share one edge.

A grant to egress d needs all of these:

- the request names d and, for the header and data credits alike, the limit is infinite or covers the TLP, checked against consumed counts that include every earlier grant;
- the input is free, and no other egress grants the same input in this cycle;
- for a cut-through request, egress d is idle: nothing granted to it, nothing on its way to it and its skid buffer and transmit register empty;
- for a store-and-forward request, egress d is free;
- the egress flow-control permit of d is set;
- the duplicate enable registers show the crossbar region and the source port region clocked at the coming edge.

The configuration unit presents two more requests, from its completion holder and its posted holder, and shares crossbar input 0 with ingress 0. Before the egress allocators, each input chooses one of its requests, and it chooses only among those that can be granted in that cycle, which means their egress or the configuration unit's sink is free and accepting, the credits suffice and the input is free. Three turns decide when two can be granted:

- an ingress's ring head against its parked entry, passing to the other at each grant of either,
- the completion holder against the posted holder, passing at each grant of either,
- ingress 0 against the configuration unit on input 0, passing at each grant on input 0.

A turn passes on grants alone, so a request that cannot be granted never keeps another from being seen, however long other traffic keeps its own egress busy. The chosen request then meets the egress's round robin. The choice is made within the grant cycle, so grant to SRAM read address stays within one cycle. A fifth allocator grants TLPs to the configuration unit when it can take one of that class.

Credits for the whole TLP are taken at the grant. When a cut-through TLP ends aborted, the ingress reports it with its last read, and the allocator takes its credits back from the consumed counts.

Reads and the crossbar
~~~~~~~~~~~~~~~~~~~~~~

After a grant the ingress reads one beat a cycle, each only below the synchronized write pointer and only while the egress permit is set. Read data goes into the read data register, which also carries start, end, abort, the destination and, for the configuration unit, the kind of TLP. A parked TLP is sent from its holding entry into the same register. Type 1 to Type 0 conversion clears DW0 bit 24 there. The crossbar registers each output from the input that names it. The egress has a transmit register that drives the port and a skid buffer that takes the beats still in flight when ``txP_ready`` falls, so no beat is lost. Its permit is registered and leaves room for every beat that can be in flight.

Input and egress busy flags clear at the edge that ends the cycle of the last read, so the allocator arbitrates again in the next cycle. The next grant and its first read then fall in that cycle, directly behind the last read, so back-to-back TLPs on one input or to one egress lose no beat. A grant in the last read cycle itself would put two reads on one SRAM port in one cycle.

Freeing and release
~~~~~~~~~~~~~~~~~~~

Buffer space and slots are freed in order. The freed pointer moves past a TLP once its last beat has been read, or once it has been parked or dropped, and steps one beat a cycle so that its Gray code changes one bit at a time. A non-posted TLP is released when its entry is freed: after its last read, when the configuration unit has taken it, or when it is dropped. Released at its grant, a third read from the port could arrive while the granted one still holds its holding entry, and find none free. The ingress counts released non-posted TLPs in a 2-bit Gray counter that steps at most once a cycle. The receive side turns each step into one ``rxP_np_release`` pulse. With at most two unreleased non-posted TLPs, the counter never runs more than two steps ahead of the receive side.

Parking
~~~~~~~

A non-posted TLP at the ring head that is complete and is not granted when it asks is copied into a free holding entry. Its ring space and slot are then freed, and the TLPs behind it go on. Because the link layer keeps at most ``NP_ENTRIES`` unreleased non-posted TLPs in the block, a holding entry is always free when one is needed. A parked TLP asks again from its entry, beside the ring head, so a parked TLP never holds up the ring head and the ring head never holds up a parked TLP. A younger parked TLP waits behind the older one, which non-posted ordering allows, and the interface leaves the order between parked TLPs free.

Configuration unit
~~~~~~~~~~~~~~~~~~

The configuration unit takes whole TLPs from the narrow crossbar output: Type 0 configuration requests and broadcast messages from port 0, PME_TO_Ack from ports 1 to 3, and every unroutable non-posted request. It holds a completion holder and a posted holder, and each asks for crossbar input 0 with a request of its own, so a completion that waits for credits never holds up a posted message and the reverse. Each request drops for one cycle after its own grant, and while the unit sends the second beat of a TLP; a grant of the other holder leaves it standing. At the grant the unit registers only which holder was granted, and the beat is selected from that holder in the next cycle, so the grant does not reach the 128 data bits. The holder keeps its contents until the beat has gone, since a new TLP needs several cycles to reach it. Its allocator grants a non-posted request only while the completion holder is free, and a posted message only while the posted holder is free. While the posted holder has copies of a broadcast from port 0 still to send, ingress 0's ring head does not ask at all, so it neither takes a grant nor parks, and nothing from port 0 passes the message.

Latency budget
~~~~~~~~~~~~~~

Core cycles from the header beat's transfer to the first beat on the transmit stream, without contention and from stopped regions. The Gray bus is allowed d = 0.8 ns and placed for about 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - header beat written, write pointer Gray register
     - 1 (receive clock)
   * - Gray bus and phase to the first synchronizer stage
     - up to 1 + d
   * - second synchronizer stage
     - 1
   * - port and crossbar regions wake (enable register)
     - 1
   * - slot capture
     - 1
   * - decode and route, request register
     - 1
   * - grant and SRAM read address
     - 1
   * - SRAM read data register
     - 1
   * - crossbar register
     - 1
   * - transmit register
     - 1
   * - total
     - 10 + d, of the 12 allowed

The egress region does not add a serial wake. It is woken by the decode result that names it two cycles before its first beat arrives, and the grant needs only the crossbar and source port enables, because no egress flop changes at a grant.

Throughput
~~~~~~~~~~

In steady state at one beat a cycle, the egresses are never idle, so TLPs are stored and forwarded. A TLP of 5 beats is complete in the buffer about 3 cycles after its last beat, while the previous TLP to that egress still has reads to issue, and the allocator grants it in the cycle after the previous TLP's last read. So every egress sends one beat a cycle without gaps, given enough credits. With TLPs of mixed length, store and forward needs a backlog of one longest TLP (18 beats), and since the receive side runs at exactly one beat a cycle the backlog can only grow by a lost transmit beat. At full rate with mixed payloads, each egress idles about 15 cycles once, after its first 18-beat TLP has cut through, while the next 18-beat TLP arrives to be stored. It loses nothing after that, and the sustained rate holds.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk_core``
     - switch PLL, north edge
     - 1.0 ns
     - reference
   * - ``rx_clk0`` to ``rx_clk3``
     - each port's PHY, west edge
     - 1.0 ns nominal, with spread
     - asynchronous to ``clk_core`` and to each other
   * - ``scan_clk``
     - tester
     - 10 ns
     - shift mode only

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Signal
     - Scheme
     - Bound
   * - ``rx_clkP`` to ``clk_core``
     - write pointer, 8-bit Gray
     - ``swdp_sync``, two flops
     - max delay 0.8 ns, data only
   * -
     - header slots and abort flags
     - qualified by the synchronized write pointer
     - max delay 1.0 ns
   * -
     - SRAM data
     - inside the macro
     -
   * - ``clk_core`` to ``rx_clkP``
     - freed pointer, 8-bit Gray
     - ``swdp_sync``
     - max delay 0.8 ns
   * -
     - NP release count, 2-bit Gray
     - ``swdp_sync``
     - max delay 0.8 ns
   * - inputs
     - ``rst_core_n`` into every domain, ``rst_rxP_n`` into ``rx_clkP``
     - ``swdp_reset_sync``
     - max delay 1.0 ns

No other signal crosses. Nothing sits between synchronizer stages, and each Gray count is used alone, never combined with another synchronized value. The Gray bound is 0.8 ns so that delay plus up to 80 ps of launch skew stays under one source period, and a pointer is never sampled torn. A header slot is written at least one receive cycle before the write pointer that covers it, and it is read only after that pointer has passed two core flops, so the slot is stable long before the 1.0 ns bound ends. The abort flag is written at the same edge as the pointer's step over the last beat, and it is read only after that step has passed two core flops, so the 1.0 ns bound still holds for it.

Clock trunk and gating
~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters on the north edge above the crossbar, passes ``swdp_clock_mux`` and runs as a trunk of four placed buffers on M7, at the minimum width and double spacing, to a hub north of the keep-out. The rule is defined on M6 and M7 only, and every clock net above the leaves is routed on M6 and M7. The trunk is not drawn at double width, because the kit's width table on these layers allows only 32, 160, 288, 416 and 544 nm, and every short double-width jog breaks the rule against even width multiples. The five ICGs stand together at the hub, so their clock pins see the clock 130 to 160 ps after the ``clk_core`` pin and within 20 ps of each other. Each gated branch gets its own tree, and so does the ungated branch, which serves the configuration unit, the synchronizers, the credit-return registers and the enable registers. The ungated branch taps the trunk one stage before the hub.

The tree builder balances each tree on its own. The six core trees are then brought to one window by buffers at their roots: a tree whose middle arrival is early is delayed until its middle meets the latest tree's middle, and never past the latest sink of all. Each SRAM clock pin gets a buffer of its own beside the pin, fed from the same net as the nearest leaf buffer of its tree, so that the pin sees as many stages as the registers around it. The read clocks hang on their port region's gated tree and the write clocks on the receive tree.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - gate clock pins from the ``clk_core`` pin
     - 130 to 160 ps, all five within 20 ps
   * - insertion delay, every domain, ``scan_clk`` in shift mode too
     - at most 350 ps
   * - skew, every domain, SRAM clock pins included
     - at most 80 ps (planned 50)
   * - registers on port paths
     - within 50 ps of the clock's mean arrival over all its registers, at every corner
   * - ``clk_core`` flops behind a regional gate
     - at least 80% (planned at least 82%)

The budget is set at SS on the arrival midway between the early and the late derate, as our trunk report counts it:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Basis
   * - ``clk_core`` pin to the gate clock pins
     - 145 ps, lowered to no less than 131 ps where shift-mode insertion needs it
     - the middle of the 130 to 160 ps window
   * - gate clock pin to registers and SRAM clock pins
     - at most 195 ps
     - 340 ps of insertion, 10 ps inside the limit
   * - ``scan_clk`` pin to the core mux, against the ``clk_core`` pin
     - about 10 ps later
     - so the latest core sink in shift mode must stay within 340 ps, and the gates go earlier where it does not
   * - skew of each core tree, SRAM clock pins included
     - about 40 ps, trees aligned on their middles
     - 70 ps in all, 10 ps inside the limit
   * - difference between the flow's parasitics and sign-off's
     - 8 ps on the trunk, -15 to +7 ps on the branch means, -10 to -21 ps on the scan feeds
     - F2, the clock stage's placement parasitics against sign-off's extraction

The trunk and trees are built on placement parasitics, which differ from the routed layout by the last row, so the routed database is trimmed on its own extraction (the kit's rules and via resistances, as sign-off extracts). The trim changes only the threshold flavour of clock cells, which share one footprint, so no wire moves: trunk stages above the ungated tap set the gates' mean, root buffers align the trees, the SRAM clock buffers move towards their tree's middle, and the scan feeds meet their targets.

Each region's enable register sits beside its gate. Its next value is the region's busy term or a wake term, and an enable of 1 in one cycle means the region is clocked at the next edge. During the core reset every enable is forced to 1, so gated flops see their synchronous reset.

.. list-table::
   :header-rows: 1

   * - Region
     - Busy
     - Wake
   * - port P
     - ingress P has work (an unseen write pointer, a descriptor, a request, parked entries, reads, a freed or release pointer still stepping), egress P holds or expects beats
     - any waiting request that names egress P, from a ring head, a holding entry or the configuration unit
   * - crossbar
     - any request, any TLP granted or in flight, credit-return stage 1 or 2 holding an update
     - any synchronized write pointer that its ingress has not seen, the configuration unit's requests

The gate sees the clock about 150 ps before the flops that it feeds, so the enable path from the busy logic to the gate is timed to the gate's own arrival and gets a short cycle.

In shift mode every clock mux selects ``scan_clk`` and every gate is held open by ``scan_en``. The core mux takes ``scan_clk`` straight from the pin, and each receive mux through repeaters along the north and west edges. The receive trees are about 150 ps shallower than the core trees, so each receive feed is padded until the middle of its tree, seen from ``scan_clk``, meets the middle of the core window. Pads of about 20 ps come first and finer ones after. The feed spread is therefore large by design, and insertion and skew over all ``scan_clk`` sinks are the targets.

The ungated ``clk_core`` flops are those of the configuration unit (about 900), the core-side synchronizers, the two credit-return stages and the enable registers. On placement P3 they were 1,233 against 10,649 gated flops (descriptors, holding queues, read data registers, crossbar, egress and allocator), a gated share of 89.6%. The final figure comes from the final netlist.

Local clock gates
~~~~~~~~~~~~~~~~~

Release 2.0 adds local clock gates below the regional gates. Most flops of the block hold their value in most cycles, and in release 1.0 each of them took every clock edge behind a 2:1 hold multiplexer. In release 2.0 the registers that load rarely are clocked through a gate of their own. The function, the pins, the outline, the port budgets and every target stay as in release 1.0. The netlist is new, so the block is closed again from synthesis to GDS.

The gates are inserted at synthesis by ``flow/synth_lp.tcl``, which runs the stock synthesis script and wraps its flop mapping. Just ahead of the mapping, Yosys's ``clockgate`` takes the fine-grained flops of each listed register and gives every group that shares one clock and one load enable an ``ICGx2_ASAP7_75t_L``, with the enable on ``ENA``. The gate then replaces the hold multiplexer. ``clockgate`` ties each new gate's ``SE`` low, and the next command of the same step connects every one of them to ``scan_en``, as on the regional gates, so every gate is open in shift mode. ``make local-gates`` holds every local gate's ``SE`` to ``scan_en`` in CI and at sign-off. No RTL changes.

A flop whose synchronous reset acts whatever its enable is (reset over enable) is rewritten before the insertion, with the reset ORed into the enable (``dfflegalize`` to the enable-over-reset form, then ``opt_merge``). Its gate therefore opens while the reset is asserted, and the flop takes its reset with the gate otherwise shut. During the core reset every regional enable is also forced to 1, so the reset reaches every gated flop of ``clk_core``. The receive-side registers with a reset take it from their own receive reset synchronizer in the same way.

Some registers are never gated, whatever their enable. They are chosen by structure in the same synthesis step, not by the list: the configuration unit, every synchronizer stage, every Gray pointer register, the region enable registers, and every flop that reaches a region enable through logic alone (the busy and wake terms). On the census netlist this leaves 1,243 flops out.

Census
^^^^^^

The list of registers comes from a census of the load enables (``make lp-census``). It synthesizes the RTL with a gate on every group that has a load enable, runs the sustained workload of the testbench (``+test=workload``, 6,269 core cycles) on that netlist with a gate model that counts its enabled edges, and writes the load rate of each group. A register is listed where its groups load on at most half of the workload's cycles. A gate costs about what one or two idle flops cost, so a group of N flops that loads at rate r saves N(1 - r) flop clocks against that, and breaks even near r = 1 - 2/N (0.75 for eight flops). The limit of one half is a chosen margin below that, which leaves room for other traffic than the workload's. Groups under eight flops are not gated, because the census has few of them and they hold few flops. The listed registers are in ``flow/lp_gates.txt``, written by the census script.

.. list-table:: Census on the workload, by kind of register (groups of every port added)
   :header-rows: 1

   * - Registers
     - Gated flops
     - Gates
     - Load rate
     - Clock
   * - holding entries (``hold_beat0_q`` to ``hold_beat3_q`` and their fields)
     - 3,528
     - 44
     - 0 to 0.13
     - port region
   * - header slots (``slot_header_q``, ``slot_end_q``)
     - 2,156
     - 56
     - 0.012
     - ``rx_clkP``
   * - egress skid buffers (``skid_q``)
     - 2,096
     - 16
     - 0
     - port region
   * - descriptor queues (``queue_q``)
     - 1,190
     - 28
     - 0.013
     - port region
   * - header capture fields (``capture_*``)
     - 408
     - 4
     - 0.094
     - port region
   * - allocator credit limits (``limit_*``)
     - 336
     - 12
     - 0.002 to 0.068
     - crossbar region
   * - configuration completion path (``sink_*``, ``u_xbar.cfg_*``)
     - 267
     - 2
     - 0.003 to 0.005
     - crossbar region
   * - credit-return stages (``credit_*``, ``first_*``)
     - 248
     - 8
     - 0.085 to 0.098
     - ``clk_core``, ungated branch
   * - other state of the ingress, receive front end and allocator
     - 252
     - 24
     - 0 to 0.19
     - each

Left ungated are the groups that load on more than half of the cycles: the egress input and transmit registers (1,048 flops in 12 groups, 0.95 to 1.00), the ingress beat registers (552 in 8, up to 0.99), the receive input registers and SRAM write data (552 in 8, 0.89 to 0.90), and the stream and done pointers (88 in 8, 0.97 to 1.00). So are 115 groups of fewer than eight flops that load less often, with 220 flops among them.

In all, 194 local gates stand in front of 10,481 flops. On the workload these flops are shut on 98.7% of their clock edges, the same as 10,343 flops shut on every edge. The regional gates were open on 90 to 94% of the workload's cycles, which is why release 1.0's gating saved little on this workload.

Power goal
^^^^^^^^^^

Release 1.0 drew 113.57 mW on the workload, 66.81 mW of it in the eight SRAMs (their Liberty plus the assumed 3 mW each) and 46.76 mW in the logic and its clocks (sign-off power check, run F7). The goal of release 2.0 is the logic and its clocks at no more than 80% of that, 37.41 mW, so about 9.35 mW must go. By the kit's Liberty a flop whose clock is shut saves about 1.1 to 1.6 uW, its clock pin and its share of the leaf net and buffers, so 5,800 to 8,500 flops must be shut on nearly every cycle. The census gives about 10,300.

Gates in the trees
^^^^^^^^^^^^^^^^^^

The builder sees each gate's clock pin as one sink of its region's tree, so a gate at a leaf would add its own delay and its group's tree to its group, about 90 ps at SS, where release 1.0's latest ``clk_core`` sinks already arrive at 330.9 ps. A gate therefore gets no tree of the builder's below it: a group of more than 48 flops is split by location into parts of about 40, each part gets a clone of the gate, and each gate or clone stands in the middle of its flops and drives them itself, the strongest gate (``ICGx8DC``, SLVT) where a part has more than 24 flops and ``ICGx4`` (SLVT) otherwise. Each gate takes a spot of its own. A gate whose clock pin the tree builder leaves unconnected is hung on the net of its feed tree whose driver stands nearest, and the clock stage stops if there is none. Each region's local gates are therefore fed from the region's root instead: a feed buffer beside the root drives a tree of their own, which the tree builder builds in the same call as the other trees. A gate and its feed thus take the place of the region tree's stages, and the gated groups arrive about when the region's ungated registers and SRAM pins do. While the trees are built and balanced and the SRAM clock pins are hung as in release 1.0, each feed buffer takes the clock from its root's own input, so that no SRAM pin hangs on a feed tree. The feeds then go onto their roots, the root pads of that first balance are taken out, and the six core trees are balanced again as in release 1.0, on the arrivals of all their registers, the gated ones included. The receive trees' gates are fed the same way. Port registers that are gated (the skid buffers, the header slots, the credit-return stages) are held within 50 ps of their clock's mean by the same balance. Insertion and skew in every domain count every register, and the trunk report lists each local gate's clock pin and the arrivals of its group.

The ECO stage's clock trim later steps each SRAM clock buffer towards the middle of all the registers of its tree, the gated ones included.

A local gate sees its clock before its flops, like the regional gates, so its enable path gets less than a cycle. The enable is timed against the gate's own clock arrival by the cell's clock-gating check. A fed gate sees the clock about as much earlier as its group's own delay, about 90 ps at SS. Three groups of enables start at input ports: ``txP_ready`` reaches the skid buffers' gates through the egress's skid logic, the credit returns reach the first credit-return stage's gates, and ``rxP_valid`` and ``rxP_start`` reach the header slots' gates through the header accept. Their budgets (500 ps after the mean arrival of ``clk_core``, 400 ps after that of ``rx_clkP``) leave less time to a gate than to a flop, so these paths are judged at the clock stage.

The sign-off power check takes its activity from a simulation of the final netlist on the workload, so every gated clock net carries its own toggle rate, and release 1.0's figure came from the same check on its own final netlist. Both are computed at TT.

In shift mode every local gate is open through ``scan_en``. In capture mode it follows its enable, as the regional gates do, and a gated register loads only where its enable is set. The scan chains are stitched as in release 1.0, one clock domain to each chain.

Resets
------

``rst_core_n`` passes a ``swdp_reset_sync`` into ``clk_core`` and one into each ``rx_clkP``. ``rst_rxP_n`` passes its own into ``rx_clkP``. Every flop has a synchronous reset or none, so every flop can become a scan flop.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core reset
     - Every unit, every receive side included, returns to its reset state. Credits and infinite marks are cleared, windows and bus ranges become empty, counters and the captured bus number return to zero, and every TLP inside is lost. Transmit streams stop, possibly mid-TLP.
   * - receive reset of port P
     - The receive front end flushes: ``rxP_ready`` falls, the beat in the input register is still written, and a partial TLP is ended as aborted by stepping the write pointer to its extent. Pointers, slots and the release count are kept, so TLPs already received are forwarded and no release is lost or repeated. The core side sees only a TLP that ends aborted.

Test
----

Synthesis maps flops without scan. Our own script swaps them to SDFH cells and stitches eight chains by location, one per receive domain and four in the core domain, so no chain crosses a clock. Chains invert, since SDFH has only QN, and none ends on a synchronizer's first stage. In functional mode ``test_mode`` and ``scan_en`` are held at 0. In shift mode both are held at 1 and ``scan_clk`` runs at 100 MHz. Capture mode, from release 1.1, holds ``test_mode`` at 1 and ``scan_en`` at 0: every flop loads its functional next state on ``scan_clk``, and each regional gate follows its enable register. The interface note gives the protocol. The flow's own constraints (``constraints/flow.sdc``) leave ``scan_en`` free, because OpenSTA passes no edge through an ICG whose test enable is held at 1. The sign-off constraints of shift hold it at 1, and the flow and sign-off both read the clock gates without that condition.

The functional constraints hold ``test_mode``, so the flow's repairs never see its nets. The clock stage gives each clock mux its own buffer and select inverter, fed from the pin by repeaters at most 60 um apart along the scan clock feeds' path. In shift mode every register takes ``scan_clk``, so the crossings and the stream inputs become paths of one clock. The flow repairs their hold in a session of its own with the shift constraints, before the functional global route. Each ``scan_in`` gets a port buffer when the chains are stitched. Capture times the same paths on the same clock network, because a gate that passes an edge delays it as in shift, so this repair also serves capture. The capture ECO judges capture, ``func`` and ``shift`` again on the routed database and repairs what misses.

Floorplan
---------

The outline is derived from the synthesized netlist by ``flow/floorplan.py``, and was fixed at RTL freeze. In run F2 the figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells as synthesized (91,659)
     - 11,609.7
   * - scan swap, 14,938 flops to their SDFH twins
     - 1,089.0
   * - SRAMs, eight of 8.36 x 33.6 um
     - 2,247.2
   * - total
     - 14,945.9

At 52% starting utilization the core needs 28,742 um2. The die keeps a margin of 1.08 um (four rows) on every side, so the core height h is solved from (1.4 (h + 2.16) - 2.16) h = 28,742 to make the die 1.4:1. That gives h = 142.97 um, which is rounded to 530 rows of 0.27 um. The die width is then rounded to the 0.054 um site.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - core
     - 201.20 x 143.10 um
     -
   * - die
     - 203.36 x 145.26 um
     -
   * - die area
     - 29,541 um2
     - at most 29,600 um2
   * - die aspect
     - 1.400
     - 1.39 to 1.41
   * - starting utilization
     - 51.9%
     - 52%

Sign-off checks the die area and aspect against these goals, which are the specification's outline limits. Rounding to whole rows and sites leaves the starting utilization just under 52%.

A 14 x 14 um keep-out for the die's thermal and process monitor is centred at 40% of the width from the west edge and 35% of the height from the south edge. It is a hard placement blockage and a routing blockage on M1 to M5, and the grid's lower straps stop at its edge.

Data flows west to east in four bands, port 0 at the south:

- The receive front ends lie against the west edge.
- The SRAM pairs stand in two columns that flank the keep-out: ports 0 and 2 west of it, ports 1 and 3 east of it, each pair across the edge of its own band. A pair with its register channel takes about 25 x 33.6 um. The two SRAMs of a pair face their pins (left edge, M4) towards the channel, which holds the pair's write and read registers and their hold buffers.
- Each port's ingress lies east of its pair, and the crossbar and allocators at the centre, north-east of the keep-out, where the four read buses meet.
- The egress units lie against the east edge, and the configuration unit between the crossbar and port 0's ingress.

A receive front end spreads over its band and the gaps of the west column, so no region exceeds 65% cell density at placement. Port 0's and port 1's read buses pass the keep-out on its north side or over it on M6 and M7, and the trunk reaches the hub beside them.

Receive streams and their clocks are on the west edge and transmit streams and credit returns on the east, both in port order from the south. ``clk_core``, the resets and the test pins are on the north edge.

Signal routing uses M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps (M5 over the SRAMs, joining their M4 pins), and an M8 and M9 mesh whose straps are the block's supply pins. The static drop must stay within 2% per rail at the workload's power with 3 mW for each SRAM.

Unsupported
-----------

I/O requests, locked requests, local messages, INTx, broadcast messages with data and TLP prefixes are unroutable. A switch datapath of this kind has no legacy I/O space or interrupt routing, and the link layer handles local messages. Non-posted ones are answered with Unsupported Request.
