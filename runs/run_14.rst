Run 14
======

Run 14 is ``make signoff`` at 12 threads (signoff at 10 cores, the side checks at 4) in a clean clone of eab8fe5, started from placement 14, whose stage stamps (RTL, synthesis, floorplan, grid and placement scripts) are the same at eab8fe5 as at c8c2b44, where run 13 made it. Its stages are clock tree 14, route 14, ECO 14 and final 9. What it changes was found on route 13b, which was taken through detailed routing first.

Route 13b: detailed routing and extraction
------------------------------------------

Route 13b (clock tree 13b, the per-net clock balance) had been stopped after global routing's repair. Its detailed routing was run from that stage's database (5_2_repair.odb) with the route stage's own lines from the antenna check on, at 12 threads, in an analysis session beside other work:

.. code-block:: text

   pass      0       1      2    3   4   ...
   markers   28,412  5,025  3,610  167  18  10  5  5  0
   44.6 minutes, peak 36.4 GB; 1,002,915 um of wire, 912,175 vias

Extracted (the flow's own extraction, func mode, SS and FF loaded in one session), before any ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - route 13b
     - run 12 (route 12, before its ECO)
   * - setup WNS / TNS at SS
     - -120.2 ps / -9.86 ns
     - -116.5 ps / -2.93 ns
   * - hold WNS at FF
     - -6.1 ps
     - -18.6 ps
   * - worst setup endpoints
     - the ingress header gate's copies (``in_tvalid`` into ``u_header_gate`` ENA, -120.2 ps), then ``c_inner_length`` (-117.5 ps)
     - ``c_header_pending``
   * - core_clk flops at SS, min / 1st percentile / median / 99th / max (ps)
     - 414.1 / 417.9 / 456.3 / 512.2 / 527.2
     - (final 8: 108.5 ps of spread)
   * - port registers more than 44.65 ps from their mean at SS
     - 263 of 2,304, all late (mean 449.8 ps, latest 519.1 ps)
     - 3 of 2,304 (final 8, the same count; signoff read one)

Port registers by their distance from the mean arrival at SS, with how many sit behind the clock balance's buffers (the registers that any timed port reaches through logic, found through the netlist; 2,304 of them are clocked by core_clk):

.. list-table::
   :header-rows: 1

   * - from the mean (ps)
     - clock tree 13b, estimated
     - route 13b, extracted
     - final 8, extracted
   * - under -44.65
     - 0
     - 0
     - 3
   * - -44.65 to -20
     - 0
     - 548 (104 behind balance buffers)
     - 251 (144)
   * - -20 to 0
     - 1,090 (753)
     - 1,033 (745)
     - 811 (641)
   * - 0 to 20
     - 1,209 (808)
     - 138 (127)
     - 1,199 (1,199)
   * - 20 to 44.65
     - 5 (0)
     - 322 (322, with 847 buffers)
     - 40 (40)
   * - over 44.65
     - 0
     - 263 (263, with 707 buffers)
     - 0

On the estimated tree the port registers lay within -20 and +44.65 ps; once routed, every late one sits behind two or three balance buffers. The balance chains were sized on estimates that made the long branches too slow, so the nets near the root, which it delayed, came out late.

Clock wire estimate
~~~~~~~~~~~~~~~~~~~

The tree stage timed clock wire at 32.8 ohm/um and 0.213 fF/um, final 6's routed average. On route 13b's placement each flop's SS arrival was estimated with other clock wire figures and compared with its arrival on route 13b's extraction (13,971 core_clk flops, clock gates left out, one session):

.. list-table::
   :header-rows: 1

   * - clock wire (ohm/um, fF/um)
     - estimated less extracted, mean (ps)
     - standard deviation (ps)
     - estimated 1st / 99th percentile (ps)
   * - 32.8, 0.213 (the tree stage's)
     - +72.6
     - 24.4
     - 518.0 / 557.2
   * - 25, 0.213
     - +45.1
     - 14.7
     - 479.2 / 537.8
   * - 20, 0.213
     - +27.3
     - 9.1
     - 453.8 / 530.1
   * - 17, 0.20
     - +8.0
     - 6.7
     - 429.2 / 515.9
   * - 15, 0.213
     - +9.3
     - 6.7
     - 427.4 / 519.9
   * - 15, 0.19
     - -5.4
     - 6.6
     - 412.3 / 506.5
   * - 13, 0.20
     - -5.9
     - 7.7
     - 408.7 / 509.7
   * - 12, 0.213
     - -1.4
     - 8.4
     - 411.6 / 515.5
   * - 25, 0.18
     - +20.8
     - 12.5
     - 453.1 / 517.7
   * - 20, 0.18
     - +4.7
     - 7.7
     - 430.0 / 511.4
   * - **18, 0.18**
     - **-1.9**
     - **6.6**
     - **420.2 / 505.1**

The extraction's own 1st and 99th percentiles are 417.8 and 512.2 ps. The back-end stages now time clock wire at 18 ohm/um and 0.18 fF/um once the tree is built (``set_backend_parasitics`` in flow/scripts/backend.tcl); placement, where clocks are ideal, keeps its figures. The fit is taken on the same layout that it is judged on, so run 14 is its first test on a tree built with it.

The pick registers
~~~~~~~~~~~~~~~~~~

Route 13b's worst path at global routing, ``c_candidates[0]`` into ``c_inner_length[12]``, was traced on placement 14. The pick registers' gate (``u_pick_gate``) drives two leaf buffers beside it at (25 um, 25 um), 4 flops each, at 537.2 ps late arrival on the estimate; the 406.4 ps in the report is the capture clock's early arrival on global-routing parasitics, with the 0.95 early derate. The registers are not clocked unusually early: the path is long. The candidate registers lie at x = 276 to 397 um beside the node memory, the pick registers at x = 22 to 50 um beside the header and template stages that read them, and the pick stage's load enable crosses the 300 um between them through the member tree (856 ps of data path, about 250 ps of it wire buffers). The registers that the pick registers feed are close to them, so their launched paths have margin; that is what the useful skew below takes.

Useful skew
~~~~~~~~~~~

``flow/scripts/useful_skew.tcl`` clocks a register later where its setup fails and the paths it launches have margin: its clock pin, and those on its net that can take the same delay, go behind a chain of BUFx4f, one for each 19 ps of the smaller of the deficit and the launch margin less 15 ps, at most 10. Registers on port paths and macros keep their clock. It runs in the tree stage after the first setup repair, and the setup repair runs again before hold repair. A first version was tried on clock tree 13b's database after its repair (func, SS and FF, 3 threads beside other runs, no repair after it):

.. code-block:: text

   useful skew: 2760 registers on port paths keep their clock
   useful skew pass 1: 338 failing registers, 190 delayed in 98 groups with 269 buffers
   useful skew pass 2: 336 failing registers, 99 delayed in 54 groups with 60 buffers
   useful skew pass 3: 336 failing registers, 12 delayed in 8 groups with 8 buffers
   setup at SS: -180.1 ps / -30.8 ns before, -161.8 ps / -17.7 ns after; hold at FF -114.8 ps after (no hold repair)

That version took the launch margin from the last path group that the timer returned, not the smallest, and could delay a register into a failing path of another group; the committed one takes the smallest and stops after two passes, since the third moved 8 registers. The worst path after it was the ingress header gate's enable from ``in_tvalid``, which useful skew leaves alone (a port path into a clock gate).

ECO in two rounds
~~~~~~~~~~~~~~~~~

On final 8 the ECO's hold repair ended at +10.0 ps on its own timing (389 hold buffers), and the final database read -13.7 ps at FF into the header store's upper macro through one of them: the repair times a new cell's wires by wire-load model until they are routed. The ECO stage now runs twice, the second round on the extraction of the first one's routed result (flow/backend.mk, flow/scripts/eco.tcl).

Clock tree 14
-------------

The tree stage on placement 14 at 12 threads, with the fitted clock wire, the balance as in clock tree 13b, and useful skew:

.. code-block:: text

   clock balance pass 1: reference 470.2 ps, 1692 nets delayed with 2080 buffers
   clock balance pass 2: reference 470.2 ps, 15 nets delayed with 15 buffers
   clock slew: 2 nets with pins over 60 ps at SS, 2 buffers added
   setup repair:  2,437 endpoints, ending at -128.0 ps (533 endpoints, -14.4 ns), worst c_inner_length[14]
   useful skew pass 1: 313 failing registers, 152 delayed in 74 groups with 166 buffers
   useful skew pass 2: 312 failing registers, 66 delayed in 31 groups with 31 buffers
   setup repair:  533 endpoints, ending at -69.6 ps (170 endpoints, -1.98 ns), worst m_word[298]
   hold repair:   7,792 endpoints, 3,553 buffers (+2.3% area), ending at +10.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree 13b
     - clock tree 14
   * - reference of the balance (99th percentile at SS, estimated)
     - 552.1 ps
     - 470.2 ps
   * - balance buffers
     - 3,636
     - 2,095
   * - core_clk flops at SS on the estimated tree, min / mean / max (ps)
     - 524.3 / 543.1 / 620.9
     - 456.7 / 468.4 / 511.6
   * - gated / free flops, spread at SS (ps)
     - 44.9 / (96.6 overall)
     - 36.3 / 54.5
   * - core_clk flops at FF, min / mean / max (ps)
     -
     - 274.4 / 291.9 / 334.6
   * - apb_clk flops at SS, spread (ps)
     -
     - 103.4 (free flops 291.2 to 394.7; the balance serves core_clk only)
   * - after the tree's repair, setup WNS / TNS at SS
     - -164.4 ps / -31.0 ns
     - -71.1 ps / -2.71 ns
   * - after the tree's repair, hold SS / FF (ps)
     - +10.9 / +9.0
     - +10.3 / +8.5
   * - shift mode after its repair, setup SS / hold SS / hold FF (ps)
     -
     - +442.4 / +12.0 / +10.1
   * - design area after repair
     - 31,924 um2
     - 31,611 um2 (63%)
   * - global routing before repair, setup WNS / TNS at SS
     - -183.9 ps / -33.6 ns
     - -122.8 ps / -4.91 ns
   * - global routing, overflow and use of the derated tracks
     - 0, 26.57%
     - 0, 26.28% (1,133,607 um)

The worst path after the tree's repair is the walker's read pointer into the copy builder's transport register (``read_ptr_q[0]`` into ``m_word[298]``, -71.1 ps), with 157.7 ps of estimated wire into the last pin (476.9 ps of slew there, for the global-routing repair's design pass); the pick registers follow at -55.0 ps.

Route 14
--------

Global routing's repair (369 setup endpoints: 625 cells resized, 43 buffers added, 7 removed; 203 hold buffers) ended at -23.7 ps on its own view; global routing again, without overflow (26.35%), then read -109.0 ps and -4.02 ns at SS, with hold -3.7 ps (SS) and -23.5 ps (FF). The worst path was then the node memory's bank select into the table access data register (``bank_q[0]`` into ``data_q[73]``): the bank registers lie at x = 220 to 386 um, the data register at x = 177 to 226 um, and the read data's bank mux crosses the node memory's width. Detailed routing ran to its own end:

.. code-block:: text

   pass      0       1      2      3    4   5
   markers   28,015  5,163  3,717  215  24  0
   45.1 minutes at 12 threads, peak 37.8 GB; 992,691 um of wire, 889,732 vias

ECO 14 and final 9
------------------

.. code-block:: text

   round 1, on route 14's extraction:      -88.8 ps / -1.55 ns at SS, hold -16.2 ps at FF; 60 setup and 16 hold endpoints
            setup repair to -3.9 ps (80 cells resized), 534 hold endpoints to +10.0 ps (12 buffers); 535 cells, 1,075 nets rerouted
            detailed routing stopped once on DRT-1231 (u_vport_table.g_counter[14].high_q[18]/SE), that net's wire destroyed, routed again
   round 2, on round 1's extraction:       -13.9 ps / -33.6 ps at SS, hold +9.9 ps (SS) and +7.7 ps (FF)
            setup repair to +0.1 ps (5 endpoints, 2 cells resized), hold to +10.0 ps (11 cells); 12 cells, 28 nets rerouted

Round 1's detailed routing stopped once on DRT-1231 and, routed again, ended after 65 passes with 1,295 markers (725 shorts, 399 end-of-line keep-outs, the rest spacing, spread over the whole strip); round 2's detailed routing, from that database, ended with none (60, 6, 4, 0). What made round 1's second routing stall was not traced.

Final 9, on the flow's extraction (31,780 um2 of design area, 63%):

.. code-block:: text

   func on extracted parasitics (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss           -3.5       -5.5       19.8        0.0
   func   tt          116.2        0.0       15.2        0.0
   func   ff          159.7        0.0        8.8        0.0
   shift  ss          494.1        0.0       19.8        0.0
   shift  tt          612.3        0.0       15.2        0.0
   shift  ff          680.0        0.0        8.8        0.0

The two failing endpoints are punt output registers, ``u_punt.beat_q[4]`` into ``u_punt.out_q[33]`` (-3.5 ps) and ``beat_q[0]`` into ``out_q[39]`` (-2.0 ps): launched at 466.2 ps and captured at 386.6 ps (early arrival), through a punt data mux whose OA211x2 drives 26 fF at 121 ps of slew. Round 2 had repaired them to +0.1 ps on its own timing, and rerouting its 28 nets took 3.6 ps. ``out_q`` drives the ``punt_data`` ports, so useful skew leaves its clock alone.

Clocks on final 9, flow's extraction (flops' late arrival, with derates, flow/scripts/report.tcl):

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       892    437.4    458.6    529.3     91.9      87.8
   core_clk  ss     gated    13064    433.3    458.2    599.7    166.5      35.6
   core_clk  ss     flops    13956    433.3    458.3    599.7    166.5      87.8
   core_clk  ff     flops    13956    268.9    292.3    385.7    116.8      87.8
   apb_clk   ss     flops      320    286.5    305.9    373.7     87.2      46.4

The maximum is now set by useful skew, which clocks some registers up to 190 ps late on purpose, so the spread no longer measures the balance. Port registers, the 2,304 core_clk registers that a timed port reaches through logic, found through the netlist, and timed without derates as signoff words its port skew (on final 8 this read ``eg_tdata[62]`` at -48.9 ps where signoff read -47.0 ps, and ``eg_tdata[300]`` at -20.8 ps at FF where signoff read -19.1 ps):

.. code-block:: text

   SS: mean 432.1 ps, earliest u_ingress.first_data_q[121] -19.4 ps, latest u_ingress.ready_q +23.6 ps, none beyond 44.65 ps
   FF: mean 277.2 ps, earliest u_copy_builder.eg_tdata[142] -16.6 ps, latest u_ingress.ready_q +23.3 ps

Clock-pin slew at TT: one pin of 14,291 over 60 ps, ``u_walker.d_walk_q/CLK`` at 68.8 ps on a balance net (``clknet_balance_26119852``, nine pins, the others at 48 to 50 ps). The slow-edge step runs on the tree's estimate at SS, and with the fitted clock wire that estimate no longer finds this pin.

Sign-off of final 9
-------------------

``make signoff`` went on from the final database in the same clone and ran the whole signoff run at 10 cores (1,474 s) beside the hand-off views and the project's own checks at 4 threads:

.. code-block:: text

   SIGNOFF OPEN mcr (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack   setup/func/SS   -0.003507 ns (at least 0), u_punt.beat_q[4]/QN to u_punt.out_q[33]/D; 2 of 46804 endpoints miss, by 0.005473 ns in all
           setup/func/TT   +0.11697 ns; setup/func/FF +0.15982 ns; setup/shift/SS +0.49413 ns
           hold/func/SS    +0.019801 ns; hold/func/TT +0.015181 ns; hold/func/FF +0.008756 ns; hold/shift/FF +0.008756 ns
   clocks  slew/func/TT    68.844 ps (at most 60), u_walker.d_walk_q/CLK; 1 of 14276 pins over (the same in shift)
           port_skew/func/SS/core_clk 0.022567 ns (at most 0.04465), u_ingress.first_data_q[121]/CLK at 0.4027, mean 0.4252
           port_skew/func/TT/core_clk 0.021026 ns; port_skew/func/FF/core_clk 0.021811 ns; apb_clk 0.064427 ns at SS (at most 0.2)
   routing 6 of 6 items passed; drc: 258 rules run, gds/wires and gds/cells clean; lvs 7 of 7
   power   66.55 mW at TT on the workload run; ir 1.658% (VDD), 1.858% (VSS)
   size    47,773 cells, buffers and ties aside; 993,162 um of wire, 892,904 vias

.. code-block:: text

   flow                       pass   11342 s   (from placement 14: tree, route, two ECO rounds, final, GDS)
   handoff                    pass     650 s
   handoff_negative           pass      18 s
   own_checks                 pass     132 s   (scan shift through all 16 chains, SLVT 6.25%, utilization 52.17% to 63.03%, 15 macros)
   own_checks_negative        pass     152 s
   clock_tree                 FAIL     119 s
   clock_tree_negative        pass     126 s
   four_state                 pass       2 s
   final_picture              pass       8 s
   signoff_run                pass    1474 s

The project's clock tree check on final 9:

.. code-block:: text

   FAIL clock_tree core_clk ss insertion: 458.3 ps (at most 450)
   FAIL clock_tree core_clk ss skew: 166.5 ps (at most 80)
   PASS clock_tree core_clk ss macros: -14.7 ps (at most 30)
   FAIL clock_tree core_clk ff insertion: 292.3 ps (at most 280)
   FAIL clock_tree core_clk ff skew: 116.8 ps (at most 50)
   PASS clock_tree core_clk ff macros: 8.0 ps (at most 30)
   PASS clock_tree apb_clk ss insertion: 305.9 ps (at most 350)
   FAIL clock_tree apb_clk ss skew: 87.2 ps (at most 60)
   PASS clock_tree apb_clk ff insertion: 191.4 ps (at most 220)
   PASS clock_tree apb_clk ff skew: 54.3 ps (at most 60)

Against final 8 (run 12): setup at SS from -106.2 ps (12 endpoints) to -3.5 ps (2); hold at FF from -13.7 ps to +8.8 ps; port skew at SS from 47.0 ps to 22.6 ps, which now passes; clock slew at TT from 58.7 ps to 68.8 ps, which now fails on one pin; power 72.5 to 66.5 mW; IR 1.71% / 1.83% to 1.66% / 1.86%.

What is left, and the next step for each:

- Setup, -3.5 ps on two punt output registers. A third ECO round on final 9's extraction, or a setup margin in the second round that covers its reroute (3.6 ps here), would judge it; neither has been run.
- Clock slew, one pin at 68.8 ps at TT. The slow-edge step should judge the fitted estimate against a lower limit, or run again after the balance and useful skew, on both of which the pin sits; not yet run.
- The project's clock tree check. Its skew figure, largest less smallest latency, now measures useful skew as well as the balance; the plan's figures have not been derived again for a tree with useful skew, and the apb_clk tree has no balance of its own.
- Round 1 of the ECO left 1,295 router markers after DRT-1231 and its retry, which round 2 cleared; the cause was not traced.
