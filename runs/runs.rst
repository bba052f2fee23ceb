Runs
====

One row per flow run. Timing is at the slow corner (SS) in ``func`` with ideal clocks, from ``flow/report_place.tcl`` (the sign-off SDC of the mode with the crossing exceptions). Hold, overflow and DRC are not measured before routing. Cell counts leave out taps, endcaps and the eight SRAMs, and area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - S1
     - 1a784c0 with an ingress edit in progress, ``DESC_ENTRIES`` = 8
     - synthesis
     -
     -
     -
     -
     -
     - 94,755 (synthesis)
     - 11,967
     - first_synthesis.rst
   * - P1
     - as S1, flow of 0e2dff5
     - detailed placement, scan stitched
     - -41.7
     - -1,831
     - not run
     - not run
     - not run
     - 92,628
     - 13,137
     - placement.rst
   * - P2
     - 7f98203, ``DESC_ENTRIES`` = 7
     - detailed placement, scan stitched
     - -59.1
     - -3,210
     - not run
     - not run
     - not run
     - 89,429
     - 12,704
     - placement.rst
   * - P3
     - as P2, with setup repair at placement
     - detailed placement, scan stitched
     - -2.1
     - -5.5
     - not run
     - not run
     - not run
     - 89,428
     - 12,703
     - placement.rst
   * - C1
     - P3 database; clock stage with the scan_en hold exception in its scripts
     - global route (no repair at global route)
     - -461.0
     - -28,481
     - -26.5 (FF)
     - 0
     - not run
     - 97,166
     - 13,559
     - cts.rst
   * - C2
     - 7766259 flow on the placement of 9eb2485 (RTL before the egress fix); scan clock feeds
     - global route, repaired
     - 0.0
     - 0.0
     - 0.0 (FF)
     - 0
     - not run
     - not measured
     - not measured
     - routing.rst
   * - R1
     - C2 database
     - detailed route, stopped in its second pass
     -
     -
     -
     - 0
     - 31,549 router markers after the first pass
     -
     -
     - routing.rst
   * - F1
     - 9b81ac6 (RTL freeze), ``make gds`` from a clean checkout, 8 threads; sign-off with 42b54f4
     - GDS, full sign-off run (both modes, extracted)
     - 4.7
     - 0.0
     - -25.0 (shift FF), -2.2 (func FF)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 97,123
     - 13,541
     - routing.rst
   * - E2
     - F1's ``4_cts.odb``, shift-mode hold session of 3a15958 and global route, 8 and 6 threads
     - global route with repair (trial)
     - -0.1
     - -0.1
     - 0 (shift FF before: -25.3)
     - 0
     - not run
     -
     -
     - second_pass.rst
   * - F2
     - b0422db, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 8 threads
     - GDS, full sign-off run (both modes, extracted)
     - -1.5
     - -2.1
     - -18.9 (shift FF), -11.4 (func FF)
     - 0
     - 0 router markers, 4 DRC markers (M4.W.3), LVS clean
     - 99,301
     - 13,690
     - second_pass.rst
   * - ECO1
     - F2's ``5_2_route.odb``, ECO stage of 867d5d5 with ``ECO_ROUNDS=2``, 5 threads
     - ECO round 1 repaired, its detailed route stopped with DRT-1231 in pass 24
     - -1.6 before repair
     - -2.3 before repair
     - -11.4 (func FF), -18.9 (shift FF) before repair
     - not measured
     - 4 router markers after pass 23
     - 99,694 (393 added, not routed)
     -
     - eco.rst
   * - T5
     - F2's ``3_place.odb``, clock stage of 22d3afa before its last pad fix, 4 threads
     - clock stage, trees only (trial)
     -
     -
     -
     -
     -
     -
     -
     - third_pass.rst
   * - F3
     - F2's placement; clock stage and global route of 22d3afa (8 threads), detailed route of 22d3afa (12 threads), ECO stage of ba5ddfc with the fill by hand (12 threads); sign-off of 2f5bdd2
     - GDS, full sign-off run (both modes, extracted)
     - 5.4
     - 0.0
     - 5.2 (func FF, shift FF)
     - 0
     - 0 router markers, 4 DRC markers (M6.W.3), LVS clean
     - 99,578
     - 13,723
     - third_pass.rst
   * - F4
     - clean clone of f19474b to detailed route (12 threads); ECO stage of f095249 (stopped in its release session) and of b2185c8; hand-off views of 0a7ea25; sign-off of 797bb73 cut off with the machine
     - GDS, hand-off views (sign-off result lost)
     - 1.77 (ECO's own extraction)
     -
     - 5.23 (shift, ECO's own extraction)
     - 0
     - 0 router markers
     - 99,158
     - 13,692
     - fourth_pass.rst
   * - F5
     - ``make signoff`` in a clean clone of 797bb73 (12 threads), with c02b424 pulled before the sign-off command ran
     - GDS, hand-off views, full sign-off run (both modes, extracted)
     - -0.97 (func SS, ``tx3_ready``)
     - -1.3
     - 5.2 (shift FF)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 99,158
     - 13,692
     - fourth_pass.rst
   * - F6
     - F5's detailed route; ECO stage and later of 4fc5585 (12 threads); sign-off of 79cb7a0
     - GDS, hand-off views, full sign-off run (SIGNOFF PASS); release 1.0
     - 5.04 (func SS)
     - 0.0
     - 5.23 (shift FF)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 99,158
     - 13,692
     - fourth_pass.rst
   * - F7
     - ``make signoff`` in a clean clone of bd4be89 (12 threads) up to the GDS; views, sign-off and own checks at 49f5c74 (8 threads)
     - GDS, hand-off views, full sign-off run (SIGNOFF PASS); release 1.0 confirmed
     - 5.04 (func SS)
     - 0.0
     - 5.23 (shift FF)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 99,158
     - 13,692
     - capture.rst
   * - X1
     - capture ECO on a copy of F6's clone, 5202a18 to 2195bc3 (8 threads)
     - capture ECO, finish, GDS, views; sign-off of the first ECO database (failed frozen, crossings and record)
     - 5.04 (func SS)
     - 0.0
     - 5.23 (capture and shift FF)
     - 0
     - 0 DRC markers, LVS clean
     - 99,158
     - 13,692
     - capture.rst
   * - X2
     - capture ECO in F7's clone at 49f5c74 (8 threads)
     - capture ECO, finish, GDS, views, capture sign-off run (SIGNOFF PASS, frozen passing); release 1.1
     - 5.04 (func SS); capture +793 (reset bound)
     - 0.0
     - 5.23 (capture and shift FF)
     - 0
     - 0 DRC markers, LVS clean
     - 99,158
     - 13,692
     - capture.rst
   * - S-LP, P-LP
     - release 2.0, flow of f6a57c1 (12 threads): synthesis with 194 local gates, release 1.0's outline
     - global placement with CI's checks, detailed placement
     - 2.0 (func SS)
     - 0.0
     - not run
     - not run
     - not run
     - 68,349
     - 10,733
     - low_power.rst
   * - C1 to C9
     - release 2.0, nine clock stage structures on P-LP's placement
     - clock tree (C7 kept)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - low_power.rst
   * - L1
     - ``make signoff-lp FLOW_THREADS=12`` at f6a57c1, clock stage C7
     - global route (the build folder was lost with its machine)
     - -22.1 after global route repair (func SS)
     - -184.7
     - -48.5 after the clock stage (FF)
     - -
     - -
     - -
     - -
     - low_power.rst
   * - B1
     - ``make final FLOW_THREADS=12`` in a clean clone of ca5a83b
     - release 1.0's final database, equal to F6's (sha256 d0edc97e...)
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - low_power.rst
   * - C10 to C15
     - release 2.0, clock stage structures on the placement of ae9014a's flow (C15: 4c4ed98)
     - clock tree (C14 kept, C15 its fix)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - low_power.rst
   * - L2
     - ``make signoff-lp FLOW_THREADS=8 JOBS=4`` in a clean clone of ca5a83b, clock stage C7
     - GDS, views, full sign-off run (SIGNOFF FAIL: clocks, electrical, rebuilt, record); power goal met (28.808 mW)
     - 5.07 (sign-off)
     - 0.0
     - 4.72 (sign-off)
     - 0
     - 0 DRC markers, LVS clean
     - 68,676 (synthesis)
     - 12,815
     - low_power.rst
   * - L3
     - ``make signoff-lp FLOW_THREADS=8 JOBS=4`` in a clean clone of 17eacb9, from the clock stage at ae9014a, clock stage C14
     - detailed route (stopped: 13 local gates without a clock)
     - -1.3 after the clock stage (func SS)
     - -1.3
     - -37.5 after the clock stage (FF)
     - -
     - -
     - -
     - -
     - low_power.rst
   * - L4
     - ``make signoff-lp FLOW_THREADS=12 JOBS=4`` from the clock stage at 4c4ed98 (L3's placement), clock stage C15
     - global route (stopped with the session in detailed route)
     - -1.9 after global route repair (func SS)
     - -4.6
     - -33.7 after the clock stage (FF)
     - -
     - -
     - -
     - -
     - low_power.rst
   * - B2
     - ``make final FLOW_THREADS=12`` in a clean clone of db794c8
     - release 1.0's final database, equal to F6's (sha256 d0edc97e...)
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - as F6
     - low_power.rst
   * - L5
     - ``make signoff-lp`` in a clean clone of db794c8 to detailed route (8 threads); slew stage of a94302c and later stages at 12 threads, the ECO stage from the slew stage's database at 29697a9, sign-off at 917296b
     - GDS, views (commit 917296b), full sign-off run (SIGNOFF FAIL: clocks, clock slew at TT only); power goal met (29.265 mW); every own check passed
     - 0.46 (sign-off)
     - 0.0
     - 4.16 (sign-off)
     - 0
     - 0 DRC markers, LVS clean
     - 68,676 (synthesis); 85,615 placed
     - 12,311
     - low_power.rst
   * - B3
     - ``make final FLOW_THREADS=12`` in a clean clone of b36ac78 (the ECO scripts with the gate split)
     - final database, sha256 d0edc97e..., byte for byte B1's and B2's (stopped in its detailed route at 07:58, resumed by make from its global route in the next session, at nice 19 beside L6)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - low_power.rst
   * - L6
     - ``make handoff-lp FLOW_THREADS=12 HANDOFF_RUN=L6`` in a clean clone of c38304f, with the ECO stage's gate split
     - ECO stage, stopped at its fourth round at 14:15: every round split gates (58, 2, 1, 1; the last three at 60.1 to 61.4 ps at SS), and a round that splits repairs no functional timing, so setup stayed at -11.9 ps and the check-only fifth round could only fail. Resumed in its next session from the clock stage's database; shift 30 min, global route 34, detailed route about 60, slew stage about 35 (26 buffers), ECO rounds 45 to 50 min each
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - low_power.rst
   * - L7
     - L6's clone and build folder brought to bce9603 (the ECO stage judges local gates at TT against 55 ps, and repairs timing after a split); ``make handoff-lp FLOW_THREADS=12 HANDOFF_RUN=L7`` from the ECO stage
     - ECO stage, started at 14:34: round 1 split 28 local gates (up to 86.0 ps at TT) and repaired setup from -12.96 to -3.04 ps; round 2 split 1 (55.4 ps), routed with 0 violations; round 3 split none and read setup -6.11 ps, hold -13.81 ps (``func``) and -8.79 ps (``shift``) before its repair, and was routing when the session's end stopped the run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - low_power.rst
   * - F8
     - ``make handoff`` in a clean clone of 8cdcd08 (12 threads): the RTL mends and the keep-out centred on the die
     - stopped in the clock stage: the outline for 52% was 204.120 x 145.800 um, over the 29,600 um2 limit
     - -
     - -
     - -
     - -
     - -
     - 92,821 (synthesis)
     -
     - mended_layout.rst
   * - F9
     - ``make handoff`` in a clean clone of 79edf6b (12 threads), later commits pulled without a change to a flow input; sign-off at 40d6710 (8 jobs)
     - GDS, views, full sign-off run: SIGNOFF FAIL, ir (2.37% on VSS) and clocks (71.5 ps at TT on one register clock pin)
     - 5.82 (func SS)
     - 0.0
     - 0.11 (shift FF)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 101,346
     - 13,918
     - mended_layout.rst
   * - F10
     - F9's clone and detailed route through the ECO stage of 213b8e0 (12 threads); sign-off at 7589eed (8 jobs)
     - GDS, views, full sign-off run: SIGNOFF FAIL, electrical only (320.3 ps at FF, at most 320)
     - 4.64 (func SS)
     - 0.0
     - 1.10 (shift FF)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 101,456
     - 13,926
     - mended_layout.rst
   * - X3
     - capture ECO on F9's final database, in F9's clone at 40d6710 (6 threads); sign-off at bd12521
     - capture ECO (no change), finish, GDS, views; sign-off stopped after 17 passing checks, frozen and slack among them
     - 5.82 (func SS); capture +763
     - 0.0
     - 0.08 (capture and shift, ECO's view)
     - 0
     - -
     - 101,346
     - 13,918
     - mended_layout.rst
   * - X4
     - capture ECO on F10's final database, in F9's clone at 7589eed (4 threads)
     - capture ECO (no change), finish, GDS, views; no sign-off run
     - 4.64 (func SS); capture +763
     - 0.0
     - 1.10 (capture and shift, ECO's view)
     - 0
     - -
     - 101,456
     - 13,926
     - mended_layout.rst
   * - F11
     - a copy of F9's clone, detailed route through the ECO stage of 43e9c3b (12 threads); sign-off at f760869 (8 jobs)
     - GDS, views, full sign-off run: SIGNOFF PASS; release 1.0
     - 5.15 (func SS)
     - 0.0
     - 1.10 (shift FF)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 101,456
     - 13,926
     - mended_layout.rst
   * - X5
     - capture ECO on F11's final database, in F11's clone at 90eff50 (3 threads); sign-off at f760869 (6 jobs)
     - capture ECO (no change), finish, GDS, views, capture sign-off run
     - 5.15 (func SS); capture +763
     - 0.0
     - 1.10 (capture and shift, ECO's view)
     - 0
     - 0 DRC markers, LVS clean
     - 101,456
     - 13,926
     - mended_layout.rst
   * - F12
     - aeaa7ba to placement, clock stage on at e557e90 (12 threads)
     - ECO stage, stopped in round 2 on RSZ-0074
     - -25.4 (global route, repaired); -21.57 (ECO round 1, routed)
     - -534.4 (global route)
     - -10.09 func, -41.33 shift (ECO round 1, before repair)
     - 0
     -
     - 93,347 (synthesis)
     -
     - requester_choice.rst
   * - F13
     - 3d9f530, synthesis to views in one make command (12 threads); development sign-off in its clone (8 jobs)
     - GDS, views, sign-off run without ``--record``: 28 passed, ``mutants`` (that clone's bench) and ``record`` failed
     - 4.82 (func SS)
     - 0.0
     - 2.93 (func and shift FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 92,925 (synthesis)
     - 13,883
     - requester_choice.rst
   * - X6
     - capture ECO on F13's final database, in F13's clone (4 threads); development sign-off (6 jobs)
     - capture ECO (no change), finish, GDS, views, capture sign-off run without ``--record``: 29 passed, ``mutants`` and ``record`` failed
     - 4.82 (func SS); capture +793
     - 0.0
     - 2.93 (ECO's view)
     - 0
     - DRC and LVS pass
     - 92,925 (synthesis)
     - 13,883
     - requester_choice.rst
   * - F14
     - 22c4f63, ``make signoff`` in a fresh clone (12 threads, 8 jobs, ``--record``)
     - synthesis to GDS, views, capture ECO, both sign-off runs: SIGNOFF PASS; releases 1.0 and 1.1
     - 4.82 (func SS)
     - 0.0
     - 2.93 (func and shift FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 100,652
     - 13,883
     - requester_choice.rst
