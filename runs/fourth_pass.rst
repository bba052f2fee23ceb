Fourth pass
===========

F3's sign-off failed drc on the clock trunk and record on a run without ``--record``, and our timing model check failed on every output group. This pass changed the trunk rule and the way the timing models are written, and ran the whole flow again from the sources as run F4.

Trunk rule
----------

F3's four M6.W.3 markers sat on a 92 nm horizontal jog of the trunk at double width. The kit's deck measures every M6 shape narrower than 641 nm and flags its vertical edges when they are an even multiple of 32 nm long, so a double-width wire passes where it runs on, and fails at every short jog or stub. The technology LEF's width table for M6 and M7 lists 32, 160, 288, 416 and 544 nm, and has no 64 nm wire at all. The plan's double-width trunk therefore cannot be drawn, and the same rule on M4 gave F2's markers.

The trunk rule now keeps the minimum width and double spacing on M6 and M7 (``clock_trunk_1w2s``). A 160 nm wire would also be legal, and was not tried. The change to the plan has its own review row, DR-22 in doc/design_review.rst. Before the run, the drc check was also drawn on F3's GDS with another seed (``--seed 7``, another draw of 63 of the 315 windows), and found no marker.

Timing models
-------------

The model check read F3's models against flat timing and failed every output group at both corners, with setup and hold within 0.01 ps. Two causes were found in ``write_timing_model``:

- Each clock-to-output table is indexed by the load beyond the port, and every entry has the driver's own delay into the port's wire taken off. ``rx1_ready`` is driven by a BUFx2 through 9 fF of wire, and read 325.6 ps in the model against 355.6 ps flat at SS and 10 fF.
- Each table holds the late arrival only. ``tx1_valid``'s early arrival is 35 ps below its late one at SS.

The tables are now measured on the flat design at each load of the model's axis, late and early, and each corner has a late and an early model (doc/integration.rst, Timing model). The first version measured all loads in one session and read ``rx1_ready`` at 328.0 ps for every load from 1.44 to 10 fF, while a session of its own gave 355.6 ps at 10 fF: the timer keeps the reduced parasitics of a port from the first load it timed. Each load now takes a session of its own. On F3's database the four models then passed every group figure, clock-to-output within 0.30 ps at SS and 0.29 ps at FF, the error of interpolating between 5.76 and 11.52 fF.

Run F4
------

F4 began as ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit f19474b, from synthesis on, and stopped in the ECO stage; the ECO stage and the hand-off views were then rerun in the same clone at later commits, as told below. Its synthesized netlist is identical to F2's byte for byte, and the clock stage reported the same scan feed lengths and tree windows as F3's, which started from F2's placement. The trunk layer check passes on the detailed route, with 20.2 to 20.9 um of each stage on M7::

    PASS clock_trunk_116058 0.6 um below M6, at most 2.0 (2 pins): M3 0.4, M4 0.2, M5 0.0, M6 0.4, M7 20.2
    PASS clock_trunk_416061 1.9 um below M6, at most 3.0 (3 pins): M2 0.0, M3 0.2, M4 1.5, M5 0.1, M6 0.0, M7 20.7
    PASS trunk layers, 5 nets, 4.5 um below M6 in all

Detailed route ended with no marker after 7 passes in 50 min 13 s at 12 threads.

The ECO stage then stopped in its first routing round. The clock trim had left ``func`` meeting setup (+1.74 ps) and hold (+1.12 ps) on the routed extraction, and the shift session added 31 hold buffers for -2.18 ps. About a minute into the routing, the router stopped::

    [ERROR DRT-1231] Pin g_port\[2\].u_ingress.hold_beat0_q\[207\]$_DFFE_PP_/SE does not have access point

That flop and its ``scan_en`` net had not changed, and no new buffer stood near it. The stage now routes such a pin's net again from new guides and repeats the round, and routes every net of the cell if the same pin stops the router twice (commits f095249 and b2185c8). The flow up to the detailed route was not rerun, because none of its inputs changed. In F4 the second attempt, with ``scan_en``'s leaf net ``net15780`` rerouted, passed the point where the first had stopped.

The second attempt then stopped in the release session itself with ORD-0013, because that session read the layer resistances before any library; the third, after commit b2185c8, ran the whole ECO stage on the same detailed route::

    [INFO FLW-0881] Gates at 135.1 ps, latest core sink in shift mode at 333.6 ps, gate target 141.4 ps
    [INFO FLW-0882] Clock trim: 22 threshold swaps, no wiring changed
    ECO round 1, func before repair: setup WNS 1.74 ps, hold WNS 1.12 ps; 0 cells added, 0 resized
    ECO round 1, shift before repair: setup WNS 793.12 ps, hold WNS -2.18 ps; 31 cells added, 0 resized
    ECO round 1: DRT-1231 on g_port\[2\].u_ingress.hold_beat0_q\[207\]$_DFFE_PP_/SE, routing their nets again
    ECO round 2, func before repair: setup WNS 1.77 ps, hold WNS 5.35 ps; 0 cells added, 0 resized
    ECO round 2, shift before repair: setup WNS 793.12 ps, hold WNS 5.23 ps; 0 cells added, 0 resized
    PASS ECO: both modes meet setup and hold at every corner after 1 rounds, 31 cells added, 0 resized, 3688 s

The hand-off views first stopped in the timing model rule, whose ``xargs`` replacement string also rewrote the variable that carries the load (fixed in commit 0a7ea25), and were then built from F4's final database and committed with F4's pictures (commit 797bb73). The trunk report passed all 93 items. The sign-off run that followed in the same clone was cut off with the machine, and its result was lost.

Why the router stopped on an unchanged pin was not found. The release of one net served here, and the stage stops after three attempts.

Run F5
------

F5 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean clone of commit 797bb73 on a new machine, from synthesis on. Commit c02b424, which empties the pending list and changes one sentence of this record, was pulled into the clone during synthesis, before the sign-off command read the list; no input of the flow changed. The run took 3 h 18 min to the hand-off views: synthesis 4.5 min, global placement 10 min, the clock stage 15 min and its shift-mode session 11 min, global route 22 min, detailed route 50 min 29 s, and the ECO stage 50 min.

Every stage repeated F4. Global route ended at -0.9 ps of setup at SS, as in F4, detailed route without a marker, and the ECO stage took the same steps, the DRT-1231 stop on the same pin and its release among them, to the same figures. The final database is F4's byte for byte (sha256 7b26d8bd...), and the LEF, the four timing models, the two SDCs and the trunk report equal the committed ones. Only the GDS and the SPEF have other checksums, since each carries the time it was written (the GDS library's time stamps, the SPEF's date line).

The sign-off run on F5 ended::

    FAIL  slack        35 of 36 items passed, 827 s
            fail setup/func/SS: -0.000966 ns (at least 0), tx3_ready to g_port[3].u_egress.skid_q[0][117]$_DFFE_PP_/D; 2 of 30521 endpoints miss, by 0.00134 ns in all
    PASS  drc          3 of 3 items passed, 2151 s
    SIGNOFF FAIL gwadar_swdp (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed, the drc check among them (0 markers in its 63 windows), and the own checks passed on the same database, each failing case failing: the trunk report (93 of 93 items), scan shift through the eight chains (14,938 flops, 8,962 cycles), the four-state reset run (24 of 24 control outputs known), the SLVT share (8.1% of 99,158 cells), the gated share (89.6%), the four timing models against flat timing (0 of 96 group figures failed), the trunk layers and the SPEF agreement. The lock check was not applicable in the clone, which stands outside the folder that holds the locked files.

The two missed endpoints are F3's class 4 paths again: ``tx3_ready`` through its ready tree into port 3's transmit register. ``make ready-slack`` on sign-off's SS parasitics gives the four ports::

    tx0_ready: worst setup slack 11.05 ps at SS, to g_port[0].u_egress.accept$_SDFF_PN1_/D
    tx1_ready: worst setup slack 14.77 ps at SS, to g_port[1].u_egress.skid_q[3][52]$_DFFE_PP_/D
    tx2_ready: worst setup slack 6.83 ps at SS, to g_port[2].u_egress.skid_q[1][42]$_DFFE_PP_/D
    tx3_ready: worst setup slack -0.97 ps at SS, to g_port[3].u_egress.skid_q[0][117]$_DFFE_PP_/D

The ECO stage had read the same path at +1.77 ps and so repaired nothing in ``func``. The two views agree on the required time within 0.02 ps (1225.62 ps in the ECO session, 1225.6 ps in sign-off) and differ in the arrival, 1223.85 ps against 1226.6 ps. The input budget is counted from a reference register that the constraints choose at the clock's mean arrival (``at_mean_arrival``). With one corner loaded, as in sign-off, that is the register nearest the SS mean, here ``g_port[1].u_egress.skid_q[1][130]`` at 339.7 ps. With the three corners that the ECO session loads, the procedure takes the register nearest all three means at once, which need not be the same register; the ECO session's choice was not printed, so the 2.75 ps are put down to this from the procedure's text, not from a trace. The session's comment already took its 5 ps repair margin to cover differences between the views, but it only started a repair below 0 ps. It now repairs setup in ``func`` under a floor of 3 ps (commit 4fc5585). Hold keeps its floor at 0, since the two views of hold agreed (ECO 5.35 and 5.23 ps, sign-off 5.3 and 5.2 ps at FF in ``func`` and ``shift``). F3 read +8.2 to +13.2 ps on these paths; what lowered port 3's figure in F4 was not traced.

Run F6
------

F6 is F5's detailed route taken on with the ECO stage of commit 4fc5585. F5's clone was copied whole, with its build folder and file dates, and the commit pulled into the copy; ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` then redid the ECO stage and every stage after it. The ECO stage took the same clock trim and the same round of hold buffers in ``shift``, and repaired setup in ``func`` this time::

    ECO round 1, func before repair: setup WNS 1.74 ps, hold WNS 1.12 ps; 0 cells added, 13 resized
    ECO round 1, shift before repair: setup WNS 793.12 ps, hold WNS -2.18 ps; 31 cells added, 0 resized
    ECO round 1: DRT-1231 on g_port\[2\].u_ingress.hold_beat0_q\[207\]$_DFFE_PP_/SE, routing their nets again
    ECO round 2, func before repair: setup WNS 5.04 ps, hold WNS 5.35 ps; 0 cells added, 0 resized
    ECO round 2, shift before repair: setup WNS 793.12 ps, hold WNS 5.23 ps; 0 cells added, 0 resized
    PASS ECO: both modes meet setup and hold at every corner after 1 rounds, 31 cells added, 13 resized, 3034 s

The router stopped on the same pin as in F4 and F5, and the release of its net served again. The new views differ from F5's in the four timing models and in the trunk report's two checksums; the LEF and the SDCs are unchanged, and the trunk report's 93 figures equal F4's to the last digit. That make was stopped as the sign-off command started, the views were committed (commit 79cb7a0) and pulled, and ``make signoff`` ran again with every stage up to date::

    PASS  slack        36 of 36 items passed, 588 s
    PASS  drc          3 of 3 items passed, 2216 s
    SIGNOFF PASS gwadar_swdp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Worst setup is +5.04 ps at SS in ``func``, now on an internal path (``g_port[2].u_ingress.req_class[1]`` to ``u_alloc.avail_data_q[18]``), and worst hold +5.23 ps at FF in ``shift``. IR drop is 1.877% on VDD and 1.390% on VSS at 113.6 mW. Every own check passed on the same database and every failing case failed: the trunk report (93 of 93), scan shift (8 chains, 14,938 flops, 8,962 cycles), the four-state reset run (24 of 24 outputs known), the SLVT share (8.2% of 99,158 cells), the gated share (89.6%), the timing models (0 of 96 group figures over 2 ps), the trunk layers and the SPEF agreement.

``make ready-slack`` on F6's sign-off extraction::

    tx0_ready: worst setup slack 13.88 ps at SS, to g_port[0].u_egress.accept$_SDFF_PN1_/D
    tx1_ready: worst setup slack 17.60 ps at SS, to g_port[1].u_egress.skid_q[3][52]$_DFFE_PP_/D
    tx2_ready: worst setup slack 9.65 ps at SS, to g_port[2].u_egress.skid_q[1][42]$_DFFE_PP_/D
    tx3_ready: worst setup slack 12.72 ps at SS, to g_port[3].u_egress.tx_data[42]$_DFFE_PP_/D

Ports 0 to 2 gained 2.8 ps each without any change on their paths. A timing session with one corner, as sign-off's, shows why: the port budgets' reference register for ``clk_core`` moved from ``g_port[1].u_egress.skid_q[1][130]`` at 339.65 ps in F5 to ``u_credit_input.first_data_q[29]`` at 336.82 ps in F6, since the resized cells changed the arrivals near the mean. Port 3's 13.7 ps gain is that step and the 13 resized cells. The reference can move by a few picoseconds with any change to the clock loads, and the ECO stage's 3 ps floor covers one such step, not more.

``signoff run signoff/gwadar_swdp.toml -j 8 --release`` then ran in the same clone on the same database, with the locked files reachable beside it, and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gwadar_swdp: 30 passed; not applicable: frozen, antenna, levels, faults

F6 is not one ``make signoff`` on a clean checkout of a single commit. Between commit 797bb73 and commit 79cb7a0 the only change to an input of a flow stage is the ECO stage's floor, and F4 and F5 gave the same final database from two runs of the flow, so a clean run of 79cb7a0 is expected to give F6's database; that run has not been made.
