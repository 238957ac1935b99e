# Lacerta-MCR

Lacerta-MCR is the hairpin multicast replicator of a DPU's virtual switch. It takes the 128-byte header of each tunneled frame from the packet parser, strips the outer Ethernet, IPv4, UDP and VXLAN or Geneve headers, looks the inner (VNI, IPv4 group) up in a four-way hashed group table, walks the group's list of member nodes with eight walker contexts, and sends one copy header per member to the egress queue at one copy per cycle. IGMP and malformed frames go to firmware on a punt port, and firmware writes every table through an indirect window on APB. The block is one flat level, `mcr`, on ASAP7 at 1.12 GHz (893 ps) with 15 SRAM macros.

<img src="runs/place_2.png" alt="placed layout of mcr" width="640">

The placed layout (run placement 2): the node memory's eight macros along the north edge at the east end, the group table's four to their west, the header store's two macros and the template macro in the west half, standard cells in the south band and the west end.

**Not signed off.** The design is placed, and the clock tree is being brought to closure. Routing, the GDS and a whole sign-off run are the next work.

## Targets and results

Figures come from the runs named, on the commit given in each run record (runs/).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 893 ps at SS, 0.63 V, 100 C, 5% OCV | placed WNS -14.4 ps, TNS -22.2 ps, ideal clocks | placement 2 |
| hold | 8 ps uncertainty, SS and FF | -2.0 ps at SS with ideal clocks; +10.4 ps (SS) and +9.0 ps (FF) after the tree, before setup repair | placement 2, clock tree 3 |
| APB clock | 4.0 ns, asynchronous | no violating APB path at placement | placement 2 |
| node hop | exactly 3 cycles | 3 (`bench_hop_cycles`) | bench, latency |
| header in to first copy out | at most 18 cycles | 16 (`bench_first_copy_cycles`) | bench, latency |
| egress copy rate, nodes of 3 or more members | at least 99% | 100.0% (`bench_copy_rate_pct`) | bench, workload |
| ingress interval | at most 2 cycles | 2.00 (`bench_ingress_interval_cycles`) | bench, ingress |
| size | about 50,000 cell instances | 50,045 instances after synthesis, `LOCAL_VPORTS` = 32 | placement 2 |
| utilization at the start | 52% | 52.00%, core 446.148 x 112.320 um | placement 2 |
| SLVT share | at most 28% of cells | 1.1% | placement 2 |
| SRAM macros | 15 to 23, no 256x256 | 15 | placement 2 |
| layers | M1 to M7 signals, M8 and M9 power | set in the flow, held by the floorplan check | CI |
| static IR drop | at most 3% per rail | not yet measured | |
| line and branch coverage | 90% | 100% lines, 99.7% branches | signoff coverage (runs: Bench, mutants and coverage) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants (runs: Bench, mutants and coverage) |

## What is closed and what is open

Closed: the specification (Lacerta-MCR interface) and the plan (Lacerta-MCR design plan), the review table (Lacerta-MCR design review), the RTL of every unit, the top-level bench with its reference model (twelve runs, all passing), mutants and coverage, the four-state X check, and the flow through placement with the floorplan, power grid, 16 scan chains and its checks. The scan shift simulation passes on all 16 chains of the placed database, and the sign-off checks gatesim, crossings and structure pass on the synthesized and globally placed netlists (runs: Structure and crossings).

Open:
- The clock tree stage does not finish yet. Clock tree 3 puts the macros at the flops' mean latency and converges in hold, but setup repair after the tree is too slow, and its worst path, into the copy builder's pick clock gate, needs an RTL change (runs: Clock tree runs).
- Routing, the ECO stage, GDS and the hand-off views have scripts but no complete run on this design yet.
- No whole `signoff run` has been made, so slack after extraction, IR drop, DRC and LVS have no figure yet.
- RTL freeze is not declared, so the outline can still change.

## Tools

The project's sign-off is the installed `signoff` command (`signoff run signoff/mcr.toml`), and only its SIGNOFF PASS counts as signed off. The build also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`, and Python 3.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macro legality, supply connections, floorplan and scan targets, and that check's failure on a rotated macro), `signoff run --early` on the placed database, and the four-state simulation.

Other targets: `make synth floorplan pdn place` (stages with a saved database each, redone when an input's content changes), `make cts route final handoff` (back end), `make own-checks` (scan shift simulation, SLVT share, floorplan figures) and `make own-checks-negative` (the same on bad inputs, which must fail). `build/` holds every result and can be deleted.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, reference model, macro and clock-gate simulation models, four-state bench |
| flow/ | synthesis and OpenROAD stage scripts, constraints per mode (flow/sdc) |
| scripts/ | CI driver and the project's own checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, plan, review table, integration notes |
| runs/ | run records and layout pictures |
