Gwadar-SWDP integration
=======================

The block is handed to chip integration as one flat macro, ``gwadar_swdp``. Every view comes from one routed database and one extraction. ``make handoff`` writes them to ``build/handoff``, and the views that an integrator reads as text are committed in ``handoff/`` with a manifest. The manifest names the run, the database with its checksum and the extraction, and gives a checksum for each view, so ``sha256sum -c MANIFEST`` in either folder checks the views that are present. The figures in this note come from run F10 unless another run is named. The committed views are those of run F11, release 1.0's signed-off database, which is F10's with the driver of one net resized by the ECO stage of commit 43e9c3b. F11's trunk report equals F10's within 0.1 ps, its IR drop and scan shift figures equal F10's, and its sign-off passed where F10's failed only on that net's slew (runs/mended_layout.rst).

Release 1.1 adds the capture mode. Its ECO added and resized no cell of F11's database (run X5), so every figure here holds for both releases. ``make handoff-capture`` writes 1.1's views to ``build/handoff_capture``. They equal 1.0's views of the same database but for their first line, the trunk report's database and extraction checksums, and the capture constraints, ``gwadar_swdp_capture.sdc``, which only 1.1 has. The views committed in ``handoff/capture/`` with their own manifest are run X5's. Release 1.0 is signed off on F11 and release 1.1 on X5.

Views
-----

=================================================  ==========================================================  =========
View                                               File                                                        Committed
=================================================  ==========================================================  =========
layout                                             ``gwadar_swdp.gds``                                         no
abstract                                           ``gwadar_swdp.lef``                                         yes
timing models at SS and FF, for maximum delays     ``gwadar_swdp_SS.lib``, ``gwadar_swdp_FF.lib``              yes
timing models at SS and FF, for minimum delays     ``gwadar_swdp_SS_early.lib``, ``gwadar_swdp_FF_early.lib``  yes
netlist without supply pins, taps, fill or decaps  ``gwadar_swdp.v``                                           no
parasitics, one file for both corners              ``gwadar_swdp.spef``                                        no
constraints of the ``func`` and ``shift`` modes    ``gwadar_swdp_func.sdc``, ``gwadar_swdp_shift.sdc``         yes
constraints of the capture mode, release 1.1 only  ``gwadar_swdp_capture.sdc``                                 yes
clock trunk report                                 ``gwadar_swdp_trunk.txt``                                   yes
checksums                                          ``MANIFEST``                                                yes
=================================================  ==========================================================  =========

The constraints are our mode constraints read back and written as plain SDC. Each input and output delay keeps the reference register that sign-off's SDC procedures chose by routed clock arrival, so any timer reads the file without those procedures.

The trunk report gives the arrival at each regional gate, insertion and skew of every domain with its SRAM clock pins, every SRAM clock pin with its domain, the port registers and the launch skew of each Gray bus, at SS and FF, each figure beside its target with its verdict.

Pins
----

The block is 203.364 x 145.26 um. Signal pins are 24 nm wide and reach 192 nm into the block, on M4 at the west and east edges and on M5 at the north edge. The south edge has no pins. Positions below are pin centres in um along the edge, measured from the die's south-west corner, as the abstract gives them. Bus bits run from bit 0 at the south or west end of a group.

West edge, M4, receive side of each port:

====  =========================  ==================  =======  ====================  ====================================
Port  valid, start, end, abort   ``rxP_data[63:0]``  rx_clkP  ``rxP_data[127:64]``  ``rxP_ready``, ``rxP_np_release``
====  =========================  ==================  =======  ====================  ====================================
0     1.356 to 2.124             2.412 to 18.972     19.212   19.500 to 36.060      36.348 to 36.588
1     37.116 to 37.884           38.172 to 54.732    55.020   55.260 to 71.820      72.108 to 72.348
2     72.876 to 73.692           73.932 to 90.540    90.780   91.068 to 107.628     107.868 to 108.156
3     108.684 to 109.452         109.740 to 126.300  126.540  126.828 to 143.388    143.676 to 143.916
====  =========================  ==================  =======  ====================  ====================================

East edge, M4, transmit stream and credit returns of each port. The credit pins run ``fcP_valid``, ``fcP_init``, ``fcP_type``, ``fcP_hdr`` and ``fcP_data`` from south to north.

====  =========================  ===================  =============  ====================
Port  valid, start, end, abort   ``txP_data[127:0]``  ``txP_ready``  ``fcP`` (32 pins)
====  =========================  ===================  =============  ====================
0     1.308 to 1.932             2.172 to 29.532      29.724         29.964 to 36.636
1     37.068 to 37.740           37.932 to 65.292     65.532         65.724 to 72.396
2     72.828 to 73.500           73.692 to 101.100    101.292        101.532 to 108.204
3     108.636 to 109.260         109.500 to 136.860   137.052        137.292 to 143.964
====  =========================  ===================  =============  ====================

North edge, M5, positions from the west. ``clk_core`` stands over the clock hub north of the keep-out.

======  ==========================================================  ==================
Group   Pins                                                        Position (um)
======  ==========================================================  ==================
clocks  ``clk_core``, ``scan_clk``                                  81.324, 80.364
resets  ``rst_core_n``                                              79.356
resets  ``rst_rx0_n``, ``rst_rx1_n``, ``rst_rx2_n``, ``rst_rx3_n``  77.340, 78.348, 84.348, 85.356
scan    ``scan_in[7:0]``                                            69.324 to 76.332
scan    ``scan_out[7:0]``                                           86.364 to 93.324
test    ``scan_en``, ``test_mode``                                  83.340, 82.332
======  ==========================================================  ==================

Clock insertion
---------------

The top balances each clock against the mean arrival over the block's registers, which is also where the port budgets are measured from. The trunk report gives each arrival in ps from the clock's pin, as the mean of the early and the late derated arrival on the views' extraction. Earliest and latest include the SRAM clock pins, and the mean counts registers only.

==========  =====  ===========  =========  =======  ===========  =========  =======
Clock       Mode   SS earliest  SS latest  SS mean  FF earliest  FF latest  FF mean
==========  =====  ===========  =========  =======  ===========  =========  =======
clk_core    func   279.4        326.6      300.4    170.9        216.8      190.3
rx_clk0     func   145.2        157.6      148.5    85.7         95.8       89.2
rx_clk1     func   153.4        179.2      159.0    90.3         112.7      95.8
rx_clk2     func   144.5        157.8      149.1    85.0         95.4       89.7
rx_clk3     func   158.7        171.8      162.7    93.9         103.8      97.4
scan_clk    shift  290.2        338.2      310.8    168.1        222.1      191.9
==========  =====  ===========  =========  =======  ===========  =========  =======

The trunk report has no mean for ``scan_clk``. The two ``scan_clk`` means are sign-off's figures ``clock_arrival_scan_clk_shift_SS_ns`` and ``_FF_ns`` in F10's ``report.json``, whose functional figures agree with the trunk report within 0.05 ps.

The five regional gates see ``clk_core`` 135.9 to 136.0 ps after its pin at SS and 77.4 to 77.6 ps at FF. Gate arrivals are reported in the functional mode only. In shift mode ``scan_clk`` reaches the core clock mux 11.0 ps (SS) and 5.7 ps (FF) after its pin, and the four receive muxes 137.4 to 166.9 ps (SS) and 77.9 to 92.5 ps (FF), because each receive feed is padded to align its tree with the core trees. The report's verdict is PASS, with none of its 93 items outside the specification's targets.

Port budgets
------------

Each input and output delay counts from the clock's arrival at a reference register, the register that stays closest to the clock's mean arrival at each corner. The mean arrivals are those above, and the hand-off SDCs name the reference registers. A top that clocks its port registers at the block's mean arrival therefore has the whole input delay from its register's clock pin to the block's pin, and the whole output delay from the block's pin to its capturing register, setup included. Minimum delays are 0. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs are loaded with 10 fF.

==========================================================  ========  =====  ======  ======================
Pins (P = 0 to 3)                                           Clock     Input  Output  Shift, on ``scan_clk``
==========================================================  ========  =====  ======  ======================
``rxP_valid``, ``_data``, ``_start``, ``_end``, ``_abort``  rx_clkP   400            2000 in
``rxP_ready``, ``rxP_np_release``                           rx_clkP          450     2000 out
``txP_valid``, ``_data``, ``_start``, ``_end``, ``_abort``  clk_core         450     2000 out
``txP_ready``, ``fcP_*``                                    clk_core  500            2000 in
``scan_in[P]``, ``scan_out[P]``                             rx_clkP   400    450     2000 in and out
``scan_in[P+4]``, ``scan_out[P+4]``                         clk_core  500    450     2000 in and out
==========================================================  ========  =====  ======  ======================

Delays are in ps. The scan pins keep the stream budgets in the functional mode, because the chain ends stay connected there. The reset inputs have no budget of this kind (see Resets).

Resets
------

Both resets are active low and asynchronous. Each enters a domain through a ``swdp_reset_sync``, two flops on the domain's clock with no asynchronous set or clear, so assertion and release both take two edges of that clock. The synchronizers take the clock after its clock mux, so in shift mode they run on ``scan_clk``. In both modes each input is bounded to its first stages by a maximum delay of 1000 ps without clock latency, and has no hold check.

==============  ================================================  ==========================================  ======================================
Input           Synchronizers                                     Acts on                                     Held low for at least
==============  ================================================  ==========================================  ======================================
``rst_core_n``  ``u_core_reset_sync`` on clk_core, and            every unit, the four receive sides          8 cycles of each clock, with all
                ``g_port[P].u_rx_core_reset_sync`` on rx_clkP     included                                    clocks running
``rst_rxP_n``   ``g_port[P].u_rx_reset_sync`` on rx_clkP          port P's receive front end, which it        8 rx_clkP cycles, with rx_clkP running
                                                                  flushes
==============  ================================================  ==========================================  ======================================

- A core reset alone returns the block to its reset state. Credits are zero until the next InitFC, which the block takes from the fourth ``clk_core`` edge after ``rst_core_n`` rises. Windows and bus ranges become empty, and the TLPs inside are lost. A TLP on a transmit stream is cut off without ``txP_end``, and the link layer must drop it.
- A receive reset alone flushes port P's receive side. ``rxP_ready`` falls, the beat already taken is still written, and a partly received TLP is ended as aborted at its extent. Pointers, slots and the release count are kept, so TLPs already received are forwarded and no non-posted release is lost or repeated. The core side sees only a TLP that ends aborted. The link layer keeps its count of unreleased non-posted TLPs through this reset.
- ``rxP_ready`` and ``txP_valid`` are low from the third edge of their clock after the reset input falls until at least the third edge after it rises. No beat is taken while the logic behind a port is in reset.

Supply pins and IR drop
-----------------------

The supply pins are the straps of the M8 and M9 mesh (``flow/pdn.tcl``). The straps are 1.6 um wide, VDD and VSS alternate with centres 3.2 um apart, and each net repeats every 10.8 um.

====  =====  ======  =============================  ================
Net   Layer  Straps  Extent (um)                    Centres (um)
====  =====  ======  =============================  ================
VDD   M9     18      vertical, y 1.071 to 144.189   x 8.28 to 191.88
VSS   M9     19      vertical, y 1.071 to 144.189   x 5.08 to 199.48
VDD   M8     13      horizontal, x 1.08 to 202.284  y 8.28 to 137.88
VSS   M8     13      horizontal, x 1.08 to 202.284  y 5.08 to 134.68
====  =====  ======  =============================  ================

Sign-off's static analysis of F10 ran at 114.3 mW, the power of the sustained workload at TT, and took the M9 straps as ideal sources. The M8 straps were not used as sources, so the figures hold for a top that feeds all M9 straps. Percentages are of 0.70 V.

====  ================  ============================================================  =====  ================
Rail  Drop              Worst point                                                   Limit  Left for the top
====  ================  ============================================================  =====  ================
VDD   1.255% (8.79 mV)  ``g_port[3].u_sram_pair.u_sram_lo`` (94.738, 125.232)         2%     0.74% (5.21 mV)
VSS   1.380% (9.66 mV)  ``g_port[1].u_sram_pair.u_sram_lo`` (94.738, 54.384)          2%     0.62% (4.34 mV)
====  ================  ============================================================  =====  ================

The drops of the block and of the top add. The specification sets 2% per rail and does not split it between the levels, so if that limit runs from the chip's supply to the cells, the top's grid may drop only what is left. On VSS, the tighter rail, that is 4.34 mV, so the split must be agreed before the top's grid is planned. The SRAMs' power is only what their typical Liberty view and the assumed 3 mW for each SRAM give, so sign-off marks power and IR drop as estimates.

Keep-out
--------

The die's thermal and process monitor goes into a 14 x 14 um square inside the block, at x = 74.346 to 88.346 um and y = 43.841 to 57.841 um from the block's south-west corner. Its centre (81.346, 50.841) um lies 40% of the block's width from its west edge and 35% of its height from its south edge (``flow/floorplan.py``).

- It is a hard placement blockage, and no cell of F10's final database overlaps it.
- It is a routing obstruction on M1 to M5. The M1 and M2 rails and the M5 straps stop at its edge, and the rows are cut 0.54 um wider on each side, with endcap taps at the new row ends (``flow/floorplan.tcl``).
- M6 to M9 are used over it. VDD and VSS straps cross it on M6, M7, M8 and M9. On F3's final database, an earlier layout, 67 signal nets crossed it on M6 and M7 (three of them clock nets). The nets that cross it in F10's layout were not counted.

The abstract cuts the square out of its obstructions on the cell layers and on M1 to M5, so the top can place the monitor there as an ordinary macro. On M6 to M9 the obstruction still covers the whole block, the square included, because the block's wires and straps cross it there. In the final layout of F10 they cover 23.0% of the square on M6, 10.8% on M7 and 22.9% on each of M8 and M9. ``make keepout-check`` holds the abstract to the database: the hole equals the placement blockage of the DEF, and the GDS has no shape in the square on the cell layers, M1 to M5 or the vias between them.

The block therefore leaves no layer free for the monitor's connections. M1 to M5 are open only inside the square, and M6 to M9 are obstructed over it, so any wire to the monitor needs a channel agreed with the block. The specification does not say how the monitor is wired.

Scan
----

Chain P runs from ``scan_in[P]`` to ``scan_out[P]``. Chains 0 to 3 hold the flops of ``rx_clk0`` to ``rx_clk3`` and chains 4 to 7 those of ``clk_core``, so no chain crosses a clock. The lengths come from F10's scan shift simulation (``make scan-shift`` on the final netlist), which shifted 8,977 cycles through all eight chains and passed. An inverting chain returns the complement of the bit shifted in.

=====  ==========  =====  =============
Chain  Clock       Flops  Parity
=====  ==========  =====  =============
0      rx_clk0     727    inverting
1      rx_clk1     783    inverting
2      rx_clk2     783    inverting
3      rx_clk3     783    inverting
4      clk_core    2971   inverting
5      clk_core    2971   inverting
6      clk_core    2971   inverting
7      clk_core    2970   non-inverting
total              14959
=====  ==========  =====  =============

We count 2,971 ``scan_clk`` cycles to load one pattern, the length of the longest chain, with the previous response unloaded at the same time. The simulation shows each ``scan_out`` following its ``scan_in`` by the chain's length in flops, so no stage is added. At 100 MHz one load takes 29.71 us. The capture edges and the idle periods around each change of ``scan_en`` come on top of that. The interface note gives the capture protocol (section Test modes).

=======  =============  ===========  ================================================  ==================================
Mode     ``test_mode``  ``scan_en``  Clocks                                            Constraints
=======  =============  ===========  ================================================  ==================================
func     0              0            clk_core, rx_clk0 to rx_clk3                      ``gwadar_swdp_func.sdc``
shift    1              1            ``scan_clk`` at all flops and SRAM clock pins,    ``gwadar_swdp_shift.sdc``
                                     all clock gates held open
capture  1              0            ``scan_clk`` at all flops and SRAM clock pins,    ``gwadar_swdp_capture.sdc``
                                     each gate following its enable register           (release 1.1)
=======  =============  ===========  ================================================  ==================================

The capture constraints time every path between flops and SRAMs on ``scan_clk`` at 10 ns, in setup and hold, with the same uncertainty and derates as shift. The crossings between the functional clocks are paths of one clock in this mode and keep their full checks, with no exception. The stream, credit and scan pins carry the tester's budgets of shift mode (2.0 ns each way). The reset inputs keep their bound to the synchronizers' first stages, as in the other modes.

SRAM views
----------

The ``fakeregfile_128x64`` SRAMs have a Liberty view at the typical corner only, which the flow (``flow/corners.tcl``) and sign-off read at all corners. Both mode constraints, and so both hand-off SDCs, derate the SRAM's cell delays by 10% each way (0.90 early, 1.10 late), where the other cells get 5%. All figures through the SRAMs are therefore estimates:

- setup and hold slack of the paths into and out of them, at all corners,
- power and IR drop, which rest on the assumed SRAM power,
- DRC and LVS, in which the SRAMs are empty cells taken as their LEF pins.

The timing models carry no derate, so the SRAM margin is not in them.

Reading and checking the views
------------------------------

``gwadar_swdp.lef``
   Read after the kit's technology LEF. ``write_abstract_lef`` writes it from the final database, the keep-out is cut out of its obstructions on the cell layers and M1 to M5 (see Keep-out), and ``rebuilt`` requires it to equal the one just built. ``make keepout-check`` holds the hole to the database. In F10's GDS, sign-off's LVS found all 1,227 port labels on their pins. No top-level placer or router has read it.

``gwadar_swdp_SS.lib``, ``_SS_early.lib``, ``_FF.lib``, ``_FF_early.lib``
   SS is 0.63 V and 100 C, FF 0.77 V and 0 C. Read the late model of a corner with ``-max`` and the early one with ``-min``. ``model-check`` holds them to flat timing within 2 ps, and ``rebuilt`` to the built files within 1% (see Timing model). They contain no power data. The four models in ``handoff/`` come from F10's database.

``gwadar_swdp_func.sdc``, ``gwadar_swdp_shift.sdc``, ``gwadar_swdp_capture.sdc``
   Read with the block's netlist and SPEF for flat timing. The capture file is in ``handoff/capture/`` only. The reference registers and the exceptions name cells and pins inside the block, so these files do not apply to the timing models. ``rebuilt`` requires each to equal the built one. The models are built and checked under the functional file without its ``set_driving_cell`` lines. Sign-off times the sources in ``constraints/``, not these files, and no timer has read the shift file back.

``gwadar_swdp_trunk.txt``
   Plain text, one table for each kind of figure, written from four sessions of ``scripts/trunk_report.tcl`` on the views' SPEF. ``rebuilt`` requires it to equal the built one, and ``make trunk-report-bad`` shows the script failing with the port 2 gate moved.

``gwadar_swdp.gds``
   Streamed from the final database, with the SRAMs as empty cells, because the kit has no layout for them. Sign-off's DRC on F10 checked 63 of the 315 windows and found no marker beyond the 18 rules that stock blocks also break; the other windows were not drawn. Its LVS traced metal and vias to the cells' pins without extracting devices, because the kit has no LVS deck. Only its checksum is in the manifest.

``gwadar_swdp.v``
   Verilog without supply pins, taps, fill or decaps, for timing and simulation with the kit's cell models and an SRAM model (``rtl/sim/fakeregfile_128x64.sv``, because the kit's model has other port names). On F10 it equals, apart from its first line, the netlists of the scan shift and four-state reset runs. Sign-off's equivalence and gate-level runs use netlists of their own.

``gwadar_swdp.spef``
   One file for SS and FF. ``make handoff-spef-check`` requires sign-off's SS and FF files to equal it, the date line aside. On F10 ``make handoff-spef-check`` passed.

How the views agree
-------------------

Sign-off extracts its own parasitics, and it compares the committed views with the ones just built before the parasitics of its run exist. The views therefore come from an extraction of their own (``flow/handoff_spef.tcl``), which uses the kit's one set of rules and sets every cut layer's resistance as sign-off does, V9 included. Its SPEF equals sign-off's apart from the date line.

- ``make signoff`` builds the views from the final database first, then starts the sign-off run. The ``rebuilt`` check requires the committed LEF, SDC and trunk report to equal the built ones, and the Liberty figures to agree within 1%.
- After the run, ``make handoff-spef-check`` requires sign-off's SS and FF parasitics to equal the views' SPEF, the date line aside. ``make handoff-spef-check-bad`` shows it failing on a copy with one net's capacitance changed.
- A run that changes the layout changes the views, and ``rebuilt`` then fails until ``make handoff-commit HANDOFF_RUN=...`` has copied the new text views into ``handoff/`` and they are committed.

On F10's database the extraction was equal to sign-off's, and the ``rebuilt`` check passed in all eight entries. On the database of run F2, an earlier layout (``make signoff`` on commit b0422db), ``signoff run --only rebuilt`` failed in all six entries with the LEF, models and SDCs of run F1 and a trunk report with one figure changed.

Timing model
------------

Each corner has two models: ``gwadar_swdp_SS.lib`` and ``gwadar_swdp_FF.lib`` for maximum delays, and ``gwadar_swdp_SS_early.lib`` and ``gwadar_swdp_FF_early.lib`` for minimum delays (for example ``read_liberty -corner slow -max`` and ``-min``). The two models of a corner differ only in their clock-to-output tables.

The models start from ``write_timing_model``, in a session with one corner loaded and the functional constraints without ``set_driving_cell``, because ``write_timing_model`` counts an input's driving cell into every arc from it, the clock ports' too. It sets the derates and the output loads aside while it works. Its setup and hold arcs are kept. Its clock-to-output tables are not, for two reasons:

- Each table is indexed by the load beyond the port, but every entry has the output driver's delay into the port's own wire subtracted, so a driver far from its pin comes out early. On run F3, an earlier layout, ``rx1_ready`` was driven through about 9 fF of wire, and its late clock-to-output read 325.6 ps in the model against 355.6 ps in flat timing at SS and 10 fF.
- The table holds the late arrival only, which is up to 35 ps later than the early one at the same corner (``tx1_valid`` at SS on F3, an earlier layout). Read as a minimum delay, it would hide hold misses at the top.

The clock-to-output tables are therefore measured on the flat design (``flow/handoff_outputs.tcl``): at each load of the table's axis, 1.44 to 92.16 fF, in a session of its own, the late and the early arrival from the clock's ideal edge, without derates or uncertainty. A session of its own is needed because the timer keeps a port's reduced parasitics from the first load it timed when ``set_load`` changes later. ``scripts/model_tables.py`` writes the measured values into the late and the early model. The output slew tables are the driver's own, as ``write_timing_model`` builds them, and are not checked.

``make model-check`` holds each model to flat timing of the same database, extraction and corner. For every port of each group it compares the setup and hold of inputs, and the clock-to-output of outputs that the model stands for (late or early), at the constraints' load of 10 fF, which lies between two points of the tables. The derates and the clock uncertainty are left out, as they are in the model. The limit is 2 ps. ``make model-check-bad`` shows the check failing on the late SS model with the setup of ``tx2_ready`` moved by 5 ps, and on the late SS model read as the early one.

On F10's database, all 96 group figures passed: setup and hold with no difference at the check's resolution of 0.01 ps, and clock-to-output within 0.30 ps at SS and 0.29 ps at FF (``tx1_data[57]``), the error of the tables' interpolation between 5.76 and 11.52 fF. The clock-to-output measured this way is only as good as the timer's delay calculation on the extracted port nets, and no model was read by a second timer.

With the derates of our constraints, flat timing lies up to 33.7 ps (setup) and 27.7 ps (hold) from the model's input figures at SS, and 20.9 ps and 15.7 ps at FF (F10). The models carry no derate, so the top must keep that margin.
