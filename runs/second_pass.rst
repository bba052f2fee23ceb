Second full pass
================

F1's sign-off run failed rtl, ir, slack, electrical and record. Three trials on F1's databases found the causes of the first three, and the fixes went into the sources before run F2, which is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout.

Trial on the rtl check
----------------------

The points list of F1's rtl check named 1,039 differing registers in ports 1 to 3's ingress, starting with the descriptor queue and every register that reads its head entry. Tracing the input cone of each queue flop in the synthesized netlist showed that the netlist's ``queue_q[e][b]`` was not the RTL's bit ``b``:

.. list-table::
   :header-rows: 1

   * - Netlist flop
     - Fed by
     - That field's bit in the RTL
   * - ``g_port[1].u_ingress.queue_q[0][43]``
     - ``capture_start_q[7]``
     - 44
   * - ``g_port[1].u_ingress.queue_q[0][5]``
     - ``capture_credits_q[0]``
     - 6
   * - ``g_port[0].u_ingress.queue_q[0][10]``
     - ``capture_credits_q[4]``
     - 10

The queue was an unpacked array of descriptors, so Yosys made it a memory. Synthesis dropped the memory's constant columns and numbered the rest anew. The descriptor's ``convert`` bit is set only in port 0's route branch, so in ports 1 to 3 one more column dropped out and every bit above it moved down by one. The rtl check pairs registers by name, so each of those flops met another field of the RTL, and every next state that reads the head entry differed with it. This also explains the earlier trials: the netlist with no merged register kept the memory mapping, and with every ingress at port 0 the ``convert`` column stayed.

Clamping the out-of-range queue and slot indexes, which are X in the RTL at index 7, made it worse (2,898 registers and 12 outputs differed), so that was not the cause and was dropped. Declaring the queue as a packed array (commit 90f2a45) gave, on the flow's synthesized netlist (``-D stage=1_synth``)::

    FAIL  rtl          7 of 8 items passed, 518 s
            fail pending/registers: nothing fails under the pending row gwadar_swdp:rtl:registers: remove the row
            note: not a full proof: 6 of 46816 compare points rest on 20000 random cycles (g_port[1].u_ingress.hold_convert_q[0], ...)

that is 15,058 of 15,064 registers proved and the other six without a difference in 64 random runs. The bench passed 20 of 20 on the changed RTL, coverage 4 of 4 and mutants passed as before, and synthesis gave 91,667 cells against 90,976.

Trial on the drop
-----------------

F1's ir check feeds each rail over its M9 pin shapes (9 VDD and 10 VSS straps) and uses the kit's sheet resistances, M7 to M9 at 0.401 ohm a square. OpenROAD's own analysis with the same sources and sign-off's instance power gave 3.31% on F1, sign-off's figure. Making one layer group at a time nearly ideal showed where the 23.2 mV went:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - M1, M2
     - V2 to V4
     - M5
     - M6
     - M7
     - M8
     - M9
   * - Worst VDD drop falls by (mV)
     - 6.1
     - 4.0
     - 7.1
     - 11.3
     - 7.7
     - 3.9
     - 0

The hot spots are the pairs' register channels, and the SRAMs' current runs down M7 and along the M6 straps to them. Denser M8 and M9 alone do not reach the limit. The grid was rebuilt on F1's routed database from changed copies of ``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Straps (pitch in um)
     - Own analysis, VDD (%)
     - Sign-off ir, VDD / VSS (%)
   * - M7, M8, M9 at 21.6 (F1)
     - 3.31
     - 3.31 / 3.18
   * - M8, M9 at 10.8
     - 2.32
     -
   * - M8, M9 at 7.2
     - 2.13
     - 2.13 / 1.96
   * - M8, M9 at 6.4
     - 2.03
     -
   * - M7 at 10.8
     - 2.45
     -
   * - M7, M8, M9 at 10.8
     - 1.57
     - 1.58 / 1.52

M7 to M9 at 10.8 um went into the grid (commit b0422db). The straps keep their widths and via cut pitches. Supply straps then take about 16% of M7, where F1 had routed 1,179 um of signal. The trial grids overlapped a few of F1's M7 signal wires, so no DRC was run on them. Their drop figures stand, the layouts do not.

The analysis draws about 8.4 mW for each SRAM: about 5.4 mW from its Liberty and the 3 mW of the locked setting, which the command adds to each instance. The requirement assumes 3 mW per SRAM, so the check is the stricter of the two.

Trial on shift-mode hold
------------------------

In shift mode every register takes ``scan_clk``, so the Gray pointers, the slot headers and the stream inputs become paths of one clock, which the functional constraints never show. F1 missed hold there by up to 25.0 ps at FF on 61 endpoints. OpenROAD could not hold both modes in one session here. ``read_sdc -mode shift`` stopped at the scan inputs' reference-pin delays and left ``scan_clk`` as the only clock of the default mode, and with two shift scenes defined ``estimate_parasitics`` stopped on an assertion. So ``flow/shift_hold.tcl`` repairs shift-mode hold in a session of its own, with its own global route, before the functional stage.

Trial E2 ran it on F1's ``4_cts.odb``, 8 threads. Global routes read from guides (``read_guides``) give no parasitics (``GRT-0008``), and a first try that used them repaired against placement estimates and left -28.7 ps. With its own global route the session read::

    [INFO FLW-0841] shift mode, fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -25.3 ps, TNS -2442.9 ps
    [INFO RSZ-0046] Found 1121 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 494 hold buffers.
    [INFO FLW-0841] shift mode, repaired, fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps

in 840 s. The -25.3 ps at FF matches sign-off's -25.0 ps on F1. The functional stage on that database (6 threads) then read -48.5 ps of setup before repair (F1 -47.7 ps) and ended at -0.1 ps of setup and no hold miss, with 984 cells added against F1's 207, since the hold margin there is now 10 ps. Shift-mode hold after the functional repairs was not measured in E2.

Other changes
-------------

- ``test_mode`` fed the five clock muxes straight from its pin, and synthesis had merged their five select inverters into one, at the west edge. ``flow/test_mode_feed.tcl`` gives each mux its own buffer and select inverter, fed by repeaters at most 60 um apart. On F1's placement its pins' slews were under 75 ps at SS, against 0.600 ns on F1's select pins at sign-off.
- Every ``scan_in`` gets a port buffer at its pin when the chains are stitched. Three of F1's had none.
- ``make signoff`` runs the trunk report last, on the parasitics that sign-off extracted.

Run F2
------

F2 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit b0422db, made beside the project's checkout so that the lock check has its reference, with ``build`` linked to an empty folder and 8 threads throughout.

Synthesis gave 13,807 um2 of cells, and the scan swap and stitch took 14,938 flops into the eight chains. The clock stage fed ``test_mode`` to the four receive muxes over 95 to 202 um with one to three repeaters, and balanced the scan clock feeds as follows::

    [INFO FLW-0846] scan_clk to port 0: feed 155.3 ps against a target of 171.3 (tree 159.8 ps, core tree 317.6 ps, core feed 13.5 ps), 0 pads
    [INFO FLW-0846] scan_clk to port 1: feed 137.3 ps against a target of 153.2 (tree 177.9 ps, core tree 317.6 ps, core feed 13.5 ps), 0 pads
    [INFO FLW-0846] scan_clk to port 2: feed 190.9 ps against a target of 185.1 (tree 146.0 ps, core tree 317.6 ps, core feed 13.5 ps), 2 pads
    [INFO FLW-0846] scan_clk to port 3: feed 152.7 ps against a target of 165.0 (tree 166.0 ps, core tree 317.6 ps, core feed 13.5 ps), 2 pads

Ports 0 and 1 stay 16 ps short, because one 35 ps pad would overshoot further. Repair in the clock stage added 5,721 cells and ended at -0.1 ps of setup and no hold miss. The shift-mode session found 254 hold endpoints (-34.2 ps at FF) and cleared them with 182 buffers in 711 s. The functional global route ended without overflow (``Total 3980292 968271 24.33% 0 / 0 / 0``, 735,447 um), read -68.1 ps before repair, and its repair added 1,471 cells and ended at 0.0 ps of setup and no hold miss, in 2,093 s.

Detailed routing took 2 h 19 min on 8 threads at a peak of 31.4 GB and ended clean after 37 passes::

    [INFO DRT-0199]   Number of violations = 30407.
    [INFO DRT-0199]   Number of violations = 3524.
    [INFO DRT-0199]   Number of violations = 2421.
    [INFO DRT-0199]   Number of violations = 57.
    ...
    [INFO DRT-0199]   Number of violations = 6.
    ...
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 14:42:23, elapsed time = 02:18:42, memory = 27038.14 (MB), peak = 31370.61 (MB)

As in F1, the last markers stood for about 30 passes on the trunk nets on M4 (``Rect Only``, ``clock_trunk_216059`` and ``clock_trunk_316060`` near (81.1, 89.6) um), where the trunk's double-width rule meets a via. The signal wiring is 568,752 um with 1,026,727 vias, 1,583 um of it on M7 and none above.

F2 sign-off run
~~~~~~~~~~~~~~~

The sign-off run started from the GDS in the same ``make signoff`` and took 48 minutes at ``-j 8``::

    FAIL  electrical   13 of 15 items passed, 717 s
            fail pending/slew/*: nothing fails under the pending row gwadar_swdp:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row gwadar_swdp:electrical:port_buffers: remove the row
    FAIL  slack        32 of 36 items passed, 722 s
            fail setup/func/SS: -0.001495 ns (at least 0), tx3_ready to g_port[3].u_egress.tx_data[24]$_DFFE_PP_/D; 2 of 30521 endpoints miss, by 0.002066 ns in all
            fail hold/func/FF: -0.011442 ns (at least 0), g_port[1].u_rx_front.sram_wdata[68]$_DFFE_PP_/QN to g_port[1].u_sram_pair.u_sram_hi/wdata_in[4]; 67 of 30440 endpoints miss, by 0.2461 ns in all
            fail hold/shift/TT: -0.005925 ns (at least 0), g_port[0].u_rx_front.slot_header_q[709]$_DFFE_PP_/QN to g_port[0].u_ingress.capture_address_q[17]$_SDFFCE_PN0P_/D; 12 of 30512 endpoints miss, by 0.04423 ns in all
            fail hold/shift/FF: -0.01894 ns (at least 0), g_port[0].u_rx_front.slot_header_q[708]$_DFFE_PP_/QN to g_port[0].u_ingress.capture_address_q[16]$_SDFFCE_PN0P_/D; 163 of 30512 endpoints miss, by 1.04 ns in all
    FAIL  ir           2 of 3 items passed, 2266 s
            fail pending/drop/*: nothing fails under the pending row gwadar_swdp:ir:drop/*: remove the row
    PASS  rtl          7 of 7 items passed, 2417 s
    FAIL  drc          3 of 4 items passed, 2510 s
            fail rule/M4.W.3: 4 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (81.20, 86.03) in gwadar_swdp, (81.43, 86.03) in gwadar_swdp, (81.20, 85.02) in gwadar_swdp and 1 more; stock blocks have none
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row gwadar_swdp:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gwadar_swdp (not signed off): 24 passed; failed: ir, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - F1
     - F2
   * - setup, ``func`` SS (ps)
     - 4.7
     - -1.5 (2 endpoints)
   * - hold, ``func`` FF (ps)
     - -2.2 (5 endpoints)
     - -11.4 (67 endpoints, SRAM write data)
   * - hold, ``shift`` SS / TT / FF (ps)
     - -5.5 / -11.6 / -25.0
     - 5.2 / -5.9 / -18.9
   * - slew misses, unbuffered ports
     - 13, 3
     - 0, 0
   * - static drop, VDD / VSS
     - 3.31% / 3.18%
     - 1.87% / 1.40%
   * - rtl, registers
     - 1,648 differ
     - pass
   * - DRC markers judged
     - 0
     - 4 (M4.W.3)
   * - cells after routing, power
     - 97,123, 113.5 mW
     - 99,301, 113.8 mW

The drop came out at 1.87%, above the trial's 1.58%, with the worst point on a clock buffer of port 2's egress tree at (57.5, 97.5) um. The drc check samples 63 of the die's 315 windows, and in F2 one of them held the trunk where it runs on M4 between the second and third trunk buffers. F1's trunk had the same rule and also ran on M4 there. F1's drc check passed on its own sample of windows, and whether that sample held the trunk's M4 wires was not checked.

The own checks ran on the same database: scan shift passed through all eight chains (727, 783, 783, 783, 2,966, 2,966, 2,966 and 2,964 flops), the reset run passed with 24 control outputs known, the SLVT share was 8.2% of 99,301 cells, the gated share 89.6%, and each failing case failed as it must. The trunk report read sign-off's parasitics: the gates stand at 123.8 to 124.0 ps at SS, under the 130 ps floor, ``clk_core`` insertion is 330.5 ps and its skew 79.3 ps, and the receive clocks' insertion is at most 229.5 ps with skew up to 51.5 ps.

Next
~~~~

- An ECO stage on the routed database for the setup and hold misses of both modes, on sign-off's parasitics, each mode in a session of its own.
- The trunk's rule on M6 and M7 only, and the trunk nets kept there. This clears the M4.W.3 markers and the 30 router passes spent on them.
- A fourth trunk stage. Trial E3 reran F2's clock stage with four LVT stages: the trunk report on placement parasitics read the gates at 143.1 ps against 132.1 ps with three, and the largest ``clk_core`` arrival at 343.0 ps against 332.0 ps. Sign-off's parasitics read about 8 ps less than placement's on the trunk, so four stages would put the gates near 135 ps and the largest arrival near 342 ps, an estimate that only a routed run can confirm.
- A finer scan clock pad. Ports 0 and 1 stayed 16 ps short of their targets, because a pad is 35 ps.
