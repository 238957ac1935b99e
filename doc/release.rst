Lacerta-MCR releases
====================

Final layouts since release 1.1
-------------------------------

Release 1.2 has not been made. Its release run built final 16 with the spare cells from an empty build folder, and final 16 misses setup at SS. Its whole signoff run ended ``SIGNOFF FAIL mcr (not signed off): 27 passed; failed: slack``, so every other check passed with the spare cells in (runs, Run 26). Each final since final 13 has a detailed route of its own, and the table shows how far a new route layout moves the margins. Figures are signoff's, in ps, in the functional mode.

.. list-table::
   :header-rows: 1

   * - final
     - run
     - route layout
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
     - worst setup path at SS
   * - final 13
     - run 20
     - route 20
     - +1.9
     - +118.6
     - +160.5
     - +19.7
     - +15.2
     - +9.4
     - ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``
   * - final 14
     - run 22
     - route 20, a third ECO round
     - +13.2
     - +118.6
     - +160.9
     - +19.7
     - +15.2
     - +10.0
     - ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``
   * - final 15
     - run 23
     - route 23
     - +11.6
     - +114.2
     - +159.3
     - +19.9
     - +15.2
     - +10.0
     - ``u_vport_table.select_q[2]`` into ``u_vport_table.read_copy_q[7]``
   * - final 16
     - run 26
     - route 26, with the spare cells
     - -53.4
     - +58.7
     - +123.8
     - +11.8
     - +12.6
     - +9.7
     - ``u_walker.request_q[2]``, from the node memory's bank select

Release 1.1
-----------

Release 1.1 is commit cee0edf on main, tagged ``v1.1``. The commits after it record its release run and change no stage input. Its block is final 12 (runs, Run 18).

**Signoff passes on release 1.1, but the block is not signed off as a whole.** The release run ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with setup at SS met by +0.9 ps. Two of the project's own rows stay open in signoff/pending. The clock tree check misses five of its ten figures (``clock_tree``), and placed timing misses the plan's figure (``placed_timing``). The design counts as signed off only once signoff passes and the project's own checks pass as well. Both rows have missed after three or more recorded attempts.

How final 12 was built
~~~~~~~~~~~~~~~~~~~~~~

Run 18 ran ``make signoff NUM_THREADS=12`` in a clean clone of 8011bbd. It started from a copy of run 15's build, whose stamps up to the route stage are the same, and redid the ECO stage and everything after it. Its signoff run failed only on the pending row for slack, under which nothing failed any more.

The release commit drops that row. It also mends the ECO script's lookup of a second buffer stage in the port-register step, which final 12 does not use.

The release run, run 19, ran ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of ``v1.1`` with run 18's build copied in (runs, Run 18, Release run). It redid the ECO stage, the final database, the views and the whole signoff run from the release commit's inputs. It was not run from an empty build folder. Both ECO rounds came out byte for byte as run 18's, so the final database and the GDS kept run 18's stamps. The views were written again and are run 18's byte for byte, except for the manifest's line naming the commit. The whole signoff run read every figure of run 18's except the bench's run time. ``make signoff`` exited 1 on the project's clock tree check alone, and every other step passed.

After the release run, in the same clone, ``signoff run signoff/mcr.toml --record`` wrote final 12's figures to runs/signoff.csv. It ended ``SIGNOFF PASS``, with its record check not compared. ``signoff run signoff/mcr.toml --release`` then ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and its record check passed against those figures. The figures below are run 19's.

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
     - +0.9 ps (the hop loop's ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``), +117.1 ps at TT and +159.9 ps at FF: met
   * - hold
     - 8 ps uncertainty
     - +19.9 ps (SS), +15.2 ps (TT), +9.8 ps (FF), the same in shift: met
   * - scan shift
     - 10 ns, both clocks
     - setup +494.2 ps at SS, and the project's shift simulation passes through all 16 chains: met
   * - clocks (signoff)
     - port registers within 44.65 ps of their mean, clock slew at most 60 ps at TT
     - port skew 22.6 ps (SS), 21.0 ps (TT), 21.8 ps (FF), clock slew at most 41.7 ps: met
   * - clock trees (plan)
     - ``core_clk`` insertion 450 ps and skew 80 ps at SS, 280 ps and 50 ps at FF, macros at most 30 ps after the flops' mean, ``apb_clk`` skew 60 ps
     - 458.2 ps, 166.5 ps, 292.3 ps, 116.7 ps, macros -14.7 and 8.0 ps, ``apb_clk`` skew 87.2 ps (SS) and 54.3 ps (FF): five of ten met
   * - routing, DRC, LVS
     - clean
     - no router marker, and signoff's routing, DRC (258 rules) and LVS pass: met
   * - power
     - SRAMs at their Liberty power, workload run
     - 66.6 mW at TT, of which 47.5 mW in the macros and 12.1 mW in the clock network
   * - static IR drop
     - at most 3% a rail
     - 1.66% (VDD), 1.86% (VSS) at the 50 um bump array: met
   * - latency and throughput
     - hop 3 cycles, first copy at most 18 cycles, copy rate at least 99%, ingress interval at most 2 cycles
     - 3, 16, 100.0%, 2.00: met
   * - size, utilization, Vt, macros
     - about 50,000 cells, 52% at the start, SLVT at most 28%, 15 to 23 SRAMs
     - 51,469 cells after synthesis and 47,773 on the final database, 52.17% at the start and 63.03% at the end, SLVT 6.27%, 15 macros: met
   * - verification
     - 90% line and branch coverage, 26 of 30 and 14 of 20 mutants killed
     - 100% and 99.756%, 29 of 30 and 18 of 20: met
   * - outline
     - at most 52,561.5 um2
     - 450.630 x 116.640 um, 52,561.5 um2: met

Views delivered (1.1)
~~~~~~~~~~~~~~~~~~~~~

The views are the same set as release 1.0's (below), written by ``make handoff`` from final 12 in the release run. The abstract, the pin order, the macro placement, the scan chains, the node map and the read-back report are release 1.0's byte for byte. The timing models, the SPEFs, the port budgets and the model comparison differ. The two punt registers are clocked later, and the worst port slacks moved by up to 1.2 ps (doc/integration.rst, Port budgets). Which of the last round's other edits moved the other ports was not traced.

Misses and weak points (1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The project's clock tree check misses five of its ten figures, as on final 10. Its skew is the largest less the smallest latency, and useful skew widens that on purpose. The plan's figures were set before useful skew, and the APB tree has no balance of its own (signoff/pending, ``clock_tree``).
- Placed timing reads -81.3 ps at SS on placement 14 with ideal clocks, against the plan's 45 ps of the period. The failing path is the hop loop that the tree stage's SRAM clock advance is for. Three attempts are recorded, and the floorplan or RTL change that would bring it back has not been made (signoff/pending, ``placed_timing``).
- Setup at SS is met by only +0.9 ps. The worst path is the hop loop's, from the walker's read pointer into the copy builder, and the ECO does not touch it. Any change ahead of the ECO can take it below zero.
- Not traced: in the ECO's first round the router stops on DRT-1231 at the same pin in runs 14, 15, 18 and 19. Routed again in the same session it keeps over 1,200 markers, which the second round clears.
- The SRAM views are typical-only, so every figure through a macro, the macro power and the drop are estimates (doc/integration.rst, SRAM views).

Since release 1.0
~~~~~~~~~~~~~~~~~

Final 12 differs from final 10 in one step of the flow, the ECO's last round. There a port register of ``core_clk`` whose setup is short of the ECO's 10 ps margin is clocked later, behind one or two BUFx4f. The step does so only where the register's nominal arrival stays 10 ps inside signoff's port bound at SS and FF, its launched paths keep 15 ps of setup and its hold keeps the hold margin (flow/scripts/eco.tcl, and runs, Run 18).

On final 12 the step put the two punt output registers that final 10 missed on behind one buffer. They sit 14.6 ps above the port registers' mean at SS, where the bound is 44.65 ps. Their path went from -3.5 ps to +11.7 ps, and their ``punt_data`` ports from 162.1 to 142.3 ps of output setup slack. Setup at SS became +0.9 ps, on the hop loop's path as on final 10. Every other figure of the table above is final 10's, except hold at FF (+8.8 to +9.8 ps) and setup at TT and FF (+117.0 to +117.1 ps and +158.8 to +159.9 ps).

Release 1.0
-----------

Release 1.0 is commit 68d2ee2 on main, tagged ``v1.0``. Its block is final 10, the final database of run 15 (runs, Run 15). Run 15 was ``make signoff`` at 12 threads in a clean clone of 2e23c89. It started from route 14, whose stage stamps are the same at 2e23c89 as at eab8fe5, where run 14 made them. The release commit has the stage inputs of 2e23c89, so ``make signoff`` from a clean checkout of it builds final 10 from the same inputs. It was not run from an empty build folder.

The release run, run 17, did so in a clean clone of ``v1.0`` with run 15's build copied in, and every stage stamp was equal (runs, Run 15, Release run). Its whole signoff run read every figure of run 15's again except the bench's run time. The figures below are final 10's, from those two signoff runs unless a line says otherwise.

**Release 1.0 is not signed off.** Run 15's signoff run ended ``SIGNOFF FAIL mcr (not signed off): 26 passed; failed: clocks; open: slack``. The clocks check passed every item and failed only on a pending row that no longer applied, which the release commit drops. The release run ended ``SIGNOFF OPEN mcr (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults``. Setup at SS was 3.5 ps short on two punt registers. Its ``make signoff`` exited 1 on the project's clock tree check, and every other step passed. ``signoff run signoff/mcr.toml --release`` has not been run, since a check is open.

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
     - -3.5 ps on 2 of 46,804 endpoints (-5.1 ps in all): missed. +117.0 ps at TT, +158.8 ps at FF
   * - hold
     - 8 ps uncertainty
     - +19.9 ps (SS), +15.2 ps (TT), +8.8 ps (FF), the same in shift: met
   * - scan shift
     - 10 ns, both clocks
     - setup +494.2 ps at SS, and the project's shift simulation passes through all 16 chains: met
   * - clocks (signoff)
     - port registers within 44.65 ps of their mean, clock slew at most 60 ps at TT
     - port skew 22.6 ps (SS), 21.0 ps (TT), 21.8 ps (FF), clock slew at most 41.7 ps: met
   * - clock trees (plan)
     - ``core_clk`` insertion 450 ps and skew 80 ps at SS, 280 ps and 50 ps at FF, macros at most 30 ps after the flops' mean, ``apb_clk`` skew 60 ps
     - 458.2 ps, 166.5 ps, 292.3 ps, 116.7 ps, macros -14.7 and 8.0 ps, ``apb_clk`` skew 87.2 ps (SS) and 54.3 ps (FF): five of ten met
   * - routing, DRC, LVS
     - clean
     - no router marker, and signoff's routing, DRC (258 rules) and LVS pass: met
   * - power
     - SRAMs at their Liberty power, workload run
     - 66.6 mW at TT, of which 47.5 mW in the macros and 12.1 mW in the clock network
   * - static IR drop
     - at most 3% a rail
     - 1.66% (VDD), 1.86% (VSS) at the 50 um bump array: met
   * - latency and throughput
     - hop 3 cycles, first copy at most 18 cycles, copy rate at least 99%, ingress interval at most 2 cycles
     - 3, 16, 100.0%, 2.00: met
   * - size, utilization, Vt, macros
     - about 50,000 cells, 52% at the start, SLVT at most 28%, 15 to 23 SRAMs
     - 51,469 cells after synthesis and 47,773 on the final database, 52.17% at the start and 63.03% at the end, SLVT 6.27%, 15 macros: met
   * - verification
     - 90% line and branch coverage, 26 of 30 and 14 of 20 mutants killed
     - 100% and 99.756%, 29 of 30 and 18 of 20: met
   * - outline
     - at most 52,561.5 um2
     - 450.630 x 116.640 um, 52,561.5 um2: met

Views delivered (1.0)
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes every view of final 10 into ``build/mcr/handoff/`` (doc/integration.rst, Hand-off views):

- the GDS, streamed with the platform's layer map, with the SRAM cells empty because the release of the memories gives no layout
- the routed database and its DEF
- the abstract LEF, with the outline, the pins on their edges and layers, ``VDD`` and ``VSS`` on M9 and obstructions on M1 to M8
- Liberty timing models at SS, TT and FF, each written in a session with that corner alone, from an SDC without driving cells
- the Verilog netlist without physical-only cells, and one SPEF a corner
- the SDC of ``func`` and ``shift``
- the pin order, the macro placement and the scan chains
- the node address map from the withdrawn 256x256 node macros to the new banks, built from the RTL and checked against the plan's table
- the read-back, model comparison and port budget reports, and a manifest with the size and SHA-256 of every file

``make handoff`` reads the abstract, the models and the netlist back into OpenROAD and fails on an error. ``make handoff-negative`` shows each of its checks failing on a bad input.

Misses (1.0)
~~~~~~~~~~~~

- Setup at SS is -3.5 ps on ``u_punt.beat_q[4]`` into ``u_punt.out_q[33]`` and on ``beat_q[0]`` into ``out_q[39]``. The punt data mux is spread across a third of the strip, and one of its OA211x2 drives a 26 fF net 93 um long. Every cell on the path is at its largest size. The ECO's repair re-estimates a net that it changes, and for that net the estimate was 13.6 ps too kind. So its last round read +10.1 ps where the extraction read -3.5 ps. Aimed at +25 ps, it made the same pin swap and read -5.0 ps (run 16). ``out_q`` drives the ``punt_data`` ports, so useful skew leaves its clock alone. The attempts are recorded in signoff/pending (``mcr:slack``) and in runs/. Still to try were a buffer on that net, a later clock on the two registers within the port skew limit, or the mux placed together.
- The project's clock tree check misses five of its ten figures. Its skew is the largest less the smallest latency, and useful skew now widens that on purpose. The plan's figures were set before useful skew, and the APB tree has no balance of its own (signoff/pending, ``clock_tree``).
- Placed timing reads -81.3 ps at SS on placement 14, against the plan's 45 ps of the period. The floorplan or RTL change that would bring it back has not been made.
- Not traced: in the ECO's first round the router stops on DRT-1231 at the same pin in runs 14 and 15. Routed again in the same session it keeps over 1,200 markers, which the second round clears.
- The SRAM views are typical-only, so every figure through a macro, the macro power and the drop are estimates (doc/integration.rst, SRAM views).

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

What changed, class by class, each in its record in runs/:

- The flow's timing was set up to read within 1.2 ps of signoff (runs, Flow timing against signoff).
- Registers are sized to what they can hold, so signoff's rtl check passes (runs, RTL registers sized to their contents).
- Scan chains are ordered in lanes with their ends at their pins (runs, Scan chain ordering).
- A power grid was designed from the current map and is fed at the bumps (runs, Power grid).
- Layer adjustments and a floorplan leave global routing without overflow, and detailed routing runs to the router's own end (runs, Route 10, Run 11 and Run 12).
- Clock gates are copied to local clusters, and the tree is built on M5 wire with every flop net balanced. The SRAMs are clocked from their own margins, the clock wire is fitted to the extraction, and useful skew is used (runs, Run 12, Run 13 and Run 14).
- Repair runs after global routing, and an ECO in two rounds on extracted parasitics also resizes slow clock buffers (runs, Run 14 and Run 15).
- Three RTL changes were made after the freeze, each with its report (RTL freeze and outline, below).

RTL freeze and outline
----------------------

The RTL was frozen at aed6919, and the freeze was declared in c3e9bb3. Three changes have been made since, each with its reason from a report (Lacerta-MCR design plan, RTL freeze):

- The copy builder's address skid (997694a).
- Registers sized to what the specification lets them hold (c30c60e). Signoff's rtl report on final 6 had left 73 registers unproved, beside RTL register bits that synthesis had removed as constant or merged (runs, RTL registers sized to their contents).
- The copy builder's header flag formed from its candidate register instead of the OR of the kept vports (1f6e6f3), for placement 12's worst path, after run 12 (runs, Run 12).

The outline is frozen with the RTL. The floorplan computed it from the frozen RTL at 52% utilization at the start: cells of 7,506.6 um2 and macros of 18,561.5 um2 in a core of 50,129.5 um2, which is 52.00%.

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - area
   * - core
     - 446.310 um
     - 112.320 um
     - 50,129.5 um2
   * - die
     - 450.630 um
     - 116.640 um
     - 52,561.5 um2

The core sits 2.16 um inside the die on every side. ``flow/settings.tcl`` holds these figures, and the floorplan script uses them instead of its own sum.
