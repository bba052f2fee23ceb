# Gwadar-SWDP

Gwadar-SWDP is the cut-through datapath of a 16-lane, four-port PCIe Gen5 switch, implemented as one flat block in the ASAP7 kit at a 1.0 GHz core clock. Each x4 port delivers TLPs on its own receive clock into a two-clock staging buffer of two 128x64 SRAMs. Ingress units decode and route each TLP as soon as its header is in, a round-robin allocator per egress grants it with a credit check, and a 4x4 crossbar carries it to the egress. A TLP cuts through when its egress is idle and holds credits for the whole TLP, and is otherwise stored and forwarded. The core clock runs into five regional clock gates, one per port region and one for the crossbar and allocators.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run F1 (commit 9b81ac6), with the M8 and M9 supply mesh hidden: the eight SRAMs stand in two columns of pairs beside the 14 x 14 um keep-out, receive streams enter on the west edge and transmit streams leave on the east edge. doc/images/clock_tree.png shows its clock nets alone: the trunk from the north pin to the five gates at the hub, the scan clock repeaters along the north and west edges, and the trees. The placement picture and density map of run P3 are doc/images/placement.png and density.png.

## Status

The design is not signed off. Run F1 (commit 9b81ac6, the RTL freeze) built the full design from a clean checkout to a routed database and GDS with `make gds`, and the full sign-off run in both modes (`signoff run`, configuration of commit 42b54f4) ended `SIGNOFF FAIL gwadar_swdp (not signed off): 23 passed; failed: rtl, ir, slack, electrical, record`. DRC, LVS, routing, placement, grid, macros, crossings, equiv, gatesim, power, clocks, sdc, constrained, exceptions, bench, coverage and mutants pass. Setup is met in both modes at every corner (4.7 ps at SS in `func`). Hold misses by up to 25 ps in `shift` and 2.2 ps in `func`, the static drop is 3.3% against 2%, 13 pins miss the slew limit on the test-mode select nets, three scan inputs have no port buffer, and the rtl check fails with its cause not found. Each miss stands in `signoff/pending` and under Open items. The run was made from the clone's own folder, where `../shared/lock` does not exist, so its lock check was not applicable. The lock check passes in the project's own checkout. The own checks ran on the same database: scan shift, the reset run and their failing cases pass as they must, and the trunk report misses the gate window and the shift-mode skew (Open items).

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| full rate, `bench_rate_permille` at least 1000 | 1000 | sign-off bench check, F1 run (42b54f4) |
| cut-through latency, `bench_max_latency_cycles` at most 12 | 11 | same |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 86.7%, 90% | function checks, 724a877 |
| line and branch coverage at least 90% | 100%, 100% (one exclusion) | sign-off coverage check, F1 run |
| setup and hold in `func` and `shift`, SS and FF, extracted parasitics | setup +4.7 ps (`func` SS); hold -2.2 ps (`func` FF), **-25.0 ps (`shift` FF)** | sign-off slack check, F1 |
| port registers near their clock's mean (the command's rule) | pass, port skew 46 ps | sign-off clocks check, F1 |
| routing on M1 to M7, no router marker, DRC, LVS | pass, 561,600 um, nothing above M7, 0 DRC markers | sign-off routing, drc and lvs checks, F1 |
| static IR drop at most 2% per rail, 3 mW per SRAM | **3.31% VDD, 3.18% VSS** at 113.5 mW | sign-off ir check, F1 |
| slew and capacitance limits, a buffer at every port | **13 pins over the slew limit, 3 scan inputs unbuffered** | sign-off electrical check, F1 |
| gate clock pins 130 to 160 ps from the `clk_core` pin, within 20 ps | **122.0 to 122.9 ps** at SS, within 0.9 ps | F1, trunk report on the routed database with sign-off's SS parasitics |
| insertion at most 350 ps, skew at most 80 ps, SRAM pins included, every domain | `clk_core` 316.7 / 56.7 ps, receive clocks at most 205.2 / 54.3 ps at SS | same report |
| the same for `scan_clk` in `shift` | 327.4 ps, **91.4 ps skew** at SS | same report |
| at least 80% of `clk_core` flops behind a regional gate | 89.6% of 11,882 | F1, global-route netlist |
| SLVT at most 35% of cells | 8.3% of 97,123 cells | F1, global route |
| scan shift through every chain, no control output unknown after reset | pass, pass | F1, final netlist |
| outline 1.4:1 at 52% starting utilization | 200.83 x 142.83 um, 52.1%; 55.5% after routing | F1 |
| about 46,000 cells (an estimate) | 97,123 placed after routing, 90,968 synthesized | F1 |
| protocol models finish without error in five minutes | 105 s and 92 s, no error | runs/model_checking.rst |

The cell count is twice the estimate. The first synthesis showed 15,500 flip-flops. The plan's estimate counted about 5,700 core flip-flops and left out the holding entries and the receive side, and most of the difference is in the 4-beat holding entries, the header slots and the skid buffers that the specification needs (runs/first_synthesis.rst). `DESC_ENTRIES` is therefore 7, the smallest count that keeps full rate at 64-byte payloads. The locked size setting is 92,000 cells.

Flat timing across a hierarchy does not apply: the design is one flat level.

## RTL freeze

The RTL was frozen at commit 9b81ac6. Its last change before the freeze gave the transmit framing flags a reset, because the four-state reset run on the placed netlist reported `FAIL reset xsim: 12 of 24 control outputs unknown after reset`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 90f2a45 | the ingress descriptor queue is a packed array | F1's sign-off report, `rtl: 1648 of 15069 registers' next states differ from the RTL`. As a memory the queue lost its constant columns in synthesis and the rest were renumbered, so the netlist's flops no longer matched the RTL's by name (runs/second_pass.rst) |

## Open items

Every miss of F1's sign-off run stands in `signoff/pending`, a row each with its figure:

- `electrical:slew/*`: `test_mode` and its select inverter reach the five clock muxes unbuffered (0.600 ns against 0.32), because repair skips a net that the flow's constraints hold constant.
- `electrical:port_buffers`: `scan_in[1]`, `scan_in[4]` and `scan_in[6]` meet their first SI pin with no buffer, because the chains are stitched after the port buffers.
- `slack:hold/func/FF`: -2.2 ps on 5 scan SI pins. The routed database has had no hold repair on extracted parasitics, and the ECO stage for it is not written yet.
- `slack:hold/shift/*`: up to -25.0 ps on 61 endpoints, mostly the receive-to-core Gray pointers, which share `scan_clk` in shift mode. The flow repairs hold in the functional mode only.
- `ir:drop/*`: 3.31% and 3.18%, worst beside the west SRAM columns. The M8 and M9 straps at 21.6 um, fed over their M9 block pins, are too sparse.
- `rtl:registers`: 1,648 registers' next states differ from the RTL while equiv and every gatesim run pass. The cause is not found (runs/routing.rst).
- `record`: the run was made without `--record`, so `runs/signoff.csv` is not written yet.

Our own trunk report, on the routed database with sign-off's SS parasitics, misses two targets. The five gates see the clock at 122.0 to 122.9 ps against the 130 ps floor, because the routed trunk on M6 is faster than the placement estimate (133 ps) that set its stages. The `scan_clk` skew in shift mode is 91.4 ps against 80 (88.3 ps already on the global route). The trunk report's own extraction read the gates at 92.5 ps, far below sign-off's parasitics, so the figures above use sign-off's SPEF (`TRUNK_SPEF`). The report's FF and shift-mode FF sessions on sign-off's SPEF were not run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `gwadar_swdp`; `rtl/sim/` holds the SRAM simulation model |
| `tb/` | self-checking testbench, twelve runs; `tb/gate/` holds the two gate-level benches |
| `model/` | Python reference model and its tests; `model/murphi/` holds the two protocol models |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's own, and the crossing exceptions |
| `flow/` | ORFS configuration, floorplan generator, grid, scan swap and stitch, clock trunk and scan clock feeds, clock stage, global route, make rules |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification |
| `runs/` | table of runs and the records of runs that decided something |
| `scripts/` | the project's own checks on the layout: floorplan, gated share, trunk report, cell mix, netlist writer, scan shift and reset runs |
| `tests/cases/` | test inputs written here (generated cases, and the failing case of each own check) |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with OpenROAD, Yosys (with the built-in slang front end) and KLayout, Verilator, Icarus Verilog (the four-state reset run), Python 3 with pytest, and, outside CI, Rumur from Debian for `make model`. `.ci/run` installs what is missing from Debian.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and gated-share checks and the four-state reset run on the placed netlist, each with its failing case |
| `make bench`, `make coverage` | sign-off's design and bench checks, or its coverage check, alone |
| `make place` | synthesis, floorplan and placement in `build/flow`, each stage redone only when its inputs change |
| `make cts grt route final gds` | the clock stage, global route with repair, detailed route and fill, the final database and the GDS, each from the one before |
| `make signoff` | the whole chain to GDS, then `signoff run` on it (both modes, every check) and the own checks below, each printing its verdict |
| `make handoff` | the hand-off views from `6_final.odb` in `build/handoff`: GDS, abstract LEF, netlist without supply pins, SPEF (sign-off's extraction when it has run), the SDC of each mode, and a functional timing model at SS and FF |
| `make trunk-report` | gate arrivals, insertion and skew per domain with SRAM pins, port registers and Gray bus skew, in `func` and `shift` at SS and FF, on `6_final.odb` (`TRUNK_STAGE=` for another) |
| `make scan-shift`, `make reset-xsim` | the scan shift run through all eight chains and the four-state reset run, on the final netlist (`NETLIST_ODB=` for another) |
| `make gated-share`, `make cell-mix` | the gated share of `clk_core` flops, and the SLVT share and utilization |
| `make pictures`, `make pictures-final` | the placement and density pictures, and the routed layout and clock nets |
| `make model` | both Murphi models (outside CI, a few minutes) |

Each own check has a rule with `-bad` appended that must fail on its case in `tests/cases`.
