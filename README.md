# Gwadar-SWDP

Gwadar-SWDP is the cut-through datapath of a 16-lane, four-port PCIe Gen5 switch, implemented as one flat block in the ASAP7 kit at a 1.0 GHz core clock. Each x4 port delivers TLPs on its own receive clock into a two-clock staging buffer of two 128x64 SRAMs. Ingress units decode and route each TLP as soon as its header is in, a round-robin allocator per egress grants it with a credit check, and a 4x4 crossbar carries it to the egress. A TLP cuts through when its egress is idle and holds credits for the whole TLP, and is otherwise stored and forwarded. The core clock runs into five regional clock gates, one per port region and one for the crossbar and allocators.

![Placed layout](doc/images/placement.png)

The picture is placement run P3 (commit 2526066): the eight SRAMs stand in two columns of pairs beside the 14 x 14 um keep-out, receive streams enter on the west edge and transmit streams leave on the east edge. Its density map is doc/images/density.png.

## Status

The design is not signed off. Run F1 (commit 9b81ac6, built by `make gds` from a clean checkout) has placed the full design, built the clock trunk, trees and scan clock feeds, and globally routed it with repair. The figures below come from F1 and from the function checks of commit 724a877. F1's detailed route had come down to 3 router markers when this README was written, and its GDS and the full sign-off run in both modes are not reported here. A trial of sign-off's logic and layout checks on F1's clock-stage database passed size, structure, equiv, crossings, placement, macros, grid and gatesim, and failed rtl (see Open items).

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| full rate, `bench_rate_permille` at least 1000 | 1000 | sign-off function checks, 724a877 |
| cut-through latency, `bench_max_latency_cycles` at most 12 | 11 | sign-off function checks, 724a877 |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 86.7%, 90% | sign-off function checks, 724a877 |
| line and branch coverage at least 90% | 100%, 100% (one exclusion) | sign-off function checks, 724a877 |
| outline 1.4:1 at 52% starting utilization | 200.83 x 142.83 um, 52.1% | F1, 9b81ac6 |
| setup at SS in `func` after placement (ideal clocks) | WNS -0.9 ps, TNS -1.4 ps | F1, 9b81ac6 |
| setup and hold after global route and repair | setup -0.6 ps at SS, hold met at FF, no overflow | F1, 9b81ac6 (runs/routing.rst) |
| SLVT at most 35% of cells | 8.3% of 97,123 cells after global route | F1, 9b81ac6 |
| about 46,000 cells (an estimate) | 89,239 placed, 90,976 synthesized | F1, 9b81ac6 |
| protocol models finish without error in five minutes | 105 s and 92 s, no error | runs/model_checking.rst |
| gate clock pins 130 to 160 ps from the `clk_core` pin, within 20 ps | 133.0 to 133.1 ps at SS | F1, 9b81ac6, trunk report on the global route (placement parasitics) |
| insertion at most 350 ps, skew at most 80 ps, SRAM pins included, every domain | `clk_core` 327.0 / 56.5 ps, receive clocks at most 219.8 / 48.0 ps at SS | F1, 9b81ac6, same report |
| the same for `scan_clk` in `shift` | 338.9 ps, **88.3 ps skew (missed)** at SS; 214.3 / 49.2 ps at FF | F1, 9b81ac6, same report |
| port registers within 50 ps of the clock's mean, every corner | at most 20.2 ps | F1, 9b81ac6, same report |
| at least 80% of `clk_core` flops behind a regional gate | 89.6% of 11,882 | F1, 9b81ac6, global-route netlist |
| scan shift through every chain, no control output unknown after reset | pass, pass | F1, 9b81ac6, global-route netlist |
| routed timing, IR drop, DRC, LVS, the full sign-off run in both modes | not yet run | F1 detailed route in progress |

The cell count is twice the estimate. The first synthesis showed 15,500 flip-flops. The plan's estimate counted about 5,700 core flip-flops and left out the holding entries and the receive side, and most of the difference is in the 4-beat holding entries, the header slots and the skid buffers that the specification needs (runs/first_synthesis.rst). `DESC_ENTRIES` is therefore 7, the smallest count that keeps full rate at 64-byte payloads. The locked size setting is 92,000 cells.

Flat timing across a hierarchy does not apply: the design is one flat level.

## RTL freeze

The RTL is frozen at commit 9b81ac6. Its last change gave the transmit framing flags a reset, because the four-state reset run on the placed netlist reported `FAIL reset xsim: 12 of 24 control outputs unknown after reset`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Open items

Every miss of the sign-off run stands in `signoff/pending`, a row each with its figure:

No sign-off run on a routed database has finished yet, so `signoff/pending` has no rows. The trial on F1's clock-stage database failed `rtl`: 1,038 registers' next states differ from the RTL and 620 are unmatched, all in the ingress units, the allocator and the clock control, while `gatesim` passed all 24 runs on the same netlists. The cause is not found. Seven RTL registers have no partner in the netlist (`en_port_dup[3:0]` and `req_non_posted_q` of ports 1 to 3), which synthesis merged with equal registers.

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
| `make trunk-report` | gate arrivals, insertion and skew per domain with SRAM pins, port registers and Gray bus skew, in `func` and `shift` at SS and FF, on `6_final.odb` (`TRUNK_STAGE=` for another) |
| `make scan-shift`, `make reset-xsim` | the scan shift run through all eight chains and the four-state reset run, on the final netlist (`NETLIST_ODB=` for another) |
| `make gated-share`, `make cell-mix` | the gated share of `clk_core` flops, and the SLVT share and utilization |
| `make pictures`, `make pictures-final` | the placement and density pictures, and the routed layout and clock nets |
| `make model` | both Murphi models (outside CI, a few minutes) |

Each own check has a rule with `-bad` appended that must fail on its case in `tests/cases`.
