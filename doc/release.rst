Lacerta-MCR releases
====================

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1`` on main, cee0edf. Its block is final 12 (runs, Run 18). Run 18 built final 12 at 8011bbd from a copy of run 15's build, whose stamps up to the route stage are the same, and redid the ECO stage and everything after it; its signoff run failed only on the pending row for slack, under which nothing failed any more. The release commit drops that row and changes the ECO script only where final 12 does not reach (the lookup of a second buffer stage in the port-register step). The release run, run 19 (runs/run_18.rst, Release run), ran ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of ``v1.1`` with run 18's build copied in, so it redid the ECO stage, the final database, the views and the whole signoff run from the release commit's inputs; it was not run from an empty build folder. The figures below are run 19's.

**Signoff passes on release 1.1, which is not signed off as a whole,** since the project's clock tree check misses five of its ten figures and placed timing misses the plan's figure (signoff/pending). The release run ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its ECO stage rebuilt both rounds' databases byte for byte as run 18's, so the final database, the GDS and the views are run 18's, and its whole signoff run read every figure of run 18's. Its ``make signoff`` exited 1 on the project's clock tree check alone, which misses five of its ten figures (below); every other step passed. After it, in the same clone, ``signoff run signoff/mcr.toml --record`` wrote final 12's figures to runs/signoff.csv (``SIGNOFF PASS``, its record check not compared), and ``signoff run signoff/mcr.toml --release`` then ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its record check passing against those figures.

Figures against the targets (1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - target
     - specification
     - final 12
   * - core clock, setup at SS
     - 893 ps, 0.63 V, 100 C, 5% OCV
     - +0.9 ps (the hop loop's ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``); +117.1 ps at TT, +159.9 ps at FF: met
   * - hold
     - 8 ps uncertainty
     - +19.9 ps (SS), +15.2 ps (TT), +9.8 ps (FF), the same in shift: met
   * - scan shift
     - 10 ns, both clocks
     - setup +494.2 ps at SS; the project's shift simulation passes through all 16 chains: met
   * - clocks (signoff)
     - port registers within 44.65 ps of their mean; clock slew at most 60 ps at TT
     - port skew 22.6 ps (SS), 21.0 ps (TT), 21.8 ps (FF); clock slew at most 41.7 ps: met
   * - clock trees (plan)
     - ``core_clk`` insertion 450 ps and skew 80 ps at SS, 280 ps and 50 ps at FF, macros at most 30 ps after the flops' mean; ``apb_clk`` skew 60 ps
     - 458.2 ps, 166.5 ps, 292.3 ps, 116.7 ps; macros -14.7 and 8.0 ps; ``apb_clk`` skew 87.2 ps (SS) and 54.3 ps (FF): five of ten met
   * - routing, DRC, LVS
     - clean
     - no router marker; signoff's routing, DRC (258 rules) and LVS pass: met
   * - power
     - SRAMs at their Liberty power, workload run
     - 66.6 mW at TT, 47.5 mW of it in the macros and 12.1 mW in the clock network
   * - static IR drop
     - at most 3% a rail
     - 1.66% (VDD), 1.86% (VSS) at the 50 um bump array: met
   * - latency and throughput
     - hop 3 cycles, first copy at most 18 cycles, copy rate at least 99%, ingress interval at most 2 cycles
     - 3, 16, 100.0%, 2.00: met
   * - size, utilization, Vt, macros
     - about 50,000 cells; 52% at the start; SLVT at most 28%; 15 to 23 SRAMs
     - 51,469 cells after synthesis, 47,773 on the final database; 52.17% at the start and 63.03% at the end; SLVT 6.27%; 15 macros: met
   * - verification
     - 90% line and branch coverage; 26 of 30 and 14 of 20 mutants killed
     - 100% and 99.756%; 29 of 30 and 18 of 20: met
   * - outline
     - at most 52,561.5 um2
     - 450.630 x 116.640 um, 52,561.5 um2: met

Views delivered (1.1)
~~~~~~~~~~~~~~~~~~~~~

The same views as release 1.0 (below), written by ``make handoff`` from final 12 in the release run. Against release 1.0's, the abstract, the pin order, the macro placement, the scan chains, the node map and the read-back report are the same byte for byte; the timing models, the SPEFs, the port budgets and the model comparison differ: the two punt registers are clocked later, and the worst port slacks moved by up to 1.2 ps (doc/integration.rst, Port budgets). Which of the last round's other edits moved the other ports was not traced.

Misses and weak points (1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The project's clock tree check, five of ten figures, as on final 10. Its skew is the largest less the smallest latency, which useful skew widens on purpose; the plan's figures were set before useful skew, and the APB tree has no balance of its own (signoff/pending, clock_tree).
- Placed timing, -81.3 ps at SS on placement 14 with ideal clocks against the plan's 45 ps of the period, on the hop loop that the tree stage's SRAM clock advance is for; three attempts are recorded, and the floorplan or RTL change that would bring it back has not been made (signoff/pending, placed_timing).
- Setup at SS is met by +0.9 ps, on the hop loop's path from the walker's read pointer into the copy builder, which the ECO does not touch; any change ahead of the ECO can take it below zero.
- Not traced: in the ECO's first round the router stops on DRT-1231 at the same pin in runs 14, 15, 18 and 19, and routed again in the same session keeps over 1,200 markers, which the second round clears.
- Estimates: the SRAM views are typical-only, so every figure through a macro, the macro power and the drop are estimates (doc/integration.rst, SRAM views).

Since release 1.0
~~~~~~~~~~~~~~~~~

One change to the flow, in the ECO's last round: a port register of ``core_clk`` whose setup is short of the ECO's 10 ps margin is clocked later, behind one or two BUFx4f, where its nominal arrival stays 10 ps inside signoff's port bound at SS and FF, its launched paths keep 15 ps of setup and its hold keeps the hold margin (flow/scripts/eco.tcl; runs, Run 18). On final 12 it put the two punt output registers that final 10 missed on behind one buffer: 14.6 ps above the port registers' mean at SS where the bound is 44.65 ps, their path from -3.5 ps to +11.7 ps, their ``punt_data`` ports from 162.1 to 142.3 ps of output setup slack. Every other figure of the table above is final 10's but hold at FF (+8.8 to +9.8 ps) and setup at TT and FF (+117.0 to +117.1 ps and +158.8 to +159.9 ps).

Release 1.0
-----------


Release 1.0 is the commit tagged ``v1.0`` on main. Its block is final 10, the final database of run 15 (runs, Run 15): ``make signoff`` at 12 threads in a clean clone of 2e23c89, started from route 14, whose stage stamps are the same at 2e23c89 as at eab8fe5, where run 14 made them. The release commit, 68d2ee2, has the stage inputs of 2e23c89, so ``make signoff`` from a clean checkout of it builds final 10 from the same inputs; it was not run from an empty build folder. The release run, run 17 (runs/run_15.rst, Release run), did so in a clean clone of ``v1.0`` with run 15's build copied in, every stage stamp equal, and its whole signoff run read every figure of run 15's again but the bench's run time. The figures below are final 10's, from those two signoff runs unless a line says otherwise.

**Release 1.0 is not signed off.** Run 15's signoff run ended ``SIGNOFF FAIL mcr (not signed off): 26 passed; failed: clocks; open: slack``. The clocks check passed every item and failed only on a pending row that no longer applied, which the release commit drops. The release run ended ``SIGNOFF OPEN mcr (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults``, and its ``make signoff`` exited 1 on the project's clock tree check, every other step passing. ``signoff run signoff/mcr.toml --release`` has not been run, since a check is open.

Figures against the targets (1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - target
     - specification
     - final 10
   * - core clock, setup at SS
     - 893 ps, 0.63 V, 100 C, 5% OCV
     - -3.5 ps on 2 of 46,804 endpoints (-5.1 ps in all): missed; +117.0 ps at TT, +158.8 ps at FF
   * - hold
     - 8 ps uncertainty
     - +19.9 ps (SS), +15.2 ps (TT), +8.8 ps (FF), the same in shift: met
   * - scan shift
     - 10 ns, both clocks
     - setup +494.2 ps at SS; the project's shift simulation passes through all 16 chains: met
   * - clocks (signoff)
     - port registers within 44.65 ps of their mean; clock slew at most 60 ps at TT
     - port skew 22.6 ps (SS), 21.0 ps (TT), 21.8 ps (FF); clock slew at most 41.7 ps: met
   * - clock trees (plan)
     - ``core_clk`` insertion 450 ps and skew 80 ps at SS, 280 ps and 50 ps at FF, macros at most 30 ps after the flops' mean; ``apb_clk`` skew 60 ps
     - 458.2 ps, 166.5 ps, 292.3 ps, 116.7 ps; macros -14.7 and 8.0 ps; ``apb_clk`` skew 87.2 ps (SS) and 54.3 ps (FF): five of ten met
   * - routing, DRC, LVS
     - clean
     - no router marker; signoff's routing, DRC (258 rules) and LVS pass: met
   * - power
     - SRAMs at their Liberty power, workload run
     - 66.6 mW at TT, 47.5 mW of it in the macros and 12.1 mW in the clock network
   * - static IR drop
     - at most 3% a rail
     - 1.66% (VDD), 1.86% (VSS) at the 50 um bump array: met
   * - latency and throughput
     - hop 3 cycles, first copy at most 18 cycles, copy rate at least 99%, ingress interval at most 2 cycles
     - 3, 16, 100.0%, 2.00: met
   * - size, utilization, Vt, macros
     - about 50,000 cells; 52% at the start; SLVT at most 28%; 15 to 23 SRAMs
     - 51,469 cells after synthesis, 47,773 on the final database; 52.17% at the start and 63.03% at the end; SLVT 6.27%; 15 macros: met
   * - verification
     - 90% line and branch coverage; 26 of 30 and 14 of 20 mutants killed
     - 100% and 99.756%; 29 of 30 and 18 of 20: met
   * - outline
     - at most 52,561.5 um2
     - 450.630 x 116.640 um, 52,561.5 um2: met

Views delivered (1.0)
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes every view of final 10 into ``build/mcr/handoff/`` (doc/integration.rst, Hand-off views): the GDS streamed with the platform's layer map (the SRAM cells empty, as the release of the memories gives no layout), the routed database and its DEF, the abstract LEF (outline, pins on their edges and layers, ``VDD`` and ``VSS`` on M9, obstructions on M1 to M8), Liberty timing models at SS, TT and FF each written in a session with that corner alone from an SDC without driving cells, the Verilog netlist without physical-only cells, one SPEF a corner, the SDC of ``func`` and ``shift``, the pin order, the macro placement, the scan chains, the node address map from the withdrawn 256x256 node macros to the new banks (built from the RTL and checked against the plan's table), the read-back, model comparison and port budget reports, and a manifest with the size and SHA-256 of every file. ``make handoff`` reads the abstract, the models and the netlist back into OpenROAD and fails on an error; ``make handoff-negative`` shows each of its checks failing on a bad input.

Misses (1.0)
~~~~~~~~~~~~

- Setup at SS, -3.5 ps on ``u_punt.beat_q[4]`` into ``u_punt.out_q[33]`` and ``beat_q[0]`` into ``out_q[39]``. The punt data mux is spread across a third of the strip, and one of its OA211x2 drives a 26 fF net 93 um long; every cell on the path is at its largest size. The ECO's repair re-estimates a net that it changes, and for that net the estimate was 13.6 ps too kind, so its last round read +10.1 ps where the extraction read -3.5 ps; aimed at +25 ps it made the same pin swap and read -5.0 ps (run 16). ``out_q`` drives the ``punt_data`` ports, so useful skew leaves its clock alone. The attempts are recorded in signoff/pending (mcr:slack) and in runs/. Still to try: a buffer on that net, a later clock on the two registers within the port skew limit, or the mux placed together.
- The project's clock tree check, five of ten figures. Its skew is the largest less the smallest latency, which useful skew now widens on purpose; the plan's figures were set before useful skew, and the APB tree has no balance of its own (signoff/pending, clock_tree).
- Placed timing, -81.3 ps at SS on placement 14 against the plan's 45 ps of the period: the floorplan or RTL change that would bring it back has not been made.
- Not traced: in the ECO's first round the router stops on DRT-1231 at the same pin in runs 14 and 15, and routed again in the same session keeps over 1,200 markers, which the second round clears.
- Estimates: the SRAM views are typical-only, so every figure through a macro, the macro power and the drop are estimates (doc/integration.rst, SRAM views).

Since the first full pass (1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - final 6 (first full pass)
     - final 10 (release 1.0)
   * - signoff verdict
     - ``SIGNOFF OPEN``, eight checks open (rtl, routing, ir, drc, lvs, slack, clocks, electrical)
     - slack open, every other check passing
   * - setup at SS
     - -532.9 ps
     - -3.5 ps
   * - hold at FF
     - -75.1 ps
     - +8.8 ps
   * - global-routing overflow
     - 824 (route 8)
     - none
   * - router markers after detailed routing
     - 13,617, the router stopped after its first pass
     - none, the router run to its own end
   * - clock insertion and skew at SS (own check)
     - 641.4 ps, 197.7 ps
     - 458.2 ps, 166.5 ps (with useful skew)
   * - port-register skew at SS (signoff)
     - 72.0 ps
     - 22.6 ps
   * - clock slew at TT (signoff)
     - 277.4 ps
     - 41.7 ps
   * - static IR drop
     - 5.33% (VDD), 6.84% (VSS) with the old grid
     - 1.66%, 1.86%

What changed, class by class, each in its record in runs/: the flow's timing set up to read within 1.2 ps of signoff (runs, Flow timing against signoff); registers sized to what they can hold, so that signoff's rtl check passes (runs, RTL registers sized to their contents); scan chains ordered in lanes with their ends at their pins (runs, Scan chain ordering); a power grid designed from the current map and fed at the bumps (runs, Power grid); layer adjustments and a floorplan that leave global routing without overflow, and detailed routing to the router's own end (runs, Route 10; Run 11; Run 12); clock gates copied to local clusters, a tree on M5 wire with every flop net balanced, the SRAMs clocked from their own margins, clock wire fitted to the extraction and useful skew (runs, Run 12; Run 13; Run 14); repair after global routing and an ECO in two rounds on extracted parasitics that also resizes slow clock buffers (runs, Run 14; Run 15); and three RTL changes after the freeze, each with its report (Lacerta-MCR design plan, RTL freeze).
