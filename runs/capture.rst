Capture mode and release 1.1
============================

Release 1.0 signed off ``func`` and ``shift``. Its third test setting, capture (``test_mode`` 1, ``scan_en`` 0), was neither specified nor timed, and its abstract obstructed the keep-out on every layer. This pass confirmed release 1.0 from a clean checkout (run F7), then timed capture and closed it as an ECO on 1.0's final database (run X1), and opened the keep-out in the abstract.

Run F7
------

F7 was ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of bd4be89, release 1.0's last commit, with the build folder empty and the locked files beside the clone. Synthesis began at 23:31 and the GDS was written at 02:53, 3 h 22 min later. Every database on the way equals F5's and F6's: the detailed route (``5_2_route.odb``) has F5's checksum, the ECO stage's output F6's, and the final database F6's (sha256 d0edc97e...). The ECO stage took the same steps as in F6::

    [INFO FLW-0882] Clock trim: 22 threshold swaps, no wiring changed
    ECO round 1, func before repair: setup WNS 1.74 ps, hold WNS 1.12 ps; 0 cells added, 13 resized
    ECO round 1, shift before repair: setup WNS 793.12 ps, hold WNS -2.18 ps; 31 cells added, 0 resized
    [ERROR DRT-1231] Pin g_port\[2\].u_ingress.hold_beat0_q\[207\]$_DFFE_PP_/SE does not have access point
    ECO round 1: DRT-1231 on g_port\[2\].u_ingress.hold_beat0_q\[207\]$_DFFE_PP_/SE, routing their nets again
    PASS ECO: both modes meet setup and hold at every corner after 1 rounds, 31 cells added, 13 resized, 3250 s

The router stopped on the same unchanged scan flop's SE pin as in F4, F5 and F6, and the release of its net served again.

The make was stopped as the hand-off views began, and the clone was brought forward to commit 49f5c74. Between the two commits no input of any stage up to the GDS changed: the RTL, the flow's configuration and stage scripts, and the ``func``, ``shift``, crossing and flow constraints are the same, and only the hand-off rule (the keep-out in the abstract) and new files differ. ``make -j4 signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record HANDOFF_RUN=F7`` then built release 1.0's views and ran its sign-off and own checks at 49f5c74, and ``make -j4 signoff-capture`` ran beside it (run X2). A first start of both at 02:54, one rule at a time, was stopped after five minutes, its partial views removed, and both restarted at 02:59 with four rules at a time. Release 1.0's views came out equal to the committed ones, and its sign-off, 52 minutes with the capture run beside it, ended::

    PASS  rebuilt      8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS gwadar_swdp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check wrote its 16 figures, and ``runs/signoff.csv`` came out unchanged. Every own check passed, each failing case failed, and the SPEF agreement and the trunk report's verdict passed: scan shift (8 chains, 14,938 flops), the four-state reset run (24 of 24 outputs known), the SLVT share (8.2% of 99,158 cells), the gated share (89.6%), the timing models (0 of 96 group figures over 2 ps), the trunk layers, the trunk report (93 of 93) and the keep-out check. Setup is +5.04 ps at SS in ``func`` and hold +5.23 ps at FF in ``shift``, F6's figures, and the drc check drew its 63 windows with no marker.

Run X1
------

X1 developed the capture ECO (``make capture-eco``, ``eco/capture.tcl``) in a copy of F6's clone, its build folder and file dates kept, with 8 threads. Its start database is F6's ``6_final.odb`` (sha256 d0edc97e...), which F7 then rebuilt byte for byte. The ECO removes the filler cells, extracts the routed layout, and judges each mode at SS, TT and FF in a session of its own::

    [INFO FLW-0891] Capture ECO start: 123096 filler cells removed
    Capture ECO round 1, capture before repair: setup WNS 793.12 ps, hold WNS 5.23 ps; 0 cells added (), 0 resized
    Capture ECO round 1, func before repair: setup WNS 5.04 ps, hold WNS 5.35 ps; 0 cells added (), 0 resized
    Capture ECO round 1, shift before repair: setup WNS 793.12 ps, hold WNS 5.23 ps; 0 cells added (), 0 resized
    [INFO DPL-0001] Placed 123096 filler instances.
    PASS capture ECO: capture, func and shift meet setup and hold at every corner after 0 repair rounds, 0 cells added, 0 resized, 994 s

Capture met setup and hold at every corner before any repair, so the ECO added no cell, took no repair round and routed nothing, and the router's DRT-1231 stop of the flow's own ECO did not arise. The 793 ps in setup is the reset inputs' 1 ns bound. The worst setup path on ``scan_clk`` has 7.4 ns to spare.

The cause is in the clock network. The clock muxes pass ``scan_clk`` in shift and in capture alike, and a gate that passes a capture edge delays it as it does in shift, so every flop and SRAM pin sees ``scan_clk`` at the same time in both modes. OpenSTA checks the D pins of the scan flops in shift as well, since holding SE at 1 disables no timing check, and the ECO's shift session reports the same five worst hold endpoints with the same slacks as its capture session. The flow's shift-mode hold repair therefore already mended every short path of capture, the crossings among them. The Gray write pointer of port 1 is a case in point (FF, capture)::

    168.40  g_port[1].u_rx_front.write_gray_q[3]$_SDFFE_PN0P_/CLK
    198.53  .../QN
    211.75  hold22407/Y (BUFx2_ASAP7_75t_R)
    221.77  _091327_/Y (INVx1_ASAP7_75t_R)
    238.06  hold22408/Y (BUFx2_ASAP7_75t_R)
    238.10  g_port[1].u_write_sync.stage1_q[3]$_DFF_P_/D   required 232.77 (clock 217.35 + 10 + 5.41)
              5.33  slack (MET)

The synchronizer's clock comes 49 ps after the pointer register's, the whole spread of ``scan_clk`` at FF, and the two hold buffers of the shift repair hold the path. ``make capture-eco-bad`` bypasses ``hold22408`` on a copy of the start database and judges capture alone with no repair round. The ECO then failed, as it must, and classed the endpoint as a crossing::

    Capture ECO round 1, capture before repair: setup WNS 793.12 ps, hold WNS -9.90 ps; 0 cells added (), 0 resized
    FAIL capture ECO: timing not met after 0 rounds, 0 cells added, 0 resized
    g_port[1].u_write_sync.stage1_q[3]$_DFF_P_/D  g_port[1].u_rx_front.write_gray_q[3]$_SDFFE_PN0P_/QN  crossing  -9.895238

X1 took four attempts, each a fix of the ECO or of its sign-off configuration:

- The first stopped after the three judgements on an error of the script: the session procedure removes from the environment each setting that it sets, the ECO's input path among them. The ECO now keeps its input and output paths before the first session, as the flow's own ECO does.
- The second copied 1.0's database unchanged, since no cell had changed. Its sign-off run (``make signoff-capture``, 57 min) passed 28 checks, slack among them, and failed three. ``frozen`` gave ``error run: frozen.start is the final layout itself``; ``crossings`` gave ``fail unlisted/capture: 9 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset_sync.stage1_q (scan_clk), ...``, because the reset entry named ``func`` only; and ``record`` found no row for the configuration, which only a run with ``--record`` writes.
- The third placed the fill again in every case (2195bc3). It came back with the same 123,096 names in the same places, so the database differs from 1.0's only in its bytes (sha256 dd894ef1...). ``signoff run --only frozen`` then failed on its exception, ``fail listed: 1 frozen.except names that match no change: FILLER*``.
- With the exception dropped and the reset entry naming ``func`` and ``capture`` (2195bc3), ``--only frozen`` passed 6 of 6 items and ``--only crossings`` 8 of 8.

=====================================  =====================  =====================
Figure                                 before the ECO (F6)     after the ECO (X1)
=====================================  =====================  =====================
capture hold, worst (ECO's view)       +5.23 ps               +5.23 ps
func setup, worst (ECO's view)         +5.04 ps               +5.04 ps
shift hold, worst (ECO's view)         +5.23 ps               +5.23 ps
cells added, resized                                          0, 0
filler cells                           123,096                123,096, same names and places
database sha256                        d0edc97e...            dd894ef1...
=====================================  =====================  =====================

Run X2
------

X2 is the capture ECO and its sign-off in F7's clone at 49f5c74, ``make -j4 signoff-capture FLOW_THREADS=8 SIGNOFF_ARGS=--record HANDOFF_RUN=X2``, beside F7's sign-off. The ECO repeated X1's last attempt (988 s, no cell added or resized, the fill placed again), and its database has X1's checksum (sha256 dd894ef1...). Its views equal the committed ones. The sign-off run took 77 minutes and ended::

    PASS  frozen       6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS gwadar_swdp_capture: 30 passed; not applicable: antenna, levels, faults, record

Every frozen item (logic, placement, clock tree, pins, pin order, outline) reported 0 changes, and the figures ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted`` are 0. The capture items of the slack check:

==========  ==========================================================  ======================================================================
Corner      Setup                                                       Hold
==========  ==========================================================  ======================================================================
SS          +793.1 ps, ``rst_core_n`` to a reset synchronizer (1 ns)    +9.9 ps, ``scan_in[2]`` to an SI pin
TT          +856.4 ps, the same path                                    +9.9 ps, ``rx1_data[13]`` to ``g_port[1].u_rx_front.sram_wdata[13]``
FF          +892.1 ps, the same path                                    +5.2 ps, a header slot of port 1 to ``g_port[1].u_ingress.capture_address_q[30]``
==========  ==========================================================  ======================================================================

In capture the port registers lie within 18.1, 21.3 and 24.8 ps of the ``scan_clk`` mean at SS, TT and FF (at most 500 ps), and the clock slew at TT is 40.5 ps (at most 60). ``func`` and ``shift`` gave F7's figures. The own checks on the ECO's database all passed: scan shift, the four-state reset run, the gated and SLVT shares, the timing models, the keep-out check and its failing case, the SPEF agreement and the trunk report (93 of 93). This run wrote the configuration's row to ``runs/signoff.csv``.

Hand-off views of release 1.1
-----------------------------

``make handoff-capture HANDOFF_RUN=X1`` built the views of X1's last database into ``build/handoff_capture``, and they are committed in ``handoff/capture`` (49f5c74). Apart from the first line, which names the database, the abstract, the four timing models and the ``func`` and ``shift`` SDCs equal release 1.0's byte for byte. The trunk report passes 93 of 93 items with 1.0's figures, and differs only in the database and extraction it names and their checksums. ``gwadar_swdp_capture.sdc`` is new.

Release 1.0's abstract was made again on F6's database with the keep-out opened (5202a18), and its manifest with it. Every other view of 1.0 came out byte for byte as committed.

Keep-out
--------

``make keepout-check`` on F6's database and on X1's::

    INFO keep-out 74.562 44.165 88.562 58.165 um
    PASS abstract M3: obstruction is the outline less the keep-out
    PASS abstract M6: keep-out obstructed
    PASS layout Active: 0 shapes inside the keep-out
    PASS layout M5: 0 shapes inside the keep-out
    INFO layout M6: 21.6% of the keep-out covered by the block's shapes
    INFO layout M7: 10.6% of the keep-out covered by the block's shapes
    INFO layout M8: 22.9% of the keep-out covered by the block's shapes
    PASS keep-out check, 0 failures

The check first counted the grid's via cells over the keep-out as cells inside it (14 of them, all between M6 and M9). It now finds a cell by its device layers (well, fin, gate, active, the threshold and boundary layers) and counts every shape on them, on M1 to M5 and on the vias from V0 to V4. ``make keepout-check-bad`` closes the hole on M3 in a copy of the abstract and lays one M3 wire across the keep-out in a copy of the GDS, and the check fails on both.

Scan enable
-----------

Every mode holds ``scan_en`` constant, so its delay is timed nowhere. ``make scan-enable-delay`` on F6's database, with ``scan_en`` released and launched at the ``scan_clk`` pin::

    scan_en SS: latest arrival 1878.5 ps at g_port[1].u_rx_front.slot_header_q[418]$_DFFE_PP_/SE, earliest 105.5 ps at g_port[3].u_ingress.hold_beat1_q[239]$_DFFE_PP_/SE
    scan_en FF: latest arrival 1329.1 ps at g_port[1].u_rx_front.slot_header_q[418]$_DFFE_PP_/SE, earliest 56.2 ps at g_port[3].u_ingress.hold_beat1_q[239]$_DFFE_PP_/SE

It reaches all 14,943 pins (14,938 flops and the five gates) within 1.9 ns, so the protocol's period on either side of a change leaves more than 8 ns.

CI
--

CI now reads the capture constraints on the global placement database too (``make early-capture``, ``signoff run --early`` with the capture configuration). On a clean clone of 49f5c74 and an otherwise idle machine, ``.ci/run`` passed in 1,382 s (23.0 min, against 20 min 26 s for release 1.0). On a clean clone of 391e9c5 it passed in 1,974 s (32.9 min), while F7's detailed route and X1's sign-off shared the machine::

    SIGNOFF PARTIAL gwadar_swdp_capture (not signed off): 5 passed; not run: ...
    function checks ended after 506 s
    exit 0 after 1974 s

Not done
--------

- No simulation exercises the capture protocol (DR-43 in the design review). The gate, reset and SRAM cases of the interface note rest on the text and on timing.
- The ECO's repair path and incremental route were not exercised on this database, because nothing needed repair. The flow's own ECO stage, from which they are taken, ran them in F4 to F7.
- The cause of the flow's DRT-1231 stop was not found. On F7's databases the flop ``g_port[2].u_ingress.hold_beat0_q[207]`` has the same neighbours within 2 um in the detailed route and in the ECO route's input, none of them new or resized, its SE net keeps its wires, and its SE pin has one preferred access point in the routed database, as its neighbours' pins do. Which step takes that access point away was not traced.
