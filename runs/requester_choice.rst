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
