# Lacerta-MCR

Lacerta-MCR is the hairpin multicast replicator of a DPU's virtual switch. It takes the 128-byte header of each tunneled frame from the packet parser, strips the outer Ethernet, IPv4, UDP and VXLAN or Geneve headers, looks the inner (VNI, IPv4 group) up in a four-way hashed group table, walks the group's list of member nodes with eight walker contexts, and sends one copy header per member to the egress queue at one copy per cycle. IGMP and malformed frames go to firmware on a punt port, and firmware writes every table through an indirect window on APB. The block is one flat level, `mcr`, on ASAP7 at 1.12 GHz (893 ps) with 15 SRAM macros.

<img src="runs/final_15_units.png" alt="routed layout of mcr, final 15, cells coloured by unit" width="640">

The routed layout of final 15 (run 23, `make signoff` from an empty build folder, `make final-picture`, cells coloured by unit, power grid left out, macros outlined): the node memory's eight macros along the north edge at the east end, the group table's four in two rows 2.16 um apart to their west, the two header-store macros back to back in the middle band, and the template macro on the west edge. The vport table fills the south band between the two halves of the copy builder. Earlier layouts are in runs/ (runs/README.rst, Pictures).

## Release 1.1

Release 1.1 is commit cee0edf, tagged `v1.1`; the commits after it record its release run and change no stage input. Its block is final 12, and doc/release.rst gives its figures, views and what changed since release 1.0. **Signoff passes, but the design is not signed off as a whole:** the release run, run 19, ended `SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, setup at SS met by +0.9 ps, while the project's own clock tree check still misses five of its ten figures, so `make signoff` exits 1 on that one step (signoff/pending, the project's row `clock_tree`), and placed timing is short of the plan's figure (the project's row `placed_timing`; below). The design counts as signed off once signoff passes and the project's own checks pass as well; both rows have missed after three or more recorded attempts.

Final 12 differs from release 1.0's final 10 in one step: the ECO's last round clocks a port register later where its setup is short of the margin and sign-off's port bound, its launched paths and its hold leave room. Run 18 (`make signoff NUM_THREADS=12` in a clean clone of 8011bbd, started from a copy of run 15's build, whose stamps up to the route stage are the same) built final 12 that way: the two punt output registers went behind one BUFx4f, 14.6 ps above the port registers' mean at SS against the 44.65 ps bound, their path went from -3.5 ps to +11.7 ps, and setup at SS became +0.9 ps (the hop loop's path, as on final 10). Its signoff run failed only on the pending row for slack, under which nothing failed any more. The release commit drops that row and mends the step's lookup of a second buffer stage, which final 12 does not use. The release run, run 19 (`make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4` in a clean clone of `v1.1` with run 18's build copied in), redid the ECO stage, the final database and everything after from the release commit's inputs (it was not run from an empty build folder): both ECO rounds came out byte for byte as run 18's, so the final database and GDS kept run 18's stamps, the views written again are run 18's byte for byte but for the manifest's commit line, and its whole signoff run read every figure of run 18's but the bench's run time. After it, in the same clone, `signoff run signoff/mcr.toml --record` wrote final 12's figures to runs/signoff.csv (`SIGNOFF PASS`, its record check not compared), and `signoff run signoff/mcr.toml --release` then ended `SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, its record check passing against those figures (runs/run_18.rst, Release run). tb/pending does not exist, since no bench item is open.

Main has changed the ECO stage since `v1.1`: it now runs three rounds, and the third, on the extraction of the second, only resizes cells and swaps their threshold voltage (ebd721e); the stage's recipe moved to flow/eco.mk (2319c24). On final 13 the second and then last round had swapped the inputs of a gate on the hop loop's path, whose new pin the round's SPEF did not describe, and timed that stage 32.3 ps faster than the extraction of its result, which read +1.9 ps (runs/run_21.rst). Run 22 (`make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4` in a clean clone of 2319c24, with run 20's build folder copied in) started at the ECO stage on run 20's routed database; the stamps of the tree and route stages in that folder were written again by hand for the moved recipe, the one change to the file that they name. Its first two rounds wrote run 20's databases again byte for byte, the third resized three cells, and the run ended `SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with final 14: setup +13.2 ps at SS (+1.9 ps on final 13), hold +10.0 ps at FF, and every other figure as on final 13. `make signoff` again failed only on the project's clock tree check. Final 14 was not built from an empty build folder.

Run 23 ran `make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4` in a clean clone of 014af17 from an empty build folder, the first run of the three ECO rounds from synthesis on (runs/run_23.rst). Its stages up to the tree wrote run 20's databases again byte for byte, but for two cells' orientations exchanged in the placed database, which the tree stage's databases no longer show; the route stage wrote a new layout, and the flow took 4.15 hours to the GDS. The ECO's first round stopped on DRT-1231 at the same pin as in runs 14 to 22 and went on through its retry; the extraction after its second round read +1.9 ps at SS, and the third resized three cells. The run ended `SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` with final 15, the block of main: setup +11.6 ps at SS, hold +10.0 ps at FF, setup at TT 4.4 ps below final 14's and every other figure within a fraction of final 14's. `make signoff` exited 2, on the project's clock tree check alone, which missed five figures there and misses four as revised since, with skew taken less the useful-skew buffers (the pending row `clock_tree`, below); the project's other checks passed.

Run 20 ran `make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4` on 0ebb576, which has the stage inputs of `v1.1`, from an empty build folder in a clean clone: the flow took 3.5 hours, and the run ended `SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, `make signoff` again failing only on the project's clock tree check (runs/run_20.rst). Its stages up to the tree wrote run 14's databases again byte for byte, but the route stage's repair on global-routing parasitics did not, so from detailed routing on its layout is a new one, final 13, with setup +1.9 ps at SS, hold +9.4 ps at FF and every other figure within a fraction of final 12's. The route stage is therefore not reproducible byte for byte.

Release 1.0 (commit 68d2ee2, tag `v1.0`, final 10 from run 15) ended `SIGNOFF OPEN` with setup 3.5 ps short at SS on the same two punt registers; its release run was run 17 (runs/run_15.rst).

## RTL freeze

The RTL was frozen at aed6919 (declared in c3e9bb3), and three changes have been made since, each with its reason from a report: the copy builder's address skid (997694a), registers sized to what the specification lets them hold (c30c60e), after signoff's rtl report on final 6 left 73 registers unproved beside RTL register bits that synthesis had removed as constant or merged, and the copy builder's header flag formed from its candidate register instead of the OR of the kept vports, for placement 12's worst path (after run 12). The plan's section RTL freeze gives all three, runs/rtl_registers.rst the second and runs/run_12.rst the third. The outline is frozen with it, as the floorplan computed it from the frozen RTL at 52% utilization at the start (cells 7,506.6 um2 and macros 18,561.5 um2 in a core of 50,129.5 um2, 52.00%):

| outline | width | height | area |
|---|---|---|---|
| core | 446.310 um | 112.320 um | 50,129.5 um2 |
| die | 450.630 um | 116.640 um | 52,561.5 um2 |

The core sits 2.16 um inside the die on every side. `flow/settings.tcl` holds these figures, and the floorplan script uses them instead of its sum.

## Targets and results

Signoff figures and the project's own checks come from run 23's whole `signoff run` and `make signoff` on final 15, the block of main, built from an empty build folder at 014af17 (runs/run_23.rst), unless a row names another run. runs/signoff.csv holds release 1.1's figures (final 12), written by `signoff run --record` in the release run, run 19. The stages of runs 14, 15, 18, 19, 20, 22 and 23 ran at 12 threads.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 893 ps at SS, 0.63 V, 100 C, 5% OCV | signoff: setup +11.6 ps at SS (the vport table's `select_q` into `read_copy_q`; the hop loop's paths next at +12.2 ps), +114.2 ps at TT, +159.3 ps at FF. -71.1 ps after the tree and its repair, -109.0 ps after global routing and its repair, -89.8 ps extracted before the ECO, -26.1 ps after its first round, +1.9 ps after its second, which clocks two punt output registers later (port registers' useful skew), +11.6 ps after its third | final 15 (run 23) |
| hold | 8 ps uncertainty, SS and FF | signoff: +19.9 ps (SS), +15.2 ps (TT), +10.0 ps (FF), the same in shift | final 15 |
| scan shift | 10 ns, both clocks | signoff: setup +494.3 ps (SS); hold as in `func`; the project's shift simulation through all 16 chains on the final netlist | final 15 |
| clock tree | plan (from the port-register rule, OCV and hold): `core_clk` insertion at most 450 ps and skew at most 80 ps at SS, 280 ps and 50 ps at FF, no macro more than 30 ps after the flops' mean; `apb_clk` skew at most 60 ps | the project's clock tree check, skew taken less the useful-skew buffers' delay (useful skew clocks 155 registers late on purpose, the latest at 600.2 ps): `core_clk` SS insertion 458.2 ps, skew 66.0 ps, macros at most 14.7 ps before the mean, useful-skew delay at most 7.9 ps over planned; FF 292.3 ps, 64.7 ps, 8.0 ps after, 3.4 ps; `apb_clk` skew 87.0 ps (SS), 54.0 ps (FF): eight of twelve met. Signoff's clocks check: port skew 22.5 ps at SS (20.6 TT, 21.4 FF) against 44.65, clock slew at most 41.7 ps at TT against 60, every item met | final 15 (clock tree 13's tree) |
| routing | clean, M2 to M7 | global routing without overflow (26.35% of the derated tracks); detailed routing to no marker, and after each ECO round; signoff: clean | route 23, final 15 |
| DRC and LVS | clean | signoff: drc passes (258 rules; GDS wires and cells match the database); LVS clean (metal and vias traced to the pins; the kit has no device deck) | final 15 |
| APB clock | 4.0 ns, asynchronous | no violating APB path | final 15 |
| power | each SRAM at its Liberty power (3.0 mW a macro at 1.12 GHz); workload run | signoff: 66.6 mW at TT on the workload run, 12.1 mW of it in the clock network and 47.5 mW in the macros | final 15 |
| static IR drop | at most 3% per rail | signoff: 1.66% (VDD), 1.86% (VSS), fed at a 50 um bump array | final 15 |
| node hop | exactly 3 cycles | 3 (`bench_hop_cycles`) | bench, latency |
| header in to first copy out | at most 18 cycles | 16 (`bench_first_copy_cycles`) | bench, latency |
| egress copy rate, nodes of 3 or more members | at least 99% | 100.0% (`bench_copy_rate_pct`) | bench, workload |
| ingress interval | at most 2 cycles | 2.00 (`bench_ingress_interval_cycles`) | bench, ingress |
| size | about 50,000 cell instances | 51,469 cells after synthesis; 47,773 cells on the final database by signoff's count, buffers and ties aside | final 15 |
| utilization | 52% at the start | 52.17% at the floorplan, 63.03% on the final database (the project's floorplan-figures check) | final 15 |
| SLVT share | at most 28% of cells | 6.26% on the final database | final 15 |
| SRAM macros | 15 to 23, no 256x256 | 15 | final 15 |
| layers | M1 to M7 signals, M8 and M9 power | set in the flow, held by the floorplan check | CI |
| line and branch coverage | 90% | 100% lines, 99.756% branches | final 15 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | final 15 |

The flow's power at TT (`reports/6_power.rpt`) uses default activity, signoff's the workload run, so the two totals differ.

## What is closed and what is open

Closed: the specification (Lacerta-MCR interface) and the plan (Lacerta-MCR design plan), the review table (Lacerta-MCR design review), the RTL of every unit (frozen, three changes since, each with its reason), the top-level bench with its reference model (twelve runs, all passing), mutants and coverage in CI, the four-state X check, and the whole back end driven by `make signoff`: floorplan, power grid, 16 scan chains, clock trees for both clocks with the SRAMs hung on the register tree at targets set from their own margins, repair after the tree, after global routing and on the routed database, global and detailed routing on M2 to M7, fill, extraction, the GDS streamed with the platform's layer map, the hand-off views with their own checks (doc/integration.rst), the project's own checks each with its failing input, and the whole signoff run. On final 15, built from an empty build folder, as on finals 12 to 14, every signoff check passes: function, logic and constraint checks, routing, DRC, LVS, electrical, ir, power, rtl, clocks (port skew and clock slew at every corner) and slack at every corner in both modes.

What changed since final 6, class by class, each in its record (doc/release.rst has the figures side by side):
- Flow timing against signoff. The flow reads final 6 within 1.2 ps of signoff at every endpoint (shift-mode clock gates, fitted wire capacitance; runs, Flow timing against signoff). From final 8 to final 12 the flow's extraction and signoff agree on the worst setup and hold figures to 0.1 ps.
- RTL proof. Registers are sized to what they can hold (c30c60e), and signoff's rtl check passes (runs, RTL registers sized to their contents).
- Scan. Each chain runs out and back in its own lane with both ends near its pins, and each clock gate's flops stay together in the lane (runs, Scan chain ordering).
- Power grid. Designed again from final 6's current map; signoff's ir check on final 10 and final 12 reads 1.66% and 1.86% (runs, Power grid; Run 15; Run 18).
- Routing. Global routing leaves no overflow (routes 10 to 14), and detailed routing runs to the router's own end; with the group table's rows apart, routes 12 and 14 and their ECOs end with no marker and signoff's routing check passes (runs, Run 11; Run 12; Run 14; Run 15).
- Clock tree. Each clock gate is copied to clusters of at most 32 flops, the tree is built on M5 wire, every flop net that the tree leaves early gets delay buffers of its own (runs, Run 13), each SRAM is clocked earlier where its read data have less margin than its inputs (up to 150 ps), which took the hop loop out of the failing paths (runs, Run 12), the tree is timed with clock wire fitted to route 13b's extraction, which took the port registers to within 22.6 ps of their mean at SS (runs, Run 14), and the ECO resizes clock buffers whose sinks see slow edges, which took the worst clock slew at TT from 68.8 ps to 41.7 ps (runs, Run 15).
- Repair. Setup repair at placement runs twice, repair runs on global-routing parasitics, the tree stage clocks failing registers later where their launched paths allow (useful skew) and repairs setup again, and the ECO stage repairs on extracted parasitics with no endpoint limit, aims setup at +10 ps, retries detailed routing after DRT-1231, and runs three rounds, each after the first on the previous one's extraction; its second round clocks a port register later where its setup is short and sign-off's port bound, its launched paths and its hold leave room, and its third only resizes, so that its edits are ones that its SPEF still describes (runs, Run 11; Run 14; Run 15; Run 18; Run 21). Setup at signoff went from -532.9 ps (final 6) and -106.2 ps (final 8) to -3.5 ps (final 10), +0.9 ps (final 12), +1.9 ps (final 13), +13.2 ps (final 14) and +11.6 ps (final 15, from an empty build folder).
- Bench. The `members` run gained directed frames in which the header read of a node's first local copy is seen, after a planted fault there passed every run (runs, Bench, mutants and coverage).

Open (signoff/pending, with their figures on final 15). Final 15, main's block, passes signoff but is not signed off as a whole: the project's clock tree check misses four figures, so `make signoff` exits 2 on that step, and placed timing is short of the plan's figure; both rows stay open after the attempts listed with them.
- Clock tree (`clock_tree`, the project's own row): the project's check misses four of its twelve figures on final 15 (table above). Its skew figure is taken on each flop's latency less the delay of the useful-skew buffers above it, and each such delay is held to what its stage planned (Lacerta-MCR design plan, Clock trees). The core tree then spreads 66.0 ps at SS, within the plan's 80 ps, but 64.7 ps at FF against 50 ps, with a mean of 458.2 ps at SS against 450 and 292.3 ps at FF against 280, since the balance raises early flop nets to the 99th percentile at SS and is judged at SS only. The APB tree has no balance of its own, and three of its flops sit 62 ps after the other 317 behind a wire repeater and a slew buffer (runs, Run 20). Attempts are recorded in runs, Clock tree with gate copies, Run 11, Run 12, Run 13 and Run 14. The clock nets still lose the builder's non-default rule before global routing; keeping it on the 1,772 trunk nets routes globally without overflow (runs, Run 11, Clock trunk rule) but has not been taken further.
- Placed timing (`placed_timing`, the project's own row): placement 14 reads -81.3 ps at SS with ideal clocks, against the plan's 45 ps of the period, on the hop loop that the tree stage's SRAM clock advance is for; three attempts are recorded (placements 11, 12 and 13; runs, Run 11; Run 12; Run 13). A fourth, on the branch `placed-timing` and not on main, reads -44.7 ps on placement 17: the walker's node checks per bank ahead of the bank mux, the copy builder's pick stage on registered candidate counts (both proved cycle-equivalent in scratch proofs, with a bench addition for two new surviving mutants), and the vport table in an 80 x 80 um region at the south-west corner, which keeps the copy builder in one band (runs, Placements 15 to 17). Its tree stage, run on placement 17, ends at -191.7 ps at SS after repair against main's -71.1 ps, on the punt hold gate's enables and the counters packed into the region, so the branch is not adopted. Traced since: the region's group held only the vport table's registers and clock gates, since the flat netlist names no other cell of the unit, so the counters' logic stood up to 150 um from them; the tree clocked their gate branches 112 ps before the registers that launch into them; and the stage's setup repair took the wire buffers off their nets (runs, Placements 15 to 17, The tree stage's loss, traced); it has not been routed or signed off.
- Setup margin: final 15's worst setup path at SS has +11.6 ps and final 14's +13.2 ps, where finals 12 and 13 had +0.9 and +1.9 ps. On final 13 the cause was the ECO's last round, which swapped the inputs of a gate on that path, put the net on a pin that its SPEF did not describe, and timed the stage 32.3 ps too fast (runs, Run 21). Final 15 was built from an empty build folder, on a route stage layout other than final 14's; on both, the extraction after the second round read +1.9 ps and the third round's resizing took it above +10 ps (runs, Run 23). Two layouts are not a distribution: how far the margin moves from one route stage layout to another is not known.
- Not reproducible byte for byte: the route stage's repair on global-routing parasitics wrote six different databases in six runs from the same inputs at 12 threads (runs 14 and 20 and four repeats), with the same log lines, and run 23 a seventh. Runs 14 and 20 write the same DEF, global-routing guides and preferred pin access points; the four files differ only in one 1.3 MB stretch that most likely holds the access points' lists of the pins that use them, in an order that depends on the threads, and detailed routing then parts (runs, Run 21). The database already differs right after the repairs, before detailed placement. At one thread the repairs wrote the same file twice (repeats e and f, 23 minutes against 16 at 12 threads), with the same instances, places and net pins as at 12 threads (runs, Run 23). Detailed routing from run 23's database after the repairs, read twice in new sessions, counted the same markers through its first iteration both times, and other ones than run 23's route stage, which routes in the session that repaired, from 30% of that iteration on (runs, Run 23). So the session adds a second source of variation; which of the three repairs varies with the threads, and whether the whole route stage repeats with the repairs at one thread, were not run, and the flow still repairs at 12 threads.
- DRT-1231: the ECO's first round stops at the same pin, `u_vport_table.g_counter[14].high_q[18]/SE`, in runs 14 to 23, run 21 included, whose edits were others, and run 23, whose routed layout was another. Pin access before the routing finds an access point for every pin; the stop comes from a routing worker halfway through the first iteration, on a pin whose cell, neighbours and net the ECO did not touch and whose access point is in the database before and after (runs, Run 21). The stage's retry in the same session, with that net's wires removed, routes on; its markers (1,524 in run 20, 1,473 in run 23) are the stopped call's, and the second round, in a new session, clears them. The router's source is not installed, and why its worker finds no access point there is not known. The ECO's repair times a net that it changes on a re-estimated wire, which on the punt path was 13.6 ps too kind.
- tb/pending does not exist: no bench item is open. The surviving mutants are argued in runs/bench_mutants.rst.

## Tools

The project's sign-off is the installed `signoff` command (`signoff run signoff/mcr.toml`), and only its SIGNOFF PASS counts as signed off. The build also needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module (GDS and pictures), Verilator, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`, and Python 3.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, floorplan and scan targets, and that check's failure on a rotated macro), `signoff run --early` on the placed database, and the four-state simulation.

The whole build and sign-off, with the settings of runs 14, 15, 19, 20 and 23 (run 23, from an empty build folder, took 4.15 hours for the flow to the GDS with the ECO's three rounds, 11 minutes for the views and 31 minutes for the signoff run at 10 cores; detailed routing peaked at 37 GB of memory, the ECO's at 39 GB):

    make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4

It runs every stage to the final database and GDS (`make final`), then the whole `signoff run signoff/mcr.toml` in both modes at SS, TT and FF, and beside it the hand-off views (`make handoff`), the project's own checks on the final database and each of them on a bad input, the four-state simulation and the layout picture. `build/signoff_steps.txt` lists each step's result and the signoff verdict. With `SIGNOFF_RECORD=1` the run writes its figures to runs/signoff.csv.

The project's own checks, each with a target that runs it on a bad input and fails if the check passes:

| check | target | bad input |
|---|---|---|
| scan shift simulation through all 16 chains | `scan-shift` | two flops of chain 7 exchange their scan inputs |
| four-state (X) simulation after reset, Icarus | `four-state` | the same bench without reset |
| SLVT share at most 28% of cells | `vt-share` | a limit of 0% |
| utilization at the start (52%) and at the end, macro count 15 to 23 | `floorplan-figures` | a start target of 56%, a macro range of 16 to 23, a withdrawn macro |
| clock skew (less useful skew), insertion delay, macro offset and useful-skew offset against the plan | `clock-tree-check` | a skew limit of 1 ps and a useful-skew limit of -50 ps |
| node address map generated from the RTL against the plan's table | `node-map-negative` (in `handoff-negative`) | banks 2 and 3 exchanged in a copy of the plan |
| read-back of the hand-off LEF, models and netlist | `readback-negative` (in `handoff-negative`) | the abstract with `in_tvalid` moved from M5 to M4 |
| Liberty models against the block's own port timing | `liberty-compare-negative` (in `handoff-negative`) | the SS model with the setup of `in_tdata[0]` made 50 ps easier |

Clock-path slew has no check of the project's own: neither SDC sets a slew limit, so clock pins are held to Liberty's limits and to signoff's `clocks` check.

The hand-off views alone, from the final database: `make handoff` writes them into build/mcr/handoff/ with a manifest (size and SHA-256 of each file), reads the abstract, models and netlist back and compares the models with the block's own port timing; `make handoff-negative` runs those checks on bad inputs. doc/integration.rst describes the views for the chip team.

`make congestion-probe` global-routes the placed database with the route stage's capacity and prints the overflow by region, so that a floorplan change can be judged before the clock tree. Other targets: `make synth floorplan pdn place cts route eco final handoff` (stages with a saved database each, redone when an input's content changes), `make own-checks` and `make own-checks-negative`. `build/` holds every result and can be deleted.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, reference model, macro and clock-gate simulation models, four-state bench |
| flow/ | synthesis and OpenROAD stage scripts, constraints per mode (flow/sdc) |
| scripts/ | CI and sign-off drivers and the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | specification, plan, review table, integration notes, release notes |
| runs/ | run records, layout pictures and the signoff figures |
