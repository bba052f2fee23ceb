Design review
=============

The plan was reviewed twice before design work, each time against the requirements and the plan alone. Each row is a case that failed on the plan as it stood, the fix that the specification now carries, and the test or run that shows the fault gone. Runs of the testbench are named by their plusargs (``test=credits``), model runs by the model's name.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A one-beat read for an egress without NP credits heads port 1 and seven 64-byte writes queue behind it. Space is freed in order, so the next header finds no slot, ``rx1_ready`` stays low, and two devices reading each other deadlock.
     - serious
     - A blocked non-posted TLP is parked in one of two holding entries and its ring space freed. ``rxP_np_release`` tells the link layer when a non-posted TLP leaves, and the link layer keeps at most two unreleased.
     - message model; ``test=credits`` (NP blocked, long P and Cpl stream behind it)
   * - DR-02
     - Endpoints advertise infinite Cpl credits as zero in InitFC. With limits only from updates, the first configuration read completion never leaves. After a core reset the counters restart at zero against old limits and overdraw.
     - serious
     - ``fcP_init`` carries InitFC, a zero field is infinite, the link layer resends InitFC after every core reset, and updates count from the fourth cycle after release. Counters are 12 and 16 bits.
     - ``test=credits`` (infinite Cpl, wrap at 4096 and 65536, update in the first allowed cycle), ``test=reset_core``
   * - DR-03
     - With every region stopped, a request reaches a stopped allocator, or the grant takes credits in a stopped egress, and a later TLP overdraws. Two serial wakes also break the latency budget.
     - serious
     - All grant state is in ``swdp_alloc``. The crossbar region wakes on any new write pointer, parked request or credit return, and an egress on any request that names it. Grants are qualified by enable duplicates. The budget counts one wake: 10 + d cycles.
     - pipeline model with region enables; ``test=latency`` from stopped regions; ``test=gating``
   * - DR-04
     - A 64-byte write with TD set ends on its sixth beat, but the extent rule gave five, so every TLP with a digest was aborted. A 4-DW read with TD takes two beats, not one.
     - serious
     - Extent is 1 + ceil((Length + TD)/4) with data, and 1, or 2 for a 4-DW header with TD, without. Max_Payload_Size is 256 bytes, so legal TLPs take at most 18 beats.
     - ``test=abort`` (1, 5, 6, 18 and 33 beats, with and without digest)
   * - DR-05
     - Egress 1 has one NP credit and two one-beat reads ask in consecutive cycles. The second is checked against a count that missed the first, and two TLPs go out on one credit.
     - serious
     - The credit check is made in the grant cycle against counts that include every earlier grant.
     - pipeline model with one-beat TLPs; ``test=credits`` and ``test=contention`` at one credit
   * - DR-06
     - PME_Turn_Off from the root on port 0 was unroutable, so no downstream link saw it and no PME_TO_Ack went upstream.
     - serious
     - The configuration unit copies header-only broadcasts to each downstream port and gathers PME_TO_Ack into one message upstream. I/O, local messages and INTx stay unsupported.
     - ``test=config``
   * - DR-07
     - The gated share was 85% with a 350-flop configuration unit, but the routing registers alone need 384 flops. With about 600 and 4 or 5 descriptor entries the share falls to 79%.
     - serious
     - The configuration unit is counted at 600 flops, credit limits move into the gated crossbar region, and the sizing rule keeps the share at 82% or more.
     - gated-share script (``make gated-share``): 89.6% on placement P3; the final netlist is not built yet
   * - DR-08
     - A pair was budgeted 16.7 um wide with no room for its register channel, so the west strip reached 66% before taps and about 80% after repair.
     - serious
     - A pair with its channel takes about 25 x 33.6 um, and receive front ends spread over their band and the west column's gaps, with no region above 65% at placement.
     - placement run P3: layout picture and density map (doc/images), runs/placement.rst
   * - DR-09
     - Port registers were held within 30 ps of their own mean, but the sign-off rule takes the mean over all registers of the clock and allows 50 ps. Far transmit registers then fail while the plan passes.
     - minor
     - Port registers are held within 50 ps of the clock's mean over all its registers at every corner, and budgets use ``at_mean_arrival``.
     - trunk report (``make trunk-report``, first on run C1) and the sign-off clocks check on the routed database
   * - DR-10
     - Each entry costs about 1,500 cells, not 1,000, and hold buffers add about 6,000 cells after synthesis, so a synthesis aimed at 46,000 places 52,000.
     - minor
     - The target is placed cells, and ``DESC_ENTRIES`` is set from the first synthesis with that allowance.
     - runs/first_synthesis.rst and runs/placement.rst
   * - DR-11
     - With a 1.0 ns bound, one Gray bit arriving at 1.0 ns and the next change at 0.05 ns, plus 80 ps launch skew, are 1.03 ns apart, so a pointer can be sampled torn.
     - minor
     - Gray buses are bounded at 0.8 ns, and the trunk report gives each bus's skew.
     - constraints; trunk report (Gray bus launch skew 4.9 ps at most on run C1)
   * - DR-12
     - A credit update in the first cycle after the core reset ends arrives before the synchronized reset releases and is lost.
     - minor
     - Updates count from the fourth core cycle after release, as the interface note states.
     - ``test=credits``, ``test=reset_core``
   * - DR-13
     - In shift mode the ``scan_clk`` feeds to the south-west muxes add 40 to 60 ps, so insertion and skew across the five trees can exceed 350 and 80 ps.
     - minor
     - The trunk report covers ``scan_clk`` in shift mode, with insertion and skew over every register and SRAM clock pin. The feeds are not balanced within 20 ps, as the plan had it. The receive trees came out 150 to 174 ps deep from mux to mean register against 320 ps for the core trees (SS, late arrivals), so balanced feeds would leave every receive register about 150 ps early in shift mode. The core mux takes ``scan_clk`` straight from the pin (13 ps), and each receive feed is a repeater chain padded until feed and tree together match the core's (156 to 188 ps, runs/routing.rst).
     - trunk report, shift mode
   * - DR-14
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no edge through the ICGs, so thousands of flops get no hold repair in shift mode and sign-off fails shift hold.
     - minor
     - The flow's constraints leave ``scan_en`` free, and sign-off holds it by case analysis.
     - sign-off slack in shift mode
   * - DR-15
     - A receive clock stopped during ``rst_rxP_n`` leaves a cut-through TLP's egress waiting mid-TLP.
     - minor
     - ``rx_clkP`` must run through its reset and flush, as the interface note states.
     - ``test=reset_rx``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Charging one data credit per beat counts the digest. Port 0 sends 64-byte writes with TD to port 2, whose partner advertises 64 data credits and returns 4 per write. Each write leaks one credit, and after 60 writes nothing is granted.
     - serious
     - A TLP takes ceil(Length/4) data credits, and none without data. The digest costs nothing. The bench's partner model counts payload on its own.
     - ``test=credits`` (64-byte writes with TD through 64 returned credits)
   * - DR-17
     - A credit update captured while the crossbar region is stopped is overwritten by the next edge before the region wakes, so the new limit is lost and the next TLP waits for ever.
     - serious
     - Credit returns pass two ungated register stages. The region wakes from the first, and the allocator reads the second.
     - pipeline model; ``test=gating`` (credit return while every region is stopped)
   * - DR-18
     - A parked read for egress 2 is granted while the same input still streams a 17-beat write to egress 3, so one crossbar input carries two TLPs.
     - serious
     - The allocator keeps a busy flag for each input and grants at most one request per input, only when the input is free or in its last read. Each ingress presents one request at a time.
     - pipeline model (no input granted twice); ``test=credits`` (parked read granted while a long write streams)
   * - DR-19
     - A receive reset clears a one-beat read in the input register, so it is never released and the link layer's count leaks. If the link layer clears its count instead, a third read finds both holding entries full.
     - serious
     - The receive reset drains the input register into the buffer, dropped non-posted TLPs are released too, pulses due during the reset come after it, and the link layer keeps its count.
     - ``test=reset_rx`` (release count across a receive reset)
   * - DR-20
     - A parked read waits for a stopped egress region that only a decode result could wake, and that result has gone. Configuration unit TLPs have no decode result at all.
     - serious
     - An egress region wakes from every waiting request that names it, and the configuration unit's requests wake the crossbar region.
     - ``test=gating`` (parked read for a stopped egress); pipeline model
   * - DR-21
     - A 128-bit CAS with TD takes 4 beats and does not fit a 3-beat holding entry, so its digest is lost when it is parked.
     - serious
     - Holding entries take 4 beats, the fourth 32 bits wide, and a non-posted TLP over 4 beats is malformed and dropped, never parked.
     - ``test=abort`` (parked CAS with TD, non-posted TLP over 4 beats)

Changes after the reviews
-------------------------

Each change to the plan's architecture was worked through in the same way, against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The plan draws the trunk at double width and spacing. The kit's width table for M6 and M7 lists 32, 160, 288, 416 and 544 nm, so 64 nm is not a legal width, and the deck's W.3 rules flag every double-width segment shorter than 641 nm (M4.W.3 in F2 where the trunk dropped to M4, M6.W.3 on a 92 nm jog in F3). Sign-off's DRC fails on any jog the router makes.
     - serious
     - The trunk is drawn at the minimum width with double spacing on M6 and M7. Its resistance doubles, which adds a few picoseconds before the gates against a window of 130 to 160 ps (141.4 ps in F3), and the trunk report judges the gates again.
     - sign-off drc (no marker in the 63 windows drawn) and the trunk report (gates at 139.8 to 140.0 ps at SS) on runs F5 and F6
