Release 2.0: local clock gates
==============================

Release 2.0 clocks the registers that load rarely through local gates below the regional gates, on release 1.0's die, pins and targets. This record gives the baseline that the power goal is measured against, the census that chose the gated registers, and the runs that built and judged the revision.

Baseline
--------

The power split of release 1.0 comes from the sign-off power check of run F7 on its final database (sha256 d0edc97e..., the database of F6), the sustained workload (``+test=workload``) at TT on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (mW)
   * - ``power_mw``
     - 113.566
   * - ``internal_power_mw``
     - 73.309
   * - ``switching_power_mw``
     - 15.032
   * - ``leakage_power_mw``
     - 1.226
   * - ``clock_power_mw``
     - 18.578
   * - ``sequential_power_mw``
     - 19.860
   * - ``combinational_power_mw``
     - 8.321
   * - ``macro_power_mw``
     - 66.807
   * - ``power_mw - macro_power_mw``
     - 46.760

The revision's goal is 80% of the last figure, 37.408 mW. By instance, the 14,938 scan flops of F7 drew 19.86 mW, and a flop that never loads drew about 1.14 uW. The flops of the skid buffers, header slots, descriptor queues and holding entries alone drew 9.8 mW.

Census
------

``make lp-census`` synthesizes the RTL with a gate on every group of flops that shares one clock and one load enable (the never-gated registers aside), and runs the workload on that netlist in Verilator with a gate model that counts the edges on which each gate is open. The run passed the bench (``BENCH PASS``, ``FIGURE rate_permille 1000``) in 6,269 core cycles. It counted 346 gates: 341 local ones in front of 12,933 flops, and the five regional gates, which were open on 5,640 to 5,903 of the 6,269 cycles.

The rule is to gate a register whose groups load on at most half of the workload's cycles, in groups of eight flops or more. The census wrote the list of 86 registers in ``flow/lp_gates.txt``. No register had groups on both sides of the limit. 32 groups with 2,232 flops load on more than half of the cycles and stay ungated: the ingress beat registers, the receive input registers and SRAM write data, the egress input and transmit registers, and the stream and done pointers. The specification's census table gives the registers by kind.

Synthesis and global placement
------------------------------

``flow/synth_lp.tcl`` inserted 194 local gates, in front of 10,481 flops, exactly the groups that the census counted. Synthesis gave 68,684 cells and 11,774 um2, against release 1.0's 91,659 cells and 13,807 um2: the 2:1 hold multiplexers of the gated flops are gone. The outline is release 1.0's (203.36 x 145.26 um), sized on release 1.0's netlist, so the revision starts at about 45% utilization. On the placed database (ideal clocks, ``flow/report_place.tcl``) setup WNS was +2.0 ps at SS with 68,349 cells and 10,733 um2.

CI's checks all passed on the global placement: the floorplan check, the flow checks, both early sign-off runs (the revision's configuration and the capture configuration, 5 items each), the four-state reset run (24 of 24 control outputs known), the gated share (89.6%, 10,637 of 11,870 ``clk_core`` flops, counted through the local gates) and the local gate check (194 gates, 10,481 flops, every ``SE`` on ``scan_en``), each beside its failing case. ``signoff run signoff/gwadar_swdp_lp.toml --only rtl,structure,crossings -D stage=3_3_place_gp`` then judged the gated netlist::

    PASS  structure    6 of 6 items passed, 43 s
    PASS  crossings    8 of 8 items passed, 130 s
    PASS  rtl          7 of 7 items passed, 488 s

The rtl check proved 15,058 of 15,064 registers' next states and all 15,024 registers' clocks and resets equal to the RTL, the same figures as release 1.0's in run F7, so the gates were proved as enables. The crossings check found the same schemes with the same counts as in F7, and passed capture mode too.

Release 1.0 rebuilt
-------------------

The revision's sign-off compares its pins and outline with release 1.0's final database, and release 1.0's stages are to come out of the shared flow unchanged. Run B1 was ``make final FLOW_THREADS=12`` in a clean clone of ca5a83b, with its build folder empty, on this session's machine: synthesis at 11:30, the final database at 12:44. Its ``6_final.odb`` has F6's checksum (sha256 d0edc97e...), so the files that release 2.0 touched in the shared flow leave release 1.0's stages as they were, up to the final database. The GDS, the views and the sign-off of release 1.0 were not run again.

Run B2 was the same rule in a clean clone of db794c8, again from an empty build folder, beside run L5: its ``6_final.odb`` again has F6's checksum (sha256 d0edc97e...). Commit fe4b928 then touched ``flow/flow.mk`` once more, to let a variant name the database that the ECO stage starts from; release 1.0's rule still names its detailed route, so its commands are unchanged, and B2 was not run on it.

Clock stage trials
------------------

The first synthesis with the census's list (194 local gates in front of 10,481 flops, 68,684 cells, 11,774 um2) placed without trouble in release 1.0's outline: the floorplan check, the flow checks, the four-state reset run, the gated share (89.6%, 10,637 of 11,870 ``clk_core`` flops, counted through the local gates) and the local gate check all passed on its global placement, and the first clock stage then stopped in release 1.0's trunk script, which took every clock gate for a regional one (``FLW-0825 Found 199 clock gates, expected five``). The trunk script and the clock trim now take the regional gates by name.

The rest of the clock stage was judged on its own report of the six core trees: the worst-corner arrival of every register and SRAM clock pin, gated ones included, on placement parasitics. Release 1.0's trees read 319.2 to 367.4 ps there (F7), and 294.5 to 330.9 ps at sign-off. Each trial was one run of the clock stage on the same placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Local gates in the trees
     - Core trees (ps)
     - What limited it
   * - C1
     - builder's trees, then each gate's clock pin moved up its tree to the net that put its group at the tree's middle
     - up to 454
     - the moved pins loaded the upper nets with long wires (slew up to 127 ps at a gate), and every sink below them came later
   * - C2
     - gates fed from the region's root by one buffer and a buffer per cluster of six gates
     - 306 to 421
     - one buffer could not drive the feed net over the region, 80 to 150 ps from root to gate
   * - C3
     - the feed nets given to the tree builder a second time
     - none
     - the builder stops in a second call in one session (``CTS-0065 Normalized values in the LUT should be in the range [1, 1023``)
   * - C4
     - feed trees built with the other trees, the feed buffer on its root's input while the trees are built and balanced
     - 305 to 445
     - gate pins at 315 to 336 ps, then 75 to 107 ps to the group
   * - C5
     - as C4, gates swapped from ICGx2 LVT to ICGx4 SLVT
     - 305 to 440
     - the gate itself takes 21 to 25 ps, but the tree builder's root buffer behind it takes about 45
   * - C6
     - as C5, the root buffer behind each gate bypassed
     - 305 to 438
     - groups of 128 to 131 flops (skid entries, holding entries) took 115 to 130 ps behind their gate
   * - C7
     - as C6, a clone of the gate for every 40 or so flops of a group over 48 (360 gates)
     - 304 to 405
     - gate pins at 305 to 330 ps, 66 to 83 ps to the group
   * - C8
     - as C7, clones for every 20 flops of a group over 24 (712 gates)
     - 320 to 408
     - the feed trees grew with the gate count
   * - C9
     - gates beside their region's root, each gate's tree built from the root out
     - 317 to 452
     - the gates' own trees were as deep as the regions', behind the gate

   * - C10
     - as C7, with a pad buffer in front of each leaf buffer whose registers came more than 70 ps before the tree's latest (the script was not kept)
     - 329 to 405
     - 55 leaf pads took the early leaves up; skew fell from about 101 to 76 ps, but the latest groups did not move
   * - C11
     - as C7, the feed trees built by the tree builder in a session of their own and made again in the clock stage, so that the register trees are balanced without them
     - 308 to 445
     - the feed trees alone took 86 to 141 ps from the feed buffer to the gates, as deep as the register trees over the same region; the gates came at 308 to 379 ps
   * - C12
     - no feed trees: the builder builds each region's tree on all its registers, gated ones included, then each gate's flops on one leaf get a gate of their own on the net that feeds the leaf's buffer
     - 305 to 509
     - a group's flops lie on many leaves, so there were 3,124 gates, and the nets above the leaves, loaded with their clock pins, came late for every register
   * - C13
     - as C7, each gate in the middle of its flops and driving them itself, with no tree of the builder's below it
     - 303 to 386
     - a gated group took 51 ps on average (up to 78) from its gate's clock pin
   * - C14
     - as C13, the parts of more than 24 flops on the strongest gate (ICGx8DC, SLVT), the gates' output nets marked as clock nets
     - 303 to 376
     - 36 ps on average (up to 60) from a gate's clock pin to its group's latest flop; every core tree within 73 ps
   * - C15
     - as C14, each gate on a spot of its own, and any gate that the builder leaves without a clock hung on its feed tree's nearest net
     - 303 to 376
     - the builder left 7 gates' clock pins unconnected, and they were hung; all 360 gates have an arrival

C7 is the clock stage of run L1. Its gated groups still arrive 35 to 50 ps after release 1.0's latest flops on the same parasitics, which is about the delay of a gate and its group's drive in series with a feed tree that is as deep as the region's own tree. Release 1.0 closed insertion with 19 ps to spare, so run L1 is expected to miss the 350 ps insertion limit and perhaps the 80 ps skew limit. C14 is the clock stage of run L3: on the same parasitics release 1.0's trees read up to 367.4 ps (F7), and C14's up to 375.6.

Run L2
------

Run L1 ended with its session: the machine was replaced and its build folder was lost at global route. Run L2 repeated it from commit ca5a83b (clock stage C7) in a clean clone, ``make signoff-lp FLOW_THREADS=8 JOBS=4 HANDOFF_RUN=L2``, with run B1's final database of release 1.0 in the clone's build folder for the ``[frozen]`` check. Synthesis began at 14:18; sign-off and the own checks ended at about 16:55. Every figure that L1 had reached came out the same at 8 threads as at 12: 12,478 cells added by the clock stage's repairs, hold at -39.3 ps (SS) and -48.5 ps (FF) after it, 2,537 shift-mode hold cells, setup at -46.1 ps at global route and -22.1 ps after its repair (1,178 cells). The worst paths at global route ended at port 2's ingress ``done_pointer_q`` (ungated). The ECO stage met both modes at every corner after one round (142 cells added, 24 resized; setup +5.07 ps, hold +5.03 ps on its own extraction).

Its sign-off run ended::

    SIGNOFF FAIL gwadar_swdp_lp (not signed off): 27 passed; failed: clocks, electrical, rebuilt, record; not applicable: antenna, levels, faults

``goals``, ``power``, ``frozen``, ``equiv``, ``rtl``, ``crossings``, ``gatesim``, ``bench``, ``slack`` (54 of 54, all three modes at SS, TT and FF), ``routing``, ``drc`` and ``lvs`` passed. The power check on the sustained workload gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, F7 (mW)
     - Release 2.0, L2 (mW)
   * - ``power_mw``
     - 113.566
     - 95.573
   * - ``internal_power_mw``
     - 73.309
     - 58.868
   * - ``switching_power_mw``
     - 15.032
     - 11.309
   * - ``leakage_power_mw``
     - 1.226
     - 1.395
   * - ``clock_power_mw``
     - 18.578
     - 9.821
   * - ``sequential_power_mw``
     - 19.860
     - 9.670
   * - ``combinational_power_mw``
     - 8.321
     - 9.317
   * - ``macro_power_mw``
     - 66.807
     - 66.765
   * - ``power_mw - macro_power_mw``
     - 46.760
     - 28.808 (goal: at most 37.408)

The logic and its clocks draw 61.6% of release 1.0's figure. The clock network's power halved and the flops' own power more than halved; combinational power rose by 1 mW (the gates' enable logic and the hold buffers). Setup slack at sign-off was +5.07 ps and hold slack +4.72 ps, with 68,676 synthesized cells and 12,815 um2 of cells.

What failed:

- ``clocks``: ``port_skew/func/SS/clk_core`` 53.2 ps, at most 50: 10 of 704 port registers, the worst ``_119579_/CLK`` at 269.1 ps against a mean of 322.4 ps.
- ``electrical``: 39 pins over the 0.32 ns slew limit at SS and TT, 46 at FF, in every mode, the worst 0.385 ns at FF. All the named pins are AND3 inputs on one placement buffer's net (``net8697``, a BUFx10), which the flow's repairs left.
- ``rebuilt`` and ``record``: the revision's views were not in ``handoff/lp/`` and ``runs/signoff.csv`` had no row for it, since the run was not recorded.

Own checks: scan shift, the four-state reset run, the SLVT share, the gated share, the model check, the keep-out check, the trunk layers and the parasitics check passed, each with its failing case. The local gate check stopped on a tree-builder dummy load with no output net; with that fixed, it passes on L2's final database (360 gates, 10,481 flops, every ``SE`` on ``scan_en``). The trunk report failed 10 of 93 items: the regional gates at 129.7 to 129.8 ps (at least 130) after the ECO stage's trim, ``clk_core`` insertion 261.6 to 360.7 ps (at most 350) and skew 99.1 ps (at most 80), the same in shift on ``scan_clk`` (273.2 to 372.4 ps), and the port register above. These are the misses that trials C10 to C14 were aimed at.

Run L3
------

Run L3 was ``make signoff-lp FLOW_THREADS=8 JOBS=4 HANDOFF_RUN=L3`` in a clean clone of 17eacb9, with clock stage C14, beside L2. A comment edit had dropped the feed buffer's cell name, which stopped its clock stage; the clone was brought to ae9014a, which restores it, and the run went on from the clock stage. On the clock stage's database, with placement parasitics, the trunk report read ``clk_core`` insertion 280.6 to 346.0 ps and skew 65.4 ps (both passing, against L1's 281.8 to 374.5 ps and 92.7 ps there), the regional gates at 146.6 to 146.7 ps, and hold at -12.1 ps (SS) and -37.5 ps (FF) after the stage, with 11,628 hold cells. It also failed 13 local gates with no clock arrival: the tree builder had left their clock pins unconnected. The run was stopped in detailed route. The clock stage now puts each gate on a spot of its own and hangs any gate that the builder leaves without a clock on its feed tree's nearest net, and stops if it finds none.

Run L4
------

Run L4 is ``make signoff-lp FLOW_THREADS=12 JOBS=4 HANDOFF_RUN=L4`` in L3's clone brought to 4c4ed98 (clock stage C15), from the clock stage on; synthesis and placement are L3's, of 17eacb9, whose inputs to those stages are the same. The clock stage hung 7 gates that the builder had left without a clock, added 12,399 cells in its repairs, and left setup met and hold at -12.1 ps (SS) and -33.7 ps (FF). The trunk report on its database, with placement parasitics, passed every item in ``func`` at SS: the regional gates at 146.6 to 146.7 ps, ``clk_core`` insertion 280.6 to 346.0 ps and skew 65.4 ps, every receive domain (insertion at most 239.1 ps, skew at most 31.5 ps), the port registers within 36.5 ps of their mean in ``clk_core`` and 15.8 ps in the receive domains, and every local gate with its group. In ``shift`` at SS it failed one item: ``scan_clk`` insertion up to 358.0 ps, at most 350 (skew 65.4 ps). Run L2's trees read 14 ps less at sign-off than on these parasitics. The shift-mode stage added 2,211 hold cells (L2: 2,537). Global route ended with setup at -1.9 ps at SS (TNS -4.6 ps) after its repair, which added 1,518 cells, and hold met at both corners (L2 at the same point: -22.1 ps). Detailed route had just begun when this record was written, and the session's end stops the run there.

Run L5
------

Run L5 is ``make signoff-lp FLOW_THREADS=8 JOBS=4 HANDOFF_RUN=L5 SIGNOFF_ARGS=--record`` in a clean clone of db794c8 (clock stage C15), with an empty build folder, beside run B2. Its synthesis, placement, clock stage and global route repeat L4's to the figure: 12,399 cells added by the clock stage's repairs, hold at -12.1 ps (SS) and -33.7 ps (FF) after it, 2,211 cells from the shift-mode stage, and setup at -1.9 ps at SS (TNS -4.6 ps) with hold met after global route, which added 1,518 cells. Detailed route ended with no violation and 504,716 um of wire.

The run was stopped as its ECO stage began, and the clone brought to fe4b928, which adds a stage between the detailed route and the ECO stage (``flow/slew_lp.tcl``): slew and capacitance repaired on the routed database's own extraction with a margin of 20%, and the changed nets routed. On that extraction 44 pins lay over the 320 ps slew limit, the worst at 376.8 ps; one of them, ``_117689_/B`` on ``net8697``, read 190.7 ps on placement parasitics after the clock stage and 371.0 ps routed. This is the net on which L2's sign-off failed its electrical check. The repair added 26 buffers on 15 nets and left no pin over the limit on its own estimate. In that first version the extraction ran in the repair's own session, and the detailed router then read the written database as 2,563,654 violations and stopped with a segmentation fault (``checkConnectivity break, net tx3_start``). With the extraction in a session of its own, as in the ECO stage (a94302c), the changed nets routed with no violation in 37 minutes. The slew stage and every later stage ran at 12 threads.

The ECO stage's clock trim, on the routed extraction after the slew stage, read the regional gates at 134.1 ps and the latest core sink in shift mode at 339.6 ps, so it left the gates where they were (20 threshold swaps on the trees, no wiring changed). Its first round found setup at -12.96 ps in ``func`` and hold at -11.54 ps in ``shift`` and added 167 cells. A watcher meant to stop the run at its sign-off step matched the make command's own arguments and stopped it in that round's routing, at 22:59 on the first day; the ECO stage was started again from the slew stage's database and repeated the first round's figures, and the session's end stopped it again in the same routing at 00:09.

The next session brought the clone to 29697a9, whose changes since a94302c touch only the README, the run records and ``tb/pending``, and ran ``make handoff-lp FLOW_THREADS=12 HANDOFF_RUN=L5``. ``make -n`` had shown that only the ECO stage and later steps were to run. The ECO stage started again from the slew stage's database at 01:02 and repeated the first round's figures once more. Its rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (own extraction)
     - Repair
     - Routing
   * - 1
     - ``func``: setup -12.96 ps, hold -3.66 ps; ``shift``: hold -11.54 ps
     - 167 cells added, 19 resized
     - stopped on ``DRT-1231`` at ``g_port[2].u_rx_front.write_gray_q[5]``'s ``SE`` pin (an unchanged scan flop, as in F4 to F7); that net released and routed again in 1,452 s, 0 violations
   * - 2
     - ``func``: setup -0.86 ps, hold +4.98 ps; ``shift``: hold +4.16 ps
     - 1 resized
     - 0 violations
   * - 3
     - ``func``: setup -1.27 ps (``g_port[1].u_ingress.count_q[1]``); ``shift``: hold +4.16 ps
     - 1 resized (a threshold swap)
     - 1,268 s, 0 violations
   * - 4 (check only)
     - ``func``: setup +0.46 ps, hold +4.98 ps; ``shift``: hold +4.16 ps
     - none
     - none

``PASS ECO: both modes meet setup and hold at every corner after 3 rounds, 167 cells added, 21 resized, 8122 s``. The final database (sha256 e7e26f1e...) was written at 03:44 and the views at 04:08. The trunk report on the views' extraction passed all 93 items (``handoff/lp/gwadar_swdp_trunk.txt``):

- regional gates at 133.9 to 134.1 ps at SS (130 to 160, within 0.2 ps);
- ``clk_core`` insertion 264.7 to 330.8 ps and skew 66.1 ps at SS (161.3 to 219.3 ps and 58.0 ps at FF), SRAM clock pins and local gates included; release 1.0 read 294.5 to 330.9 ps and 36.4 ps;
- the receive clocks at most 223.0 ps and 35.2 ps at SS;
- ``scan_clk`` in ``shift`` 276.3 to 342.4 ps and 66.1 ps at SS (166.5 to 224.6 ps and 58.0 ps at FF);
- the port registers within 31.6 ps of their mean in ``clk_core`` and 17.3 ps in the receive domains.

The views were committed as 917296b, the clone brought to it, and ``make -o handoff-lp signoff-lp FLOW_THREADS=12 JOBS=4 HANDOFF_RUN=L5 SIGNOFF_ARGS=--record`` ran the sign-off and the own checks on the same database from 04:08 to 05:27::

    PASS  rebuilt      9 of 9 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        7 of 7 items passed
    PASS  goals        6 of 6 items passed
    FAIL  clocks       24 of 27 items passed, 4612 s
            fail slew/func/TT: 86.073 ps (at most 60), g_port[2].u_ingress.queue_q[303]$_DFFE_PP_/CLK; 176 of 14938 pins over
            fail slew/shift/TT: 86.073 ps (at most 60), g_port[2].u_ingress.queue_q[303]$_DFFE_PP_/CLK; 176 of 14938 pins over
            fail slew/capture/TT: 86.073 ps (at most 60), g_port[2].u_ingress.queue_q[303]$_DFFE_PP_/CLK; 176 of 14938 pins over
    SIGNOFF FAIL gwadar_swdp_lp (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

Every other check passed, among them lock, placement, grid, size, design, structure, equiv, macros, crossings, lvs, bench, parasitics, corners, routing, coverage, ir, gatesim, rtl, drc, exceptions, constrained, sdc and mutants. Every own check passed, each beside its failing case: scan shift (8 chains, 14,938 flops), the four-state reset run (24 of 24 control outputs known), the SLVT share (8.5% of 85,615 cells), the gated share (89.6%, 10,637 of 11,870 ``clk_core`` flops), the model check (0 of 24 group figures over at SS and FF, late and early), the keep-out check, the trunk layers, the parasitics check, the local gate check (360 gates, 10,481 flops, every ``SE`` on ``scan_en``) and the trunk report above.

The power check on the sustained workload gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, F7 (mW)
     - Release 2.0, L5 (mW)
   * - ``power_mw``
     - 113.566
     - 96.024
   * - ``internal_power_mw``
     - 73.309
     - 58.976
   * - ``switching_power_mw``
     - 15.032
     - 11.829
   * - ``leakage_power_mw``
     - 1.226
     - 1.219
   * - ``clock_power_mw``
     - 18.578
     - 10.391
   * - ``sequential_power_mw``
     - 19.860
     - 9.700
   * - ``combinational_power_mw``
     - 8.321
     - 9.174
   * - ``macro_power_mw``
     - 66.807
     - 66.759
   * - ``power_mw - macro_power_mw``
     - 46.760
     - 29.265 (goal: at most 37.408)

The logic and its clocks draw 62.6% of release 1.0's figure (L2: 61.6%); the clock network draws 0.57 mW more than in L2, since each local gate now drives its flops itself. Setup slack at sign-off was +0.46 ps (``func`` SS, into ``g_port[1].u_ingress.done_pointer_q[2]``) and hold slack +4.16 ps (``shift`` FF); the ECO stage's own extraction read the same +0.46 ps.

The one miss is the clock slew limit of 60 ps at TT, which the flow's repairs do not look at. A script that reads sign-off's TT extraction and the final database (not committed) found the 176 pins behind 16 local gates, each driving its flops with no tree below it: 11 ICGx8DC gates with 32 to 44 flops each (the worst, ``_119394_``, 42 flops, 38 of them over, up to 86.1 ps) and 5 ICGx4 gates with 12 to 24 flops (up to 81.1 ps). ICGx8DC is the kit's strongest gate, so these groups need a second gate or a buffer below the gate, not a larger cell. The same script found the feed trees that drive the local gates' clock pins at up to 130.8 ps at TT (``clkbuf_1_0__f_clock_gates_4``, a BUFx24 with 14 gates); the sign-off check counts only register clock pins and does not judge those.


Clock slew repair in the ECO stage
----------------------------------

The flow's extraction of L5's final database reads the same clock slew at TT as sign-off's (86.07 ps at ``_119394_``'s worst flop, and 176 register clock pins over 60 ps), so the ECO stage, which already works on its own extraction with the typical corner loaded, can judge it. On that extraction the slow corner read 1.11 to 1.42 times the typical slew at the gates' clock pins. The ECO stage's functional session (``flow/eco_repair.tcl``) now takes a clock slew limit for release 2.0, ``ECO_GATE_SLEW``, first 60 ps at the slow corner (about 54 ps or less at TT; changed after run L6, below): every local gate whose worst clock pin exceeds it is split, its clock pins halved by location under a clone on the same clock, enable and test enable, and the clone and the gate each placed at the middle of their halves and legalized with the other changed cells. A session that splits gates repairs no timing, since the estimator stopped on the new clock nets (``EST-0104, inconsistent parasitics state``) when the repair ran after the split; the next round judges them on their routed wires, and a gate still over the limit in the check-only round fails the stage as a timing miss does. Release 2.0 takes four rounds for that. Release 1.0 leaves the setting unset, so its sessions run as before.

A trial of the step, outside the flow, started from L5's last routed ECO database before fill (round 3's routing) and its extraction. The step found 58 local gates over 60 ps at the slow corner (the worst clock pin at 95.4 ps) and placed 58 clones (43 ICGx8DC, 15 ICGx4), the largest move 15.2 um. On a database with fill, as first tried on L5's ``5_route.odb``, the legalizer could not place 56 of the 116 moved cells (``DPL-0036``): the step needs the ECO rounds' databases, which have no fill yet. The changed nets' detailed route stopped on ``DRT-1231`` at ``g_port[3].u_ingress.queue_q[176]``'s ``SE`` pin, an unchanged scan flop, as in every ECO routing so far; with that net released, as the ECO stage does, the router started from 2,637 violations after its first iteration.

The routing ended with 0 violations in 2,036 s at 10 threads. On its extraction, with the sign-off's TT libraries loaded one corner alone, no register clock pin was over 60 ps at TT any more: the worst local gate's clock pin read 53.1 ps (``_119365__clone_1``, 26 flops; before the split 86.1 ps at ``_119394_``). At the slow corner three gates stood 0.1 to 0.9 ps over the step's own limit of 60 ps, which the next round would split again. The check-only timing sessions on the same extraction read setup at +1.71 ps in ``func`` (before: +0.46 ps) and hold at -27.63 ps in both modes, on scan inputs of port 2's holding entries (``g_port[2].u_ingress.hold_beat3_q[62]``'s ``SI``): the split groups' flops now launch earlier, and the ECO stage's next round repairs hold. The feed trees that drive the local gates' clock pins carry the clones' pins too, and read up to 158.1 ps at TT after the split (130.8 ps before; 25 feed nets over 60 ps), which sign-off's clocks check does not judge. This trial ran outside the flow and its database is not the revision's.

Run L6 (below) ran the step in the ECO stage and showed two faults of it: judged at the slow corner with no margin, it split one or two marginal gates in every later round, and each such round left functional timing unrepaired. Since bce9603 the step judges a gate at the typical corner, where sign-off judges clock slew: a clock pin whose worst slew over the loaded corners exceeds the limit is read at the typical corner alone (``report_slews -scenes typical``; an unreadable line stops the session). ``ECO_GATE_SLEW`` is 55 ps there, 5 ps under sign-off's bar for the drift that later edits cause (up to 1.4 ps at the slow corner between L6's rounds). A round that splits gates now repairs functional timing in a second session on the split database (``roundN_func_repair``), which reads the clones' nets on their global routes, as the shift session already did. A check-only session of the changed step on L6's third routed round (its fourth round's input) at a limit of 40 ps read all local gates at the typical corner, 91 of them over 40 ps and every clock pin at 53.1 ps at most, so at 55 ps none of the splits of L6's rounds 2 to 4 would have been made.

Files of the revision
---------------------

``git diff --stat 49f5c74 60c4f88`` (release 1.1's sign-off commit against this record's) lists 45 files, 26 of them added, 18 touched and one removed. Beside the README, the records in ``runs/``, the documents in ``doc/`` (the specification's section on local clock gates, the review rows DR-44 to DR-49, the integration and verification notes), L5's two pictures and the views in ``handoff/lp/`` (generated by ``make handoff-lp``), they are:

- added: ``flow/config_lp.mk``, ``flow/cts_lp.tcl``, ``flow/lp.mk``, ``flow/lp_gates.txt`` (written by ``make lp-census``), ``flow/slew_lp.tcl``, ``flow/synth_lp.tcl``, ``scripts/local_gates.tcl``, ``scripts/lp_census.py``, ``scripts/lp_census_gate.sv``, ``signoff/gwadar_swdp_lp.toml``, ``tb/pending`` (the one list of open items) and ``tests/cases/local_gate_broken.tcl``;
- removed: ``signoff/pending``, whose rows (none) moved to ``tb/pending``;
- shared files touched: ``Makefile`` (the revision's rules and CI), ``flow/flow.mk`` (the variant's settings, ``ECO_SOURCE``), ``flow/clock_trunk.tcl`` and ``flow/clock_trim.tcl`` (the regional gates taken by name, the trim's walk through local gates), ``flow/eco.tcl`` and ``flow/eco_repair.tcl`` (the gate split, inert without ``ECO_GATE_SLEW``), ``flow/report_place.tcl``, ``scripts/check_floorplan.tcl``, ``scripts/gated_share.tcl``, ``scripts/trunk_report.tcl`` and ``scripts/trunk_document.py`` (counted through the local gates, and the local gates' table).

Runs B1 (ca5a83b) and B2 (db794c8) rebuilt release 1.0's final database byte for byte with the shared files as they stood then; the ECO scripts were touched after both.

Run B3 was ``make final FLOW_THREADS=12`` in a clean clone of b36ac78, to show that release 1.0's final database still comes out byte for byte with the touched ECO scripts. It was stopped in its detailed route at 07:58 at the end of one session, and in the next make resumed it from its last finished stage, the global route, in the same build folder, at nice 19 beside L6. Its ECO stage ran as B2's did (the same slacks, ``DRT-1231`` on the same scan flop's ``SE`` pin, 31 cells added and 13 resized in one round), and its ``6_final.odb`` has the sha256 d0edc97e2f8e488f8385c69da580813edd931fb86d384a41986bc2e002877a39, that of B1 and B2. Release 1.0's stages therefore still give F6's database with the gate split in the shared ECO scripts.

Run L6 is ``make handoff-lp FLOW_THREADS=12 HANDOFF_RUN=L6`` in a clean clone of c38304f, one commit at one thread count from synthesis on, with the gate split in its ECO stage; it started at 07:37 and finished its clock stage at 08:19 with L5's figures there (166 clones, 292 gates on ICGx8DC, 7 gates rehung, hold at -12.1 ps at SS and -33.7 ps at FF after repair), and was in the shift-mode stage when that session ended. In the next session make resumed it from the clock stage's database in the same build folder: the shift-mode stage (30 min), the global route (34 min), the detailed route (about 60 min, 0 antenna violations) and the slew stage (26 buffers, 0 pins over their limit on its estimate) ran, and the ECO stage started at 11:04 with setup at -12.96 ps and hold at -3.66 ps in ``func`` after the clock trim. Its rounds, from ``build/lp/eco.log``:

.. list-table::
   :header-rows: 1

   * - Round
     - ``func`` before repair (setup, hold, ps)
     - Local gates split (worst clock pin at SS)
     - ``shift`` before repair (hold, ps)
     - Hold buffers added in ``shift``
     - Route
   * - 1
     - -12.96, -3.66
     - 58 (95.4 ps)
     - -23.57
     - 708
     - DRT-1231 on ``g_port[3].u_ingress.queue_q[176]``'s ``SE``; 0 violations after routing that net again (32 min)
   * - 2
     - -12.01, -28.03
     - 2 (61.4 ps, one of them a clone of round 1)
     - -28.03
     - 767
     - DRT-1231 on the local gate ``_119401_``'s ``SE``; 0 violations after routing that net again
   * - 3
     - -11.90, -5.67
     - 1 (60.1 ps)
     - -22.42
     - 114
     - 0 violations (25 min)
   * - 4
     - -11.90, -26.81
     - 1 (60.2 ps)
     - stopped
     - -
     - -

A round that splits a gate repairs no functional timing, so setup was never repaired; the fourth round split again, and the fifth, check-only round could only have failed the stage on setup. The run was stopped at 14:12. Two causes show in these rounds. First, the gates split in rounds 3 and 4 had not been over the limit in round 1: the neighbouring edits (the clones on the same feed nets, hold buffers) moved them from under 60 ps to 60.1 and 60.2 ps at SS, where sign-off's bar is 60 ps at TT, which the slow corner reads 1.11 to 1.42 times higher. A limit judged at the slow corner with no margin for such drift splits one marginal gate a round. Second, the shift mode's hold repair on the scan inputs of port 2's holding entries was undone by the next round's splits (704 endpoints again in round 2 after 708 buffers in round 1), since the shift session of a splitting round reads the clones' clock nets unrouted.

Run L7 continues L6 in the same clone and build folder at bce9603, which changes only the ECO stage's scripts (``flow/eco.tcl``, ``flow/eco_repair.tcl``) and ``ECO_GATE_SLEW`` in ``flow/lp.mk``: make kept every stage up to the slew stage from L6 (c38304f, 12 threads; ``5_2_slew.odb`` sha256 9e6c22a6...) and ran ``make handoff-lp FLOW_THREADS=12 HANDOFF_RUN=L7`` from the ECO stage, starting at 14:34. Its rounds, from ``build/lp/eco.log``:

.. list-table::
   :header-rows: 1

   * - Round
     - ``func`` before repair (setup, hold, ps)
     - Local gates split (worst clock pin at TT)
     - ``func`` after the split (setup, hold, ps; cells added, resized)
     - ``shift`` before repair (hold, ps; hold buffers)
     - Route
   * - 1
     - -12.96, -3.66
     - 28 (86.0 ps)
     - -10.96, -23.60; 619, 11
     - -12.17; 120
     - 0 violations, 1,682 s, no ``DRT-1231``
   * - 2
     - -3.04, -16.14
     - 1 (55.4 ps, ``_119441_``)
     - -2.98, -16.14; 331, 15
     - -19.56; 79
     - 0 violations, 1,441 s, no ``DRT-1231``
   * - 3
     - -6.11, -13.81 (98 cells added, 1 resized)
     - 0 (55.0 ps at most)
     - -
     - -8.79; 17
     - routing when the session ended at 16:25; the session's end stops the run

Setup, which L6 never repaired, came from -12.96 to -3.04 ps in one round, but round 2's repair and routing left -6.11 ps: the setup repair after routing does not hold either. Hold stays the larger repair: each routed round reads new misses of 16 to 24 ps in ``func`` and 12 to 20 ps in ``shift`` after the previous round's repair, on scan inputs of port 2's holding entries as in L6, so the estimate that a repair round uses for the clones' clock nets and the new buffers' wires differs from their routes by about that much; the cause was not studied further. A gate that no round before had judged over the limit, ``_119441_``, reached 55.4 ps at TT in round 2, so neighbouring edits move the gates' slew at TT too, by at least 0.4 ps a round here. No input of a stage before the ECO stage differs between the two commits, so its stages up to the slew stage are those that a clean checkout of bce9603 would build at 12 threads; that has not been shown by such a run.
