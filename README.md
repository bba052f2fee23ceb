# Gwadar-SWDP

Gwadar-SWDP is the cut-through datapath of a 16-lane, four-port PCIe Gen5 switch, implemented as one flat block in the ASAP7 kit at a 1.0 GHz core clock. Each x4 port delivers TLPs on its own receive clock into a two-clock staging buffer of two 128x64 SRAMs. Ingress units decode and route each TLP as soon as its header is in, a round-robin allocator per egress grants it with a credit check, and a 4x4 crossbar carries it to the egress. A TLP cuts through when its egress is idle and holds credits for the whole TLP, and is otherwise stored and forwarded. The core clock runs into five regional clock gates, one per port region and one for the crossbar and allocators.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run F2 (commit b0422db), with the M8 and M9 supply mesh hidden: the eight SRAMs stand in two columns of pairs beside the 14 x 14 um keep-out, receive streams enter on the west edge and transmit streams leave on the east edge. doc/images/clock_tree.png shows its clock nets alone: the trunk from the north pin to the five gates at the hub, the scan clock repeaters along the north and west edges, and the trees. The placement picture and density map of run P3 are doc/images/placement.png and density.png.

## Status

The design is not signed off. Run F2 is `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit b0422db: it rebuilt the design to a routed database and GDS, ran the full sign-off in both modes and the own checks, and wrote `runs/signoff.csv`. Sign-off ended `SIGNOFF FAIL gwadar_swdp (not signed off): 24 passed; failed: ir, drc, slack, electrical, record`. Of these, ir, electrical and record failed only on pending rows that F2 had cleared (drop 1.87% against 2%, no slew or port-buffer miss, figures recorded), and those rows are gone. The misses that stand are in `signoff/pending` and under Open items: setup by 1.5 ps on two transmit-register endpoints, hold by up to 11.4 ps in `func` at FF and 18.9 ps in `shift` at FF, and four DRC markers of the trunk's double-width rule on M4. lock, rtl, equiv, gatesim, crossings, routing, lvs, placement, grid, macros, power, clocks, sdc, constrained, exceptions, bench, coverage and mutants pass. The own checks ran on the same database: scan shift, the reset run, SLVT share and gated share pass, each failing case fails as it must, and the trunk report misses the gate window (Open items).

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| full rate, `bench_rate_permille` at least 1000 | 1000 | sign-off bench check, F2 (b0422db) |
| cut-through latency, `bench_max_latency_cycles` at most 12 | 11 | same |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 86.7%, 90% | sign-off mutants check, F2 |
| line and branch coverage at least 90% | 100%, 100% (one exclusion) | sign-off coverage check, F2 |
| setup and hold in `func` and `shift`, SS and FF, extracted parasitics | **setup -1.5 ps** (`func` SS, 2 endpoints); **hold -11.4 ps** (`func` FF), **-18.9 ps** (`shift` FF) | sign-off slack check, F2 |
| port registers near their clock's mean (the command's rule) | pass, port skew 46 ps | sign-off clocks check, F2 |
| routing on M1 to M7, no router marker, DRC, LVS | 568,753 um, nothing above M7, 0 router markers, LVS clean; **4 DRC markers** (M4.W.3, trunk) | sign-off routing, drc and lvs checks, F2 |
| static IR drop at most 2% per rail, 3 mW per SRAM | 1.87% VDD, 1.40% VSS at 113.8 mW | sign-off ir check, F2 |
| slew and capacitance limits, a buffer at every port | pass | sign-off electrical check, F2 |
| netlist equal to the RTL | pass (6 of 46,816 points on random cycles) | sign-off rtl check, F2 |
| gate clock pins 130 to 160 ps from the `clk_core` pin, within 20 ps | **123.8 to 124.0 ps** at SS, within 0.2 ps | F2, trunk report with sign-off's parasitics |
| insertion at most 350 ps, skew at most 80 ps, SRAM pins included, every domain | `clk_core` 330.5 / 79.3 ps, receive clocks at most 229.5 / 51.5 ps at SS | same report |
| the same for `scan_clk` in `shift` | 341.9 ps, **114.6 ps skew** at SS | same report |
| at least 80% of `clk_core` flops behind a regional gate | 89.6% | F2, final database |
| SLVT at most 35% of cells | 8.2% of 99,301 cells | F2, final database |
| scan shift through every chain, no control output unknown after reset | pass (14,938 flops, 8 chains), pass | F2, final netlist |
| outline 1.4:1 at 52% starting utilization | 201.20 x 143.10 um core, 52% after floorplan; 55.8% after routing | F2 |
| about 46,000 cells (an estimate) | 99,301 placed after routing, 91,659 synthesized | F2 |
| protocol models finish without error in five minutes | 105 s and 92 s, no error | runs/model_checking.rst |

The cell count is twice the estimate. The first synthesis showed 15,500 flip-flops. The plan's estimate counted about 5,700 core flip-flops and left out the holding entries and the receive side, and most of the difference is in the 4-beat holding entries, the header slots and the skid buffers that the specification needs (runs/first_synthesis.rst). `DESC_ENTRIES` is therefore 7, the smallest count that keeps full rate at 64-byte payloads. The locked size setting is 92,000 cells.

The ir check draws about 8.4 mW for each SRAM, its Liberty's 5.4 mW and the locked 3 mW added to it, where the requirement assumes 3 mW. The check is therefore stricter than the requirement (runs/second_pass.rst).

Flat timing across a hierarchy does not apply: the design is one flat level.

## RTL freeze

The RTL was frozen at commit 9b81ac6. Its last change before the freeze gave the transmit framing flags a reset, because the four-state reset run on the placed netlist reported `FAIL reset xsim: 12 of 24 control outputs unknown after reset`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 90f2a45 | the ingress descriptor queue is a packed array | F1's sign-off report, `rtl: 1648 of 15069 registers' next states differ from the RTL`. As a memory the queue lost its constant columns in synthesis and the rest were renumbered, so the netlist's flops no longer matched the RTL's by name (runs/second_pass.rst) |

## Open items

Every miss of F2's sign-off run stands in `signoff/pending`, a row each with its figure. None has had an ECO on the routed database yet, and that ECO stage is the next work:

- `slack:setup/func/SS`: -1.5 ps on two transmit-register endpoints from `tx3_ready`, through a 179 ps wire on an 89-load net. The flow ended at 0.0 ps on global-route parasitics.
- `slack:hold/func/FF`: -11.4 ps on 67 endpoints, worst at the SRAM write-data pins of port 1. The SRAM's view is typical only, so these figures are estimates.
- `slack:hold/shift/*`: -5.9 ps at TT and -18.9 ps at FF on up to 163 endpoints, worst from the slot headers into the ingress capture registers. The flow's shift-mode session repairs before the functional repairs, and no shift-mode check follows those.
- `drc:rule/M4.W.3`: four markers on the clock trunk on M4, where the trunk's double-width rule gives a vertical wire of twice the minimum width. The rule must apply on M6 and M7 only, with the trunk kept there.

Our own trunk report, on the routed database with sign-off's parasitics, misses the gate window: the five gates see the clock at 123.8 to 124.0 ps at SS against the 130 ps floor. A trial with a fourth trunk stage on F2's placement moved the gates 11 ps later (runs/second_pass.rst). In shift mode the `scan_clk` skew is 114.6 ps at SS against 80 (F1: 91.4 ps), with insertion 227.3 to 341.9 ps: the receive feeds of ports 0 and 1 stayed 16 ps short of their targets, because one pad is 35 ps.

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
