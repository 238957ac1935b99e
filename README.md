# Lacerta-MCR

Lacerta-MCR is the hairpin multicast replicator of a DPU's virtual switch. It takes the 128-byte header of each tunneled frame from the packet parser, strips the outer Ethernet, IPv4, UDP and VXLAN or Geneve headers, looks the inner (VNI, IPv4 group) up in a four-way hashed group table, walks the group's list of member nodes with eight walker contexts, and sends one copy header per member to the egress queue at one copy per cycle. IGMP and malformed frames go to firmware on a punt port, and firmware writes every table through an indirect window on APB. The block is one flat level, `mcr`, on ASAP7 at 1.12 GHz (893 ps) with 15 SRAM macros.

<img src="runs/place_10.png" alt="placed layout of mcr, cells coloured by unit" width="640">

The placed layout of placement 10 (`make place-picture`, cells coloured by unit, power grid left out): the node memory's eight macros along the north edge at the east end, the group table's four to their west, the two header-store macros back to back in the middle band, and the template macro in the south-west corner. The vport table fills the south band from x = 30 to 290 um, between the two halves of the copy builder. The final layout of the first full pass is runs/final_6_units.png.

**Not signed off.** The last whole `signoff run` is that of final 6 (commit 99b225a), one `make signoff` from a clean clone: SIGNOFF OPEN, 20 checks passing and eight open (rtl, routing, drc, lvs, ir, slack, clocks, electrical). Since then the flow has been reworked class by class, and the current design has been taken through global routing (route 10) and into detailed routing, but not yet through signoff. The section "What is closed and what is open" says what each change has shown so far and where. Two changes came after route 10 had started and were judged before routing only: flops of one clock gate kept together in each scan lane (7a9ac29, Scan chain ordering) and the delay of early gate branches (3a889ce, Clock tree with gate copies).

## RTL freeze

The RTL was frozen at aed6919 (declared in c3e9bb3), and two changes have been made since, each with its reason from a report: the copy builder's address skid (997694a), and registers sized to what the specification lets them hold (c30c60e), after signoff's rtl report on final 6 left 73 registers unproved beside RTL register bits that synthesis had removed as constant or merged. The plan's section RTL freeze gives both, and runs/rtl_registers.rst the second. The outline is frozen with it, as the floorplan computed it from the frozen RTL at 52% utilization at the start (cells 7,506.6 um2 and macros 18,561.5 um2 in a core of 50,129.5 um2, 52.00%):

| outline | width | height | area |
|---|---|---|---|
| core | 446.310 um | 112.320 um | 50,129.5 um2 |
| die | 450.630 um | 116.640 um | 52,561.5 um2 |

The core sits 2.16 um inside the die on every side. `flow/settings.tcl` holds these figures, and the floorplan script uses them instead of its sum.

## Targets and results

Signoff figures come from the whole `signoff run` on final 6 (commit 99b225a, RTL aed6919, runs/signoff.csv) unless a row names another run. Placement 10, clock tree 10 and route 10 are one run of commit 569c014 on a clean clone, 8 threads to the floorplan and 12 from the power grid on, each recorded in runs/.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 893 ps at SS, 0.63 V, 100 C, 5% OCV | signoff: setup -532.9 ps at SS (3,694 endpoints), -290.5 ps at TT, -175.0 ps at FF. Current design with the fitted wire estimates: -64.0 ps at placement, -140.9 ps after the tree and its repair, -177.3 ps after global routing before its repair | final 6; placement 10, clock tree 10, route 10 |
| hold | 8 ps uncertainty, SS and FF | signoff: -49.0 ps (SS), -66.2 ps (TT), -75.1 ps (FF), in both modes. Route 10 after global routing, before its repair: -18.8 ps (SS), -17.3 ps (FF) | final 6; route 10 |
| scan shift | 10 ns, both clocks | signoff: setup +475.5 ps (SS); hold as in `func`; the project's shift simulation passes through all 16 chains on the final netlist | final 6 |
| clock tree | plan (derived again from the port-register rule, OCV and hold): insertion at most 450 ps, skew at most 80 ps at SS | the project's clock tree check on final 6: insertion 641.4 ps, skew 197.7 ps, macro offset 66.8 ps at SS; signoff: clock slew 277.4 ps at TT (limit 60), port-register skew 72.0 ps (limit 44.65). Clock tree 10 with gate copies, estimated: insertion 513.8 ps, skew 121.6 ps, worst clock slew 31.7 ps at SS | final 6; clock tree 10 |
| routing | clean, M2 to M7 | signoff: 13,617 router violations, 2,670 shorts on final 6. Route 10: no global-routing overflow (25% of the derated tracks used, 1,094,370 um); detailed routing of route 10 is in the records | final 6; route 10 |
| DRC and LVS | clean | signoff: 1,139 markers in 15 rules (111 of 552 windows); 796 shorts | final 6 |
| APB clock | 4.0 ns, asynchronous | no violating APB path | final 6 |
| power | each SRAM at its Liberty power (3.0 mW a macro at 1.12 GHz); workload run | signoff with the current limits on final 6: 60.7 mW at TT, 47.6 mW of it in the macros | ir final 6 (Power grid) |
| static IR drop | at most 3% per rail | signoff on final 6 rebuilt with the current grid, fed at a 50 um bump array: VDD 1.16%, VSS 1.03% (5.33% and 6.84% with the old grid and 22 M9 points) | ir grid 2 (Power grid) |
| node hop | exactly 3 cycles | 3 (`bench_hop_cycles`) | bench, latency |
| header in to first copy out | at most 18 cycles | 16 (`bench_first_copy_cycles`) | bench, latency |
| egress copy rate, nodes of 3 or more members | at least 99% | 100.0% (`bench_copy_rate_pct`) | bench, workload |
| ingress interval | at most 2 cycles | 2.00 (`bench_ingress_interval_cycles`) | bench, ingress |
| size | about 50,000 cell instances | 51,190 instances after synthesis (RTL c30c60e) | synthesis 2 |
| utilization | 52% at the start | 52.00% at the floorplan, 58.49% on the final database (the project's floorplan-figures check) | final 6 |
| SLVT share | at most 28% of cells | 2.14% on the final database | final 6 |
| SRAM macros | 15 to 23, no 256x256 | 15 | final 6 |
| layers | M1 to M7 signals, M8 and M9 power | set in the flow, held by the floorplan check | CI |
| line and branch coverage | 90% | 100% lines, 99.756% branches (RTL c30c60e) | signoff coverage (runs: RTL registers sized to their contents) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (RTL c30c60e) | signoff mutants (runs: RTL registers sized to their contents) |

## What is closed and what is open

Closed: the specification (Lacerta-MCR interface) and the plan (Lacerta-MCR design plan), the review table (Lacerta-MCR design review), the RTL of every unit (frozen, two changes since, each with its reason), the top-level bench with its reference model (twelve runs, all passing), mutants and coverage in CI, the four-state X check, and the whole back end driven by `make signoff`: floorplan, power grid, 16 scan chains, clock trees for both clocks with the SRAMs hung on the register tree, repair after the tree, after global routing and on the routed database, global and detailed routing on M2 to M7, fill, extraction, the GDS streamed with the platform's layer map, the hand-off views with their own checks, the project's own checks each with its failing input, and the whole signoff run. On final 6 the function, logic and constraint checks passed: bench, coverage, mutants, gate-level simulation of the synthesized and final netlists, equivalence, structure, crossings, SDC, constraints, exceptions, placement, macros, grid, corners, parasitics, power and goals.

Since final 6, each open class was traced to a cause, and the fixes are in the flow. Each was judged on the run named, not yet by signoff:
- Flow timing against signoff. The flow now reads final 6 within 1.2 ps of signoff at every endpoint, setup and hold, both modes, SS and FF. Shift-mode clock gates passed no clock in the flow's timing (their clock arc is conditional on the enable), and the wire estimates were up to 45% low in capacitance; both are fixed (runs, Flow timing against signoff).
- RTL proof. Registers are sized to what they can hold (c30c60e), and signoff's rtl check on the synthesized netlist now pairs every register (runs, RTL registers sized to their contents).
- Scan. The snake ordering was sorted the wrong way round and left 478,520 um of scan wire, a third of the placed wire length; each chain now runs out and back in its own lane, with both ends near its pins (runs, Scan chain ordering).
- Power grid. Designed again from final 6's current map, and signoff's ir check on final 6 rebuilt with it reads 1.16% and 1.03% (runs, Power grid).
- Routing. With the scan fix, the new grid and a smaller reserve on M5 and M7, route 10 leaves no global-routing overflow (824 on route 8), and detailed routing now runs to the router's own end (runs, Route 10).
- Clock tree. Synthesis gave each enable one gate driving up to 1,074 flops. Each gate is now copied to clusters of at most 32 flops, and the tree's settings come from the tries in runs, Clock tree with gate copies. The plan's targets were derived again.
- Repair. Setup repair at placement runs twice (placement 9: -99.7 to -10.3 ps with the old estimates), repair runs on global-routing parasitics, and the ECO stage repairs on extracted parasitics with no endpoint limit.

Open (signoff/pending lists each with its figure on final 6):
- Routing, DRC and LVS, until a detailed route of the current design ends clean (runs, Route 10).
- Timing. The current design reads -64.0 ps at placement (the plan allows 45), where the copy builder's halves on both sides of the vport table give its internal paths two long wires; -140.9 ps after the tree and -177.3 ps after global routing, before that stage's repair. A fence for the vport table stopped in legalization (DPL-0017) and was not pursued.
- Clock tree. On estimated parasitics, clock tree 10 has 513.8 ps of insertion and 121.6 ps of skew at SS against 450 and 80. Delaying the early gate branches (now in the flow, tried on the tree only as T9) brings skew at SS to 76.3 ps, while insertion (532.0 ps), skew at FF (82.8 against 50) and the macro offset (46.2 against 30) still miss; the project's check is listed as failing (signoff/pending, clock_tree). The builder balances gate and register branches with chains of delay buffers that no setting tried removes. The clock nets also still lose the builder's non-default rule before global routing, which was needed while overflow stalled the router; with no overflow left it has not been tried again.
- Electrical and clocks, until signoff reads them on a layout repaired after routing.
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
