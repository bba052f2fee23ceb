Gwadar-SWDP verification
========================

The self-checking testbench drives the four receive streams of one ``gwadar_swdp`` instance, takes its four transmit streams and plays the link partner on each credit-return port. Every output is predicted from the interface note (Gwadar-SWDP interface) alone: routing, Type 1 to Type 0 conversion, order per source port, parking, nullify and drop, the configuration unit's completions and messages, credits and non-posted releases. Three checks of progress rest on the specification instead: a parked TLP gets its turn beside the ring head and beside a younger parked TLP (Parking), the configuration unit's allocator is round robin (Units), and a stream reads only under its own egress permit (Reads and the crossbar). Verilator builds it with ``--binary --timing``, and it runs from the project root once for each plusargs entry in ``design.json``, with ``+period_ns`` added last.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/gwadar_swdp_tb.sv``
     - top: clocks, resets, the design, link layers, run start and end
   * - ``tb/swdp_tests.svh``
     - the twelve runs and the case-file reader, included by the top
   * - ``tb/swdp_tlp_pkg.sv``
     - header fields, extent, class, credits, TLP builders, the TLP and expected-TLP objects
   * - ``tb/swdp_model_pkg.sv``
     - configuration space, routing, and the expected outputs of each received TLP
   * - ``tb/swdp_env_pkg.sv``
     - scoreboard, link partner credit state, shared knobs and counts
   * - ``tb/swdp_rx_driver.sv``
     - link-layer transmitter on one receive stream
   * - ``tb/swdp_link_partner.sv``
     - link-layer receiver on one transmit stream, credit returns
   * - ``tests/cases/model_cases.txt``
     - directed cases written by the reference model's generator, read by ``test=cases``

The receive clocks run at the core period unless a run sets them slower, faster or with a triangular down-spread, and they can take a one-off phase step. Resets change between clock edges. The core reset is held for more than 12 core cycles and a receive reset for 8 to 14 cycles of its clock. A watchdog ends every run.

Checking
--------

- The scoreboard keeps one list of expected TLPs per egress. An entry is made when the header beat is accepted, from the routing registers that the bench's own copy of the configuration space holds at that time. A TLP seen on a transmit stream must match an entry by its header beat, and then beat by beat. Anything else is an invented or duplicated TLP, and an entry still open when the block is idle is a lost one.
- A posted TLP or a completion may never be passed by a later TLP of its source port at one egress. Non-posted TLPs may be passed, because of parking. The configuration unit's completions and messages are free in order. Broadcast copies count as TLPs of port 0, so nothing later from port 0 may pass them.
- An aborted or malformed TLP either appears nullified, with all its extent, or not at all. Where the run makes the outcome certain (an idle egress with credits and a TLP that is still arriving, or an egress without credits) only that outcome passes. A TLP whose header already shows it malformed (extent over 32, or a non-posted TLP over 4 beats) must never appear.
- Beats are compared on their header, payload and digest DWs. The other DWs of a beat are not specified, since a holding entry keeps only 32 bits of its fourth beat.
- Each link partner tracks the limits it has advertised and the credits it has received, from the header's Length, and flags any TLP beyond them. A nullified TLP's credits are given back. The partner returns credits by itself after a delay, or only when a run tells it to.
- Each link layer keeps at most two unreleased non-posted TLPs in the block and counts ``rxP_np_release`` pulses. Releases may never outnumber accepted non-posted TLPs, no pulse may come during a receive reset, and the counts must agree whenever the block is idle.
- Stream rules: ``txP_abort`` only with ``txP_end``, ``txP_start`` only between TLPs, an offered beat held until taken, ``txP_valid`` and ``rxP_ready`` low from the fourth edge of a reset to the third edge after it, and no unknown output after reset. Verilator is two-state, so the unknown-value checks act only in four-state simulation.
- Latency is counted in ``clk_core`` edges from the receive edge that takes the header beat to the transmit edge that takes the first beat. The rate is counted over 4000 core cycles that open mid-cycle, so the window holds exactly 4000 edges of every clock.
- Where a run times the configuration unit's completions, each must take exactly 18 ``clk_core`` edges from the receive edge that takes the request's last beat, or 19 for a 4-beat request, as the interface note gives for a request alone in the block. The run also counts the completions it timed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Covers
     - Review finding
   * - ``test=workload``
     - Port p sends 64 to 256-byte writes and completions to port p+1, all four ports in and out at once, partners returning credits after 20 cycles. Prints ``FIGURE rate_permille``, the lowest of the eight directions. Receive clocks at the core period, so the run also gives the activity for power.
     - DR-10 (full rate at 64 bytes)
   * - ``test=latency``
     - One TLP at a time from every port to every other port (a 64-byte write and a read), 64 idle cycles before each, at eight receive phases. Prints ``FIGURE latency_cycles``, the worst of the 192 samples, which must be at most 12.
     - DR-03
   * - ``test=contention``
     - Three ports streaming to one egress with the round robin checked, back-to-back TLPs with no idle cycle, one NP credit left and two 1-beat reads, two cut-through requests in one cycle, a slow write from every port that loses its cut-through request to a stalled egress and must not leave before its last beat is in (``lost_cut_through_waits``), crossbar input 0 shared by port 0 and the configuration unit, back-to-back after a transmit stall, and a stalled tx0 while 2-beat requests to the configuration unit from ports 0 to 3, and the TLPs behind them, must pass. A stalled tx0 with its transmit register and skid buffer full, where 1-beat TLPs for tx0 wait and port 2's write passes its parked read. At every egress, the configuration unit's Unsupported Request waiting for a Cpl header credit and for a Cpl data limit more than 2^15 ahead of the consumed count, and its messages waiting for a P credit. Port 0's writes and completions passing its request parked for the configuration unit (a configuration read or write, or an unroutable read), while the unit's completion for port 0 or port 3 waits for a Cpl credit (``beside_waiting_completion``, ``beside_waiting_unsupported``). On every port, a 2-beat IOWr parked behind the port's own Unsupported Request that waits for a Cpl credit, later sent from its holding entry and counted once in the unroutable counters, which are then read (``parked_unsupported_counted``). Port 0's writes and port 2's Unsupported Request waiting at tx2, where the credit returned first lets its own TLP go alone (``turns_on_credit_return``), and where port 1's 17-beat write holds tx2 and at most one write of port 0 may leave before the Unsupported Request, in 12 trials (``turns_after_busy_egress``). Port 0 streaming writes of 4 to 17 beats to tx2 from a backlog while the configuration unit holds a PME_TO_Ack for tx0 and an Unsupported Request completion for tx1, one of them without a credit, where the other must leave after at most two of port 0's writes, counted from the time it takes alone, with its request arriving in 12 consecutive cycles (``turns_beside_port0_stream``).
     - DR-05
   * - ``test=credits``
     - Infinite Cpl from InitFC, kept after an update, infinite headers with finite data, reads parked without NP credits while 70 writes and completions pass them, parked reads granted while their input streams a long write, data limits one credit short and exactly met, 70 64-byte writes with digest through 64 data credits, and 4110 256-byte writes through one egress so that both counters wrap. After a core reset, with finite Cpl and infinite P credits at every egress: completions from every other port waiting at the Cpl header limit and at the data limit and leaving on the update, and a CplD from each of them alone waiting one data credit short, a parked read leaving while a completion waits at its port's ring head, and the older of two parked reads leaving while the younger one waits. Ports 0 and 3, or 1 and 3, streaming writes of 4 to 17 beats to tx2 while port 1 or port 0 has a read parked for tx3 without an NP credit, where the 2-beat write behind the read must leave after at most two of their writes started more than 12 cycles after its header beat, arriving in 12 consecutive cycles (``write_beside_parked_read``). Before the core reset, port 3's 1-DW read parked for tx2 without an NP credit while ports 0 and 1 stream writes of 4 to 17 beats to tx2 and port 3 streams 200 completions without data to tx1, with the credit returned in 12 consecutive cycles, where the read must leave after at most two of their writes started after the time it takes alone (``parked_read_beside_own_stream``). On every port, a slow write behind a slow CAS that asked once as cut-through and was parked for lack of an NP credit, with the port's older parked read granted in one of 32 consecutive cycles, where the write must cut through to its idle egress (``cut_through_after_parking``).
     - DR-01, DR-02, DR-05, DR-16, DR-18
   * - ``test=abort``
     - Link-layer abort stored and dropped, abort after cut-through nullified, poisoned TLPs, malformed writes at 5, 6, 18 and 33 beats with and without digest (early, exact and late end, slow and at full rate, extent 33 always dropped), 1-beat TLPs with a late end, non-posted TLPs over 4 beats dropped, a 128-bit CAS with digest parked and sent whole, start inside a TLP, beats outside a TLP, aborted and malformed configuration requests, and on every port a write that ends early with the next write directly behind it.
     - DR-04, DR-21
   * - ``test=config``
     - Every register of every function read at reset, written with eight byte-enable patterns and read back, read-only and unlisted registers, Unsupported Request for device, function and Length, every unroutable kind from every port, encodings of no class, aborted unroutable requests, the counters, broadcast copies with and without digest, PME_TO_Ack gathering, a poisoned write to port 1's memory window that must leave the window as it was, move the captured bus number and get Unsupported Request from function 0, a new captured bus number, and the round robin of the configuration unit (a PME_TO_Ack from port 3 taken while ports 1 and 2 stream 300 of them).
     - DR-06
   * - ``test=routing``
     - Memory and prefetchable windows at base, limit, one below and one above, with 3-DW, 4-DW and address-routed messages from every port, an empty window, a 32-bit prefetchable window, bus ranges at their edges with completions, ID-routed messages and Type 1 requests (converted on the secondary bus), messages to the root, overlapping windows and ranges. Type, status, Byte Count and Lower Address of Unsupported Request completions on every port for MRd (3-DW and 4-DW, Length 1, 3, 64 and 1024, partial and empty byte enables), MRdLk (answered with CplLk), CAS, FetchAdd, Swap, I/O and configuration requests.
     - DR-06
   * - ``test=reset_core``
     - Three core resets in mixed traffic, one cutting a TLP on a transmit stream, a TLP offered on every port in the first cycle after each, InitFC on the fourth edge, an NP InitFC on the second edge that must be ignored, registers back at their reset values.
     - DR-02, DR-12
   * - ``test=reset_rx``
     - Each receive reset alone in mixed traffic, cutting a TLP, with the rest of it offered without start on ports 1 and 3, a receive reset during a slow cut-through TLP (nullified, credits back for two more TLPs that need them), a 1-beat read in the input register at the reset, all four resets at once, release counts throughout.
     - DR-15, DR-19
   * - ``test=clocks``
     - Mixed traffic with receive clocks 0.6% fast with idle beats, 2% slow, and with 0.5% to 2% spread and up to 10% idle beats, then a second set with the roles changed.
     - none
   * - ``test=gating``
     - Single TLPs after 60 to 120 idle cycles, a credit return while every region is stopped, a parked read for a stopped egress, freed-pointer updates behind a stalled egress and a refill after idle, bursts between idle gaps with configuration reads. Then 20 requests, each alone in the block at four receive phases, whose completions must leave on the exact edge: configuration reads and writes, Unsupported Request on port 0, and reads and 4-beat CAS requests that downstream ports send into their own windows.
     - DR-03, DR-17, DR-20
   * - ``test=cases``
     - The reference model's directed cases from ``tests/cases/model_cases.txt``: routing, Type 1 conversion, configuration, completions, Unsupported Request, the Byte Count and Lower Address of Unsupported Request completions for reads, locked reads, AtomicOps and I/O reads from every port, broadcast and PME_TO_Ack, counters.
     - DR-06

Every run starts with InitFC sampled at the fourth edge after the core reset, so a lost first update shows in every run.

Case files
----------

``tests/cases/model_cases.txt`` is plain text, one item per line, numbers in decimal. Each case starts from a core reset and InitFC on every port, infinite unless a ``credit`` line says otherwise. Sends of one port go in file order, and the link layer does not reorder them in this run.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``case NAME``
     - start of a case
   * - ``credit P T HDR DATA``
     - InitFC of port P's partner for type T (0 P, 1 NP, 2 Cpl), 0 for infinite, only before the first send
   * - ``send P N ABORT``
     - a TLP of N beats on port P's receive stream, ``rxP_abort`` on the last beat when ABORT is 1
   * - ``expect E S N NULL``
     - a TLP of N beats on transmit stream E from source S (4 for the configuration unit), NULL 0 intact, 1 nullified, 2 nullified or dropped
   * - ``beat HEX [MASK]``
     - one beat, bits 127:0 in 32 hex digits, with an optional compare mask
   * - ``drain``
     - wait until everything sent has been handled and the block is idle
   * - ``end``
     - a drain, then the case is closed

Expected TLPs of one egress and source are listed in arrival order. A configuration request that depends on an earlier one follows a drain, because non-posted TLPs of one port may be reordered.

Model counterexamples
---------------------

Each rule that the protocol models hold was broken once in a copy of a model (model/murphi/README.rst). The run that covers the same case in the design is listed beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule broken in the model
     - Failing case
     - Run
   * - release at grant
     - a third read finds no free holding entry
     - ``test=credits`` (parked reads with release counts), ``test=reset_rx``
   * - no wait behind a broadcast
     - a TLP from port 0 passes the broadcast
     - ``test=config``, ``test=cases`` (broadcast copies are port 0 TLPs in the order check)
   * - no credit give-back after an aborted cut-through TLP
     - credits not conserved
     - ``test=reset_rx`` (two more TLPs need the credits back), ``test=abort``
   * - configuration unit takes a request with its completion holder full
     - unexpected TLP for a full holder
     - ``test=config`` (unroutable requests from every port)
   * - no parking
     - deadlock
     - ``test=credits`` (reads parked while 70 writes and completions pass)
   * - crossbar busy term without the credit-return stages
     - a credit update lost while the crossbar region is stopped
     - ``test=gating`` (credit return while every region is stopped)
   * - port busy term without beats on their way
     - a beat lost at a stopped egress
     - ``test=gating`` (parked read for a stopped egress), ``test=latency``
   * - grant in the last read cycle
     - two beats for one egress in one cycle
     - ``test=contention`` (back-to-back TLPs, beat by beat)
   * - credit test against counts one edge late
     - one NP credit spent twice
     - ``test=contention`` (one NP credit, two 1-beat reads)
   * - input 0 arbiter choosing without regard to whether a request can be granted, and turning also when both ask and neither is granted
     - a write of port 0 stuck behind its parked request while the configuration unit's completion waits for a Cpl credit
     - ``test=contention`` (``beside_waiting_completion``, ``beside_waiting_unsupported``)
   * - input 0 arbiter choosing without regard to whether a request can be granted, and turning on grants alone
     - a completion of the configuration unit starved beside port 0's parked reads
     - ``test=contention`` (input 0 shared, ``turns_on_credit_return``, ``turns_after_busy_egress``)
   * - candidates presented in a fixed order
     - TLPs stuck behind a parked read
     - ``test=credits`` (parked read leaving while a completion waits at the ring head)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result on the RTL
     - Figures
   * - ``test=workload``
     - pass
     - ``rate_permille 1000``
   * - ``test=latency``
     - pass
     - ``latency_cycles 11``
   * - ``test=contention``
     - pass
     -
   * - ``test=credits``
     - pass
     -
   * - ``test=abort``
     - pass
     -
   * - ``test=config``
     - pass
     -
   * - ``test=routing``
     - pass
     -
   * - ``test=reset_core``
     - pass
     -
   * - ``test=reset_rx``
     - pass
     -
   * - ``test=clocks``
     - pass
     -
   * - ``test=gating``
     - pass
     -
   * - ``test=cases``
     - pass
     - 18 cases

The table gives the function checks (``signoff run signoff/gwadar_swdp.toml -j 6 --only lock,design,bench,coverage,mutants``) on the RTL of commit aeaa7ba, with the tests for the mutants below in the bench. Every run passed with rate 1000 and latency 11, the runs covered 1042 of 1042 lines and 415 of 415 branches, and the twelve runs took 2.3 s together, the bench check 78 s with its build.

The same figures came from the sign-off bench and mutants check on commit 7f98203 (``signoff run --only lock,design,bench,mutants``). The workload's rate is 1000: every port took and sent one beat a cycle through the 4000-cycle window, with the bench offering a beat every cycle, holding ``txP_ready`` high and returning credits 20 cycles after each TLP. The rate was 997 before the freed pointer was changed to follow the reads, and 999 on two seeds after, until the workload opened each stream with two 18-beat writes (runs/full_rate.rst). Over seeds 1 to 10 the rate was 1000 every time and the latency 11. Every run passed with random initial values in the design and the bench (Verilator's ``--x-initial unique``) on an earlier commit.

All twelve runs together took 2.6 s on the sign-off build, and the whole bench check, build included, took 101 s.

After the framing flags of the transmit register were given a reset (Netlist checks, below) and the link partner was given a check that they stay low from the core reset to the first beat, the function checks on commit 724a877 gave the same figures: rate 1000, latency 11, 26 of 30 and 18 of 20 mutants caught, and 100% of lines and branches. The twelve runs took 3.7 s.

After ``test=gating`` was given the completion timing, the function checks on commit 1cf3600 (``signoff run signoff/gwadar_swdp.toml -j 3 --only lock,design,bench,mutants,coverage``) passed every run with rate 1000 and latency 11. The twelve runs took 3.7 s together, and the bench check took 268 s with its build.

After the four RTL mends of commit 6333f55 and their tests, the function checks on commit e882b28 (``signoff run signoff/gwadar_swdp.toml --only design,bench,coverage,mutants``) passed every run with rate 1000 and latency 11, covered 1016 of 1016 lines and 395 of 395 branches, and caught 27 of 30 and 19 of 20 mutants. The twelve runs took about 3.0 s together, and the bench check 86 s with its build. Each test of a mend failed on the RTL of commit f8f0281, in a copy of the bench whose models kept the expectations of that RTL: ``test=contention`` with 10 errors (port 0's writes held behind the parked request, and up to 4 of port 0's writes ahead of the Unsupported Request), ``test=config`` with 3 (the poisoned write applied and completed with status 000) and ``test=routing`` with 16 (Byte Count 4, Lower Address 0 and Type 01010 in every Unsupported Request completion of a read or an AtomicOp).

We checked the checks by building the bench on copies of the RTL with one fault each: a fixed-priority allocator, a credit test that allows one data credit too many, no Type 1 conversion, no release pulses, byte enables ignored on one register, and no ``txP_abort``. Every fault failed at least one run.

Three runs check that a request that can be granted is seen by its egress's round robin, whatever the pattern of the other requests of its input. Each fails on the RTL before the rule it checks and passes on the present RTL (``signoff run signoff/gwadar_swdp.toml -j 4 --only lock,design,bench``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - RTL before the rule
     - Present RTL
   * - ``write_beside_parked_read``
     - df79a5d: fails in 6 of 12 phases at every length, up to 19 writes ahead
     - at most 1 write ahead
   * - ``turns_beside_port0_stream``
     - df79a5d: fails in 6 of 12 phases at 4, 6, 8 and 16 beats, up to 20 writes ahead
     - no write ahead
   * - ``parked_read_beside_own_stream``
     - 10e9921: fails in 12 of 12 phases at 4, 6, 8 and 16 beats, where the read leaves only after the writes end (20 to 76 ahead); passes at 5 and 17 beats with at most 2 ahead
     - at most 1 write ahead

At df79a5d an ingress offered its ring head and its oldest parked entry in alternate cycles, and the configuration unit its two holders likewise. At 10e9921 both requests of an ingress dropped for one cycle after any grant to it, so a parked request stood only in the cycles of its ring head's grants. In both, when the egress came free every even number of cycles, the request that could be granted was absent in those cycles.

Mutants
-------

On the present RTL the check catches 26 of the 30 mutants drawn over all modules (86.7%, at least 85% needed) and 18 of the 20 in control logic (90%, at least 70% needed), with the bench of this commit (``signoff run --only lock,design,bench,mutants,coverage``). The draw changed with the allocator's requesters (aeaa7ba) and with the grant-late selects and the one-hot class (30026e3), because the drawn expressions were rewritten. The tests below were added for mutants of these draws, each for a rule of the interface note that no run held before. Under each mutant the run named failed, and without a mutant every run passed. Which requester and egress a mutant of the allocator's loops touches was read from the mutated netlist of the check. The figures come from copies of the RTL with the same change, built with the bench.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Mutant
     - Caught by
     - How
   * - ``swdp_alloc``, ``credit_ok``: ``infinite_hdr_q`` of NP at egress 0 read as 0, for ingress 1's ring head
     - ``test=latency``
     - A read from port 1 to tx0, where the partner advertises infinite NP headers, is not granted from the ring head, so it is parked and sent from its holding entry. It still arrives, but 15 cycles after its header beat. The run fails when any sample exceeds the 12 cycles of the interface note.
   * - ``swdp_alloc``, ``credit_ok``: the flag of a data limit just over 2^15 ahead stuck at 1, for ingress 0's ring head at egress 2
     - ``test=credits``
     - A CplD from port 0 to tx2 with one Cpl data credit too few is granted, and the partner reports the overdraw. Each source sends such a CplD alone to each egress.
   * - ``swdp_ingress``, ``head_chance_q``: set by a complete head instead of an incomplete one, on port 3
     - ``test=contention``
     - A slow write from port 3 that lost its cut-through request to a stalled tx1 asks again as cut-through, and leaves tx1 49 ns before its last beat is in. Every port sends such a write, which must be stored and forwarded.
   * - ``swdp_ingress``, ``stream_count_q``: the parked grant taken as a ring grant, on port 3
     - ``test=contention``
     - Port 3's 2-beat IOWr, parked while the configuration unit holds the port's Unsupported Request for lack of a Cpl credit, is sent from its holding entry without its count, and the configuration read of the counters returns 6 for port 3 instead of 7.
   * - ``swdp_ingress``, ``chance_next``: ``park_final`` read as 0 where a parked entry is granted, on port 3
     - ``test=credits``
     - When the older parked read is granted in the cycle in which a slow CAS's parking ends, the CAS's spent cut-through chance passes to the slow write behind it, which is then stored and forwarded. Every port runs it with the read's credit in 32 consecutive cycles (``cut_through_after_parking``), and the write fails to cut through in phase 17 on each port.

The four survivors of this draw change nothing that the interface note specifies:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no specified behaviour shows it
   * - ``swdp_clock_ctrl``: ``en_port_dup_q[2]`` stuck at 1
     - As in the earlier draw below.
   * - ``swdp_ingress``, ``sram_ren``: ``~stream_active_q`` read as 1, on port 3
     - As in the earlier draw below. A ring request may now stand while a parked TLP streams, and the extra read then takes the stream's own address, whose data is not used.
   * - ``swdp_ingress``: ``capture_credits_q[6]`` stuck at 0, on port 1
     - As in the earlier draw below.
   * - ``swdp_alloc``, ``zone_next``: the flag of a data limit just over 2^15 ahead stuck at 0 after a grant
     - A grant needs the data flags before it, and a grant from the mid or low zone or from the high zone's own test leaves the available credits at or below 2^15, so the flag after a grant can be set only when a credit update or a give-back in the same cycle carries the available credits more than 2^15 past the TLP's need. The flag is set again at the next update. We did not write a test for that cycle, and the mutant survives every run.

Two control survivors are also left, within the bar:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no specified behaviour shows it
   * - ``swdp_alloc``, ``sink_class_ok``: the class 2 item read as class 3
     - No completion is ever requested for the configuration unit. Completions are routed by bus number to a port or dropped as unroutable, and class code 3 never reaches the allocator.
   * - ``swdp_config``, ``tlp_done``: ``~in_abort`` stuck at 1
     - As in the earlier draw below.

The sign-off mutants check on commit e882b28 (the run named under Results) caught 27 of the 30 mutants drawn over all modules (90%, at least 85% needed) and 19 of the 20 in control logic (95%, at least 70% needed). On commit 1cf3600 it caught 26 and 19. One more was proved equivalent. Each run that catches a mutant failed under it and passed without it. The draw is the same as in run F2, where 18 of the 20 control mutants were caught.

The mutants that earlier benches left and this bench catches:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Mutant
     - Caught by
     - How
   * - ``swdp_credit_input``, ``busy``: ``second_valid_q != '0`` stuck at 1
     - ``test=gating``
     - It keeps the crossbar region clocked, so a completion of the configuration unit for a request alone in the block leaves one edge early. The interface note now gives that edge, and all 20 timed completions left 17 edges after the request's last beat instead of 18 (18 instead of 19 for the 4-beat CAS).
   * - ``swdp_alloc``, ``credit_ok``: the match of class 2 inverted
     - ``test=contention``
     - Since commit 6333f55 the credit check also runs for the configuration unit's request. The run fails under the mutant in the test in which the configuration unit's completions wait at every egress for a Cpl header credit and for a Cpl data limit more than 2^15 ahead.

The four survivors below change nothing that the interface note specifies, so we answer them with a reason and not with a test:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no specified behaviour shows it
   * - ``swdp_clock_ctrl``: ``en_port_dup_q[2]`` stuck at 1
     - The allocator reads the duplicate only together with a request of ingress 2. The request register is loaded from a captured slot, a descriptor or a holding entry, or holds its value, and each of these keeps port region 2 busy in the cycle before. So the duplicate is already 1 whenever it is read.
   * - ``swdp_ingress``, ``sram_ren``: ``~stream_active_q`` read as 1
     - It adds reads at the stream's own address while a stream waits for its permit or its data. The read data register and the holding entries take SRAM data only in the cycle after a stream read, a grant or a park read, and those reads keep their enable and address. So the extra data is never used.
   * - ``swdp_ingress``: ``capture_credits_q[6]`` stuck at 0
     - Only a TLP of 253 payload DW or more has 64 data credits. Its extent is over 32 beats, so it is dropped without a request and its credits are never read.
   * - ``swdp_config``, ``tlp_done``: ``~in_abort`` stuck at 1
     - The configuration unit never receives an aborted TLP. TLPs for it are requested only once complete, and a complete TLP that ended aborted or malformed is dropped at its ingress.

We checked this with a copy of the bench that prints every output at every edge of every clock (``txP_data`` only while ``txP_valid`` is high), built on the mutated netlist of F2's mutants check and run with each survivor and with none, seed 1, in all twelve runs. With each of the five survivors of that check (the four above and the ``credit_ok`` mutant, which the configuration unit's request did not reach then) the outputs were the same as without a mutant. With the busy mutant the first difference in every run was the completion of the first configuration write leaving one cycle early.

Coverage
--------

The sign-off coverage check (``signoff run signoff/gwadar_swdp.toml --only coverage``, which ``make coverage`` runs) merges the line and branch coverage of all twelve runs on the RTL. A module counts once, however many instances it has. At least 90% of lines and 90% of branches are needed.

We measured the RTL and testbench of commit ff9ae33 before and after the one exclusion below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.899 % (989 of 990)
     - 100 % (989 of 989)
   * - Branches
     - 99.737 % (379 of 380)
     - 100 % (379 of 379)

No stimulus was added, because the twelve runs already reach every line and branch but one. The point left was the default arm of the class case that forms ``sink_class_ok`` in ``swdp_alloc``. That case lists classes 0, 1 and 2, so its default arm is taken only by class code 3, which no unit sends. An ingress decodes a TLP as posted, non-posted or completion, a parked request is always non-posted, and the configuration unit requests only posted or completion. The other class cases in ``swdp_alloc`` take class 0 on their default arm, so they are reached.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Module
     - Excluded point
     - Reason
   * - ``swdp_alloc``
     - ``default: sink_class_ok[i] = 1'b0;``
     - class code 3 never reaches the allocator, because an ingress decodes and parks only classes 0 to 2 and the configuration unit requests only class 0 or 2

On commit 1cf3600, with the same exclusion, the coverage check gave 100% of lines (996 of 996) and of branches (383 of 383).

Nothing is left uncovered in lines or branches. Note that this coverage does not count values, so the items under Not covered below (the counters' wrap, a credit update in the grant cycle) are still not aimed at, although every line they pass through is reached. With the exclusion in place, the bench and mutants check then gave every run passing, with 26 of 30 and 18 of 20 mutants caught.

Netlist checks
--------------

Two of our own scripts run on the netlist of a placed or routed database, by default ``6_final.odb`` of the flow (``make scan-shift``, ``make reset-xsim``, another database with ``NETLIST_ODB=``). ``scripts/gate_netlist.tcl`` writes the netlist with OpenROAD's ``write_verilog`` and leaves out taps, fillers and decaps, which have no signal pin. A net that shares its name with an instance, which the database allows and Verilog does not, fails the check. The cells are simulated with the kit's own RVT Verilog models, copied at run time under the R, L and SL names by ``flow/netlist_checks.mk``. The copy leaves out each model's timing section and gives every flop and latch output 20 ps, so that a zero-delay clock tree of uneven depth cannot let a flop take its neighbour's new value at the same edge. The SRAMs use ``rtl/sim/fakeregfile_128x64.sv``. We checked the kit models in a small bench first: at a rising clock edge SDFH sets QN to the inverse of SI while SE is high and to the inverse of D otherwise, and the ICG latches ENA or SE while CLK is low and passes CLK when the latch holds 1.

The scan shift check (``scripts/scan_shift.py``, ``tb/gate/scan_shift_tb.sv``) works in two steps:

- It traces each chain in the netlist from ``scan_in[i]`` through SI pins to ``scan_out[i]``, through buffers and inverters only, and so finds the chain's length and inversion parity. A net that reaches no scan input or more than one, a loop, a chain that ends on another output, or a scan flop on no chain fails the check. Where the flow's ``scan_chains.tsv`` is present, each chain must hold the same flops in the same order.
- Verilator then shifts all eight chains at once, with ``test_mode`` and ``scan_en`` at 1, the functional clocks stopped and ``scan_clk`` at 100 MHz through the clock muxes and the open regional gates. Each chain gets a single one among zeros and a single zero among ones, then three lengths of the longest chain in pseudo-random bits. From cycle L on, ``scan_out[i]`` must equal ``scan_in[i]`` of L cycles before, inverted when the parity is odd. Verilator built the kit's sequential UDPs into more than 200 MB of C++ for this block, so the script replaces them with always blocks for this run. Verilator is two-state, so this run shows an unknown value only as a wrong bit.

The reset check (``scripts/reset_xsim.py``, ``tb/gate/reset_xsim_tb.sv``) runs Icarus Verilog in four states, with every flop and the SRAM contents starting at X. The five resets are held low for 16 core cycles with every clock running, the receive clocks 0.6% to 3.4% off the core clock. ``test_mode`` and ``scan_en`` are 0, and the inputs are idle (valid, start, end, abort and credit inputs low, data zero, ``txP_ready`` high). After the release the run waits 48 core cycles and then samples the outputs in 16 core cycles. The control outputs are taken from the netlist's port list: every output except ``txP_data`` and ``scan_out``, that is ``rxP_ready``, ``rxP_np_release``, ``txP_valid``, ``txP_start``, ``txP_end`` and ``txP_abort`` (24 bits). Each one that is X or Z in any sample is printed, and the check fails.

Either check fails when a tool is missing, exits with an error or runs past its time limit, or when the bench does not reach its end. Each has a failing case in ``tests/cases``, run by its own rule:

- ``make scan-shift-bad`` applies ``scan_broken_chain.tcl`` to a copy of the database. SE of the 41st flop of chain 2 and SI of the 101st flop of chain 5 are tied low. The rule passes only if chain 2 fails in simulation, chain 5 fails in the trace and the other six chains pass.
- ``make reset-xsim-bad`` applies ``reset_cut.tcl``, which leaves D of the second stage of port 2's receive reset synchronizer undriven. The rule passes only if the check fails with ``rx2_ready`` unknown.

CI runs the reset pair on the global placement database (``3_3_place_gp.odb``), where a clean-clone run of CI passed with 24 of 24 control outputs known. Results on the placed database (``3_place.odb``) of the current flow, 89,437 cells in the netlist and 4,890 physical-only cells left out, 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Rule
     - Result
     - Run time
   * - ``scan-shift``
     - pass. Chains 0 to 7 hold 727, 783, 783, 783, 2969, 2969, 2969 and 2967 flops (14,950 in all), every chain inverting, the same as the flow's chain list. 8971 cycles, at least 6002 bits compared per chain.
     - 213 s, of which 205 s build the simulation
   * - ``scan-shift-bad``
     - fails as it must. Chain 2 gives 4114 wrong bits of 8188, chain 5 is broken after 100 flops, and 2869 flops are on no chain.
     - 207 s
   * - ``reset-xsim``
     - fails. ``txP_start``, ``txP_end`` and ``txP_abort`` of all four ports are X in every sample. The other 12 control outputs are known.
     - 37 s
   * - ``reset-xsim-bad``
     - fails as it must, with ``rx2_ready`` unknown as well.
     - 37 s

On the global-route database (``5_1_grt.odb``) of the same run, with 97,968 cells in the netlist, ``scan-shift`` passed with the same chains in 195 s and ``reset-xsim`` found the same 12 unknown outputs in 38 s. There the netlist writer renamed 16 nets of the scan clock feeds, which carry the names of their buffers.

The reset failure comes from the design. The transmit register of ``swdp_egress`` has no reset, and ``txP_start``, ``txP_end`` and ``txP_abort`` come straight from it, so they stay unknown until the first beat is loaded. ``txP_valid`` is low throughout, so no beat is offered with them. The framing flags now have a reset (commit 9b81ac6, the RTL freeze), and the link partner of the testbench checks that they stay low from the core reset to the first beat.

On F1's placed database (commit 9b81ac6) the reset check passed: ``PASS reset xsim: 24 control outputs known in all 16 samples after reset (33 s)``. On F1's global-route database (97,131 cells in the netlist), every rule gave its expected result:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Rule
     - Result
     - Run time
   * - ``scan-shift``
     - pass, the same eight chains (727, 783, 783, 783, 2969, 2969, 2969 and 2967 flops), 8971 cycles
     - 263 s
   * - ``scan-shift-bad``
     - fails as it must, on chains 2 and 5 only
     - 274 s
   * - ``reset-xsim``
     - pass, 24 control outputs known in all 16 samples
     - 31 s
   * - ``reset-xsim-bad``
     - fails as it must, with ``rx2_ready`` unknown
     - 26 s

On F2's final database (commit b0422db, 99,301 cells), in ``make signoff``, ``scan-shift`` passed through the eight chains (727, 783, 783, 783, 2966, 2966, 2966 and 2964 flops, 8962 cycles, 248 s), ``reset-xsim`` passed with 24 control outputs known in all 16 samples (38 s), and both failing cases failed as they must. In the same run the sign-off command's rtl check proved 15,058 of 15,064 registers equal to the RTL and found no difference at the other six in 64 random runs, and gatesim passed all 24 runs on the synthesized and final netlists.

Local clock gates
-----------------

Release 2.0 adds two checks of its own, and two of the checks above take its gates into account.

- The load-enable census (``make lp-census``, ``scripts/lp_census.py``) runs the testbench's workload (``+test=workload``) in Verilator on a netlist in which every group of flops with a load enable has a gate of its own. Its gate model (``scripts/lp_census_gate.sv``) counts the edges on which each gate is open. The run must end with ``BENCH PASS``, and every gate must be counted once, or the census fails. The gate list it writes must equal ``flow/lp_gates.txt``. The census gave the committed list again on this machine.
- The local gate check (``make local-gates``, ``scripts/local_gates.tcl``) holds every local gate's ``SE`` to ``scan_en`` through buffers, its ``ENA`` to a logic driver, and its registers to those that may be gated: no register of the configuration unit, a synchronizer, a Gray pointer or the region enables. ``make local-gates-bad`` applies ``tests/cases/local_gate_broken.tcl``, which ties one gate's ``SE`` to a net of its own and moves a synchronizer's first stage behind another gate, and passes only if both faults are reported. CI runs the pair on the global placement, where 194 gates in front of 10,481 flops passed and the failing case failed with both faults.
- The gated share traces a register's clock through a local gate to the regional gate above it, so that a flop behind a local gate counts as behind its region's gate, and a receive flop behind a local gate stays a receive flop.
- The scan shift run shifts through every local gate as it does through the regional gates, with ``scan_en`` at 1. A gate whose ``SE`` were tied low would drop edges whenever its enable is 0.

Not covered
-----------

- The unroutable counters' wrap at 65536, because 65536 unroutable TLPs do not fit the run-time budget.
- A credit update in the exact cycle of a grant is not aimed at. The partner's return times and the one-credit cases reach it only by chance.
- Unknown values: Verilator is two-state, so the bench's checks for unknown outputs act only in a four-state simulator.
- Scan mode and ``scan_clk``. The bench holds ``scan_en`` and ``test_mode`` at 0.
- Clock gating itself is not observed. The gating and latency runs only create the conditions (long idle times, returns and pointer updates while idle) and check the function.
- A younger parked TLP leaving while the older one waits for credits. The ingress presents only the oldest holding entry beside the ring head, as the specification's Parking section states, so the younger one waits behind it. The bench checks only the older one leaving first.
