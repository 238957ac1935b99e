# Lacerta-MCR

Lacerta-MCR is the hairpin multicast replicator of a DPU's virtual switch. It takes the 128-byte header of each tunneled frame from the packet parser and strips the outer Ethernet, IPv4, UDP and VXLAN or Geneve headers. The inner (VNI, IPv4 group) is looked up in a four-way hashed group table. Eight walker contexts walk the group's list of member nodes, and the copy builder sends one copy header per member to the egress queue at one copy per cycle. IGMP and malformed frames go to firmware on a punt port, and firmware writes every table through an indirect window on APB. The block is one flat level, `mcr`, on ASAP7 at 1.12 GHz (893 ps) with 15 SRAM macros.

<img src="runs/final_15_units.png" alt="routed layout of mcr, final 15, cells coloured by unit" width="640">

The picture is the routed layout of final 15, drawn by `make final-picture` in run 23, with cells coloured by unit, the power grid left out and the macros outlined. The node memory's eight macros sit along the north edge at the east end. The group table's four macros are to their west, in two rows 2.16 um apart. The two header-store macros are placed back to back in the middle band, and the template macro is on the west edge. The vport table fills the south band between the two halves of the copy builder. Earlier layouts are listed in runs/README.rst (Pictures).

## Targets and results

The figures are final 15's, the last block that passed signoff. Run 23 built it with `make signoff` from an empty build folder at 014af17. Main's flow and RTL have changed since (Work after final 15 and Work after final 16, below). Final 15 carries the three faults that main's RTL has since mended, and no layout of the mended RTL has been routed. runs/signoff.csv holds release 1.1's figures (final 12), which `signoff run --record` wrote after the release run, run 19. runs/history.rst gives final 15's setup stage by stage and how each final got there.

| target | specification | measured | run |
|---|---|---|---|
| clocks | `core_clk` 893 ps at SS, 0.63 V, 100 C, 5% OCV, `apb_clk` 4.0 ns, asynchronous | signoff setup +11.6 ps at SS, +114.2 ps at TT, +159.3 ps at FF, no violating APB path | run 23 |
| hold | 8 ps uncertainty, SS and FF | signoff +19.9 ps (SS), +15.2 ps (TT), +10.0 ps (FF), the same in shift | run 23 |
| scan shift | 10 ns, both clocks | signoff setup +494.3 ps at SS, and the shift simulation passes through all 16 chains | run 23 |
| clock skew and slew (signoff) | port registers within 44.65 ps of their mean, clock slew at most 60 ps at TT | port skew 22.5 ps (SS), 20.6 ps (TT), 21.4 ps (FF), clock slew at most 41.7 ps | run 23 |
| clock trees (plan) | `core_clk` insertion 450 ps and skew 80 ps at SS, 280 ps and 50 ps at FF, macros at most 30 ps after the flops' mean, useful-skew delay at most 10 ps over planned, `apb_clk` insertion 350 ps at SS and 220 ps at FF, `apb_clk` skew 60 ps | four of the revised check's twelve figures missed (see the open list below) | run 23, on clock tree 14's tree |
| routing, DRC and LVS | clean, routing on M2 to M7 | no global-routing overflow (26.35% of the derated tracks), no marker after detailed routing or on the final database, signoff's routing check clean, DRC passes (258 rules), LVS clean (metal and vias traced to the pins, as the kit has no device deck) | route 23, run 23 |
| power | each SRAM at its Liberty power (3.0 mW a macro at 1.12 GHz), workload run | 66.6 mW at TT, of which 47.5 mW in the macros and 12.1 mW in the clock network (the flow's own report, `reports/6_power.rpt`, uses default activity, so its total differs) | run 23 |
| static IR drop | at most 3% per rail | 1.66% (VDD), 1.86% (VSS), fed at a 50 um bump array | run 23 |
| latency and throughput | node hop exactly 3 cycles, first copy at most 18 cycles, copy rate at least 99% for nodes of 3 or more members, ingress interval at most 2 cycles | 3 and 16 (`bench_hop_cycles` and `bench_first_copy_cycles`, bench run `latency`), 100.0% (`bench_copy_rate_pct`, run `workload`), 2.00 (`bench_ingress_interval_cycles`, run `ingress`) | run 23 |
| size and macros | about 50,000 cell instances, 15 to 23 SRAM macros and no 256x256 | 51,469 cells after synthesis, 47,773 on the final database by signoff's count (buffers and ties aside), 15 macros | run 23 |
| utilization and Vt | 52% at the start, SLVT at most 28% of cells | 52.17% at the floorplan, 63.03% on the final database, SLVT 6.26% | run 23 |
| layers | M1 to M7 signals, M8 and M9 power | set in the flow and held by the floorplan check | CI |
| verification | 90% line and branch coverage, mutants 26 of 30 and 14 of 20 in control | 100% lines, 99.756% branches, mutants 29 of 30 and 18 of 20 | run 23 |

## Work after final 15

Main's flow adds 64 groups of spare cells after global placement (Lacerta-MCR design plan, Spare cells), repairs at one thread in the route stage and the ECO, and routes each saved database in a session of its own. Run 24 built it from an empty build folder and stopped in the ECO's second round with RSZ-0074 when a rebuffer needed a net's global route, and its databases showed the spare supplies and spare flop clocks left open (runs, Run 24). The spare cells are fixed, the ECO no longer rebuffers, and its second round's useful skew now takes any failing register of `core_clk`.

Run 26 then built final 16 from an empty build folder with those fixes (runs, Run 26). Every stage up to the tree wrote the same files as a second run of it, but the ECO could not close the new route layout. The hop loop's path from the node memory's bank select into the walker's request queue is 100 ps longer there than on final 15, and final 16 misses setup at SS by 53.4 ps. Its whole signoff run ended `SIGNOFF FAIL mcr (not signed off): 27 passed; failed: slack`, so every other check passed with the spare cells in. Release 1.2 has therefore not been made, and final 15 stays main's signed-off block.

Main also carries, since run 26, the clock tree work of clock trees 18 to 20 (runs, Clock trees 18 to 20). The clock tree check now judges skew less the useful-skew buffers and holds each planned offset to its stage's delay, and the tree stage's balance is held in a band at SS and FF with an APB balance of its own. That balance meets every figure of the check on estimated parasitics at the tree stage of placement 14, but no tree built with it has been routed yet.

## Work after final 16

Main's RTL mends three faults against the specification, each found by a bench check that fails on the RTL before it (Lacerta-MCR design plan, RTL freeze). A copy used to take its vport's enable and maximum length in the prune stage and its tag several cycles later, so a command write between them gave a copy by the old entry with the new tag. The copy builder now reads the vport attributes once, as a node is taken, and keeps the tags and the node's frame fields in one of two banks. A fence written before a core reset now reads done after it, and a `CMD` transfer that the APB slave first sees in its access phase, held through an APB reset or started during it, ends with `apb_pslverr` = 1 instead of running on the cleared window. The specification, the plan, the review table and the integration notes say so. The bench's 'writes', 'reset_core', 'reset_apb' and 'members' runs gained the checks, and mutants stand at 29 of 30 and 18 of 20 again (runs, Bench, mutants and coverage).

The landing checks now read the libraries as the back end and sign-off do and check for unconstrained endpoints in `shift` too (none on the global placement; the stock libraries leave 20,040), and the hand-off's port report adds `shift` at SS and FF.

Run 27 built the mended RTL from an empty build folder at c4d9477 (runs, Run 27). Its placement reads -117.9 ps, the tree stage -119.8 ps, and the route stage's repaired database -274.4 ps at SS on global-route estimates, with the vport table's counters, the header store's free slot and the copy builder's pick stage worst. It was stopped before detailed routing, so no final database, hand-off view or whole signoff run of this RTL exists. The first versions of the vport read placed far worse (-449.8 to -386.4 ps), and the old copy builder on the new netlist read -218.6 ps on the pick stage's load (runs, Placements 18 to 22).

Run 28 took run 27's repaired database on to detailed routing at 95d86c4, whose stage inputs are c4d9477's (runs, Run 28). The router's markers fell far slower than on the RTL before the mends (42,088 after the first pass, 2,390 after the eleventh, when it was stopped without a routed database), and the route stage's hold repair had added some 4,280 delay cells, three of which put 275 ps on the worst setup path. On a global route of the tree database every register's clock comes 49.4 ps later at FF than on the tree stage's estimate, and eight leaves of the register tree some 150 ps later, so the hold repair answered a skew that the tree stage never saw. `make clock-latency-probe` and `make clock-latency-compare` dump and compare every register's clock arrival, so that the routed extraction can show which estimate holds.

Run 29 traced those late leaves to one long tree net above them: on the global route its wire put 379 ps of slew and 126 ps of delay on the leaf buffers' inputs (runs, Run 29). The tree stage now buffers every clock pin with an edge slower than 60 ps at SS on the estimate, tree buffers, gates and macros as well as registers, halfway to the net's driver where the pins lie far from it; before, it looked at register pins only. Built again at de018f6 from run 27's placement, the tree reads -161.6 ps at SS, the global route moves the clock 40.1 ps at FF on average and at most 83.3 ps (against 49.4 and 156.6), hold before the route stage's repair reads -45.2 ps at FF instead of -167.1 ps, and that repair adds 1,361 delay cells instead of some 4,280. After the route stage setup reads -216.1 ps at SS, on a logic path from the walker's read pointer into the copy builder's prune stage. Detailed routing then fell from 35,576 markers to 2 after its 46th pass, but it had not ended when the session had to land, so there is still no routed database of the mended RTL.

Run 30 took run 29's repaired database on through detailed routing and `make signoff` at 47931f2, whose stage inputs are de018f6's (runs, Run 30). Detailed routing, bounded at pass 45, repeated run 29's markers at every pass and ended with two shorts in the copy builder's prune logic in the south band. The ECO's first round started from -197.1 ps at SS and -30.4 ps hold at FF on the extraction and routed to no marker, but its incremental global route ended congested and lengthened 106 nets by more than 5 fF each (up to 85 fF), the 40 longest all in that band, so its routed database read -1,124.6 ps at SS. The second round's routing left 6,985 markers in the same band, and the run was stopped in the third round. So there is still no final database, hand-off view or signoff run of the mended RTL.

Run 31 built the mended RTL again from an empty build folder at ec8221c, since run 30's build folder was gone with its machine (runs, Run 31). Placement wrote the same file as run 27's, and the tree, the route stage and every one of the 22 passes of detailed routing that it ran (bounded at pass 21, 16 markers left) gave run 29's figures. `make eco-reroute-probe` showed why run 30's ECO lengthened its nets: in a session that reads a routed database the global router takes every routed wire as a blockage, so on a trial edit of 619 cells in the south band 367 of the 1,747 rerouted nets grew by more than 30 um. With the wires detached none did. The ECO now detaches the routed wires during its incremental global route and attaches the kept ones again after it. Its first round on run 31's route made run 30's edits and global-routed its 1,731 nets in 19,512 um with no overflow. Its detailed routing started from 14,249 markers and was down to 796 after its thirteenth pass, slowing, when it was stopped for the session to land, so there is still no routed ECO database, final database, hand-off view or signoff run of the mended RTL.

## Releases

Release 1.1 is commit cee0edf (`v1.1`) with final 12, and release 1.0 is commit 68d2ee2 (`v1.0`) with final 10. doc/release.rst gives their figures, views and misses.

## What is closed and what is open

This is the state on final 15, built at 014af17, with main's later work in the sections above. Every signoff check passes on final 15: function, logic and constraints, routing, DRC, LVS, electrical, ir, power, rtl, clocks and slack at every corner in both modes. Run 23 ended `SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Closed are the specification, the plan and its review table, and the RTL of every unit (frozen, with four changes since, each with its reason). The testbench with its reference model passes all twelve of its runs, and mutants and coverage run in CI, as does the four-state check. `make signoff` drives the whole back end: floorplan, power grid, 16 scan chains, clock trees for both clocks with the SRAMs hung on the register tree at targets set from their own margins, repair after the tree, after global routing and on the routed database, routing on M2 to M7, fill, extraction, GDS, the hand-off views and the project's own checks. tb/pending does not exist, since no bench item is open, and the surviving mutants are argued in runs/bench_mutants.rst.

The block is not signed off as a whole. Main's RTL has no routed layout, and three of the project's own rows stay open in signoff/pending. The list below gives them first, then the weak points, and runs/history.rst traces the older ones.

- The mended RTL of main has not passed a whole signoff run. Run 31 routed it again (16 markers left after pass 21 in the south band, -197.1 ps at SS and -30.4 ps hold at FF extracted), and the ECO no longer routes its nets around the routed wires (runs, Run 31). The ECO's first round, with the routed wires detached, made run 30's edits and global-routed them without overflow, but its detailed routing was down to 796 markers after thirteen passes when it was stopped, so whether it routes clean is not known. No final database, hand-off view or signoff run of this RTL exists, so the shift port report and the integration notes' figures for it are not made either. The route stage's setup miss in that band (`u_copy_builder.m_attr_ok` from the walker, a logic path, which the ECO's resizing takes only to -121.3 ps on its own timing) is not changed. Final 15's `SIGNOFF PASS` is for the RTL before the mends.
- `start_utilization`: the floorplan holds 52.87% of the frozen outline since the vport mend, against the specification's 52% and the floorplan check's 0.5 points.

- `clock_tree`: the clock tree check, as revised, misses four of its twelve figures on final 15 (`core_clk` at SS insertion 458.2 ps, at FF insertion 292.3 ps and skew 64.7 ps less the useful-skew buffers, `apb_clk` skew 87.0 ps at SS). On final 16 it misses the same four (483.4 ps, 309.2 ps, 64.2 ps and 84.0 ps). `make signoff` fails on this step alone. The band balance on main meets all twelve on estimated parasitics at the tree stage (clock tree 20), not yet routed.
- `placed_timing`: placement 22, main's placement since the vport mend, reads -117.9 ps at SS with ideal clocks, against the plan's -45 ps. Placement 14, and final 16's placement with the spare cells, read -81.3 ps on the hop loop. A fourth attempt, recorded and not on main, reached -44.7 ps at placement but -191.7 ps after its tree and repair, so it is not adopted.
- Setup at SS is +11.6 ps on final 15 and was +13.2 ps on final 14, and final 16's new layout with the spare cells misses it by 53.4 ps on the hop loop (doc/release.rst, Final layouts since release 1.1). How far one route layout moves the margin from the next is larger than the ECO can take back.
- Two whole builds of one commit have not been compared file by file past the placement. Run 31, from an empty build folder at ec8221c, wrote run 27's placement file byte for byte and repeated run 29's figures at the tree and route stages and its markers at every pass of detailed routing that both ran, whose stage inputs are the same (runs, Run 31). With runs 23, 24 and 26, every stage up to the tree has been seen to write the same file in a second run, and the route stage's repaired database repeats in every instance, connection and route guide but not in its file, which differs in the order of lists that our probes cannot read (runs, Run 24; Run 26). Detailed routing from one saved database repeats at 10 threads: run 30 gave run 29's markers at each of the 46 passes that both ran (runs, Run 30).
- DRT-1231: in the ECO's first round the router stopped on one pin in runs 14 to 23. Routes 20 and 23 left that pin's scan-enable wire cut on its M2 bar at an edge of the router's first-pass workers (runs, DRT-1231). Route 24 had no such cut and did not stop. Route 26 has none either, yet its first round stopped on `u_table_access.data_q[126]/SI`, so that cause covers the first pin and not this one. The retry removes the named net's wire and routes on.
- The ECO's setup repair no longer rebuffers, since rebuffering stopped run 24's second round with RSZ-0074 on a net whose global route missed a pin (runs, Run 24).
- The SRAM views are typical-only, so every figure through a macro, the macro power and the IR drop are estimates (doc/integration.rst, SRAM views).

## Tools

The project's sign-off is the installed `signoff` command (`signoff run signoff/mcr.toml`). Only its `SIGNOFF PASS` counts as signed off, and the block is not signed off as a whole while signoff/pending has rows. The build also needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module (GDS and pictures), Verilator, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`, and Python 3.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage` beside the flow. The flow runs through global placement (`make ci-flow`) with its checks for unconstrained endpoints in both modes, unmatched constraints, macro legality, supply connections and the floorplan and scan targets, and the floorplan check must fail on a rotated macro. Then `signoff run --early` runs on the global placement, and last the four-state simulation.

The whole build and sign-off is `make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`, with the settings of runs 14, 15, 19, 20 and 23. It runs every stage to the final database and GDS (`make final`) at `NUM_THREADS`. The whole `signoff run signoff/mcr.toml` then runs in both modes at SS, TT and FF on `SIGNOFF_CORES` (by default `NUM_THREADS`). Beside it, at `SIDE_THREADS` (by default 4), come the hand-off views (`make handoff`), the project's own checks on the final database and each of them on a bad input, the four-state simulation and the layout picture. With `SIGNOFF_RECORD=1` the signoff run writes its figures to runs/signoff.csv. `build/signoff_steps.txt` lists each step's result and the signoff verdict, and `make signoff` fails if any step failed. In run 23 the flow took 4.15 hours to the GDS, the views 11 minutes and the signoff run 31 minutes. Detailed routing peaked at 37 GB of memory, the ECO at 39 GB.

The project's own checks are listed below. Each has a target that runs it on a bad input and fails if the check passes. Clock-path slew has no check of the project's own, because neither SDC sets a slew limit, so clock pins are held to Liberty's limits and to signoff's `clocks` check.

| check | target | bad input |
|---|---|---|
| scan shift simulation through all 16 chains | `scan-shift` | two flops of chain 7 exchange their scan inputs |
| four-state (X) simulation after reset, Icarus | `four-state` | the same bench without reset |
| SLVT share at most 28% of cells | `vt-share` | a limit of 0% |
| utilization at the start (52%) and at the end, macro count 15 to 23 | `floorplan-figures` | a start target of 56%, a macro range of 16 to 23, a withdrawn macro |
| clock skew (less useful skew), insertion delay, macro offset and useful-skew offset against the plan | `clock-tree-check` | a skew limit of 1 ps and a useful-skew limit of -50 ps |
| spare cell groups of the final database, each with the whole mix | `spare-table` | the global placement, which holds no spare cells |
| node address map generated from the RTL against the plan's table | `node-map-negative` (in `handoff-negative`) | banks 2 and 3 exchanged in a copy of the plan |
| read-back of the hand-off LEF, models and netlist | `readback-negative` (in `handoff-negative`) | the abstract with `in_tvalid` moved from M5 to M4 |
| Liberty models against the block's own port timing | `liberty-compare-negative` (in `handoff-negative`) | the SS model with the setup of `in_tdata[0]` made 50 ps easier |

`make handoff` writes the hand-off views from the final database into build/mcr/handoff/ with a manifest (size and SHA-256 of each file). It reads the abstract, models and netlist back and compares the models with the block's own port timing, and `make handoff-negative` runs those checks on bad inputs. doc/integration.rst describes the views for the chip team. `make congestion-probe` global-routes the placed database with the route stage's capacity and prints the overflow by region, so a floorplan change can be judged before the clock tree. `make eco-reroute-probe` global-routes a trial edit in the south band of the routed database as the ECO does, with the other routed wires kept or detached (`PROBE_WIRES`), and counts the rerouted nets that grew. `make clock-latency-probe` writes every `core_clk` register's clock arrival at SS and FF, on the tree stage's estimates or, with `LATENCY_SPEF`, on an extraction, and `make clock-latency-compare LATENCY_BEFORE=... LATENCY_AFTER=...` compares two such dumps by pin and by clock-net driver. The stages are `make synth floorplan pdn place cts route eco final handoff`, each with a saved database and redone when an input's content changes. `make own-checks` and `make own-checks-negative` run the scan shift, SLVT and floorplan checks alone. `build/` holds every result and can be deleted.

## Layout of the repository

- rtl/ holds the SystemVerilog, one module per file.
- tb/ holds the top-level testbench, its reference model, the macro and clock-gate simulation models and the four-state bench.
- flow/ holds the synthesis and OpenROAD stage scripts and the constraints per mode (flow/sdc).
- scripts/ holds the CI and sign-off drivers and the project's own checks.
- signoff/ holds the sign-off configuration, the specification's limits and the open items.
- doc/ holds the specification, the plan, the review table, the integration notes and the release notes.
- runs/ holds the table of runs, the run records and history, the layout pictures and the signoff figures.
