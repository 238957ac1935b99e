# Lacerta-MCR

Lacerta-MCR is the hairpin multicast replicator of a DPU's virtual switch. It takes the 128-byte header of each tunneled frame from the packet parser, strips the outer Ethernet, IPv4, UDP and VXLAN or Geneve headers, looks the inner (VNI, IPv4 group) up in a four-way hashed group table, walks the group's list of member nodes with eight walker contexts, and sends one copy header per member to the egress queue at one copy per cycle. IGMP and malformed frames go to firmware on a punt port, and firmware writes every table through an indirect window on APB. The block is one flat level, `mcr`, on ASAP7 at 1.12 GHz (893 ps) with 15 SRAM macros.

<img src="runs/route_5.png" alt="routed layout of mcr" width="640">

The routed layout of the first full pass (run route 5, `make route-picture`): the node memory's eight macros along the north edge at the east end, the group table's four to their west, the two header-store macros back to back in the middle band, the template macro on the south edge at the west end. The wiring over the west two-thirds of the strip shows where the router is most crowded. The placed layout is runs/place_5.png.

**Not signed off.** The first full pass (runs, First full pass) took the full-size design through synthesis, floorplan, scan, placement, clock trees with post-tree repair in both modes, global routing, two passes of detailed routing, the ECO stage, fill and extraction, from `make signoff` on clean clones. The layout is far from clean: detailed routing leaves 14,018 router markers over 7,924 of global-routing overflow, and setup is -532.9 ps at SS on extracted parasitics. The final database and the GDS (172.5 MB, streamed with the platform's layer map, the SRAM cells left empty as the release ships them) exist in that run's build folder. No whole `signoff run` has been made on it yet, so every check that needs the final database stands open in signoff/pending with the flow's own figure where there is one.

## RTL freeze

The RTL is frozen at aed6919 (declared in c3e9bb3). From here an RTL change needs a reason from a report, a review or a failing test. The outline is frozen with it, as the floorplan computed it from the frozen RTL at 52% utilization at the start (cells 7,506.6 um2 and macros 18,561.5 um2 in a core of 50,129.5 um2, 52.00%):

| outline | width | height | area |
|---|---|---|---|
| core | 446.310 um | 112.320 um | 50,129.5 um2 |
| die | 450.630 um | 116.640 um | 52,561.5 um2 |

The core sits 2.16 um inside the die on every side. `flow/settings.tcl` holds these figures, and the floorplan script uses them instead of its sum from then on.

## Targets and results

Figures come from the runs named, on the commit given in each run record (runs/).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 893 ps at SS, 0.63 V, 100 C, 5% OCV | setup -532.9 ps, TNS -388.6 ns at SS on extracted parasitics of the final database (-290.5 ps at TT, -175.0 ps at FF); -338.6 ps after the tree and its repair; -206.8 ps at placement with ideal clocks | final 5, clock tree 5, placement 5 |
| hold | 8 ps uncertainty, SS and FF | -49.0 ps (SS) and -75.1 ps (FF) on the final database, extracted; +10.0 and +3.9 ps after the tree's repair (7,901 buffers) | final 5, clock tree 5 |
| scan shift | 10 ns, both clocks | on the final database, extracted: setup +475.5 ps (SS), hold +1.1 ps (SS), -1.9 ps (TT), -7.0 ps (FF) | final 5 |
| clock tree | plan: insertion at most 540 ps, skew at most 120 ps at SS | on the final database, extracted: `core_clk` flops 564.9 to 762.6 ps at SS (mean 641.4, 197.7 ps of skew), gated branches up to 292 ps of slew; 539.6 mean and 117.3 skew on estimated parasitics | final 5, clock tree 5 |
| routing | clean, M2 to M7 | global routing 7,924 of overflow (25.8% of resources used); 14,018 router markers after two detailed-routing passes (47,298 after the first); 1,585,881 um of wire, 1,044,926 vias | route 5 |
| APB clock | 4.0 ns, asynchronous | no violating APB path after the tree | clock tree 5 |
| power | 2.5 mW per SRAM as locked; workload run | flow's `report_power` at default activity: 107.9 mW (SS), 120.4 mW (TT), 142.6 mW (FF); the workload figure comes from signoff's `power`, not run | final 5 |
| node hop | exactly 3 cycles | 3 (`bench_hop_cycles`) | bench, latency |
| header in to first copy out | at most 18 cycles | 16 (`bench_first_copy_cycles`) | bench, latency |
| egress copy rate, nodes of 3 or more members | at least 99% | 100.0% (`bench_copy_rate_pct`) | bench, workload |
| ingress interval | at most 2 cycles | 2.00 (`bench_ingress_interval_cycles`) | bench, ingress |
| size | about 50,000 cell instances | 50,453 instances after synthesis (RTL aed6919) | placement 4 |
| utilization at the start | 52% | 52.00%, core 446.310 x 112.320 um; 56.37% after placement | placement 5 |
| SLVT share | at most 28% of cells | 1.7% after placement | placement 5 |
| SRAM macros | 15 to 23, no 256x256 | 15 | placement 5 |
| layers | M1 to M7 signals, M8 and M9 power | set in the flow, held by the floorplan check | CI |
| static IR drop | at most 3% per rail | flow's own analysis at TT, default activity: VDD 3.53%, VSS 16.21% (one worst point not yet examined); signoff's, at the M9 source points, not run | final 5 |
| line and branch coverage | 90% | 100% lines, 99.7% branches (RTL aed6919) | signoff coverage (runs: Bench, mutants and coverage) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (RTL aed6919) | signoff mutants (runs: Bench, mutants and coverage) |

## What is closed and what is open

Closed: the specification (Lacerta-MCR interface) and the plan (Lacerta-MCR design plan), the review table (Lacerta-MCR design review), the RTL of every unit (frozen), the top-level bench with its reference model (twelve runs, all passing), mutants and coverage in CI, the four-state X check, the flow through placement with the floorplan, power grid, 16 scan chains and its checks, and the back-end scripts: clock trees for both clocks with the SRAMs hung on the register tree, post-tree repair with the SDC read again in both modes, global and detailed routing on M2 to M7, the ECO stage, fill, the GDS streamed with the platform's layer map and the hand-off views, all driven by `make signoff`. The project's own checks are written and each is shown failing on a bad input; the clock tree check is new and has not yet run on a final layout.

Open (each in signoff/pending with its figure):
- Routing congestion. Global routing of placement 5 leaves 7,924 of overflow, most of it south-west of the template macro and west of the group table, and two detailed-routing passes 14,018 markers. Detailed routing was bounded to the router's first passes so that the pass ends within a few hours.
- Timing. After global routing the worst path is the hop loop's bank select into the walker's entry register (-421.9 ps at SS, with 100 ps of clock skew against it), and hold misses by up to 82.8 ps at FF into the copy builder's transport register (route 5). Repair at global routing was removed for this pass because it did not end. At placement the worst path ran from the template table's `done_q` to the copy builder's candidate register, -42.0 ps at placement 4 and -195.4 ps once the cells were spread for routing (placement 5); the plan names its next step: the template macro beside the copy builder, then, if still short, a register on the template grant.
- Clock trees. The gated branches spread 117 ps at SS (the plan allows 120) with up to 100.7 ps of slew, and one `apb_clk` branch has 169.5 ps of slew (clock tree 5).
- The whole `signoff run` in both modes, the hand-off views and the project's own checks on the final database (scan shift, SLVT share, end utilization, clock tree check) have not run on this layout yet, so signoff's final-database checks, its workload power and IR drop at the M9 sources, DRC and LVS have no figure (signoff/pending). The flow's own extracted timing, power at default activity and IR drop are in the table above.
- Power grid: the flow's analysis at TT shows 3.53% of drop on VDD and a 102 mV worst point on VSS (16.21%), not yet examined.
- The three surviving mutants are argued in runs/bench_mutants.rst.

## Tools

The project's sign-off is the installed `signoff` command (`signoff run signoff/mcr.toml`), and only its SIGNOFF PASS counts as signed off. The build also needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module (GDS and pictures), Verilator, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`, and Python 3.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, floorplan and scan targets, and that check's failure on a rotated macro), `signoff run --early` on the placed database, and the four-state simulation.

The whole build and sign-off:

    make signoff NUM_THREADS=12 SIGNOFF_CORES=12 STAGE_TIMEOUT=240m

It runs every stage to the final database and GDS (`make final`), then the whole `signoff run signoff/mcr.toml` in both modes at the slow and fast corners, and beside it the hand-off views (`make handoff`), the project's own checks on the final database and each of them on a bad input, the four-state simulation and the layout picture. `build/signoff_steps.txt` lists each step's result and the signoff verdict. With `SIGNOFF_RECORD=1` the run writes its figures to runs/signoff.csv.

The project's own checks, each with a target that runs it on a bad input and fails if the check passes:

| check | target | bad input |
|---|---|---|
| scan shift simulation through all 16 chains | `scan-shift` | two flops of chain 7 exchange their scan inputs |
| four-state (X) simulation after reset, Icarus | `four-state` | the same bench without reset |
| SLVT share at most 28% of cells | `vt-share` | a limit of 0% |
| utilization at the start (52%) and at the end, macro count 15 to 23 | `floorplan-figures` | a start target of 56%, a macro range of 16 to 23, a withdrawn macro |
| clock skew, insertion delay and macro offset against the plan | `clock-tree-check` | a skew limit of 1 ps |

Clock-path slew has no check of the project's own: neither SDC sets a slew limit, so clock pins are held to Liberty's limits and to signoff's `clocks` check.

Other targets: `make synth floorplan pdn place cts route eco final handoff` (stages with a saved database each, redone when an input's content changes), `make own-checks` and `make own-checks-negative`. `build/` holds every result and can be deleted.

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
