# Gwadar-SWDP

Gwadar-SWDP is the cut-through datapath of a 16-lane, four-port PCIe Gen5 switch, implemented as one flat block in the ASAP7 kit at a 1.0 GHz core clock. Each x4 port delivers TLPs on its own receive clock into a two-clock staging buffer of two 128x64 SRAMs. Ingress units decode and route each TLP as soon as its header is in, a round-robin allocator per egress grants it with a credit check, and a 4x4 crossbar carries it to the egress. A TLP cuts through when its egress is idle and holds credits for the whole TLP, and is otherwise stored and forwarded. The core clock runs into five regional clock gates, one per port region and one for the crossbar and allocators.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run F6, the database of release 1.0, with the M8 and M9 supply mesh hidden: the eight SRAMs stand in two columns of pairs beside the 14 x 14 um keep-out, receive streams enter on the west edge and transmit streams leave on the east edge. doc/images/clock_tree.png shows its clock nets alone: the trunk from the north pin down M7 to the five gates at the hub, the scan clock repeaters along the north and west edges, and the trees. The placement picture and density map of run P3 are doc/images/placement.png and density.png.

## Status

Release 1.0 is the database of run F6. Its sign-off run, `signoff run` with every check in both modes, ended `SIGNOFF PASS gwadar_swdp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record` at commit 79cb7a0, and every own check passed on the same database. signoff/pending is empty. The lock check was not applicable there only because the run's clone stood outside the folder of the locked files. `signoff run --release` on the same database and commit, with the locked files beside the clone, ended `SIGNOFF PASS gwadar_swdp: 30 passed; not applicable: frozen, antenna, levels, faults`, the lock and record checks passing among them.

How F6 was built (runs/fourth_pass.rst):

- Run F5 was one `make signoff` in a clean clone of commit 797bb73, from synthesis on. It repeated run F4 exactly: the final database of both has the same checksum. Its sign-off failed only slack, -0.97 ps at SS on two endpoints from `tx3_ready`, which the ECO stage had read at +1.77 ps because its port budgets took another reference register.
- Commit 4fc5585 made the ECO stage repair setup under a floor of 3 ps. F6 ran `make signoff` again in a copy of F5's clone at that commit: make redid the ECO stage from F5's detailed route and every stage after it. The ECO stage resized 13 cells for setup and added 31 hold buffers, as in F5. That make was stopped as the sign-off command started, because the committed views were still F5's.
- The new timing models and trunk report were committed (79cb7a0), and `make signoff` at that commit, with every stage up to date, ran the sign-off command and the own checks on the same database.

F6 is therefore not one uninterrupted `make signoff` on a clean checkout of one commit. Between 797bb73 and the release commit, the only change to an input of any flow stage is the ECO stage's repair floor, and F4 and F5 showed that the stages before it repeat byte for byte at 12 threads. A confirming `make signoff` and `make handoff` on a clean checkout of the release commit (about four hours at 12 threads) has not been run (Open items).

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| full rate, `bench_rate_permille` at least 1000 | 1000 | sign-off bench check, F6 (79cb7a0) |
| cut-through latency, `bench_max_latency_cycles` at most 12 | 11 | same |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 86.7%, 95% | sign-off mutants check, F6 |
| line and branch coverage at least 90% | 100%, 100% (one exclusion) | sign-off coverage check, F6 |
| setup and hold in `func` and `shift`, SS, TT and FF, extracted parasitics | setup +5.0 ps (`func` SS), hold +5.2 ps (`shift` FF) | sign-off slack check, F6 |
| each `txP_ready` path at SS | +9.7 to +17.6 ps over the four ports (port 3: +12.7 ps) | F6, `make ready-slack` on sign-off's SS extraction |
| port registers near their clock's mean (the command's rule) | pass; at most 20.4 ps from the mean | sign-off clocks check; trunk report, F6 |
| routing on M1 to M7, no router marker, DRC, LVS | nothing above M7, 0 router markers, 0 DRC markers in the 63 windows drawn, LVS clean | sign-off routing, drc and lvs checks, F6 |
| static IR drop at most 2% per rail, 3 mW per SRAM | 1.88% VDD, 1.39% VSS at 113.6 mW | sign-off ir check, F6 |
| slew and capacitance limits, a buffer at every port | pass | sign-off electrical check, F6 |
| netlist equal to the RTL | pass (6 of 46,816 points on random cycles) | sign-off rtl check, F6 |
| gate clock pins 130 to 160 ps from the `clk_core` pin, within 20 ps | 139.8 to 140.0 ps at SS, within 0.2 ps | F6, trunk report (handoff/gwadar_swdp_trunk.txt) |
| insertion at most 350 ps, skew at most 80 ps, SRAM pins included, every domain | `clk_core` 294.5 to 330.9 / 36.4 ps, receive clocks at most 189.7 / 23.8 ps at SS; at FF 217.2 / 37.8 ps | same report |
| the same for `scan_clk` in `shift` | 305.1 to 342.3 / 37.2 ps at SS, 173.0 to 222.3 / 49.3 ps at FF | same report |
| at least 80% of `clk_core` flops behind a regional gate | 89.6% (10,637 of 11,870) | F6, final database |
| SLVT at most 35% of cells | 8.2% of 99,158 cells | F6, final database |
| scan shift through every chain, no control output unknown after reset | pass (14,938 flops, 8 chains), pass (24 of 24 outputs known) | F6, final netlist |
| timing models within 2 ps of flat timing (own check) | pass, 0 of 96 group figures over; clock-to-output within 0.30 ps | F6, `make model-check` |
| outline 1.4:1 at 52% starting utilization, die at most 29,600 um2 | 201.20 x 143.10 um core, die 203.36 x 145.26 um (29,541 um2, 1.400:1) | F6 |
| about 92,000 synthesized cells (the specification's 46,000 corrected at the first synthesis) | 91,659 synthesized; 99,158 after routing | F6 |
| protocol models finish without error in five minutes | 105 s and 92 s, no error | runs/model_checking.rst |

The cell count is twice the requirements' estimate. The first synthesis showed 15,500 flip-flops. The plan's estimate counted about 5,700 core flip-flops and left out the holding entries and the receive side, and most of the difference is in the 4-beat holding entries, the header slots and the skid buffers that the specification needs (runs/first_synthesis.rst). `DESC_ENTRIES` is therefore 7, the smallest count that keeps full rate at 64-byte payloads. The locked size setting is 92,000 cells.

The ir check draws about 8.4 mW for each SRAM, its Liberty's 5.4 mW and the locked 3 mW added to it, where the requirement assumes 3 mW. The check is therefore stricter than the requirement (runs/second_pass.rst). The block's 1.88% on VDD leaves 0.12% of the 2% limit for the levels above it, if the limit is taken for the whole hierarchy; the specification does not split it (doc/integration.rst).

The SRAM views are typical only, so every figure on a path through an SRAM is an estimate.

Flat timing across a hierarchy does not apply: the design is one flat level.

CI (`make ci`) stops at global placement. `.ci/run` in a clean clone of commit 8e66872 passed in 28 min 6 s while the release sign-off run shared the machine; the clean-clone run before it, on an otherwise idle machine, took 20 min 26 s, against the 20-minute aim. Global placement alone takes 12 to 13 minutes of its critical path, and the placement settings that would shorten it change the placement.

## RTL freeze

The RTL was frozen at commit 9b81ac6. Its last change before the freeze gave the transmit framing flags a reset, because the four-state reset run on the placed netlist reported `FAIL reset xsim: 12 of 24 control outputs unknown after reset`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 90f2a45 | the ingress descriptor queue is a packed array | F1's sign-off report, `rtl: 1648 of 15069 registers' next states differ from the RTL`. As a memory the queue lost its constant columns in synthesis and the rest were renumbered, so the netlist's flops no longer matched the RTL's by name (runs/second_pass.rst) |

## Open items

signoff/pending is empty. Still open:

- No `make signoff` has run on a clean checkout of the release commit (Status). The next step is that run and `make handoff` beside it; both must end as F6 did.
- The drc check draws 63 of the die's 315 windows in each run. Runs F3 (twice, with another seed), F5 and F6 found no marker in theirs; the other windows were not drawn.
- The port budgets count from a reference register chosen at the clock's mean arrival, and a small change moves that choice: the 13 resized cells of F6 moved the `clk_core` reference from a port 1 register at 339.7 ps to a credit-input register at 336.8 ps, and every `txP_ready` figure by 2.8 ps. The ECO stage's floor of 3 ps covers one such step.
- In shift mode the capture cycle (`scan_en` low, `test_mode` high) is not constrained or timed; only shift is.
- The ECO stage's router stopped on `DRT-1231` at an unchanged scan flop's `SE` pin in F4, F5 and F6. Routing that net again from new guides served each time; why the pin lost its access was not found.
- In F6's clock trim the SRAM clock pins stay 3.8 to 14.9 ps after the middle of their trees' registers, because their buffers are already the fastest flavour, and the scan feeds of ports 1 to 3 end 2.8 to 7.6 ps short of their targets; both leave insertion and skew inside the targets.
- `VENDOR_ID` and `DEVICE_ID` are parameters of the configuration unit that the hardened top does not pass on, so the block answers 16'h0000 for both (doc/interface.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `gwadar_swdp`; `rtl/sim/` holds the SRAM simulation model |
| `tb/` | self-checking testbench, twelve runs; `tb/gate/` holds the two gate-level benches |
| `model/` | Python reference model and its tests; `model/murphi/` holds the two protocol models |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's own, and the crossing exceptions |
| `flow/` | ORFS configuration, floorplan generator, grid, scan swap and stitch, clock trunk, scan clock feeds, transmit ready trees, clock stage, global route, the ECO stage with its clock trim, hand-off views, make rules |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration note, design review, verification |
| `handoff/` | the hand-off views read as text (abstract LEF, late and early timing models at SS and FF, each mode's SDC, trunk report) and their manifest, generated by `make handoff` |
| `runs/` | table of runs and the records of runs that decided something |
| `scripts/` | the project's own checks on the layout: floorplan, gated share, trunk report and its document, trunk layers, cell mix, timing model, netlist writer, scan shift and reset runs |
| `tests/cases/` | test inputs written here (generated cases, and the failing case of each own check) |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with OpenROAD, Yosys (with the built-in slang front end) and KLayout, Verilator, Icarus Verilog (the four-state reset run), Python 3 with pytest, and, outside CI, Rumur from Debian for `make model`. `.ci/run` installs what is missing from Debian.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model tests and `signoff run --only lock,design,bench,mutants,coverage` run beside the flow through global placement, on half of the cores each. The flow checks, `signoff run --early`, the floorplan and gated-share checks and the four-state reset run then judge the global placement database side by side, each with its failing case |
| `make bench`, `make coverage` | sign-off's design and bench checks, or its coverage check, alone |
| `make place` | synthesis, floorplan, global placement (`make global-place`, where CI stops) and resizing with detailed placement in `build/flow`, each stage redone only when its inputs change |
| `make check-flow`, `make check-floorplan` | CI's checks on `3_3_place_gp.odb`; `CHECK_STAGE=3_place` holds the legal database to them, with check_placement and the cells in the keep-out |
| `make cts grt route final gds` | the clock stage, global route with repair, detailed route with the ECO stage (clock trim, then setup and hold repair in each mode on the routed layout's own extraction, routing of the changes, and fill), the final database and the GDS, each from the one before |
| `make signoff` | the whole chain to GDS and the hand-off views, then `signoff run` (both modes, every check, the committed views among them) and the own checks, then the SPEF agreement and the trunk report's verdict |
| `make handoff` | the hand-off views from `6_final.odb` in `build/handoff`: GDS, abstract LEF, netlist without supply pins, one SPEF from an extraction equal to sign-off's, each mode's SDC, late and early timing models at SS and FF (clock-to-output measured on the flat design), the trunk report document and a manifest with checksums; `make handoff-commit` copies the text views into `handoff/` |
| `make model-check` | each port group's setup, hold and clock-to-output in the late and early SS and FF models against flat timing of the same database, within 2 ps |
| `make trunk-report`, `make trunk-layers` | gate arrivals, insertion and skew per domain with SRAM pins, port registers and Gray bus skew, in `func` and `shift` at SS and FF; and every trunk net on M6 and M7 but for its pin stacks; on `6_final.odb` (`TRUNK_STAGE=` for another) |
| `make ready-slack` | the worst setup slack at SS from each `txP_ready` input on sign-off's SS parasitics of the last full run, a report with no verdict |
| `make scan-shift`, `make reset-xsim` | the scan shift run through all eight chains and the four-state reset run, on the final netlist (`NETLIST_ODB=` for another) |
| `make gated-share`, `make cell-mix` | the gated share of `clk_core` flops, and the SLVT share and utilization |
| `make pictures`, `make pictures-final` | the placement and density pictures, and the routed layout and clock nets |
| `make model` | both Murphi models (outside CI, a few minutes) |

Each own check has a rule with `-bad` appended that must fail on its case in `tests/cases`, and the ECO stage has `make eco-bad`, which must fail with no repair round.
