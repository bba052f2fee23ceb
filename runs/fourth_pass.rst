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
