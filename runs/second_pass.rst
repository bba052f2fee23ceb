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
