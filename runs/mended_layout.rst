Mended RTL and the keep-out's move
==================================

Four RTL mends (commit 6333f55: the input 0 arbiter, the CplLk of an MRdLk, the poisoned configuration write, and the Byte Count and Lower Address of Unsupported Request completions) and the keep-out's move to the place that the requirements give, 40% of the block's width from its west edge and 35% of its height from its south edge (commit 8cdcd08), change every stage from synthesis on. Release 1.0 was therefore laid out again from the sources, and release 1.1's capture ECO ran again on the new database.

Run F8
------

F8 was ``make handoff FLOW_THREADS=12`` in a clean clone of 8cdcd08 on an empty build folder. The mended RTL synthesized to 92,821 cells (F7: 91,659) and 14,959 flops (14,938): the configuration unit keeps the request's poison bit, lock bit, Byte Count and Lower Address for its completion, and the allocator checks credits for five requesters instead of four. The floorplan generator sizes the outline for 52% utilization, and gave a die of 204.120 x 145.800 um::

    export DIE_AREA = 0 0 204.120 145.800

That is 29,761 um2, over the requirements' limit of 29,600 um2, so F8 was stopped in its clock stage. Since commit 79edf6b the generator takes the largest 1.4:1 outline under the limit when the target utilization asks for more. For this netlist that is release 1.0's outline again, 203.364 x 145.260 um, at 52.4% (the floorplan check allows 50.5% to 53.5%), and the keep-out's centre is (81.346, 50.841) um.

Run F9
------

F9 is ``make handoff FLOW_THREADS=12`` in a clean clone of 79edf6b on an empty build folder, started at 00:49. Later commits were pulled into the clone while it ran (tests, documents, the floorplan check's failing case, the ``eco-bad`` rule); none of them changes an input of a flow stage. The GDS was written at 02:40, 1 h 51 min after the start: synthesis 2.5 min, floorplan 1 min, global placement 5 min, resizing and detailed placement 2 min, the clock stage 9 min and its shift-mode session 5 min, global route 17 min, detailed route 27 min and the ECO stage 38 min.

The floorplan check passed on the global placement with the keep-out at its new place::

    PASS utilization: 52.5% of the core at floorplan, target 52%
    PASS outline: die 203.364 x 145.260 um, 1.400:1
    PASS keepout: hard placement blockage of 14 x 14 um centred at (81.346, 50.841)
    PASS keepout: routing blockage on M1 M2 M3 M4 M5, expected M1 to M5

and ``make check-floorplan-bad``, whose case now also centres the keep-out on the core as the floorplan did before, failed as it must, on the keep-out's two lines among others.

The mended input 0 arbiter lengthens the allocator's credit paths, because the choice between ingress 0 and the configuration unit now waits for both requests' credit checks. Before global route's repair the worst setup path at SS ended at the allocator's data credit flags (``u_alloc.data_high_q[8]``, -60.6 ps). The repair ended at -4.4 ps (F5: -0.9 ps), on port 1's done pointer, with the allocator's flags next at -1.6 ps, and the first ECO round read the detailed route at -6.69 ps::

    g_port[1].u_ingress.done_pointer_q[7]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1228.52 1235.21   -6.69 (VIOLATED)
    u_alloc.data_high_q[8]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1254.12 1259.71   -5.59 (VIOLATED)
    u_alloc.data_high_q[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1249.25 1254.04   -4.79 (VIOLATED)

The ECO stage closed it in two rounds. The router did not stop on DRT-1231 in this run::

    [INFO FLW-0881] Gates at 136.0 ps, latest core sink in shift mode at 337.6 ps, gate target 138.4 ps
    [INFO FLW-0882] Clock trim: 9 threshold swaps, no wiring changed
    ECO round 1, func before repair: setup WNS -6.69 ps, hold WNS 0.10 ps; 6 cells added, 30 resized
    ECO round 1, shift before repair: setup WNS 763.16 ps, hold WNS 0.09 ps; 0 cells added, 0 resized
    ECO round 2, func before repair: setup WNS -1.57 ps, hold WNS 0.11 ps; 0 cells added, 2 resized
    ECO round 2, shift before repair: setup WNS 763.16 ps, hold WNS 0.08 ps; 0 cells added, 0 resized
    ECO round 3, func before repair: setup WNS 5.82 ps, hold WNS 0.11 ps; 0 cells added, 0 resized
    ECO round 3, shift before repair: setup WNS 763.16 ps, hold WNS 0.08 ps; 0 cells added, 0 resized
    PASS ECO: both modes meet setup and hold at every corner after 2 rounds, 6 cells added, 32 resized, 2259 s

Hold closed at +0.08 ps in ``shift``, against +5.23 ps in F6. The stage repairs hold only below 0, and takes a repaired path 5 ps past it, so paths that the earlier stages left just above 0 stay there. ``make eco-bad`` on F9's detailed route ran the stage with no repair round and failed as it must::

    ECO round 1, func before repair: setup WNS -6.69 ps, hold WNS 0.10 ps; 0 cells added, 0 resized
    FAIL ECO: timing or the local gates' clock slew not met after 0 rounds, 0 cells added, 0 resized
    PASS the ECO stage fails on the routed database before its ECO, as it must

The final database (sha256 2d41cd70...) holds 101,346 cells, 8.7% of them SLVT, at 56.1% utilization with the SRAMs. The hand-off views were committed from it (commit 40d6710), and their trunk report passed 93 of 93 items.

``make signoff FLOW_THREADS=12 JOBS=8 SIGNOFF_ARGS=--record HANDOFF_RUN=F9`` then ran in the clone at 40d6710. Every own check passed, each failing case failing, and so did 27 of sign-off's checks, setup (+5.82 ps) and hold (+0.11 ps) among them. Two failed::

    FAIL  ir           1 of 2 items passed, 736 s
            fail drop/VSS: 2.3724 % (at most 2), 16.6 mV at clkbuf_3_2_0_g_port[2].u_egress.clock (57.294, 100.98)
    FAIL  clocks       20 of 22 items passed, 1588 s
            fail slew/func/TT: 71.517 ps (at most 60), g_port[1].u_ingress.req_class[1]$_SDFF_PP0_/CLK; 1 of 14959 pins over
            fail slew/shift/TT: 71.517 ps (at most 60), g_port[1].u_ingress.req_class[1]$_SDFF_PP0_/CLK; 1 of 14959 pins over
    SIGNOFF FAIL gwadar_swdp (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, levels, faults, record

VDD read 1.99% at the same buffer. The clock stage had hung ``req_class[1]`` of port 1's ingress, at (115.9, 93.2) um, on ``clknet_leaf_18`` of port 1's tree, whose buffer and 14 other registers stand at about (181, 65) um: 92 um of clock wire to one pin. It hung there from the clock stage on (``4_cts.odb``). The IR hot spot lies in port 2's register channel, between its SRAMs at x 55.5 to 63.8 um. The SRAMs' halos keep the core's M5 straps out of it but for one VSS and VDD pair at x 60.7 um, and the two BUFx16f buffers ``clkbuf_3_2_0`` and ``clkbuf_3_3_0`` of port 2's egress tree (39 and 35 uW in the ir check) stood on one rail pair at x 56.7 to 59.4 um, west of that strap pair. The worst drop away from that rail pair was 9.7 mV, at port 1's lower SRAM. F6's worst VDD drop, 1.877%, sat at the same buffer.

The capture run X3 (below) was stopped when these two misses were found, since the ECO below changes release 1.0's final database.

Run F10
-------

F10 is F9's detailed route taken on with the ECO stage of commit 213b8e0, ``make handoff FLOW_THREADS=12 HANDOFF_RUN=F10`` in F9's clone, which redid the ECO stage and every stage after it. The functional session of each round now judges every register clock pin at TT and moves a pin over 55 ps to the nearest leaf buffer of the same tree, and in the first round it moves the cells that ``flow/eco_moves.txt`` names: the two buffers, next to the channel's strap pair, each on a rail pair of its own. Both count as changes, so the second functional session of that round repairs timing on the changed database::

    [INFO FLW-0899] ECO round 1: g_port\[1\].u_ingress.req_class\[1\]$_SDFF_PP0_/CLK at 71.5 ps at the typical corner moved from clkbuf_leaf_18_g_port\[1\].u_egress.clock to clkbuf_leaf_17_g_port\[1\].u_egress.clock, 8.6 um away
    [INFO FLW-0903] ECO round 1: clkbuf_3_2_0_g_port\[2\].u_egress.clock moved to (60.156, 99.360) um
    [INFO FLW-0903] ECO round 1: clkbuf_3_3_0_g_port\[2\].u_egress.clock moved to (60.156, 102.600) um
    ECO round 1, func before repair: setup WNS -6.69 ps, hold WNS 0.10 ps; 0 cells added, 0 resized
    ECO round 1, func: 3 local gates or register clock pins over their clock slew limits, or cells moved, changed
    ECO round 1, func after the changes, before repair: setup WNS -16.68 ps, hold WNS -20.81 ps; 76 cells added, 21 resized
    ECO round 1, shift before repair: setup WNS 763.25 ps, hold WNS -26.74 ps; 37 cells added, 0 resized
    ECO round 1: DRT-1231 on g_port\[0\].u_ingress.req_dest\[2\]$_DFF_P_/D, routing their nets again
    ECO round 2, func before repair: setup WNS -0.76 ps, hold WNS 4.28 ps; 3 cells added, 4 resized
    ECO round 2, shift before repair: setup WNS 762.96 ps, hold WNS 1.10 ps; 0 cells added, 0 resized
    ECO round 3, func before repair: setup WNS 2.35 ps, hold WNS 4.28 ps; 0 cells added, 1 resized
    ECO round 3, shift before repair: setup WNS 762.96 ps, hold WNS 1.10 ps; 0 cells added, 0 resized
    ECO round 4, func before repair: setup WNS 4.64 ps, hold WNS 4.28 ps; 0 cells added, 0 resized
    ECO round 4, shift before repair: setup WNS 762.96 ps, hold WNS 1.10 ps; 0 cells added, 0 resized
    PASS ECO: both modes meet setup and hold at every corner after 3 rounds, 116 cells added, 26 resized, 4350 s

The misses of the first round's changed database (-16.68 ps and -20.81 ps) were read with the moved nets on their global routes, and the routed database of the next round read -0.76 ps and +4.28 ps. The router stopped on DRT-1231 once, at the D pin of an unchanged flop, and the release of its net served as before. The later rounds judged the moved pin on its routed wire and found no register clock pin over 55 ps at TT. Their log line gives the worst of the pins over the limit, so with none over it prints 0.0 ps, which is no figure of the slew.

The views were committed from F10's final database (sha256 671d08b6..., commit 7589eed), and their trunk report passed 93 of 93 items.


Run F10's sign-off at 7589eed, ``make signoff FLOW_THREADS=12 JOBS=8 SIGNOFF_ARGS=--record HANDOFF_RUN=F10``, passed the ir check (1.26% on VDD, 1.38% on VSS, both at SRAMs) and the clocks check (37.9 ps at most at TT), and every own check, and failed one check::

    FAIL  electrical   11 of 13 items passed, 569 s
            fail slew/func/FF: 2 pins over; worst _135177_/B 0.3203 ns (at most 0.32), _135178_/A2 0.3202 ns (at most 0.32)
            fail slew/shift/FF: 2 pins over; worst _135177_/B 0.3203 ns (at most 0.32), _135178_/A2 0.3202 ns (at most 0.32)
    SIGNOFF FAIL gwadar_swdp (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Both pins are far loads of ``net12629``, which a BUFx10 (``place12630``) drives to 58 loads spread over about 24 by 20 um in the block's south-west corner. The net and its driver are the same in F9's detailed route, and F9's sign-off passed the electrical check; what in F10's ECO moved the slew past the limit was not traced. The named-cell list now makes the driver a BUFx16f (commit 43e9c3b).

Run F11
-------

F11 is F9's detailed route taken on with the ECO stage of commit 43e9c3b, in a copy of F9's clone made with its build folder and file dates, ``make handoff FLOW_THREADS=12 HANDOFF_RUN=F11``. It took F10's steps, with the driver resized in the first round::

    [INFO FLW-0905] ECO round 1: place12630 from BUFx10_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    ECO round 2, func before repair: setup WNS -0.68 ps, hold WNS 4.28 ps; 3 cells added, 3 resized
    ECO round 3, func before repair: setup WNS 2.05 ps, hold WNS 4.28 ps; 0 cells added, 1 resized
    ECO round 4, func before repair: setup WNS 5.15 ps, hold WNS 4.28 ps; 0 cells added, 0 resized
    ECO round 4, shift before repair: setup WNS 762.96 ps, hold WNS 1.10 ps; 0 cells added, 0 resized
    PASS ECO: both modes meet setup and hold at every corner after 3 rounds, 116 cells added, 25 resized, 3905 s

The views were committed from F11's final database (sha256 e4c31749..., commit 90eff50), and their trunk report passed 93 of 93 items. A first sign-off run at 90eff50 found nothing under the pending row that named the slew item, and failed the electrical check for that reason alone::

    FAIL  electrical   13 of 14 items passed, 321 s
            fail pending/slew/*/FF: nothing fails under the pending row gwadar_swdp:electrical:slew/*/FF: remove the row

It was stopped, the row was removed (commit f760869), and the sign-off run began again in the same clone, ``make signoff FLOW_THREADS=12 JOBS=8 SIGNOFF_ARGS=--record HANDOFF_RUN=F11``, beside X5's::

    PASS  electrical   13 of 13 items passed, 413 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  clocks       22 of 22 items passed, 1332 s
    SIGNOFF PASS gwadar_swdp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed and each failing case failed (scan shift of 14,959 flops in 8 chains, the four-state reset run, the SLVT share of 8.7% of 101,456 cells, the gated share of 89.5%, the timing models, the trunk layers, the keep-out), and the SPEF agreement and the trunk report's verdict passed. Worst setup is +5.15 ps at SS in ``func``, from ``g_port[0].u_ingress.req_class[1]`` to ``g_port[1].u_ingress.done_pointer_q[7]``, and worst hold +1.10 ps at FF in ``shift``. IR drop is 1.26% on VDD and 1.38% on VSS at 114.3 mW, both at SRAMs, and the worst register clock slew is 37.9 ps at TT. The drc check found no marker in its 63 windows, and the rtl check proved all but 6 of 46,879 compare points, which passed 20,000 random cycles.

Runs X3 to X5
-------------

X3 is the capture ECO on F9's final database, ``make handoff-capture FLOW_THREADS=6 HANDOFF_RUN=X3`` in F9's clone. Every mode met at every corner before any repair, as in X1 and X2::

    Capture ECO round 1, capture before repair: setup WNS 763.16 ps, hold WNS 0.08 ps; 0 cells added (), 0 resized
    Capture ECO round 1, func before repair: setup WNS 5.82 ps, hold WNS 0.11 ps; 0 cells added (), 0 resized
    Capture ECO round 1, shift before repair: setup WNS 763.16 ps, hold WNS 0.08 ps; 0 cells added (), 0 resized
    PASS capture ECO: capture, func and shift meet setup and hold at every corner after 0 repair rounds, 0 cells added, 0 resized, 427 s

Its views were committed at bd12521 (database sha256 263480b0...), and their trunk report passed 93 of 93 items. Its sign-off run had passed 17 checks, ``frozen`` (0 changes against F9's database) and ``slack`` (54 of 54 items, capture among them) included, when it was stopped for F10.

X4 is the same ECO on F10's final database, ``make handoff-capture FLOW_THREADS=4 HANDOFF_RUN=X4``, and X5 on F11's, ``make handoff-capture FLOW_THREADS=3 HANDOFF_RUN=X5``, whose views were committed at f760869. X4's figures::

    Capture ECO round 1, capture before repair: setup WNS 762.96 ps, hold WNS 1.10 ps; 0 cells added (), 0 resized
    Capture ECO round 1, func before repair: setup WNS 4.64 ps, hold WNS 4.28 ps; 0 cells added (), 0 resized
    Capture ECO round 1, shift before repair: setup WNS 762.96 ps, hold WNS 1.10 ps; 0 cells added (), 0 resized
    PASS capture ECO: capture, func and shift meet setup and hold at every corner after 0 repair rounds, 0 cells added, 0 resized, 585 s

X5 read the same, with ``func`` at +5.15 ps of setup, and added and resized no cell either (505 s).

X5's sign-off, ``make signoff-capture FLOW_THREADS=3 JOBS=6 SIGNOFF_ARGS=--record HANDOFF_RUN=X5`` at f760869, ran beside F11's in the same clone and took 40 minutes::

    PASS  frozen       6 of 6 items passed, 295 s
    PASS  slack        54 of 54 items passed, 758 s
    PASS  clocks       27 of 27 items passed, 2366 s
    SIGNOFF PASS gwadar_swdp_capture: 30 passed; not applicable: antenna, levels, faults, record

Every own check on the ECO's database passed and each failing case failed, and so did the SPEF agreement and the trunk report's verdict. Both runs wrote their figures to ``runs/signoff.csv``, which was committed from the clone. Neither was repeated with ``--release``, and the lock check passed in both.
