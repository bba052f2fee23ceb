Choice among requests that can be granted
=========================================

Commit aeaa7ba changed how requests reach the allocator. Each ingress presents its ring head and its oldest parked entry side by side, the configuration unit its completion and posted holders, and the allocator chooses for each input among the requests that can be granted in the cycle. The bench runs ``write_beside_parked_read`` and ``turns_beside_port0_stream`` fail on the RTL before it and pass on it (doc/verification.rst). The same commit added two flow changes: the clock stage puts each clock buffer above the leaves on its nearest core M5 strap pair, on a rail pair of its own (``flow/clock_straps.tcl``, corrected in e557e90), and global route's ``repair_design`` keeps a 10% slew margin. The ECO stage reads no list of named cells unless ``ECO_MOVES`` gives one.

Run F12
-------

F12 is ``make handoff FLOW_THREADS=12 HANDOFF_RUN=F12`` in a clean clone of aeaa7ba on an empty build folder. Synthesis gave 93,347 cells and 14,882 flops (F9: 92,821 and 14,959), and the floorplan generator kept the outline of 203.364 x 145.260 um at 52.5%::

    cells 11782.3 um2, scan swap of 14882 flops 1084.9 um2, SRAM 2247.2 um2
    core 201.204 x 143.100 um, die 203.364 x 145.260 um (1.400:1), utilization 52.5%

The first clock stage stopped on ``DPL-0033``: the strap rule had fixed buffers on the SRAMs' own M5 straps, over tap cells and off the site grid. Commit e557e90 takes core straps only, counts rows by height, since rows are cut at the SRAMs, and leaves the buffers to the legalizer. On F9's clock stage database it moved 97 of 98 buffers, and no other cell more than 0.8 um. F12 was restarted at the clock stage in its clone at e557e90, so it is not one make command on one commit::

    [INFO FLW-0906] 107 of 110 clock buffers above the leaves put on their M5 strap pairs
    [INFO FLW-0841] after repair, slow: setup WNS -31.5 ps, TNS -367.4 ps, hold WNS 0.0 ps, TNS 0.0 ps
    [INFO FLW-0841] global route, repaired, slow: setup WNS -25.4 ps, TNS -534.4 ps, hold WNS 0.0 ps, TNS 0.0 ps

F9 read -0.2 ps and -4.4 ps at the same points. Every one of the 13 paths left after global route's repair starts at ``g_port[0].u_ingress.req_class[1]`` and ends at a ring pointer of port 1 (``done_pointer_q``, ``head_q``, ``release_gray_q``) or at port 3's ``count_q``. The path runs through the credit check, the choice among input 0's requests and the round robin, and reaches the grant at about 1145 ps, after which port 1's pointer logic takes 136 ps. Port 0's clock reached the launching register at 359.9 ps and port 1's the capturing one at 286.8 ps::

    g_port[1].u_ingress.done_pointer_q[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1255.63 1281.02  -25.39 (VIOLATED)
    g_port[1].u_ingress.head_q[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1263.12 1287.64  -24.52 (VIOLATED)

Detailed route took 32 min 39 s (17.3 GB). The ECO stage's first round read and repaired::

    ECO round 1, func before repair: setup WNS -21.57 ps, hold WNS -10.09 ps; 24 cells added, 144 resized
    ECO round 1, shift before repair: setup WNS 810.38 ps, hold WNS -41.33 ps; 81 cells added, 0 resized

In the second round the functional session read -18.6 ps on 65 endpoints, and ``repair_timing`` stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_103498_/Y' and net '_047621_' at grid (125685, 105735): found route to 1 pins, expected 2

F12 has no final database, no views and no sign-off run. Its detailed route is the last complete database. What is left unknown: whether the ECO stage would close the remaining setup miss, why ``RSZ-0074`` occurred, and how the strap rule and the slew margin judge at sign-off.

Grant paths and the request drop
--------------------------------

Three RTL changes followed F12. Commit 6876d6d lets a request drop for one cycle after its own grant only, in the ingress and in the configuration unit, because the bench run ``parked_read_beside_own_stream`` showed a parked read held back for as long as its port's 1-beat stream lasted (doc/verification.rst). Commit 30026e3 answers F12's timing report. The ingress prepares the next ring pointer, count, chance flag, done pointer and release and count events for no grant, a parked grant and a ring grant, and the two grants select at the end. The request class leaves its register one-hot, so the allocator's credit check selects the class flags without a decode. Commit 3d9f530 lets an ECO round that stops on an estimate error, as F12's did on ``RSZ-0074``, keep its changes and warn (FLW-0908).

Run F13
-------

F13 is ``make handoff FLOW_THREADS=12 HANDOFF_RUN=F13`` in a clean clone of 3d9f530 on an empty build folder, one make command from synthesis to the views. Synthesis gave 92,925 cells and 14,890 flops, at 52.5% of the same outline::

    cells 11770.4 um2, scan swap of 14890 flops 1085.5 um2, SRAM 2247.2 um2
    core 201.204 x 143.100 um, die 203.364 x 145.260 um (1.400:1), utilization 52.5%

The clock stage put 125 of 130 clock buffers above the leaves on their strap pairs and met setup after its repair. Global route left no overflow and read -1.9 ps after its repair, on five endpoints scattered over the allocator's data flags, port 2's stream pointer and port 3's ring head::

    [INFO FLW-0841] after repair, slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps
    [INFO FLW-0841] global route, repaired, slow: setup WNS -1.9 ps, TNS -5.5 ps, hold WNS 0.0 ps, TNS 0.0 ps

Detailed route took 20 min 58 s (16.8 GB) and ended with no violation. The ECO stage needed three rounds, and ``RSZ-0074`` did not occur::

    ECO round 1, func before repair: setup WNS -16.37 ps, hold WNS -3.53 ps; 76 cells added, 37 resized
    ECO round 1, shift before repair: setup WNS 793.39 ps, hold WNS -15.22 ps; 41 cells added, 0 resized
    ECO round 2, func before repair: setup WNS -13.04 ps, hold WNS 2.93 ps; 9 cells added, 12 resized
    ECO round 3, func before repair: setup WNS 1.56 ps, hold WNS 2.93 ps; 0 cells added, 2 resized
    ECO round 4, func before repair: setup WNS 4.82 ps, hold WNS 2.93 ps; 0 cells added, 0 resized
    PASS ECO: both modes meet setup and hold at every corner after 3 rounds, 126 cells added, 51 resized, 3972 s

The first round's misses were grant paths into port 2's ingress (``stream_pointer_q``, ``tag_end_q``, ``done_pointer_q``), and the second round's were port 1's skid buffer. Each round's repair read positive on its own estimate, and the routed wires of its changes took up to 13 ps of it back.

.. list-table::
   :header-rows: 1

   * - Point (SS, setup)
     - F9
     - F12
     - F13
   * - after the clock stage's repair
     - -0.2 ps
     - -31.5 ps
     - 0.0 ps
   * - global route, repaired
     - -4.4 ps, TNS -17.3 ps
     - -25.4 ps, TNS -534.4 ps
     - -1.9 ps, TNS -5.5 ps
   * - ECO round 1, routed
     - -6.69 ps (F11, with the named moves)
     - -21.57 ps
     - -16.37 ps
   * - ECO stage's last reading
     - +4.64 ps (F11)
     - stopped
     - +4.82 ps

The trunk report on F13's views passed all 93 items. The regional gates sit at 130.2 to 130.4 ps against the 130 ps floor, and ``scan_clk`` reaches 349.7 ps at SS in ``shift`` against 350 ps, so both pass with less than 1 ps to spare::

    Verdict     PASS, 0 of 93 items failed (func SS 0, func FF 0, shift SS 0, shift FF 0)
    clk_core  func   SS      11814      8          269.4  338.5  at most 350  PASS  69.1  at most 80  PASS
    scan_clk  shift  SS      14890      16         280.7  349.7  at most 350  PASS  69.1  at most 80  PASS

Release 1.1's capture ECO ran on F13's final database as run X6 (``make handoff-capture FLOW_THREADS=4 HANDOFF_RUN=X6`` in the same clone) and repaired nothing::

    PASS capture ECO: capture, func and shift meet setup and hold at every corner after 0 repair rounds, 0 cells added, 0 resized, 527 s

A sign-off run on F13's database in its clone (``signoff run signoff/gwadar_swdp.toml -j 8``, no ``--record``) passed 28 checks and failed two. ``mutants`` caught 25 of 30, because the clone's bench at 3d9f530 lacks ``cut_through_after_parking``, which c678f63 added for the new draw. ``record`` compared the figures with F11's in runs/signoff.csv. The same run of release 1.1's configuration on X6 passed 29 checks and failed the same two::

    SIGNOFF FAIL gwadar_swdp (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL gwadar_swdp_capture (not signed off): 29 passed; failed: mutants, record; not applicable: antenna, levels, faults
    slack setup/func/SS | 0.004818 ns (at least 0), u_alloc.infinite_hdr_q[3]$_SDFFE_PN0P_/QN to g_port[3].u_ingress.release_gray_q[0]$_SDFFE_PN0P_/D
    slack hold/func/FF | 0.002934 ns (at least 0), g_port[2].u_ingress.park_tag_beat_q[0]$_DFF_P_/QN to g_port[1].u_ingress.req_data_credits[1]$_DFF_P_/SI
    ir drop/VDD | 1.3371 % (at most 2), 9.36 mV;  ir drop/VSS | 1.379 % (at most 2), 9.65 mV
    power total | 113.8 mW on the run test=workload, mode func, corner TT

These runs are not the sign-off that the requirements ask for, which is one clean ``make signoff`` of the commit holding the views.

Run F14: the sign-off run
-------------------------

F14 is ``make signoff FLOW_THREADS=12 JOBS=8 SIGNOFF_ARGS=--record HANDOFF_RUN=F14`` in a fresh clone of 22c4f63, which holds F13's and X6's views, on an empty build folder. It rebuilt every stage from synthesis. The clock stage, global route and every ECO round read the same figures as F13, and the final database has F13's sha256 (``handoff/MANIFEST``). The capture ECO again changed nothing. Both configurations passed, with every own check, and the views it built equal the committed ones::

    SIGNOFF PASS gwadar_swdp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS gwadar_swdp_capture: 30 passed; not applicable: antenna, levels, faults, record
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1532 s

Its recorded figures are in runs/signoff.csv: setup +4.818 ps and hold +2.934 ps, 113.8 mW on the workload, 585,230 um of wire, 92,917 synthesized cells and 13,883 um2 of cells. The run took 3 h 17 min beside CI's own run on four cores.
