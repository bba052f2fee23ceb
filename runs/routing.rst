Clock stage, routing and sign-off
=================================

From this run on the clock stage and global route are stages of the flow in ``build/flow`` (``make cts grt``), and ORFS routes, fills and streams from there (``make route final gds``). ``make signoff`` runs the whole chain and then the sign-off command and our own checks.

Run C2: clock stage and global route
------------------------------------

C2 is the clock stage and global route on the placement of commit 9eb2485 (the P3 placement again, rebuilt with the crossing bounds ending at D pins: WNS -2.1 ps, TNS -5.5 ps at SS). The scripts are those of commit 7766259, run on 6 threads for the clock stage and 7 for global route.

Scan clock feeds
~~~~~~~~~~~~~~~~

``scan_clk`` enters the north edge beside ``clk_core``. C1 had left it on the net that placement had buffered, with no plan. We first balanced the five mux feeds within 20 ps, as the plan had it, with one buffer halfway along each run and pads on the early feeds::

    [INFO FLW-0861] Scan clock feeds, round 0: 52.9, 164.9, 151.7, 136.2, 117.8 ps

The receive muxes stand on the west edge up to 200 um from the pin, so balancing means 165 ps on every feed, the core's included. The core trees are 320 ps deep from mux to mean register and the receive trees 150 to 174 ps, so every core register would reach about 485 ps in shift mode, and the receive registers would stand 150 ps before them. Balanced feeds serve neither target.

``flow/scan_feed.tcl`` now takes ``scan_clk`` straight from the pin into the core mux and runs a chain of BUFx12f repeaters, one every 60 um, to each receive mux along the north and west edges, clear of the SRAMs. After the trees are built, ``flow/cts.tcl`` pads each receive chain at its head with BUFx4 until its feed plus its tree depth matches the core's, and takes back a pad that overshoots. A temporary clock on ``scan_clk`` gives the feed arrivals in the session::

    [INFO FLW-0846] scan_clk to port 0: feed 156.4 ps against a target of 169.2 (tree 164.4 ps, core tree 320.2 ps, core feed 13.4 ps), 0 pads
    [INFO FLW-0846] scan_clk to port 1: feed 175.5 ps against a target of 159.6 (tree 174.0 ps, core tree 320.2 ps, core feed 13.4 ps), 1 pads
    [INFO FLW-0846] scan_clk to port 2: feed 187.6 ps against a target of 183.4 (tree 150.2 ps, core tree 320.2 ps, core feed 13.4 ps), 2 pads
    [INFO FLW-0846] scan_clk to port 3: feed 182.1 ps against a target of 173.6 (tree 160.0 ps, core tree 320.2 ps, core feed 13.4 ps), 3 pads

One pad is about 35 ps, so the feeds land within half a pad of their targets. Repeaters every 40 um were slower than every 60 um (185 ps against 156 ps to port 0). The trunk report on the clock stage of the first try at this scheme, with placement parasitics, gave shift-mode insertion of 279.3 to 341.6 ps and skew 62.3 ps over all 14,950 registers and 16 SRAM clock pins.

The repeaters and pads are marked dont_touch, because ``scan_clk`` is no clock of the flow's constraints and repair would otherwise buffer them again. ``global_connect`` skips a cell marked dont_touch (``ODB-0383``), so the script connects their supplies first. In C2 that came later, in a separate session on the global-route database, and the fix is in the script from commit 7766259.

Repair
~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS FF (ps)
     - Hold TNS FF (ps)
   * - tree built, before repair (placement parasitics)
     - -69.4
     - -5,217.2
     - -49.7
     - -18,656.6
   * - after repair (placement parasitics)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - global route, before repair
     - -96.5
     - -21,692.9
     - -30.7
     - -3,952.1
   * - global route, after repair
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The clock stage inserted 39 setup buffers and 2,586 hold buffers (6,029 cells in all, with the hold buffers' own splits) in 967 s. Global route ended without overflow (``Total 3998426 970993 24.28% 0 / 0 / 0``, 737,148 um) and its repair added 50 setup and 731 hold buffers, 783 cells. The stage took 1,873 s, of which 720 s were pin access and routing and 461 s hold repair, whose every buffer reroutes its nets. The worst endpoints before repair were port 2's transmit registers, as in C1, and the first hold endpoints scan SI pins.

Run R1: detailed route of C2, stopped
-------------------------------------

ORFS's detailed router took C2's global route on 7 threads. Pin access took 18 minutes, and the first pass ended after 41 minutes with 31,549 markers, most of them end-of-line keep-outs and rechecks on M2, at a peak of 28.6 GB::

    [INFO DRT-0199]   Number of violations = 31549.
    [INFO DRT-0267] cpu time = 04:34:23, elapsed time = 00:41:19, memory = 27426.35 (MB), peak = 28610.08 (MB)

By then the four-state reset run had found the transmit framing flags unknown after reset, and the RTL had changed (commit 9b81ac6), so C2's database was no longer the design. Two routers of this size do not fit in 47 GB together, so R1 was stopped in its second pass to leave the machine to F1. Nothing from R1 is signed off.

Run F1: the frozen RTL from a clean checkout
--------------------------------------------

F1 is ``make gds`` on a clean clone of commit 9b81ac6, with ``build`` linked to an empty folder and 8 threads throughout. It is the run that the README's figures come from.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
   * - synthesis
     -
     -
     -
     - 90,976
   * - placement, ideal clocks
     - -0.9
     - -1.4
     - not run
     - 89,239
   * - tree built, before repair (placement parasitics)
     - -83.3
     - -9,188.4
     - -41.6
     -
   * - after the clock stage's repair
     - 0.0
     - 0.0
     - 0.0
     -
   * - global route, before repair
     - -47.7
     - -10,107.5
     - -11.4
     -
   * - global route, after repair
     - -0.6
     - -0.6
     - 0.0
     - 97,123

The clock stage found 4,926 hold endpoints and added 6,018 hold cells, as in C2. Global route ended without overflow (``Total 3998531 960569 24.02% 0 / 0 / 0``, 729,697 um) and its repair added 55 setup and 151 hold buffers, far fewer than C2's 731, in 1,283 s. The scan clock feeds came out as follows::

    [INFO FLW-0846] scan_clk to port 0: feed 158.6 ps against a target of 158.7 (tree 172.0 ps, core tree 317.2 ps, core feed 13.5 ps), 0 pads
    [INFO FLW-0846] scan_clk to port 1: feed 137.4 ps against a target of 152.4 (tree 178.3 ps, core tree 317.2 ps, core feed 13.5 ps), 0 pads
    [INFO FLW-0846] scan_clk to port 2: feed 190.8 ps against a target of 179.8 (tree 150.9 ps, core tree 317.2 ps, core feed 13.5 ps), 2 pads
    [INFO FLW-0846] scan_clk to port 3: feed 186.1 ps against a target of 169.5 (tree 161.2 ps, core tree 317.2 ps, core feed 13.5 ps), 3 pads

Port 1 stays 15 ps short of its target, because one more pad would overshoot by 20 ps.

Sign-off trial on the clock-stage database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While F1 routed, sign-off's logic and layout checks ran on its ``4_cts.odb`` (``-D stage=4_cts``). size, structure, equiv, placement, macros and grid passed, and gatesim passed all 24 items, every run on the synthesized and the clock-stage netlists, in 1,105 s on 2 jobs. crossings first failed on 20 freed-pointer bits that synthesis had named after the top-level net (``g_port[0].freed_gray[2]``) and on the shift-mode reset entry, which matched nothing because shift mode is not searched. With both mended in the configuration it passed, 6 of 6.

rtl failed::

    FAIL  rtl          5 of 6 items passed, 539 s
            fail registers: 1658 of 15069 registers' next states differ from the RTL: g_port[1].u_ingress.count_q[0], ...
            note: 7 registers of the RTL have no partner: en_port_dup[2], en_port_dup[1], en_port_dup[0], g_port[3].u_ingress.req_non_posted_q, ...

Its points list gives 1,038 registers that differ (345 in each of ports 1 to 3's ingress and 3 of ``en_port_q``), 620 unmatched (port 0's ingress and the allocator's credit registers) and 31 undecided. The seven registers without a partner were merged by synthesis with equal ones: ``en_port_dup_q`` with ``en_port_q``, and ``req_non_posted_q`` with a bit of the request class, which the netlist names ``req_class``. We have not traced whether the differing registers read those two, nor whether the check's handling of the merges or a real difference is behind the failure. Every bench run passes on the netlist. Two more trials ruled out the first guesses. A netlist of our own from Yosys, with every flip-flop kept so that none is merged (14,987 flip-flops against the flow's 14,955), still gave 1,046 differing registers, again in ports 1 to 3's ingress and the four gate enables, and none in port 0's ingress. The ingress takes its port number as a parameter, and port 0 alone has the broadcast and upstream logic. A netlist built with every ingress at port 0 gave 263 differing registers and 192 RTL registers without a partner, so a check that elaborated every ingress as port 0 does not explain the failure either. The cause was found later, in the synthesized names of the descriptor queue's flops (second_pass.rst).

Trunk report on F1's global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make trunk-report TRUNK_STAGE=5_1_grt`` reads the global-route database with placement parasitics (it has no wires yet), one session a mode and corner. Late and early arrivals are averaged.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
     - Target
   * - gate clock pins (ps)
     - 133.0 to 133.1
     - 72.4 to 72.5
     - gates open
     - gates open
     - 130 to 160 at SS, within 20
   * - ``clk_core`` insertion, skew (ps)
     - 327.0, 56.5
     - 209.1, 45.3
     -
     -
     - 350, 80
   * - receive clocks, worst insertion and skew (ps)
     - 219.8, 48.0
     - 136.2, 27.2
     -
     -
     - 350, 80
   * - ``scan_clk`` insertion, skew (ps)
     -
     -
     - 338.9, **88.3**
     - 214.3, 49.2
     - 350, 80
   * - port registers, worst distance from the clock's mean (ps)
     - 20.2
     - 17.9
     -
     -
     - 50
   * - worst Gray bus launch skew (ps)
     - passes
     - passes
     -
     -
     - 200

In shift mode at SS the scan clock skew is 88.3 ps against 80, the one miss (``FAIL scan_clk skew 88.3 ps, at most 80``). The earliest sinks are at 250.5 ps. Port 1's feed stayed 15 ps short of its target because a 35 ps pad would overshoot, and port 0's write clocks hang 43 ps before its registers (the receive domain's own skew of 48.0 ps). A finer pad cell and a later net for port 0's write clocks are the fix for the next run. The failing case (``make trunk-report-bad``, port 2's gate moved to the south-east corner) failed as it must, with five items.

The gated share on the same database is 89.6% (10,649 of 11,882 ``clk_core`` flops), and the SLVT share 8.3% of 97,123 cells, at 55.0% utilization of the core by cells and SRAMs.

F1 detailed route
~~~~~~~~~~~~~~~~~

Pin access took about 9 minutes and the first pass 34 minutes at a peak of 28.7 GB, on 8 threads. The markers fell over the passes as follows::

    [INFO DRT-0199]   Number of violations = 30532.
    [INFO DRT-0199]   Number of violations = 3571.
    [INFO DRT-0199]   Number of violations = 2415.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 3.

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 13:30:42, elapsed time = 01:54:52, memory = 26342.08 (MB), peak = 30496.05 (MB)

The second and third passes took about 35 and 21 minutes, and the markers then fell from 2,415 to 87 in one pass. The last three stood for about 15 passes, all on one trunk net on M4::

    violation type: Rect Only
        srcs: net:clock_trunk_315393
        bbox = (81.8520, 86.4840) - (81.8760, 86.5200) on Layer M4

The 23rd pass cleared them. The trunk nets carry the double-width, double-spacing rule on every layer, and the router took part of this one down to M4, where a double-width wire is not a plain rectangle at its via. The plan has the trunk on M6 and M7. Giving the rule to M6 and M7 alone and keeping the trunk nets there would save the 15 passes (about 40 minutes). The signal wiring is 561,599 um with 1,010,166 vias, and nothing is routed above M7.

F1 sign-off run
~~~~~~~~~~~~~~~

``make gds`` then finished the final database and the GDS (ORFS's final report read 8.65 mV worst drop on VDD, with its own sources). The full sign-off run on them took about 43 minutes on 8 jobs, from the clone with the configuration of commit 42b54f4::

    PASS  lvs          7 of 7 items passed, 526 s
    FAIL  electrical   6 of 13 items passed, 714 s
            fail slew/func/SS: 13 pins over; worst g_port[0].u_rx_clock_mux.u_mux/A2 0.6002 ns (at most 0.32), ...
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[4], scan_in[6]
    FAIL  slack        32 of 36 items passed, 720 s
            fail hold/func/FF: -0.002247 ns (at least 0), g_port[2].u_ingress.park_pointer_q[4]$_DFFE_PP_/QN to g_port[2].u_ingress.capture_code_q[4]$_DFFE_PP_/SI; 5 of 30464 endpoints miss, by 0.006505 ns in all
            fail hold/shift/FF: -0.025031 ns (at least 0), g_port[3].u_rx_front.write_gray_q[6]$_SDFFE_PN0P_/QN to g_port[3].u_write_sync.stage1_q[6]$_DFF_P_/D; 61 of 30536 endpoints miss, by 0.4199 ns in all
    FAIL  ir           0 of 2 items passed, 1830 s
            fail drop/VDD: 3.3123 % (at most 2), 23.2 mV at clkload511 (57.348, 83.43)
            fail drop/VSS: 3.1807 % (at most 2), 22.3 mV at clkbuf_3_2_0_g_port[2].u_egress.clock (57.348, 98.82)
    PASS  routing      5 of 5 items passed, 1958 s
    PASS  gatesim      24 of 24 items passed, 2170 s
    PASS  drc          3 of 3 items passed, 2261 s
    FAIL  rtl          5 of 6 items passed, 2491 s
    PASS  clocks       22 of 22 items passed, 2575 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gwadar_swdp (not signed off): 23 passed; failed: rtl, ir, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``func``
     - 4.7
     - 173.0
     - 5.5
     - -2.2
   * - ``shift``
     - 807.1
     - 887.7
     - -5.5
     - -25.0

Power is 113.5 mW, of which 18.7 mW is clock and 66.8 mW the SRAMs. Clock latency is 293 ps, clock skew 81 ps and port skew 46 ps, clock-pin slew 59 ps. The die is 29,431 um2 at 55.5% utilization, with 97,123 cells.

What the misses call for, in the next run:

- Hold on the routed database: an ECO stage on extracted parasitics, for both modes, before the final report.
- Shift-mode hold: the flow times only ``func``. Either the flow repairs with the shift constraints too, or the functional D pins, which take nothing while ``scan_en`` holds SE at 1, get a hold exception in the shift SDC with that argument written beside it.
- Slew: buffer ``test_mode`` and its inverter output to the five muxes in the clock stage.
- Port buffers: put the port buffer of each ``scan_in`` ahead of the chain when stitching.
- Drop: a denser M8 and M9 mesh, and power sources of the bumps' real pitch.

Trunk report on F1's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its own extraction (the platform's RCX rules) the trunk report read the five gates at 92.5 ps and ``clk_core`` insertion at 219.6 ps at SS, far below the sign-off run's parasitics. Read again with sign-off's ``SS.spef`` (``TRUNK_SPEF``), it gives::

    FAIL gate u_clock_ctrl.u_gate_port0.u_icg 122.0 ps from the clk_core pin, window 130 to 160
    PASS clk_core insertion min 260.0 max 316.7 mean 285.0 ps, at most 350
    PASS clk_core skew 56.7 ps, at most 80
    PASS rx_clk0 insertion min 146.2 max 200.5 mean 189.8 ps, at most 350
    PASS rx_clk0 skew 54.3 ps, at most 80
    PASS scan_clk insertion min 236.1 max 327.4 mean 292.6 ps, at most 350
    FAIL scan_clk skew 91.4 ps, at most 80

The trunk stages were chosen for 133 ps on placement parasitics with M5 clock wires, and the routed trunk runs faster on M6. One more stage, or RVT trunk buffers, would bring the gates into the window. The shift-mode skew needs the finer pads and the later net for port 0's write clocks named above. The ``make trunk-report`` rule does not yet take sign-off's SPEF by itself.
