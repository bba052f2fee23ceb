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
