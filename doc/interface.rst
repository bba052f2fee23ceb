Gwadar-SWDP interface
=====================

Gwadar-SWDP is the datapath of a four-port PCIe Gen5 switch. Each x4 port hands the block a stream of TLPs on its own receive clock, and the block forwards each TLP through a 4x4 crossbar to one of the four transmit streams on the core clock. Port 0 is the upstream port, ports 1 to 3 are downstream ports. This note gives what is seen at the ports and in the configuration registers, in enough detail to verify the block from it. The block's internals are in the specification.

Ports
-----

Port P is 0 to 3. Every minimum delay is 0 ps. Budgets count from the mean clock arrival at the registers of the named clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Budget (func)
     - Meaning
   * - ``rx_clkP``
     - in
     -
     - west
     -
     - receive clock of port P, 1.0 GHz nominal, with spread
   * - ``rxP_valid``
     - in
     - ``rx_clkP``
     - west
     - input 400 ps
     - a beat is offered
   * - ``rxP_data[127:0]``
     - in
     - ``rx_clkP``
     - west
     - input 400 ps
     - beat data
   * - ``rxP_start``, ``rxP_end``
     - in
     - ``rx_clkP``
     - west
     - input 400 ps
     - first and last beat of a TLP
   * - ``rxP_abort``
     - in
     - ``rx_clkP``
     - west
     - input 400 ps
     - with ``rxP_end``: the TLP is aborted by the link layer
   * - ``rxP_ready``
     - out
     - ``rx_clkP``
     - west
     - output 450 ps
     - the block takes the beat offered in this cycle
   * - ``rxP_np_release``
     - out
     - ``rx_clkP``
     - west
     - output 450 ps
     - one pulse for each non-posted TLP that left the block's ingress
   * - ``txP_valid``
     - out
     - ``clk_core``
     - east
     - output 450 ps
     - a beat is offered
   * - ``txP_data[127:0]``, ``txP_start``, ``txP_end``
     - out
     - ``clk_core``
     - east
     - output 450 ps
     - beat data, first and last beat
   * - ``txP_abort``
     - out
     - ``clk_core``
     - east
     - output 450 ps
     - with ``txP_end``: nullify the TLP
   * - ``txP_ready``
     - in
     - ``clk_core``
     - east
     - input 500 ps
     - the link layer takes the beat offered in this cycle
   * - ``fcP_valid``, ``fcP_init``
     - in
     - ``clk_core``
     - east
     - input 500 ps
     - a credit limit update, or InitFC values
   * - ``fcP_type[1:0]``
     - in
     - ``clk_core``
     - east
     - input 500 ps
     - 0 posted (P), 1 non-posted (NP), 2 completion (Cpl), 3 ignored
   * - ``fcP_hdr[11:0]``, ``fcP_data[15:0]``
     - in
     - ``clk_core``
     - east
     - input 500 ps
     - header and data credit limits of the partner, in whole credits
   * - ``clk_core``
     - in
     -
     - north
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - none
     - north
     - asynchronous
     - core reset, active low, resets the whole block
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - none
     - north
     - asynchronous
     - receive reset of one port, active low
   * - ``scan_clk``
     - in
     -
     - north
     -
     - test clock of shift and capture, 100 MHz
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - north
     - changed with ``scan_clk`` stopped
     - both 0 in functional mode, see `Test modes`_
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``rx_clkP`` (chains 0 to 3) or ``clk_core`` (4 to 7) in func, ``scan_clk`` in test
     - north
     - as the port's stream in func, 2.0 ns in shift and capture
     - eight scan chains

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF.

Streams
-------

Both streams use valid and ready. A beat is transferred at a rising clock edge at which ``valid`` and ``ready`` are both high. ``valid`` and the beat must be held until the transfer. ``ready`` may be high or low without ``valid``, and the block's ``rxP_ready`` is a register output. An idle port out of reset holds ``rxP_ready`` high. On the transmit side ``txP_valid`` may fall between the beats of one TLP, because a cut-through TLP can wait for its own beats to arrive. The link layer must accept such gaps.

``start`` marks the first beat of a TLP, ``end`` its last beat, and a one-beat TLP has both. ``abort`` is only read together with ``end``. On the receive side a beat outside a TLP without ``start`` is dropped, and ``start`` inside a TLP is ignored, so that beat counts as a payload beat.

Beat format
~~~~~~~~~~~

A TLP occupies whole 128-bit beats. The first beat holds the whole header, DW0 in bits 31:0, DW1 in 63:32, DW2 in 95:64 and DW3 in 127:96. Within a header DW the bits are numbered as in the PCIe figures, with byte 0 in bits 31:24. So Fmt is DW0[31:29], Type is DW0[28:24], TD is DW0[15], EP is DW0[14] and Length is DW0[9:0].

The payload starts on the second beat. Payload DW k is in beat 1 + k/4, bits 32(k mod 4)+31 to 32(k mod 4). Its bytes are in little-endian order, so the byte that First DW BE bit j enables is in bits 8j+7 to 8j. The ECRC digest, when TD is set, is the DW after the payload, or DW3 of the first beat for a 3-DW header without data. On the transmit stream, DWs that carry no TLP byte are free (DW3 of the first beat under a 3-DW header when it holds no digest, and the DWs after the TLP's last DW).

The extent of a TLP is its number of beats:

.. list-table::
   :header-rows: 1

   * - TLP
     - Extent in beats
   * - with data, Length L DW (L = 0 means 1024)
     - 1 + ceil((L + TD) / 4)
   * - without data, 3-DW header
     - 1
   * - without data, 4-DW header
     - 1 + TD

The configuration space advertises a Max_Payload_Size of 256 bytes, so legal TLPs take at most 18 beats. A TLP is malformed when its extent exceeds 32 beats, or when its ``end`` does not fall on its last beat. A malformed TLP is ended as aborted at min(extent, 32) beats. When ``end`` comes early, the missing beats are filled with whatever the buffer holds, one a receive cycle, and the beats behind wait for it. When ``end`` comes late, the beats after the extent are dropped. A non-posted TLP whose extent exceeds 4 beats is also malformed. An AtomicOp with a Length that PCIe does not allow but an extent of at most 4 beats (a FetchAdd of 12 DW, for example) is not malformed, and the data after DW0 of such a TLP's fourth beat is free. A TLP that its header already shows to be malformed (extent over 32 beats, or a non-posted TLP over 4 beats) never asks for an egress, so it is dropped once its last beat is in, and never sent nullified.

TLP classes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Fmt and Type
   * - Posted (P)
     - MWr, Msg, MsgD
   * - Non-posted (NP)
     - MRd, MRdLk, IORd, IOWr, CfgRd0/1, CfgWr0/1, FetchAdd, Swap, CAS
   * - Completion (Cpl)
     - Cpl, CplD, CplLk, CplDLk

Only these encodings count: MRd and MRdLk with Fmt 000 or 001, MWr with Fmt 010 or 011, IORd with Fmt 000, IOWr with Fmt 010, configuration reads with Fmt 000 and writes with Fmt 010, Msg with Fmt 001, MsgD with Fmt 011, Cpl and CplLk with Fmt 000, CplD and CplDLk with Fmt 010, and AtomicOps with Fmt 010 or 011. Every other Fmt and Type, a TLP prefix (Fmt 100) among them, belongs to no class. It is unroutable and gets no completion, and its extent is taken from Fmt bits 1:0 as for the listed encodings.

Routing
-------

Every TLP is routed once, from its header, when the ingress decodes it. The routing registers of downstream port d (1 to 3) are its secondary and subordinate bus numbers, its memory window and its prefetchable window, described under Configuration registers. A window with its base above its limit is empty, and so is a bus range with its secondary bus above its subordinate bus.

.. list-table::
   :header-rows: 1

   * - TLP
     - From port 0
     - From port p (1 to 3)
   * - Memory request, AtomicOp, message routed by address (routing 001)
     - port d whose memory or prefetchable window holds the address, else unroutable
     - port d (d not p) whose window holds the address, unroutable if it is p's own window, else port 0
   * - Completion, message routed by ID (routing 010)
     - port d whose bus range holds the target bus, else unroutable
     - port d (d not p) whose bus range holds the target bus, unroutable if it is p's own range, else port 0
   * - Message routed to the root complex (routing 000)
     - unroutable
     - port 0
   * - Broadcast message from the root complex (routing 011), header only
     - the configuration unit, which sends a copy to each of ports 1, 2 and 3
     - unroutable
   * - PME_TO_Ack (routing 101, message code 0x1B)
     - unroutable
     - the configuration unit, which gathers it
   * - Type 0 configuration request
     - the configuration unit
     - unroutable
   * - Type 1 configuration request
     - port d whose bus range holds the bus number, turned into Type 0 when the bus is d's secondary bus, else unroutable
     - unroutable
   * - I/O request, MRdLk, local message (routing 100, INTx among them), routing 110 or 111, broadcast or PME_TO_Ack with data, another message code with routing 101, TLP of no class
     - unroutable
     - unroutable

Messages are routed by their routing field (Type bits 2:0) alone. The message code is read only to recognise PME_TO_Ack. Completions, CplLk and CplDLk among them, are routed by the requester ID.

The address of a 3-DW memory request is DW2[31:2]. For a 4-DW one it is {DW2, DW3[31:2]}. The memory window holds an address when bits 63:32 are zero and bits 31:20 lie between its base and its limit. The prefetchable window holds an address when bits 63:20 lie between its base and its limit. Windows and bus ranges of different ports should not overlap. Where they do, the lowest-numbered port that holds the address wins, and when that is the source port the TLP is unroutable. The target bus is DW2[31:24] for completions (the requester ID), ID-routed messages and configuration requests.

A Type 1 request is turned into Type 0 by clearing DW0 bit 24, which ECRC does not cover, so the digest stays valid.

Every unroutable TLP is dropped and counted in its port's unroutable counter once its last beat is in, or, for a non-posted request, when the configuration unit takes it. An unroutable non-posted request of a listed encoding is answered with an Unsupported Request completion from the configuration unit, sent back on the port the request came from. An unroutable TLP that ends aborted or malformed is dropped without a count or a completion. I/O requests, local messages and INTx are not supported, because a PCIe switch of this kind carries no legacy I/O or interrupt routing and the link layer handles local messages. Locked requests are not supported either.

A TLP that the link layer aborted, and every malformed TLP, is never counted. When it was granted before its last beat arrived (cut-through), it is sent with ``txP_abort`` and ``txP_end`` on its last beat, and the link layer must nullify it. Otherwise it is dropped. Poisoned TLPs (EP set) pass unchanged.

Ordering and forwarding
-----------------------

TLPs from one port leave in the order they arrived, with one exception. A non-posted TLP at the head of its port's queue that is complete and is not granted when it asks is parked in one of its port's two holding entries, and the TLPs behind it go on. Parked TLPs leave when they are granted, in a free order among themselves. So a posted TLP or a completion is never passed by a later TLP of its port, and a blocked non-posted TLP never stops a posted TLP or a completion. The order between TLPs of different ports is free, except as the round robin below states.

A TLP cuts through when, at its first request, it is not yet complete, its egress is idle (nothing granted to it or on its way to it) and the egress has credits for the whole TLP. A TLP that is not granted then is stored and forwarded: it asks again once its last beat is in the buffer. Back-to-back TLPs to one egress are sent without a lost beat.

Each egress grants round robin over the four ingress ports. After a grant to port i, port i+1 has the first priority at that egress. When two ports ask for one egress in one cycle, the one nearer after the last granted port wins, and the other is granted later, on the same terms. A TLP that asked as cut-through and lost falls back to store and forward.

The configuration unit's TLPs enter the crossbar beside port 0. Port 0 and the configuration unit take turns when both could be granted in one cycle, and a request that cannot be granted does not hold up the other. A TLP from port 0 that follows a broadcast message waits until the configuration unit has sent every copy, so nothing passes the message.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency runs from the ``rx_clkP`` edge that transfers a header beat to the ``clk_core`` edge that transfers the TLP's first beat on its transmit stream, with ``txP_ready`` high. Without contention it is at most 12 core cycles, including a wake from stopped regions. Each port sustains one beat per core cycle in each direction when every TLP carries at least 64 bytes of payload, the partners return credits in time and ``txP_ready`` stays high.

A completion of the configuration unit is timed from the request's last beat. When the request is alone in the block, the completion's first beat is transferred at the 18th ``clk_core`` edge after the ``rx_clkP`` edge that transfers the request's last beat, or at the 19th when the request has four beats (a 128-bit CAS with digest). Alone means that all of these hold:

- every earlier TLP has left the block or been dropped, and no other beat is offered on any receive stream until the completion has left
- no ``fcP_valid`` is high in that time
- the completion's egress has Cpl credits for it and ``txP_ready`` is high
- ``rx_clkP`` runs at the frequency of ``clk_core``

This holds for every completion in the Completions table below, on every port. The count assumes that the write pointer crosses to ``clk_core`` at the first ``clk_core`` edge after it changes, as it always does in a simulation without delays. In silicon the crossing can take one cycle more at some phases of ``rx_clkP``, and the completion then leaves one edge later. The crossbar region stops while the configuration unit makes the completion, and one of these cycles wakes it again. Other traffic or a credit update can keep the region running, and the completion then leaves one cycle earlier. Contention can delay it.

Flow control credits
--------------------

``fcP_*`` carries the credit limits that port P's partner advertises, in whole credits: a header limit modulo 4096 and a data limit modulo 65536 for each of P, NP and Cpl. Each TLP takes one header credit and ceil(Length/4) data credits when it carries data, none otherwise. The digest costs no data credit.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset
     - limits, credits consumed and infinite marks return to zero, so nothing is sent until InitFC
   * - ``fcP_valid`` with ``fcP_init`` (InitFC)
     - sets the header and data limit of ``fcP_type``. A zero field makes that limit infinite until the next core reset
   * - ``fcP_valid`` without ``fcP_init`` (update)
     - sets the header and data limit of ``fcP_type``. An infinite limit stays infinite
   * - grant
     - the TLP's credits are added to the credits consumed, modulo 4096 and 65536
   * - cut-through TLP ends aborted
     - its credits are taken back from the credits consumed, because the partner discards it

A TLP is granted only when, for header and data alike, the limit is infinite or (limit - (consumed + needed)) mod 2^n is at most 2^(n-1), with n = 12 or 16. The check is made in the grant cycle against consumed counts that include every earlier grant. An update sampled at a ``clk_core`` edge counts for every grant decided after the second edge that follows it. So a credit return in the cycle of a grant does not count for that grant. The link layer sends InitFC again after every core reset. The block takes ``fcP_valid`` from the fourth ``clk_core`` edge after ``rst_core_n`` rises, and ignores it before.

Non-posted release
------------------

``rxP_np_release`` is high for one ``rx_clkP`` cycle for each non-posted TLP whose header beat port P accepted, once that TLP has left the ingress: its last beat read for its egress, taken by the configuration unit, or dropped. A grant alone does not release it. A parked TLP is released when it leaves its holding entry. Pulses are at most one a cycle, so several releases due together come in consecutive cycles.

The link layer keeps at most two non-posted TLPs in the block that have not been released (the NP_ENTRIES of the specification). It may present posted TLPs and completions past non-posted TLPs that it holds back. It keeps its count through ``rst_rxP_n``, and sets it to zero with a core reset.

Resets
------

Both resets are asynchronous inputs, synchronized inside. In the table, "sampled low" counts rising edges of the port's own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_core_n`` low
     - Resets the whole block, every receive side included. It must be held for at least 8 cycles of every clock, with every clock running. ``txP_valid`` falls and stays low, ``rxP_ready`` falls and stays low, credits are zero until the next InitFC. A TLP on a transmit stream is cut off without ``txP_end``, and the link layer must drop it. TLPs inside the block are lost.
   * - ``rst_rxP_n`` low
     - Flushes port P's receive side alone. ``rxP_ready`` falls. The link layer starts no TLP while ``rst_rxP_n`` is low. The beat already taken is still written to the buffer. A TLP that was only partly received is ended as aborted at its extent. It also ends the dropping of beats after a late end, so the next beat with ``start`` begins a TLP. Every TLP already received is still forwarded, and non-posted releases are neither lost nor repeated (those due during the reset come after it). It must be held for at least 8 ``rx_clkP`` cycles.

``rxP_ready`` and ``txP_valid`` are low from the third edge of their clock after the reset input falls until at least the third edge after it rises. ``txP_start``, ``txP_end`` and ``txP_abort`` are low from the fourth edge after the reset input falls until the first beat is offered. No beat is taken while the logic behind a port is in reset. A beat offered in the first cycle after a reset ends simply waits for ``rxP_ready``.

``rx_clkP`` may stop while port P's receive stream is idle. It must run through ``rst_rxP_n`` and ``rst_core_n``, so that the reset and the flush can finish.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ingress ports ask for one egress in one cycle
     - The round robin of that egress picks one; the other is granted later. A cut-through request that lost is stored and forwarded.
   * - A credit update in the cycle of a grant
     - The grant is checked against the earlier limit; the update counts from the third cycle.
   * - Configuration write to a routing register while TLPs are routed by it
     - A TLP decoded after the write has taken effect uses the new value. The write takes effect before its completion is queued. TLPs of other ports decoded in between may use either value, and each TLP is routed by one value only. Software must wait for the completion before it relies on the new value.
   * - A configuration unit TLP and a port 0 TLP at crossbar input 0
     - They take turns when both could be granted in one cycle. A request that cannot be granted does not hold up the other. A whole TLP is sent before the other starts.
   * - ``rst_rxP_n`` while a cut-through TLP from port P is being sent
     - The TLP is completed at its extent and sent with ``txP_abort`` on its last beat; its credits return to the pool.
   * - ``rst_core_n`` mid-TLP
     - Everything stops; ``txP_valid`` falls without ``txP_end``.
   * - A parked non-posted TLP and the next TLP of the same port
     - The order is free.
   * - A broadcast message and the TLPs behind it on port 0
     - Every copy is sent before the next TLP from port 0 asks.

Configuration space
-------------------

The configuration unit answers Type 0 configuration requests that arrive on port 0. Device number 0 is the block. Function 0 holds the block's own registers, and functions 1 to 3 hold the bridge registers of downstream ports 1 to 3. A request to another device or function, or with Length other than 1, is answered with an Unsupported Request completion. Registers that are not listed read as zero and ignore writes. Byte enables apply to writes.

.. list-table::
   :header-rows: 1

   * - Function
     - Offset
     - Bits
     - Access
     - Name
   * - 0 to 3
     - 0x00
     - 31:0
     - RO
     - Device ID and Vendor ID, parameters ``DEVICE_ID`` and ``VENDOR_ID``
   * - 0 to 3
     - 0x08
     - 31:8
     - RO
     - Class code 0x060400 (PCI-to-PCI bridge)
   * - 1 to 3
     - 0x18
     - 15:8, 23:16
     - RW
     - Secondary and subordinate bus number
   * - 1 to 3
     - 0x20
     - 15:4, 31:20
     - RW
     - Memory base and limit, address bits 31:20
   * - 1 to 3
     - 0x24
     - 15:4, 31:20
     - RW
     - Prefetchable base and limit, address bits 31:20. Bits 3:0 and 19:16 read 0001 (64-bit)
   * - 1 to 3
     - 0x28
     - 31:0
     - RW
     - Prefetchable base, address bits 63:32
   * - 1 to 3
     - 0x2C
     - 31:0
     - RW
     - Prefetchable limit, address bits 63:32
   * - 0
     - 0x40
     - 15:0, 31:16
     - RO
     - Unroutable TLPs of port 0 and port 1, wrapping at 65536
   * - 0
     - 0x44
     - 15:0, 31:16
     - RO
     - Unroutable TLPs of port 2 and port 3

The core reset leaves every window and bus range empty: bases and the secondary bus reset to all ones, limits and the subordinate bus to zero. The counters reset to zero. ``VENDOR_ID`` and ``DEVICE_ID`` are parameters of ``swdp_config``, 16'h0000 by default. The top does not pass them on, so the hardened block answers 16'h0000 for both, and other values need a new synthesis. The block takes its bus number from the Bus field of every Type 0 configuration write that the configuration unit takes, before it makes the write's completion (captured bus number, reset to zero). A write with EP set is not applied (its bus number is still captured) and is answered with an Unsupported Request completion.

Completions
~~~~~~~~~~~

The configuration unit makes the completions below, each with a 3-DW header and the Requester ID, Tag (with T9 and T8), TC and Attr (all three bits) of the request. LN, TH, TD, EP and AT are zero. The Completer ID is {captured bus number, device 0, function}, where the function is the one addressed or, for an Unsupported Request, the port that received the request.

.. list-table::
   :header-rows: 1

   * - Request
     - Completion
     - Status
     - Length, Byte Count
   * - Configuration read
     - CplD (Fmt 010, Type 01010), data in beat 1 bits 31:0
     - 000
     - 1, 4
   * - Configuration write
     - Cpl (Fmt 000, Type 01010)
     - 000
     - 0, 4
   * - An unroutable MRd
     - Cpl (Fmt 000, Type 01010)
     - 001 (Unsupported Request)
     - 0, byte count of the read
   * - An unroutable MRdLk
     - CplLk (Fmt 000, Type 01011)
     - 001
     - 0, byte count of the read
   * - An unroutable AtomicOp
     - Cpl (Fmt 000, Type 01010)
     - 001
     - 0, Length x 4 for FetchAdd and Swap, Length x 2 for CAS
   * - Any other unroutable non-posted request, a configuration request that the block does not serve, or a poisoned configuration write
     - Cpl (Fmt 000, Type 01010)
     - 001
     - 0, 4

The byte count of a read is 4 bytes for each DW of its Length (Length 0 meaning 1024), less the bytes that First DW BE disables below its lowest enabled byte and those that Last DW BE disables above its highest one. For Length 1 both ends come from First DW BE, and First DW BE 0000 gives 1. A byte count of 4096 is sent as 0. The Lower Address of a read's completion is address bits 6:2 with bits 1:0 from the lowest enabled byte of First DW BE (00 when First DW BE is 0000), so an MRd of Length 1 with First DW BE 0001 at address 0x1234 gets Byte Count 1 and Lower Address 0x34. Every other completion has Lower Address 0. A completion is sent on the port that the request came from and takes Cpl credits there. A completion does not wait for any posted message of the configuration unit, and a posted message does not wait for a completion.

Messages
~~~~~~~~

A header-only broadcast message (Msg, routing 011) from port 0 is copied unchanged to ports 1, 2 and 3, in that order, each copy taking one P header credit. With TD set the copy keeps its digest beat. The configuration unit gathers PME_TO_Ack from ports 1, 2 and 3. When all three have arrived it sends one PME_TO_Ack (Fmt 001, Type 10101, message code 0x1B, Requester ID {captured bus number, 0, 0}, Tag 0, other fields zero) on port 0, and starts gathering again at once, so a PME_TO_Ack that arrives while that message waits for a credit counts for the next round. A second PME_TO_Ack from a port within one round counts once.

Test modes
----------

``test_mode`` and ``scan_en`` select one of three modes. The fourth setting, ``test_mode`` 0 with ``scan_en`` 1, is not defined.

=======  =============  ===========  =================================================  ==================================
Mode     ``test_mode``  ``scan_en``  Clock at every flop and SRAM clock pin              Regional clock gates
=======  =============  ===========  =================================================  ==================================
func     0              0            ``clk_core`` or ``rx_clkP``, by domain              follow their enable registers
shift    1              1            ``scan_clk``                                        held open
capture  1              0            ``scan_clk``                                        follow their enable registers
=======  =============  ===========  =================================================  ==================================

In both test modes every clock mux passes ``scan_clk``, and the functional clock inputs are ignored. The receive clock feeds are padded so that ``scan_clk`` reaches every flop and SRAM clock pin within one window (305.1 to 342.3 ps after the pin at SS, 173.0 to 222.3 ps at FF, in the trunk report of run F6). Shift loads and unloads the eight chains. In capture every flop loads its functional next state. The enable registers of the five regional gates stand on the ungated branch, so they take every capture edge. A gate passes a capture edge when its enable register held 1 before that edge, and a region whose enable was 0 keeps its state, its SRAMs' read ports included. Each enable register takes its next state like any other flop, so a region stops or starts one edge after its enable changes, exactly as in functional mode.

A pattern runs as follows:

1. Shift: 2,966 edges of ``scan_clk`` load every chain, the length of the longest one, while the previous response is unloaded.
2. ``scan_clk`` stops low, and ``scan_en`` falls.
3. Capture: one or more edges of ``scan_clk`` at 100 MHz, with ``scan_en`` at 0.
4. ``scan_clk`` stops low, and ``scan_en`` rises for the next load.

Any number of capture edges may follow one load. Every path between flops and SRAMs is timed on ``scan_clk`` at 10 ns in setup and hold, the crossings between the functional clocks included, so consecutive capture edges behave as functional cycles with all five clocks equal. A two-flop synchronizer is then a fixed two-edge pipeline. Capture is not at speed: paths are only known to meet 10 ns, not 1 ns. Between the edges ``test_mode`` stays 1 and ``scan_en`` stays 0.

Tester timing
~~~~~~~~~~~~~

As for every port of the block, the budgets count from the mean arrival of ``scan_clk`` at the registers, 322.3 ps after its pin at SS and 197.9 ps at FF in run F6 (the integration note gives these means). A tester that times against the pin adds that mean. Counted so, the stream, credit and scan inputs change at the earliest at the mean arrival and are stable from 2.0 ns after it until the next one, and the outputs are valid from 2.0 ns before the next mean arrival. The same budgets hold in shift.

``scan_en`` reaches the SE pin of every flop and the test enable of every regional gate. It must change only while ``scan_clk`` is stopped low, at least one period (10 ns) after the last edge and at least one period before the next one. The gates' latches are open while the clock is low, so a gate follows the new value before its next edge without a glitch. Every mode holds ``scan_en`` constant, so its own delay is measured apart (``make scan-enable-delay``). On release 1.0's database it reaches the last of its 14,943 pins 1.88 ns after the pin at SS and 1.33 ns after it at FF, well inside the period on either side.

Entering and leaving test
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` drives the select of every clock mux, and a clock edge during its change can reach the flops as a short pulse. On entry, ``test_mode`` rises first, then ``scan_en`` rises with ``scan_clk`` stopped, and the first action is a full load, which overwrites every flop whatever such a pulse left. ``test_mode`` then stays 1 until the last unload. On exit, ``scan_en`` falls, ``scan_clk`` stops low, and ``test_mode`` falls. The block's state is then arbitrary, so ``rst_core_n`` must be held low for at least 8 cycles of every clock, with the clocks running, before any traffic.

Resets in capture
~~~~~~~~~~~~~~~~~

Each reset input is a static input of the pattern. It is set while ``scan_clk`` is stopped, before ``scan_en`` falls, and held until after the last capture edge, and a pattern may hold any of them low. The reset synchronizers are on the chains, so a pattern can also assert a domain's synchronous reset through the loaded state of its synchronizer, with the reset input held high. The first stage takes the input at every edge, and the second stage drives the reset, active while it holds 0.

========================  ============================  ==========================================
Loaded (first, second)    Edges that sample the reset   Note
========================  ============================  ==========================================
1, 1                      none                          no reset
1, 0                      the first                     a region closed at that edge is not reset
0, 1                      the second                    a region closed at that edge is not reset
0, 0                      the first and the second      every region is reset at the second edge
========================  ============================  ==========================================

A flop of the domain takes its reset value at an edge that samples the reset only if its region passes that edge, and flops without a reset load their next state as usual. The core reset synchronizer of ``clk_core`` resets the core domain, and the one in each receive domain resets that receive side, as ``rst_core_n`` does in each domain. The core domain's reset also sets every region's enable, so every gate is open at the edge after one that sampled it. A receive reset synchronizer flushes its port's receive side as ``rst_rxP_n`` does, and keeps the pointers and slots.

SRAMs in capture
~~~~~~~~~~~~~~~~

The SRAM contents are not on the chains. On a capture edge an SRAM writes when its write enable is 1, and reads into its output register when its read enable is 1, with the enables, addresses and data present at that edge. The write clock is on the receive tree, which no gate stops. The read clock is on the port region's gated tree, so a region whose gate is closed at an edge does not read. The contents and the output register are unknown at the start of each pattern, so a read returns a known word only from an entry written earlier in the same pattern. A word written at the first capture edge is read into the output register at the second and captured by a flop at the third at the earliest. The loaded write pointer and read address both advance as in functional mode, so the two ports can meet on one entry at any capture edge, not only the first. The write clock then reaches the SRAM 2 to 18 ps before the read clock (run F6, at SS and FF), for which the SRAM view gives no figure, and the read data of such an edge is unknown. The pattern set must mask or avoid it.
