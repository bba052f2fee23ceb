# Gwadar-SWDP

Gwadar-SWDP is the cut-through datapath of a 16-lane, four-port PCIe Gen5 switch, implemented as one flat block in the ASAP7 kit at a 1.0 GHz core clock. Each x4 port delivers TLPs on its own receive clock into a two-clock staging buffer of two 128x64 SRAMs. Ingress units decode and route each TLP as soon as its header is in, a round-robin allocator per egress grants it with a credit check, and a 4x4 crossbar carries it to the egress. A TLP cuts through when its egress is idle and holds credits for the whole TLP, and is otherwise stored and forwarded. The core clock runs into five regional clock gates, one per port region and one for the crossbar and allocators.

![Placed layout](doc/images/placement.png)

The picture is placement run P3 (commit 2526066): the eight SRAMs stand in two columns of pairs beside the 14 x 14 um keep-out, receive streams enter on the west edge and transmit streams leave on the east edge. Its density map is doc/images/density.png.

## Status

@@STATUS@@

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
@@TABLE@@

The cell count is twice the estimate. The first synthesis showed 15,500 flip-flops. The plan's estimate counted about 5,700 core flip-flops and left out the holding entries and the receive side, and most of the difference is in the 4-beat holding entries, the header slots and the skid buffers that the specification needs (runs/first_synthesis.rst). `DESC_ENTRIES` is therefore 7, the smallest count that keeps full rate at 64-byte payloads. The locked size setting is 92,000 cells.

Flat timing across a hierarchy does not apply: the design is one flat level.

## RTL freeze

The RTL is frozen at commit 9b81ac6. Its last change gave the transmit framing flags a reset, because the four-state reset run on the placed netlist reported `FAIL reset xsim: 12 of 24 control outputs unknown after reset`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Open items

Every miss of the sign-off run stands in `signoff/pending`, a row each with its figure:

@@PENDING@@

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
