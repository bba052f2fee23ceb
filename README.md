# Gwadar-SWDP

Gwadar-SWDP is the cut-through datapath of a 16-lane, four-port PCIe Gen5 switch, implemented as one flat block in the ASAP7 kit at a 1.0 GHz core clock. Each x4 port delivers TLPs on its own receive clock into a two-clock staging buffer of two 128x64 SRAMs. Ingress units decode and route each TLP as soon as its header is in, a round-robin allocator per egress grants it with a credit check, and a 4x4 crossbar carries it to the egress. A TLP cuts through when its egress is idle and holds credits for the whole TLP, and is otherwise stored and forwarded. The core clock runs into five regional clock gates, one per port region and one for the crossbar and allocators.

![Routed layout](doc/images/layout.png)

The picture is the routed layout of run F13, release 1.0's final database on the present RTL, with the M8 and M9 supply mesh hidden: the eight SRAMs stand in two columns of pairs beside the 14 x 14 um keep-out, receive streams enter on the west edge and transmit streams leave on the east edge. doc/images/clock_tree.png shows its clock nets alone: the trunk from the north pin down M7 to the five gates at the hub, the scan clock repeaters along the north and west edges, and the trees. The placement picture and density map in doc/images/placement.png and density.png are still those of run F9, on the RTL before commit aeaa7ba.

## Status

Releases 1.0 and 1.1 are signed off on the present RTL by run F14, one clean `make signoff FLOW_THREADS=12 JOBS=8 SIGNOFF_ARGS=--record` of commit 22c4f63 in a fresh clone on an empty build folder. It rebuilt every stage from synthesis, with release 1.1's capture ECO on release 1.0's final database, and gave `SIGNOFF PASS gwadar_swdp: 29 passed; not applicable: frozen, antenna, levels, faults, record` and `SIGNOFF PASS gwadar_swdp_capture: 30 passed; not applicable: antenna, levels, faults, record`. Every own check passed, the views it built equal the committed ones (`rebuilt`), and its final database is F13's (same sha256 in the manifest). runs/signoff.csv holds its recorded figures.

- Run F13 is `make handoff FLOW_THREADS=12 HANDOFF_RUN=F13` in a clean clone of 3d9f530, one make command from synthesis to the views of release 1.0. Run X6 is release 1.1's capture ECO on its final database, `make handoff-capture FLOW_THREADS=4 HANDOFF_RUN=X6` in the same clone. The RTL and flow files of that commit are those of this one. The views in `handoff/` and `handoff/capture/` are F13's and X6's (runs/requester_choice.rst).
- The RTL changes behind the new layout are in the RTL freeze table below: requests that the allocator chooses among the requests that can be granted (aeaa7ba), requests that drop only after their own grant (6876d6d), and grant-late selects with a one-hot request class for the grant paths' timing (30026e3).
- Before F14, a sign-off run without `--record` on F13's and X6's databases in their clone passed 28 and 29 checks, and failed only `mutants`, since the clone's bench at 3d9f530 lacks `cut_through_after_parking`, and `record`, since runs/signoff.csv then held F11's figures.

The releases signed off before were 1.0 (run F11, with release 1.1 as run X5, at commit f760869) on the RTL of 6333f55, and before the mends 1.0 (run F6, repeated by F7) and 1.1 (run X2) at commit 49f5c74. Their layouts are superseded.

Release 2.0, a low-power revision with local clock gates inserted at synthesis below the regional gates, is deferred and not signed off. Its database (run L5, and the later runs L6 and L7 of its ECO stage) predates the RTL mends and the keep-out's move. Its flow shares the RTL, the floorplan and the ECO stage, and CI still builds it through global placement.

The releases signed off before the mends were 1.0 (run F6, repeated by F7) and 1.1 (run X2), both at commit 49f5c74 (runs/capture.rst). Their layouts are superseded, because the RTL and the keep-out's place changed.

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| full rate, `bench_rate_permille` at least 1000 | 1000 | `signoff run --only lock,design,bench,mutants,coverage` on the present RTL and bench (c678f63) |
| cut-through latency, `bench_max_latency_cycles` at most 12 | 11 | same |
| mutants caught, at least 26 of 30 and 14 of 20 in control logic | 26 of 30 (86.7%), 18 of 20 (90%) | `signoff run --only lock,design,bench,mutants,coverage` on the present RTL and bench (c678f63) |
| line and branch coverage at least 90% | 100%, 100% (one exclusion) | same run |
| setup and hold in `func` and `shift`, SS, TT and FF, extracted parasitics | setup +4.82 ps (`func` SS), hold +2.93 ps (`func` and `shift` FF); 36 of 36 items | slack check, F14 (`make signoff` of 22c4f63) |
| setup and hold in capture (`scan_clk` at 10 ns, 30 and 10 ps uncertainty, the tester's 2.0 ns budgets), SS, TT and FF | pass; the capture ECO read setup +793 ps (the reset bound) and hold +2.93 ps, and repaired nothing | capture slack check, X6 (development sign-off); F14's capture sign-off passed it |
| the capture ECO keeps 1.0's logic, placement, clock tree, pins, pin order and outline | pass, 0 changes against F13's final database; 0 cells added, 0 resized | capture frozen check, X6 (development sign-off); F14's capture sign-off passed it |
| slew and capacitance limits, a buffer at every port | pass, 13 of 13 items; worst slew 300.2 ps at FF (at most 320) | electrical check, F14 (`make signoff` of 22c4f63) |
| clock slew at most 60 ps at TT on the register clock pins | 46.3 ps | clocks check, F14 (`make signoff` of 22c4f63) |
| port registers near their clock's mean (the command's rule) | pass; at most 39.6 ps from the mean in `clk_core` at SS (at most 50) | clocks check, F14 (`make signoff` of 22c4f63) |
| routing on M1 to M7, no router marker, DRC, LVS | nothing above M7, 0 opens, shorts or rule violations, DRC and LVS pass | routing, drc and lvs checks, F14 (`make signoff` of 22c4f63) |
| static IR drop at most 2% per rail, 3 mW per SRAM | 1.34% VDD, 1.38% VSS at 113.8 mW | ir check, F14 (`make signoff` of 22c4f63) |
| netlist equal to the RTL | pass, every register, output and macro input proved (15,033 registers) | rtl check, F14 (`make signoff` of 22c4f63) |
| gate clock pins 130 to 160 ps from the `clk_core` pin, within 20 ps | 130.2 to 130.4 ps at SS, within 0.2 ps | F13 and F14, trunk report (handoff/gwadar_swdp_trunk.txt) |
| insertion at most 350 ps, skew at most 80 ps, SRAM pins included, every domain | `clk_core` 269.4 to 338.5 / 69.1 ps, receive clocks at most 174.7 / 22.1 ps at SS; `clk_core` 165.9 to 226.4 / 60.5 ps at FF | same report |
| the same for `scan_clk` in `shift` | 280.7 to 349.7 / 69.1 ps at SS, 171.0 to 231.5 / 60.5 ps at FF | same report |
| at least 80% of `clk_core` flops behind a regional gate | 90.4% (10,693 of 11,822) | F14 (`make signoff` of 22c4f63), `make gated-share` |
| SLVT at most 35% of cells | 8.7% of 100,652 cells | F14 (`make signoff` of 22c4f63), `make cell-mix` |
| scan shift through every chain, no control output unknown after reset | pass (14,890 flops, 8 chains), pass (24 of 24 outputs known) | F14 (`make signoff` of 22c4f63), final netlist |
| timing models within 2 ps of flat timing (own check) | pass, 0 of 96 group figures over | F14 (`make signoff` of 22c4f63), `make model-check` |
| the keep-out centred 40% of the block's width from its west edge and 35% of its height from its south edge | x 74.346 to 88.346 um, y 43.841 to 57.841 um, centre (81.346, 50.841) um of the 203.364 x 145.260 um outline | floorplan check, F9 (8cdcd08 on) |
| the keep-out free of cells and of M1 to M5, and open in the abstract there | pass: no shape on the device layers, M1 to M5 or V0 to V4 inside it; the abstract's hole equals the placement blockage | `make keepout-check`, F14 (`make signoff` of 22c4f63) |
| outline 1.4:1 at 52% starting utilization, die at most 29,600 um2 | 201.204 x 143.100 um core, die 203.364 x 145.260 um (29,541 um2, 1.400:1); 52.4% at floorplan, since 52% would give 29,761 um2 | F9 |
| about 92,000 synthesized cells (the specification's 46,000 corrected at the first synthesis) | 92,925 synthesized (the size check counts 92,917); 100,652 after routing | F13, F14 |
| protocol models finish without error in five minutes | 113 s and 197 s, no error (4 threads, shared machine) | `make model MODEL_THREADS=4`, model/murphi/README.rst (fd921db) |

The cell count is twice the requirements' estimate. The first synthesis showed 15,500 flip-flops. The plan's estimate counted about 5,700 core flip-flops and left out the holding entries and the receive side, and most of the difference is in the 4-beat holding entries, the header slots and the skid buffers that the specification needs (runs/first_synthesis.rst). `DESC_ENTRIES` is therefore 7, the smallest count that keeps full rate at 64-byte payloads. The locked size setting is 92,000 cells.

The ir check draws about 8.4 mW for each SRAM, its Liberty's 5.4 mW and the locked 3 mW added to it, where the requirement assumes 3 mW. The check is therefore stricter than the requirement (runs/second_pass.rst).

The SRAM views are typical only, so every figure on a path through an SRAM is an estimate.

Flat timing across a hierarchy does not apply: the design is one flat level.

CI (`make ci`) stops at global placement, and also reads the capture constraints there (`signoff run --early` with the capture configuration). `.ci/run` in a clean clone of 22c4f63 passed with `CI_CORES=4`, beside run F14 (the flow part in 941 s, the function checks in 552 s).

## Release 2.0

Release 2.0 is deferred. Everything in this section describes its runs L2 to L7, which ran on the RTL before the mends of commit 6333f55 and with the keep-out 0.216 um east and 0.324 um north of its place now. Its `[frozen]` table compares it with release 1.0's final database, which the mends have since replaced, so a new run of it also needs the new outline's keep-out and pins.

Release 1.0 draws 113.57 mW on the sustained workload, 66.81 mW of it in the eight SRAMs and 46.76 mW in the logic and its clocks (sign-off power check, run F7). Most of its 14,938 flops hold on most cycles behind a 2:1 hold multiplexer. Release 2.0 clocks the registers that load rarely through 194 local gates, one for every group of eight or more flops that shares a clock and a load enable and loads on at most half of the workload's cycles. A census of the load enables on the workload chose the 86 registers of `flow/lp_gates.txt` (10,481 flops, shut on 98.7% of their edges). The specification's section on local clock gates gives the plan, the census and the clock structure, and runs/low_power.rst the runs. The gating plan was reviewed case by case before the trees were built (doc/design_review.rst, DR-44 to DR-49). Its goal, written into `signoff/gwadar_swdp_lp.toml`, is `power_mw - macro_power_mw` at most 37.408 mW, 80% of release 1.0's figure. It keeps release 1.0's die, pins, pin order, outline and targets, which its `[frozen]` table checks against release 1.0's final database.

Every target against run L5, the revision's first run of its current flow to reach sign-off (final database sha256 e7e26f1e..., views at 917296b, sign-off with `--record` at 917296b; runs/low_power.rst, Run L5):

| Target (the specification's) | Measured | Run, commit |
|---|---|---|
| logic and clocks, `power_mw - macro_power_mw`, at most 37.408 mW (80% of release 1.0's 46.760) | 29.265 mW (62.6%); total 96.024 mW (release 1.0: 113.566), SRAMs 66.759 mW (66.807); clock 10.391 mW (18.578), sequential 9.700 mW (19.860), combinational 9.174 mW (8.321), leakage 1.219 mW (1.226) | sign-off power and goals checks, L5 (917296b); release 1.0's figures from F7 |
| full rate, `bench_rate_permille` at least 1000; latency at most 12 | 1000; 11 | sign-off bench check, L5 |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 86.7%, 95% | sign-off mutants check, L5 |
| line and branch coverage at least 90% | 100%, 100% (one exclusion) | sign-off coverage check, L5 |
| setup and hold in `func`, `shift` and capture, SS, TT and FF, extracted parasitics | setup +0.46 ps (`func` SS), hold +4.16 ps (`shift` FF); 54 of 54 items | sign-off slack check, L5 |
| drop-in for release 1.0: ports, pins, pin order, outline | 0 changes in each against release 1.0's final database | sign-off frozen check, L5 |
| netlist equal to the RTL; equivalence; crossings as in release 1.0 | pass; pass; pass, the same schemes | sign-off rtl, equiv and crossings checks, L5 |
| routing on M1 to M7, DRC, LVS, antenna | 0 router markers, 0 DRC markers in the windows drawn, LVS clean; the kit has no antenna rules | sign-off routing, drc and lvs checks, L5 |
| static IR drop at most 2% per rail | 1.60% (11.2 mV) | sign-off ir check, L5 |
| slew and capacitance limits on data nets | pass, 19 of 19 items | sign-off electrical check, L5 |
| clock slew at most 60 ps at TT on the register clock pins | 86.1 ps; 176 of 14,938 pins over, behind 16 local gates that drive 12 to 44 flops each: **fail** | sign-off clocks check, L5 |
| port registers near their clock's mean | pass, at most 31.6 ps from the mean in `clk_core` | sign-off clocks check and trunk report, L5 |
| regional gates 130 to 160 ps from the `clk_core` pin, within 20 ps | 133.9 to 134.1 ps at SS, within 0.2 ps | trunk report, L5 (handoff/lp/gwadar_swdp_trunk.txt) |
| insertion at most 350 ps, skew at most 80 ps, SRAM pins and local gates included, every domain | `clk_core` 264.7 to 330.8 / 66.1 ps, receive clocks at most 223.0 / 35.2 ps at SS; `clk_core` 161.3 to 219.3 / 58.0 ps at FF | same report |
| the same for `scan_clk` in `shift` | 276.3 to 342.4 / 66.1 ps at SS, 166.5 to 224.6 / 58.0 ps at FF | same report |
| at least 80% of `clk_core` flops behind a regional gate, counted through the local gates | 89.6% (10,637 of 11,870) | gated share, L5 final database |
| SLVT at most 35% of cells | 8.5% of 85,615 cells | cell mix, L5 final database |
| scan shift through every chain; no control output unknown after reset | pass (14,938 flops, 8 chains); pass (24 of 24 outputs known) | L5 final netlist |
| timing models within 2 ps of flat timing (own check) | pass, 0 of 96 group figures over | `make model-check`, L5 |
| keep-out free and open in the abstract; local gates' test enables on `scan_en` | pass; pass (360 gates, 10,481 flops) | keep-out and local gate checks, L5 |
| die at most 29,600 um2, 1.4:1 | 29,541 um2, 1.400:1 (release 1.0's outline) | sign-off goals check, L5 |
| synthesized cells | 68,676 synthesized (release 1.0: 91,659), 85,615 placed, 12,311 um2 of cells | L5 |

Earlier runs that decided something: synthesis S-LP (f6a57c1: 194 local gates in front of 10,481 flops), the gated netlist's rtl, structure and crossings checks on P-LP's global placement (pass, the gates proved as enables), the census (`make lp-census` gives the committed list), run L2 (ca5a83b, clock stage C7: power 28.808 mW, but insertion 360.7 ps, skew 99.1 ps, one port register's skew 53.2 ps and one net's slew failed), the clock stage trials C8 to C15, and run L5's slew stage (44 pins over the data slew limit on the routed extraction, mended by 26 buffers before the ECO stage). CI's checks on the revision's global placement pass (`.ci/run` in a clean clone of 29697a9 in about 24 min).

The layout and clock-net pictures of release 2.0 are those of run L5's final database: doc/images/lp_layout_L5.png and doc/images/lp_clock_tree_L5.png.

Where the gated groups arrive was the revision's main risk, and L2 confirmed it: with the tree builder's trees below the gates, a gated group came 35 to 50 ps after release 1.0's latest flops. Fourteen structures of the clock stage were tried on one placement (runs/low_power.rst, Clock stage trials). The clock stage now used (C14, and C15, which adds the rehang below) lets each gate drive its flops itself from their middle, with no tree below it, and gives parts of more than 24 flops the strongest gate; on the clock stage's own database (run L4) it met insertion and skew in `func`, and missed `scan_clk` insertion in `shift` by 8 ps there. The tree builder left a few gates' clock pins unconnected on that structure (13 in run L3, which was stopped); the clock stage now hangs such a gate on its feed tree's nearest net, and stops if it cannot. Run L5 took this clock stage (C15) to sign-off: insertion, skew and the port registers' skew were met in every domain and mode, but the 16 gates that drive 12 to 44 flops each left 176 of those flops' clock pins over the 60 ps clock slew limit at TT, which no step of the flow judges. ICGx8DC, the kit's strongest gate, already drives the largest of them, so the fix is a second gate. The ECO stage now takes it (`flow/eco_repair.tcl`, with `ECO_GATE_SLEW` = 60 ps at the slow corner, set for release 2.0 only): in each round's functional session it splits every local gate whose worst clock pin exceeds the limit on the routed extraction, halving its clock pins by location under a clone on the same clock, enable and test enable, and leaves that round's timing repair to the next round (4 rounds for release 2.0). A trial of the step outside the flow, on L5's last routed ECO database, split 58 gates, routed the changes with no violation, and left no register clock pin over 60 ps at TT (worst 53.1 ps), with setup at +1.71 ps and hold at -27.63 ps for the next round to repair (runs/low_power.rst, Clock slew repair in the ECO stage). No run of the stage has reached sign-off.

Before the mends, release 1.0's final database was rebuilt from the shared flow byte for byte (runs B1 at ca5a83b, B2 at db794c8 and B3 at b36ac78, after the ECO scripts took the gate split: sha256 d0edc97e..., F6's), so the files that release 2.0 touched leave release 1.0's stages as they were.

`make signoff-lp` runs the revision's flow (`make lp-TARGET` runs any flow target for it, in `build/lp`), its views in `build/handoff_lp`, its sign-off and its own checks. Releases 1.0 and 1.1 stay `make signoff` and `make signoff-capture`. Their stage scripts were touched only where a local gate would be taken for a regional one, and for the ECO stage's gate split: the clock trunk and the clock trim take the regional gates by name, the trim's tree walk passes through local gates, and the ECO scripts split gates only with `ECO_GATE_SLEW` set, which release 1.0's rule leaves unset. Run B1 rebuilt release 1.0's final database byte for byte with the first two; the ECO scripts were touched after runs B1 and B2. runs/low_power.rst (Files of the revision) lists every file added and touched since release 1.1's sign-off commit.

CI now runs release 2.0's flow through its global placement, with release 1.0's synthesis beside the revision's, since it gives the outline. Release 1.0's global placement and its checks made way; its stages are frozen, and `make signoff` still rebuilds them.

## RTL freeze

The RTL was frozen at commit 9b81ac6. Its last change before the freeze gave the transmit framing flags a reset, because the four-state reset run on the placed netlist reported `FAIL reset xsim: 12 of 24 control outputs unknown after reset`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 90f2a45 | the ingress descriptor queue is a packed array | F1's sign-off report, `rtl: 1648 of 15069 registers' next states differ from the RTL`. As a memory the queue lost its constant columns in synthesis and the rest were renumbered, so the netlist's flops no longer matched the RTL's by name (runs/second_pass.rst) |
| 6333f55 | the input 0 arbiter (`swdp_alloc`) chooses only between the requesters that can be granted in the cycle, and passes the turn on grants alone | with the configuration unit's completion waiting for a Cpl credit on port 0 and a request of port 0 parked for the unit, port 0's posted TLPs and completions did not leave until port 0 received a Cpl credit, against the interface (Ordering and forwarding): the arbiter turned in every cycle in which both asked and neither was granted, in phase with ingress 0's alternation of ring head and parked entry. The same turning broke the turns between port 0 and the unit when both could be granted |
| 6333f55 | the UR completion of an MRdLk is a CplLk (`swdp_config`) | PCIe Base Specification, TLP types: a completer that does not support locked requests answers an MRdLk with a CplLk of status Unsupported Request; the block sent a Cpl |
| 6333f55 | a poisoned configuration write is not applied and is answered with UR (`swdp_config`) | PCIe Base Specification, Rules for Use of Data Poisoning: a poisoned configuration write must not modify its target; the block wrote port 1's memory window and completed with status 000 |
| 6333f55 | UR completions of reads carry the read's Byte Count and Lower Address, and of AtomicOps the operand size (`swdp_config`) | PCIe Base Specification, Completion Rules: an unroutable MRd of Length 1, First DW BE 0001 at 0x1234 was answered with Byte Count 4 and Lower Address 0, where the rules give 1 and 0x34 |
| aeaa7ba | each ingress presents its ring head and its oldest parked entry as two requests, and the configuration unit its completion and posted holders; the allocator chooses for each input among the requests that can be granted in the cycle, with turns that pass on grants alone (`swdp_ingress`, `swdp_config`, `swdp_alloc`, top); the configuration unit registers which holder was granted and selects the beat in the next cycle | the bench runs `write_beside_parked_read` and `turns_beside_port0_stream` (6d9ea72) failed on df79a5d, against the interface (Ordering and forwarding, Completions): with ports 0 and 3 streaming writes to tx2 and port 1's read parked without an NP credit, port 1's write for tx2 waited for up to 19 of their writes in 6 of 12 arrival phases at every length, and the configuration unit's PME_TO_Ack or Unsupported Request waited for up to 20 of port 0's writes. The ingress and the unit turned between their two requests in every cycle, and the turn locked in phase with an egress or input that frees every L cycles |
| 6876d6d | each request drops for one cycle after its own grant only: an ingress's ring head and parked entry, and the configuration unit's completion and posted holders (`swdp_ingress`, `swdp_config`) | the bench run `parked_read_beside_own_stream` failed on 10e9921, against the interface (Ordering and forwarding): with port 3 streaming 1-beat completions to tx1 and ports 0 and 1 streaming 4-, 6-, 8- or 16-beat writes to tx2, port 3's read parked for tx2 left only after their writes ended, in 12 of 12 credit phases. Both requests dropped after any grant to the ingress, so the parked request stood only in the cycles of its ring head's grants, and tx2 came free in the others |
| 30026e3 | the ingress prepares its ring pointers, count, chance flag, done pointer and release and count events for each grant outcome and lets the grants select at the end; the request class reaches the allocator one-hot from its register (`swdp_ingress`, `swdp_alloc`, top) | run F12's global route report: setup -25.4 ps (TNS -534 ps) at SS, every violating path from port 0's request class through the class decode, the credit check, the input's choice and the round robin to port 1's `done_pointer_q`, `head_q` and `release_gray_q` and port 3's `count_q` (runs/requester_choice.rst) |

## Open items

tb/pending holds the open items of the sign-off command, one list for all releases. Only release 2.0's row is there, since run F14 signed off releases 1.0 and 1.1 (Status). Still open:

- Setup on the grant paths closes with little margin: F13's global route read -1.9 ps after its repair, and its ECO stage needed three rounds from -16.37 ps to +4.82 ps, because each round's routed wires took up to 13 ps of its repair back. The worst path at sign-off runs from the allocator's credit flags through the choice and the round robin to port 3's `release_gray_q`.
- The regional gates reach 130.2 ps at SS against the 130 ps floor, and `scan_clk` 349.7 ps against the 350 ps limit of insertion in `shift` (F13's trunk report). Both pass with under 1 ps to spare.
- `RSZ-0074` stopped F12's ECO stage in its second round. The stage now keeps a round's changes and warns when `repair_timing` stops (FLW-0908); F13 did not meet the error, and its cause was not looked into.
- The mutants check passes with no margin over all modules (26 of 30, 26 needed). The four survivors change nothing that the interface note specifies (doc/verification.rst, Mutants).

- Hold closed at +2.93 ps (`func` and `shift` FF) in F13. The ECO stage repairs hold only below 0 and takes a repaired path 5 ps past it, so a path that the earlier stages left just above 0 stays there.
- `flow/eco_moves.txt` names cells of F9's layout, chosen from F9's and F10's sign-off reports, and serves only run F11 at commit 43e9c3b (`ECO_MOVES=flow/eco_moves.txt`); the build and CI do not read it. Its two clock buffer moves are now a rule of the clock stage (`flow/clock_straps.tcl`), and its resize is replaced by a 10% slew margin in global route's `repair_design`. F13, which has both, drops 1.38% at most on its rails and has no slew miss. The grid leaves each SRAM pair's register channel one M5 strap pair.
- Each input's choice needs the credit checks of all its requests, so the credit check, the choice and the egress's round robin lie in series in the grant cycle, and input 0 adds a second choice between ingress 0 and the configuration unit. These are the block's longest paths.
- Each input chooses among its requests that could win some egress, before the egresses' round robins. When the chosen request loses its round robin to another port, the input sends nothing in that cycle, although another of its requests might have been granted at another egress. This costs one cycle and was found by reading the RTL; no test measures it.
- A read longer than 1 DW with First DW BE 0000, which PCIe does not allow and the interface note does not define, gets a Byte Count computed with all four first bytes disabled. The tests avoid it.
- Release 2.0 is deferred (above). Its last runs' open points stand as they were found: run L5's sign-off failed only the clock slew limit at TT (86.1 ps on 176 flops' clock pins behind 16 local gates); run L7's ECO rounds read new misses after each routing, whose cause was not found; the feed trees of the local gates reach 130.8 ps of slew at TT, which no limit binds; the slew stage's 20% margin was set from one net; run L5 is not one make command on one commit; and the views in `handoff/lp/` are L5's (runs/low_power.rst).
- No simulation exercises the capture protocol (DR-43 in doc/design_review.rst). Its gate, reset and SRAM cases rest on the interface note and on timing.
- The capture ECO's repair, incremental route and fill around new cells were not exercised, because nothing in capture needed repair in any run. They are the flow's own ECO steps, which F4 to F7, F10 and F11 ran.
- The drc check draws 63 of the die's 315 windows in each run. Runs F3 (twice, with another seed), F5, F6, F9, F10, F11 and the capture runs found no marker in theirs; the other windows were not drawn.
- The port budgets count from a reference register chosen at the clock's mean arrival, and a small change moves that choice: the 13 resized cells of F6 moved the `clk_core` reference from a port 1 register at 339.7 ps to a credit-input register at 336.8 ps, and every `txP_ready` figure by 2.8 ps. The ECO stage's floor of 3 ps covers one such step.
- The ECO stage's router stopped on `DRT-1231` at a pin of an unchanged flop in F4 to F7 (a scan flop's `SE` pin), in L5's ECO stage, in the trial of the gate split and in F10 and F11 (the `D` pin of `g_port[0].u_ingress.req_dest[2]`), but not in F9. Routing that net again from new guides served each time; why the pin lost its access was not found.
- In F6's clock trim the SRAM clock pins stayed 3.8 to 14.9 ps after the middle of their trees' registers, because their buffers are already the fastest flavour, and the scan feeds of ports 1 to 3 ended 2.8 to 7.6 ps short of their targets; both leave insertion and skew inside the targets. F9 and F10 were not read for this.
- The block leaves no layer free over the keep-out for the monitor's connections: M6 to M9 stay obstructed there, and the specification does not say how the monitor is wired (doc/integration.rst).
- `VENDOR_ID` and `DEVICE_ID` are parameters of the configuration unit that the hardened top does not pass on, so the block answers 16'h0000 for both (doc/interface.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `gwadar_swdp`; `rtl/sim/` holds the SRAM simulation model |
| `tb/` | self-checking testbench, twelve runs; `tb/gate/` holds the two gate-level benches |
| `model/` | Python reference model and its tests; `model/murphi/` holds the two protocol models |
| `constraints/` | SDC for the `func`, `shift` and capture modes, the flow's own, and the crossing exceptions |
| `eco/` | the capture ECO of release 1.1 and its make rules |
| `flow/` | ORFS configuration, floorplan generator, grid, scan swap and stitch, clock trunk, scan clock feeds, transmit ready trees, clock stage, global route, the ECO stage with its clock trim, hand-off views, make rules; release 2.0's configuration, synthesis script, gate list, clock stage and make rules (`*_lp.*`, `lp_gates.txt`, `lp.mk`) |
| `signoff/` | sign-off configurations of release 1.0, of the capture ECO and of release 2.0, and the locked limits |
| `doc/` | specification, interface, integration note, design review, verification |
| `handoff/` | the hand-off views read as text (abstract LEF, late and early timing models at SS and FF, each mode's SDC, trunk report) and their manifest, generated by `make handoff`; `handoff/capture/` holds release 1.1's, with the capture SDC |
| `runs/` | table of runs and the records of runs that decided something |
| `scripts/` | the project's own checks on the layout: floorplan, gated share, trunk report and its document, trunk layers, cell mix, timing model, keep-out, netlist writer, scan shift and reset runs, the scan enable report, the local gate check, and the load-enable census with its gate model |
| `tests/cases/` | test inputs written here (generated cases, and the failing case of each own check) |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with OpenROAD, Yosys (with the built-in slang front end) and KLayout, Verilator, Icarus Verilog (the four-state reset run), Python 3 with pytest, and, outside CI, Rumur from Debian for `make model`. `.ci/run` installs what is missing from Debian.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model tests and `signoff run --only lock,design,bench,mutants,coverage` run beside release 2.0's flow through global placement, on half of the cores each. The flow checks, `signoff run --early` with the revision's and the capture configurations, the floorplan, gated-share and local gate checks and the four-state reset run then judge the global placement database side by side, each with its failing case |
| `make bench`, `make coverage` | sign-off's design and bench checks, or its coverage check, alone |
| `make place` | synthesis, floorplan, global placement (`make global-place`, where CI stops) and resizing with detailed placement in `build/flow`, each stage redone only when its inputs change |
| `make check-flow`, `make check-floorplan` | CI's checks on `3_3_place_gp.odb`; `CHECK_STAGE=3_place` holds the legal database to them, with check_placement and the cells in the keep-out |
| `make cts grt route final gds` | the clock stage, global route with repair, detailed route with the ECO stage (clock trim, the cells that a list given as `ECO_MOVES` names moved or resized, register clock pins over 55 ps at TT moved to the nearest leaf of their tree, then setup and hold repair in each mode on the routed layout's own extraction, routing of the changes, and fill), the final database and the GDS, each from the one before |
| `make signoff` | the whole chain to GDS and the hand-off views, then `signoff run` (both modes, every check, the committed views among them) and the own checks, then the SPEF agreement and the trunk report's verdict; beside it release 1.1's capture ECO and views, and after it `make signoff-capture` |
| `make handoff` | the hand-off views from `6_final.odb` in `build/handoff`: GDS, abstract LEF, netlist without supply pins, one SPEF from an extraction equal to sign-off's, each mode's SDC, late and early timing models at SS and FF (clock-to-output measured on the flat design), the trunk report document and a manifest with checksums; `make handoff-commit` copies the text views into `handoff/` |
| `make model-check` | each port group's setup, hold and clock-to-output in the late and early SS and FF models against flat timing of the same database, within 2 ps |
| `make trunk-report`, `make trunk-layers` | gate arrivals, insertion and skew per domain with SRAM pins, port registers and Gray bus skew, in `func` and `shift` at SS and FF; and every trunk net on M6 and M7 but for its pin stacks; on `6_final.odb` (`TRUNK_STAGE=` for another) |
| `make ready-slack` | the worst setup slack at SS from each `txP_ready` input on sign-off's SS parasitics of the last full run, a report with no verdict |
| `make scan-shift`, `make reset-xsim` | the scan shift run through all eight chains and the four-state reset run, on the final netlist (`NETLIST_ODB=` for another) |
| `make gated-share`, `make cell-mix` | the gated share of `clk_core` flops, and the SLVT share and utilization |
| `make pictures`, `make pictures-final` | the placement and density pictures, and the routed layout and clock nets |
| `make capture-eco` | release 1.1: the capture ECO on a copy of `6_final.odb` (each mode judged and repaired in a session of its own, routing of the changes, fill), then finish and GDS as the flow variant `capture`; `make capture-eco-bad` must fail with one hold buffer bypassed |
| `make signoff-capture` | release 1.1: the ECO, its views in `build/handoff_capture`, `signoff run signoff/gwadar_swdp_capture.toml` (three modes, `[frozen]` on 1.0's database) and the own checks on the ECO's database; `make handoff-capture-commit` copies the text views into `handoff/capture/` |
| `make keepout-check` | the abstract's hole against the DEF's placement blockage, and no shape inside the keep-out on the device layers, M1 to M5 or V0 to V4 of the GDS (`KEEPOUT_STAGE=capture`, `KEEPOUT_LEF=` for release 1.1) |
| `make scan-enable-delay` | the arrival of `scan_en` at every SE pin at SS and FF, a report with no verdict |
| `make model` | both Murphi models (outside CI, a few minutes) |
| `make lp-census` | release 2.0: the load-enable census on the workload, which must give `flow/lp_gates.txt` again |
| `make lp-TARGET` | release 2.0: any flow target above for the revision, in `build/lp` (`make lp-global-place`, `make lp-cts`, `make lp-local-gates`) |
| `make signoff-lp` | release 2.0: its flow to GDS, with a slew stage between the detailed route and the ECO stage (slew and capacitance repaired with a 20% margin on the routed layout's own extraction, and the changes routed), its views in `build/handoff_lp`, `signoff run signoff/gwadar_swdp_lp.toml` (three modes, the power goal, `[frozen]` on release 1.0's final database, which is built first where missing) and its own checks; `make handoff-lp-commit` copies the text views into `handoff/lp/` |
| `make local-gates`, `make local-gates-bad` | every local gate's test enable on `scan_en` and no gate on a register that must stay ungated, and the failing case |

Each own check has a rule with `-bad` appended that must fail on its case in `tests/cases`, the ECO stage has `make eco-bad`, which must fail with no repair round, and the capture ECO has `make capture-eco-bad`.
