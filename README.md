# Lacerta-MCR

Lacerta-MCR is the hairpin multicast replicator of a DPU's virtual switch. It takes the 128-byte header of each tunneled frame from the packet parser, strips the outer Ethernet, IPv4, UDP and VXLAN or Geneve headers, looks the inner (VNI, IPv4 group) up in a four-way hashed group table, walks the group's list of member nodes with eight walker contexts, and sends one copy header per member to the egress queue at one copy per cycle. IGMP and malformed frames go to firmware on a punt port, and firmware writes every table through an indirect window on APB. The block is one flat level, `mcr`, on ASAP7 at 1.12 GHz (893 ps) with 15 SRAM macros.

<img src="runs/route_5.png" alt="routed layout of mcr" width="640">

The routed layout of the first full pass (run route 5, `make route-picture`): the node memory's eight macros along the north edge at the east end, the group table's four to their west, the two header-store macros back to back in the middle band, the template macro on the south edge at x = 60 um. The template macro has since moved to the south-west corner (placement 6, below). The placed layout is runs/place_5.png.

**Not signed off.** One `make signoff` from a clean clone of 99b225a (run final 6) went through every stage to the final database and GDS, wrote the hand-off views, ran the project's own checks, and ran the whole `signoff run` in `func` and `shift` at SS, TT and FF. It reproduced the first full pass (final 5) figure for figure. The whole signoff run on that layout ends SIGNOFF OPEN: 20 checks pass, and eight stand open in signoff/pending with their figures (rtl, routing, drc, lvs, ir, slack, clocks, electrical). Setup is 532.9 ps short at SS, routing leaves 13,617 violations and 796 shorts, and static drop is 6.84% on VSS. Since then the flow and the RTL have changed (below), and those changes have been judged at placement and global routing only.

## RTL freeze

The RTL was frozen at aed6919 (declared in c3e9bb3), and two changes have been made since, each with its reason from a report: the copy builder's address skid (997694a), and registers sized to what the specification lets them hold (c30c60e), after signoff's rtl report on final 6 left 73 registers unproved beside RTL register bits that synthesis had removed as constant or merged. The plan's section RTL freeze gives both, and runs/rtl_registers.rst the second. The outline is frozen with it, as the floorplan computed it from the frozen RTL at 52% utilization at the start (cells 7,506.6 um2 and macros 18,561.5 um2 in a core of 50,129.5 um2, 52.00%):

| outline | width | height | area |
|---|---|---|---|
| core | 446.310 um | 112.320 um | 50,129.5 um2 |
| die | 450.630 um | 116.640 um | 52,561.5 um2 |

The core sits 2.16 um inside the die on every side. `flow/settings.tcl` holds these figures, and the floorplan script uses them instead of its sum.

## Targets and results

Signoff figures come from the whole `signoff run` on final 6 (commit 99b225a, RTL aed6919, runs/signoff.csv), the others from the runs named, each recorded in runs/.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 893 ps at SS, 0.63 V, 100 C, 5% OCV | signoff: setup -532.9 ps at SS (3,694 endpoints), -290.5 ps at TT, -175.0 ps at FF; at placement -99.7 ps with the address skid (was -206.8 to -228.1), -196.2 ps after the tree and its repair, -208.4 ps after global routing | final 6; placement 8, clock tree 8, route 8 |
| hold | 8 ps uncertainty, SS and FF | signoff: -49.0 ps (SS), -66.2 ps (TT), -75.1 ps (FF), in both modes | final 6 |
| scan shift | 10 ns, both clocks | signoff: setup +475.5 ps (SS); hold as in `func`; the project's shift simulation passes through all 16 chains on the final netlist | final 6 |
| clock tree | plan: insertion at most 540 ps, skew at most 120 ps at SS | the project's clock tree check fails: insertion 641.4 ps, skew 197.7 ps, macro offset 66.8 ps at SS; signoff: `core_clk` latency 603 ps, skew 185.9 ps, clock slew 277.4 ps at TT (limit 60), port-register skew 72.0 ps (limit 44.65) | final 6 |
| routing | clean, M2 to M7 | signoff: 13,617 router violations, 2,670 shorts; 1,585,881 um of wire, 1,044,926 vias; global routing had planned on more M5 to M7 tracks than exist (fixed in 8b88e7e; with it, the corner floorplan and the address skid, global routing leaves 824 of overflow) | final 6; route 8 |
| DRC and LVS | clean | signoff: 1,139 markers in 15 rules (111 of 552 windows); 796 shorts | final 6 |
| APB clock | 4.0 ns, asynchronous | no violating APB path | final 6 |
| power | each SRAM at its Liberty power (3.0 mW a macro at 1.12 GHz); workload run | signoff: 98.24 mW at TT on the workload run (macros 85.1 mW as their Liberty gives them) | final 6 |
| static IR drop | at most 3% per rail | signoff, at the 22 M9 source points: VDD 5.33%, VSS 6.84% | final 6 |
| node hop | exactly 3 cycles | 3 (`bench_hop_cycles`) | bench, latency |
| header in to first copy out | at most 18 cycles | 16 (`bench_first_copy_cycles`) | bench, latency |
| egress copy rate, nodes of 3 or more members | at least 99% | 100.0% (`bench_copy_rate_pct`) | bench, workload |
| ingress interval | at most 2 cycles | 2.00 (`bench_ingress_interval_cycles`) | bench, ingress |
| size | about 50,000 cell instances | 50,453 instances after synthesis (RTL aed6919), 51,310 with the address skid | final 6; placement 8 |
| utilization | 52% at the start | 52.00% at the floorplan, 58.49% on the final database (the project's floorplan-figures check) | final 6 |
| SLVT share | at most 28% of cells | 2.14% on the final database | final 6 |
| SRAM macros | 15 to 23, no 256x256 | 15 | final 6 |
| layers | M1 to M7 signals, M8 and M9 power | set in the flow, held by the floorplan check | CI |
| line and branch coverage | 90% | 100% lines, 99.75% branches (RTL 997694a) | signoff coverage (runs: Bench, mutants and coverage) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (RTL 997694a) | signoff mutants (runs: Bench, mutants and coverage) |

## What is closed and what is open

Closed: the specification (Lacerta-MCR interface) and the plan (Lacerta-MCR design plan), the review table (Lacerta-MCR design review), the RTL of every unit (frozen, one change since), the top-level bench with its reference model (twelve runs, all passing), mutants and coverage in CI, the four-state X check, and the whole back end driven by `make signoff`: floorplan, power grid, 16 scan chains, clock trees for both clocks with the SRAMs hung on the register tree, post-tree repair with the SDC read again in both modes, global and detailed routing on M2 to M7, the ECO stage, fill, extraction, the GDS streamed with the platform's layer map, the hand-off views, the project's own checks each with its failing input, and the whole signoff run. In that run the function, logic and constraint checks pass: bench, coverage, mutants, gate-level simulation of the synthesized and final netlists, equivalence of the final netlist to the synthesized one, structure, crossings, SDC, constraints, exceptions, placement, macros, grid, corners, parasitics, power and goals.

Open (each in signoff/pending with its figure):
- Routing, DRC and LVS. The route stage had set a region adjustment over the macros that made the global router count up to 2.8 times the M6 tracks that exist, so it planned wires the detailed router could not place; most markers lie between the template macro and the header store. 8b88e7e removes it and adds `make congestion-probe`. With the template macro moved to the south-west corner (8b0a20e), the probe's overflow fell from 3,365 to 852, and global routing of the current design with its clock tree leaves 824 (route 8, runs, Congestion probes). The first detailed-routing pass of route 8 still left 42,475 markers (47,298 in route 5), which is not yet explained; none of these changes has been through signoff yet.
- Timing. On final 6 the worst setup path is the hop loop's bank select into the walker's entry register (-532.9 ps at SS), and hold misses by up to 75.1 ps at FF, mostly on the copy builder's node register. After global routing of route 6 the worst path was the copy builder's candidate path (-402.0 ps). The address skid takes it out: the current design reaches -99.7 ps at placement, -196.2 ps after the tree and -208.4 ps after global routing (route 8), where the worst path runs from the walker's read pointer into the copy builder's transport register. The ECO stage made no edit, since 7,082 endpoints violate against its limit of 200.
- Electrical. 7,422 pins over the 320 ps slew limit at SS and nine over capacitance, all left for want of repair on routed parasitics.
- Clock trees. The project's clock tree check fails on final 6 (signoff/pending, own:clock_tree). Gated branches reach 277 ps of slew at TT against signoff's 60 ps, skew is 185.9 ps, and port registers spread 72 ps.
- IR drop. 5.33% on VDD and 6.84% on VSS at the M9 source points. The drop grows from west to east, where the node-memory macros draw most of the 85 mW that their Liberty gives them.
- RTL proof. signoff's rtl check leaves 73 registers unproved, 72 of them unmatched beside 133 RTL registers that synthesis removed; the bench passes on the final netlist and the final netlist equals the synthesized one.
- The surviving mutants are argued in runs/bench_mutants.rst.

## Tools

The project's sign-off is the installed `signoff` command (`signoff run signoff/mcr.toml`), and only its SIGNOFF PASS counts as signed off. The build also needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module (GDS and pictures), Verilator, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`, and Python 3.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, floorplan and scan targets, and that check's failure on a rotated macro), `signoff run --early` on the placed database, and the four-state simulation.

The whole build and sign-off:

    make signoff NUM_THREADS=10 SIGNOFF_CORES=6 SIDE_THREADS=4 SIGNOFF_RECORD=1

It runs every stage to the final database and GDS (`make final`), then the whole `signoff run signoff/mcr.toml` in both modes at the slow and fast corners, and beside it the hand-off views (`make handoff`), the project's own checks on the final database and each of them on a bad input, the four-state simulation and the layout picture. `build/signoff_steps.txt` lists each step's result and the signoff verdict. With `SIGNOFF_RECORD=1` the run writes its figures to runs/signoff.csv.

The project's own checks, each with a target that runs it on a bad input and fails if the check passes:

| check | target | bad input |
|---|---|---|
| scan shift simulation through all 16 chains | `scan-shift` | two flops of chain 7 exchange their scan inputs |
| four-state (X) simulation after reset, Icarus | `four-state` | the same bench without reset |
| SLVT share at most 28% of cells | `vt-share` | a limit of 0% |
| utilization at the start (52%) and at the end, macro count 15 to 23 | `floorplan-figures` | a start target of 56%, a macro range of 16 to 23, a withdrawn macro |
| clock skew, insertion delay and macro offset against the plan | `clock-tree-check` | a skew limit of 1 ps |
| node address map generated from the RTL against the plan's table | `node-map-negative` (in `handoff-negative`) | banks 2 and 3 exchanged in a copy of the plan |
| read-back of the hand-off LEF, models and netlist | `readback-negative` (in `handoff-negative`) | the abstract with `in_tvalid` moved from M5 to M4 |
| Liberty models against the block's own port timing | `liberty-compare-negative` (in `handoff-negative`) | the SS model with the setup of `in_tdata[0]` made 50 ps easier |

Clock-path slew has no check of the project's own: neither SDC sets a slew limit, so clock pins are held to Liberty's limits and to signoff's `clocks` check.

`make congestion-probe` global-routes the placed database with the route stage's capacity and prints the overflow by region, so that a floorplan change can be judged before the clock tree. Other targets: `make synth floorplan pdn place cts route eco final handoff` (stages with a saved database each, redone when an input's content changes), `make own-checks` and `make own-checks-negative`. `build/` holds every result and can be deleted.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, reference model, macro and clock-gate simulation models, four-state bench |
| flow/ | synthesis and OpenROAD stage scripts, constraints per mode (flow/sdc) |
| scripts/ | CI and sign-off drivers and the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run records, layout pictures and the signoff figures |
