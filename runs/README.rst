Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the specification's uncertainty, with ideal clocks before the clock tree. Area is the placed design area (standard cells, taps and macros) unless the stage is synthesis.

The history of the finals from final 6 to final 15, and the open items on final 15, are told in Run history (history.rst).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis 1
     - 71485ab
     - synthesis, ``LOCAL_VPORTS`` 64
     -
     -
     -
     -
     -
     - 11,152.6 of cells, 82,409 instances
     - First synthesis and the vport count
   * - synthesis 1b
     - 71485ab, 32 vports
     - synthesis
     -
     -
     -
     -
     -
     - 7,792.8 of cells, 54,390 instances
     - First synthesis and the vport count
   * - placement 1
     - after 9f5a198, 64 vports
     - detailed placement
     - -205.0
     - -626,632
     - -2.9
     -
     -
     - 31,425 (57%)
     - Placement 1
   * - clock tree 1
     - as placement 1
     - clock tree, stopped in repair
     - -700.6 before repair
     -
     - -128 (SS), -115 (FF)
     -
     -
     -
     - Clock tree runs
   * - placement 2
     - RTL 26e4c6c, flow 80d544b
     - detailed placement
     - -14.4
     - -22.2
     - -2.0
     -
     -
     - 28,100 (56%)
     - Placement 2
   * - clock tree 2
     - as placement 2
     - clock tree, stopped in hold repair (RSZ-0060)
     - -182.9 after repair
     - -39,107
     - -141.1 (after 12,854 buffers)
     -
     -
     -
     - Clock tree runs
   * - clock tree 3
     - after 8b9832b
     - clock tree, setup repair stopped after 22 min
     - -421 before repair
     - -35,843
     - -70 (SS), -56 (FF) before repair; +10.4 / +9.0 after a separate hold repair
     -
     -
     -
     - Clock tree runs
   * - placement 3
     - 9f75e87
     - detailed placement
     - -96.6
     - -94,625
     - -2.4
     -
     -
     - 28,275 (56%)
     - First full pass
   * - placement 4
     - RTL aed6919, floorplan 5023411
     - detailed placement
     - -42.0
     - -531
     - -11.9
     - 32,207 (probe, 3 extra iterations)
     -
     - 28,132 (56%)
     - First full pass
   * - clock tree 4
     - 5023411 (clean clone)
     - clock tree with 150 iterations of setup repair, hold repair, shift hold repair
     - -193.7
     - -20,468
     - +10.4 (SS), -21.5 (FF)
     -
     -
     - 29,507 (59%)
     - First full pass
   * - route 4
     - 9306784, on clock tree 4
     - global routing, stopped at the 11th extra iteration
     -
     -
     -
     - not converging
     -
     -
     - First full pass
   * - placement 5
     - 54835f2 (clean clone)
     - detailed placement, density 0.48, routability-driven
     - -206.8
     - -57,107
     - -12.5
     -
     -
     - 28,258 (56%)
     - First full pass
   * - clock tree 5
     - 35717c7, on placement 5
     - clock tree with 150 iterations of setup repair, hold repair (7,901 buffers), shift hold repair
     - -338.6
     - -78,882
     - +10.0 (SS), +3.9 (FF)
     -
     -
     -
     - First full pass
   * - route 5
     - ea0d9c6 route and ECO scripts, on clock tree 5
     - detailed routing, two passes
     - -421.9 after global routing
     - -208,605
     - -52.4 (SS), -82.8 (FF)
     - 7,924
     - 14,018 router markers (47,298 after the first pass)
     -
     - First full pass
   * - final 5
     - as route 5; ECO with no edit (7,082 violating endpoints)
     - fill, final database, extraction, three corners
     - -532.9 (SS, extracted)
     - -388,593
     - -49.0 (SS), -75.1 (FF)
     - 7,924
     - 14,018 router markers
     - 29,519 (59%)
     - First full pass
   * - probe 5
     - 8b88e7e probe, on placement 5
     - global routing, no clock tree, without the region adjustment
     - -287.1 on routing parasitics
     - -123,355
     - -11.3 (FF)
     - 3,365
     -
     -
     - Congestion probes
   * - placement 6
     - template macro in the south-west corner, on 99b225a
     - detailed placement and probe
     - -228.1 (-330.2 probed)
     - -44,680
     - -13.6
     - 852
     -
     - 28,252 (56%)
     - Congestion probes
   * - placement 7
     - egress pins 20 um east, on 99b225a
     - detailed placement and probe
     - -205.3 (-291.0 probed)
     - -24,389
     - -12.3
     - 4,581
     -
     - 28,281 (56%)
     - Congestion probes
   * - route 6
     - 8b88e7e, on placement 6 and its clock tree 6 (-324.2 after repair)
     - global routing, stopped before detailed routing
     - -402.0 after global routing
     - -138,219
     - -98.7 (SS), -110.9 (FF)
     - 1,535
     -
     -
     - Congestion probes
   * - placement 8
     - address skid in the copy builder, floorplan of placement 6
     - detailed placement
     - -99.7
     - -22,366
     - -12.7
     -
     -
     - 28,385 (57%), 51,310 instances after synthesis
     - Bench, mutants and coverage; plan, RTL freeze
   * - final 6
     - 99b225a, one uninterrupted ``make signoff`` on a clean clone
     - final database, GDS, hand-off views, own checks, whole signoff run in both modes
     - -532.9 (signoff, SS)
     - -387,000 (signoff, 3,694 endpoints)
     - -49.0 (SS), -75.1 (FF)
     - 7,924 (reported on the inflated capacity)
     - 13,617 router violations, 1,139 DRC markers, 796 LVS shorts
     - 29,519 (58.49% with fill and taps, own check)
     - First full pass, Whole sign-off (final 6)
   * - route 8
     - 20e38ee (clean clone), placement 8 and its clock tree 8 (-196.2 after repair)
     - global routing, first detailed-routing pass (42,475 markers)
     - -208.4 after global routing
     - -85,301
     - -75.7 (SS), -96.9 (FF)
     - 824
     -
     - 28,385 (57%) placed
     - Congestion probes
   * - synthesis 2
     - c30c60e, registers sized to their contents (against 855924d)
     - synthesis, and signoff ``rtl`` on the synthesized netlist
     -
     -
     -
     -
     -
     - 7,565.1 of cells, 51,190 instances (7,581.0 and 51,310 before)
     - RTL registers sized to their contents
   * - placement 8a, clock tree 8a
     - 855924d with scan chains in lanes from the east edge
     - clock tree and repair (9,572 hold buffers)
     -
     -
     - -69.2
     -
     -
     -
     - Scan chain ordering
   * - placement 8b, clock tree 8b
     - as 8a, flops of one clock gate kept together in each lane
     - clock tree and repair, congestion probe
     - -8.0 placed, -163.3 after the tree
     - -26.8 placed, -9,085 after the tree
     - +11.4 (SS), +7.9 (FF)
     - 1 (probe)
     -
     -
     - Scan chain ordering
   * - placement 9
     - 20e38ee with a second setup repair at placement
     - detailed placement
     - -10.3 (platform estimates; -163.9 with the fitted ones)
     - -17.7
     - -12.7
     -
     -
     - 28,421 (57%)
     - Placement 9 and route 9
   * - clock tree 9
     - as placement 9, 231 clock gates copied to 910
     - clock tree and repair
     - -82.0 after repair
     - -3,244
     - +5.9 (FF)
     -
     -
     -
     - Clock tree with gate copies
   * - clock trees T1 to T6
     - placement 9, tree settings only
     - tree before repair (T5 stopped without a report)
     -
     -
     -
     -
     -
     -
     - Clock tree with gate copies
   * - route 9
     - as clock tree 9, M5 and M7 reserve 0.15, 10 rounds against overflow
     - global routing, stopped in the incremental route after repair (GRT-0232)
     - -757.0 before repair (constraints not read again)
     - -161,101
     - -151.3 (SS), -160.7 (FF)
     - 42
     -
     -
     - Placement 9 and route 9
   * - placement 10
     - 268e975: registers sized, fitted estimates, scan ends at the pins, second setup repair
     - detailed placement
     - -64.0
     - -929
     - -13.6
     -
     -
     - 28,717 (57%)
     - Route 10
   * - clock tree 10
     - as placement 10, tree built with M5 clock wire
     - clock tree and repair
     - -140.9 after repair (-858.7 before)
     - -33,513
     - -32.2 (SS), -49.4 (FF)
     -
     -
     -
     - Route 10
   * - clock tree T9
     - placement 10, gate branches balanced with delay buffers
     - tree before repair
     - -799.8 before repair
     - -294,730
     - -75.1 (SS), -78.9 (FF)
     -
     -
     -
     - Clock tree with gate copies
   * - route 10
     - as clock tree 10, repair on global-routing parasitics
     - global routing, repair, global routing again, detailed routing (in progress at the record)
     - -177.3 before repair, -157.9 after
     - -15,904 after repair
     - +10.8 (SS), +5.6 (FF) after repair
     - 0
     - 25,111 after the first pass
     -
     - Route 10
   * - ir final 6, ir grid 1 and 2
     - final 6 with the old grid, then rebuilt with the new grid, the current limits
     - signoff ``ir``
     -
     -
     -
     -
     -
     - VDD 3.48% and VSS 5.72% (old grid), 1.16% and 1.03% (grid 2)
     - Power grid
   * - placement 11
     - d7666eb (clean clone, run 11), 12 threads
     - detailed placement
     - -64.8
     - -932
     - -13.6
     -
     -
     - 28,713 (57%)
     - Run 11
   * - clock tree 11
     - as placement 11, gate copies and early gate branches delayed
     - clock tree and repair
     - -151.2 after repair (-810.2 before)
     - -18,067
     - +10.1 (SS), -10.3 (FF)
     -
     -
     - 31,353 (63%)
     - Run 11
   * - NDR probes
     - clock tree 11, builder's rule kept on the 1,772 trunk nets or taken off
     - global routing only
     -
     -
     -
     - 0 both ways
     -
     -
     - Run 11
   * - route 11
     - as clock tree 11
     - global routing, repair, global routing again, detailed routing to the router's end (49 passes)
     - -139.1 before repair, -136.1 after
     - -8,703 after repair
     - +11.6 (SS), -0.8 (FF) after repair
     - 0
     - 2 (M4 spacing at the group table's rd_out[0] pins)
     - 31,461 (63%)
     - Run 11
   * - ECO 11, final 7
     - cc1d90d (the ECO's DRT-1231 retry), on route 11
     - ECO on extracted parasitics (460 cells, 1,188 nets rerouted in two rounds), fill, final database, GDS
     - -106.2 (flow's extraction, SS)
     - -1,652
     - +11.1 (SS), +9.4 (FF)
     -
     - 111 router markers, 53 of them shorts
     -
     - Run 11
   * - placement 12
     - 11f524a: the group table's rows 2.16 um apart, with run 11's synthesis, 3 threads
     - detailed placement and congestion probe
     - -108.8 (-78.4 probed)
     - -661
     - -13.3
     - 0 (probe)
     -
     -
     - Run 11
   * - sign-off of final 7
     - 82325be, 145c8c2, 4bfa279 (pending list and own-check scripts only), ``make signoff`` on run 11's clone
     - whole signoff run in both modes, hand-off views, own checks
     - -106.2 (signoff, SS)
     - -1,652 (36 endpoints)
     - +11.1 (SS), +9.4 (FF)
     -
     - 2 routing violations (signoff); DRC none on 111 windows; LVS clean
     - 62.8% (signoff), 62.46% (own check)
     - Run 11
   * - clock balance probes
     - placement 12's tree as the builder leaves it, two finer balances
     - clock tree before repair (one stopped in its repair, one by probe script)
     -
     -
     -
     -
     -
     - flop spread 141.0 and 109.3 ps at SS, against 78.6 on clock tree 11; not kept
     - Run 12
   * - clock tree 12
     - 1948801 (SRAM clocks advanced from their margins), on placement 12, 12 threads
     - clock tree and repair
     - -224.1 after repair (-826.2 before)
     - -48,735
     - +9.5 (SS), +7.8 (FF)
     -
     -
     - 31,629 (63%)
     - Run 12
   * - route 12
     - as clock tree 12
     - global routing, repair, global routing again, detailed routing to the router's end (9 passes)
     - -214.4 before repair, -131.4 after
     - -6,560 after repair
     - -36.1 (SS), -25.6 (FF) after repair
     - 0
     - 0 (router)
     - 31,709 (63%)
     - Run 12
   * - ECO 12, final 8
     - as clock tree 12
     - ECO on extracted parasitics (509 cells, 1,359 nets rerouted in one round), fill, final database, GDS
     - -106.2 (flow's extraction, SS)
     - -210
     - +10.6 (SS), -13.7 (FF)
     -
     - 0 router markers
     - 31,750 (63%)
     - Run 12
   * - sign-off of final 8
     - f272361 (bench, records and pending list only), ``make signoff`` on run 12's clone
     - whole signoff run in both modes, hand-off views, own checks
     - -106.2 (signoff, SS)
     - -210 (12 endpoints)
     - -13.7 (FF, one endpoint)
     -
     - routing clean (signoff); DRC none on 111 windows; LVS clean
     - 62.97% (own check)
     - Run 12
   * - placement 13
     - the copy builder's header flag from the candidates, on placement 12's floorplan, 3 threads
     - detailed placement
     - -81.3
     - -2,110
     - -12.8
     -
     -
     - 28,753 (57%)
     - Run 12
   * - placement 14, clock tree 13, route 13
     - c8c2b44 (the copy builder's header flag), clean clone, 12 threads, ``make signoff``
     - global routing; stopped in the repair after it
     - -81.3 placed; -158.6 after the tree's repair; -316.3 at global routing before repair
     - -2,110; -44,635; -81,047
     - -12.8; +11.5 (SS), +8.8 (FF); -22.8 (SS), -28.9 (FF)
     - 0
     -
     - 31,857 (64%) after the tree
     - Run 13
   * - clock tree 13b
     - every flop net balanced (b452517, uncommitted then), on placement 14, 12 threads
     - clock tree and repair, global routing and its repair; stopped before detailed routing
     - -164.4 after the tree's repair; -183.9 at global routing before repair, -156.2 after
     - -31,008; -33,639; -17,816
     - +10.9 (SS), +9.0 (FF) after the tree's repair; +5.3 (SS), -13.2 (FF) after global routing's
     - 0
     -
     - 31,924 (64%) after the tree
     - Run 13
   * - route 13b, detailed routing
     - as clock tree 13b, resumed from its global-routing database in an analysis session, 12 threads
     - detailed routing to the router's end (9 passes), extraction
     - -120.2 (extracted, before any ECO)
     - -9,863
     - +1.6 (SS), -6.1 (FF)
     - 0
     - 0 (router)
     -
     - Run 14
   * - clock tree 14
     - eab8fe5 (clock wire fitted to route 13b, useful skew, two ECO rounds), clean clone from placement 14, 12 threads, ``make signoff``
     - clock tree and repair
     - -71.1 after repair (-895.8 before)
     - -2,705
     - +10.3 (SS), +8.5 (FF)
     -
     -
     - 31,611 (63%)
     - Run 14
   * - route 14
     - as clock tree 14
     - global routing, repair, global routing again, detailed routing to the router's end (6 passes)
     - -122.8 before repair, -109.0 after; -88.8 extracted
     - -4,021 after repair; -1,549 extracted
     - -3.7 (SS), -23.5 (FF) after repair; +4.6 (SS), -16.2 (FF) extracted
     - 0
     - 0 (router)
     -
     - Run 14
   * - ECO 14, final 9
     - as clock tree 14
     - ECO in two rounds on extracted parasitics (535 and 12 cells, 1,075 and 28 nets rerouted), fill, final database, GDS
     - -3.5 (flow's extraction, SS)
     - -5.5
     - +19.8 (SS), +8.8 (FF)
     -
     - 0 router markers
     - 31,780 (63%)
     - Run 14
   * - sign-off of final 9
     - eab8fe5, the same ``make signoff``
     - whole signoff run in both modes, hand-off views, own checks
     - -3.5 (signoff, SS)
     - -5.5 (2 endpoints)
     - +8.8 (FF)
     -
     - routing clean (signoff); DRC 258 rules, GDS clean; LVS clean
     - 63.03% (own check)
     - Run 14
   * - ECO 15, final 10
     - 2e23c89, ``make signoff`` from route 14
     - ECO in two rounds (slow clock buffer resized, setup aimed at +10 ps; 553 and 15 cells, 1,124 and 38 nets rerouted), fill, final database, GDS
     - -3.5 (flow's extraction, SS)
     - -5.1
     - +19.9 (SS), +8.8 (FF)
     -
     - 0 router markers
     - 31,781 (63%)
     - Run 15
   * - sign-off of final 10
     - 2e23c89, the same ``make signoff``
     - whole signoff run in both modes, hand-off views; own checks stopped by hand, clock tree check run again
     - -3.5 (signoff, SS)
     - -5.1 (2 endpoints)
     - +8.8 (FF)
     -
     - routing clean; DRC 258 rules, GDS clean; LVS clean; clock slew 41.7 ps at TT
     - 63.40% (signoff)
     - Run 15
   * - ECO 16 tries
     - c80aab9, 9a62070, analysis sessions
     - the last ECO round at +25 ps on run 15's first round: RSZ-0074 in a buffer removal twice, then the move lists tried
     -
     -
     -
     -
     -
     -
     - Run 15
   * - ECO 16, final 11
     - 11232dd, from run 15's first round
     - the last ECO round at +25 ps without buffer insertion or removal (47 cells, 160 nets rerouted), final database; signoff run stopped
     - -5.0 (flow's extraction, SS)
     - -7.0
     - +19.9 (SS), +8.8 (FF)
     -
     - 0 router markers
     -
     - Run 15
   * - release run (run 17), final 10
     - 68d2ee2 (``v1.0``), run 15's build
     - ``make signoff`` from a clean clone: no stage rebuilt; hand-off views, whole signoff run, own checks
     - -3.5 (signoff, SS)
     - -5.1 (2 endpoints)
     - +8.8 (FF)
     -
     - routing clean; DRC 258 rules; LVS clean; clocks met; SIGNOFF OPEN, slack open
     - 63.03% (own check)
     - Run 15
   * - port-register skew probe
     - 8011bbd and 74dabb7, analysis sessions on run 15's first-round database and extraction
     - the ECO's port-register step alone, no routing: one BUFx4f in front of ``u_punt.out_q[33]`` and ``[39]`` (and a forced two-stage chain)
     - +5.7 on ``out_q[33]`` (was -7.8), the ECO's own timing
     -
     - +12.7 (FF) into the two registers
     -
     -
     -
     - Run 18
   * - ECO 18, final 12 (run 18)
     - 8011bbd, run 15's build from the route stage
     - ECO in two rounds, the last with useful skew on port registers (one BUFx4f in front of ``u_punt.out_q[33]`` and ``[39]``), final database, whole signoff run, hand-off views, own checks
     - +0.9 (signoff, SS)
     - 0
     - +9.8 (FF)
     -
     - routing clean; DRC 258 rules; LVS clean; clocks met; SIGNOFF FAIL only on the stale pending row for slack
     - 63.03% (own check)
     - Run 18
   * - release run (run 19), final 12
     - cee0edf (``v1.1``), run 18's build
     - ``make signoff`` from a clean clone: both ECO rounds rebuilt byte for byte as run 18's, final database and GDS kept; views, whole signoff run, own checks
     - +0.9 (signoff, SS)
     - 0
     - +9.8 (FF)
     -
     - routing clean; DRC 258 rules; LVS clean; clocks met; SIGNOFF PASS, 29 passed
     - 63.03% (own check)
     - Run 18
   * - record and release bars, final 12
     - cee0edf (``v1.1``), run 19's clone after its ``make signoff``
     - ``signoff run --record`` (runs/signoff.csv written), then ``signoff run --release``
     - +0.9 (signoff, SS)
     - 0
     - +9.8 (FF)
     -
     - SIGNOFF PASS, 29 passed, with the release bars
     - 63.40% (signoff)
     - Run 18
   * - run 20, final 13
     - 0ebb576 (the stage inputs of ``v1.1``), empty build folder, 12 threads
     - ``make signoff`` from synthesis to the signoff run: stages to the tree the same files as run 14's, route and later a new layout; ECO in two rounds (DRT-1231 at the same pin in the first), views, own checks
     - +1.9 (signoff, SS)
     - 0
     - +9.4 (FF)
     - 0
     - routing clean; DRC 258 rules; LVS clean; clocks met; SIGNOFF PASS, 29 passed; own clock tree check 5 of 10 missed
     - 63.03% (own check)
     - Run 20
   * - route 20, repeats a to d
     - 0ebb576 (a, b) and 6e6bc07 (c, d; the route stage unchanged), run 20's ``4_cts.odb``, 12 threads each, two side by side
     - the route stage's script up to the database after repair on global-routing parasitics
     -
     -
     -
     -
     -
     -
     - Run 21 (the route stage's repair, repeated): six runs, six different files, all differing in one 1.3 MB stretch, already right after the repairs
   * - run 21
     - 445ee4a (dc53e84: the ECO resizes only), run 20's build folder copied in, 12 threads
     - ECO from route 20, stopped in its second round
     - -25.6 extracted after the first round; -9.2 on the second round's own timing
     - -293.8
     - +8.9
     -
     -
     -
     - Run 21
   * - run 22, final 14
     - 2319c24 (three ECO rounds, the last resizing only), run 20's build folder copied in, the tree and route stamps rewritten by hand, 12 threads
     - ``make signoff`` from the ECO stage on route 20: rounds 1 and 2 the same files as run 20's, round 3 three cells resized; views, own checks, signoff run
     - +13.2 (signoff, SS)
     - 0
     - +10.0 (FF)
     - 0
     - routing clean; DRC 258 rules; LVS clean; clocks met; SIGNOFF PASS, 29 passed; own clock tree check 5 of 10 missed
     - 63.03% (own check)
     - Run 21 (Run 22: a third round)
   * - route 20, repeats e and f
     - 014af17, run 20's ``4_cts.odb``, one thread each, two side by side
     - the route stage's script up to the database right after the repairs on global-routing parasitics
     -
     -
     -
     -
     -
     -
     - Run 23 (the route stage's repair at one thread): the two files the same byte for byte
   * - route 23, detailed routing g and h
     - 014af17's route stage, run 23's ``5_2_repair.odb`` read in a new session, 12 threads, one after the other
     - the route stage's detailed routing call alone, stopped in its first iteration (g at 90%, h after it)
     -
     -
     -
     -
     - 27,855 markers after the first iteration (h); run 23's own route 28,024
     -
     - Run 23 (Detailed routing from the database, twice): g and h the same markers as far as g went, both other than run 23's in-session route from 30% on
   * - run 23, final 15
     - 014af17, empty build folder, 12 threads
     - ``make signoff`` from synthesis: stages to the tree the same files as run 20's but for two cells' orientations in ``3_place.odb``, route a new layout, three ECO rounds (DRT-1231 at the same pin in the first); views, own checks, signoff run
     - +11.6 (signoff, SS)
     - 0
     - +10.0 (FF)
     - 0
     - routing clean; DRC 258 rules; LVS clean; clocks met; SIGNOFF PASS, 29 passed; own clock tree check 5 of 10 missed
     - 63.03% (own check)
     - Run 23
   * - ECO round test on route 23
     - 5bfa6e5's split round, run 23's ``5_route.odb`` and extraction, 12 threads
     - ECO round 1 edits saved, then routed in a new session: guides read from the database, DRT-1231 on the same pin, the retry routing on (stopped at 30% of its first pass)
     -
     -
     -
     -
     -
     -
     - Run 24; DRT-1231
   * - placement test
     - 5bfa6e5, run 23's ``3_1_global_place.odb``, 12 threads
     - placement with the spare cells
     - -81.3
     - -2,230.4
     - -12.8
     -
     -
     - 28,896 (58%)
     - Run 24: the same file as run 24's placement
   * - route 20, repeats i to l
     - 014af17's route stage, run 23's ``4_cts.odb``, two side by side, then two more
     - the route stage's script to the database after each repair, at 12 threads (i, j) and with setup repair at one thread (k, l)
     - -23.7 (own timing after setup repair)
     -
     -
     -
     -
     -
     - Run 24: four different files after setup repair, the same moves and instances
   * - run 24
     - 5bfa6e5, empty build folder, 12 threads
     - ``make signoff`` to the ECO's second round, stopped there with RSZ-0074; spare supplies and spare flop clocks found open afterwards
     - -41.0 (extracted, before ECO round 2)
     - -311.0
     - +9.0 (FF)
     - 0
     - route 24 no marker; ECO round 1 no DRT-1231, no marker
     - 28,896 (58%) at placement
     - Run 24
   * - route 24 repeat
     - 5bfa6e5's route stage, run 24's ``4_cts.odb``, 12 threads, beside run 24's detailed routing
     - the route stage's script to ``5_2_repair.odb``
     - -130.7 (after repair and global routing again)
     -
     -
     - 0
     -
     -
     - Run 24: the same global routing, a repaired file 12 bytes shorter with the same instances, connections and guides
   * - placement test 2
     - 2376097, run 23's ``3_1_global_place.odb``, 12 threads
     - placement with the fixed spare cells
     - -81.3
     - -2,230.4
     - -12.8
     -
     -
     - 28,896 (58%)
     - Run 26: the same file as run 26's placement
   * - ECO round 2 tests on run 24b
     - d0648a3 and variants, run 24b's first-round database and extraction, edit session alone
     - the second round's edits with rebuffering kept three ways (each stopped on RSZ-0074), then with useful skew on any failing register
     - +10.5 (the round's own timing, useful skew on any failing register)
     -
     - +10.0
     -
     -
     -
     - Run 24
   * - run 26, final 16
     - 2376097, empty build folder, brought to d0648a3 before the ECO stage, 12 threads
     - ``make signoff`` from synthesis with ``SIGNOFF_RECORD=1``: spare cells, route 26, three ECO rounds (DRT-1231 on ``u_table_access.data_q[126]/SI`` in the first), views, own checks, signoff run
     - -53.4 (flow, extracted, SS)
     - -327.1
     - +10.0 (FF)
     - 0
     - route 26 no marker; ECO rounds routed to no marker; own clock tree check, as revised, 4 of 12 missed
     - see Run 26
     - Run 26
   * - tree stage repeat on placement 26
     - 2376097's tree stage, run 26's ``3_place.odb``, 12 threads, beside run 26's detailed routing
     - the tree stage
     -
     -
     -
     -
     -
     -
     - Run 26: the same three databases as run 26's
   * - placement 15
     - 5abc01d (branch ``placed-timing``), 3 threads
     - placement: the walker's node checks per bank ahead of the bank mux
     - -214.9 (copy builder, ``c_candidates`` update)
     - -9,798
     - -13.6
     -
     -
     - 28,761 (57%)
     - Placements 15 to 17
   * - placement 16
     - be0bec6 and 5abc01d (branch ``placed-timing``), 3 threads
     - placement: and the pick stage's registered candidate counts
     - -351.0 (``c_candidates`` update, across the strip twice)
     - -70,861
     - -13.8
     -
     -
     - 28,747 (57%)
     - Placements 15 to 17
   * - placement 17
     - e06930e (branch ``placed-timing``), 3 threads, fourth try
     - placement: and the vport table in an 80 x 80 um region at the south-west corner
     - -44.7 (node memory into the walker's node queue)
     - -801
     - -11.0
     -
     -
     - 28,815 (57%)
     - Placements 15 to 17
   * - clock tree 17
     - 75ee168 (branch ``placed-timing``), on placement 17, 12 threads
     - tree and its repair, region kept through every legalization
     - -191.7 (the vport table's counters)
     - -24,351
     - +7.1 (FF)
     -
     -
     -
     - Placements 15 to 17
   * - placement 18
     - 5aa7e79, 12 threads, run 27's first start (stopped in its tree stage)
     - placement: vport tags in a snapshot loaded with the pick stage's candidates
     - -449.8 (``c_candidates`` update)
     - -350,651
     - -12.6
     -
     -
     - 29,167 (58%)
     - Placements 18 to 22
   * - placement 19
     - 5aa7e79 with the tag picked by a tree (not on main), 6 threads
     - placement
     - -414.5 (``c_candidates`` update)
     - -230,295
     - -12.4
     -
     -
     - 29,106 (58%)
     - Placements 18 to 22
   * - placement 20
     - 14b1d23, 6 threads
     - placement: vport attributes read as a node is taken, tags in two banks
     - -386.4 (pick stage's load into ``c_handle``)
     - -10,133
     - -13.1
     -
     -
     - 29,329 (59%)
     - Placements 18 to 22
   * - placement 21
     - copy builder of f5909b5 on 9abf5e3 (not on main), 6 threads
     - placement: control without the vport mend
     - -218.6 (pick stage's load into ``c_handle``)
     - -6,235
     - -12.9
     -
     -
     - 28,862 (58%)
     - Placements 18 to 22
   * - placement 22
     - c4d9477, 4 threads
     - placement: the frame fields in the node banks too
     - -117.9 (core reset into ``ev_invalid_members``)
     - -3,758
     - -13.4
     -
     -
     - 29,417 (59%)
     - Placements 18 to 22
   * - run 27
     - c4d9477, empty build folder, 12 threads (third start)
     - ``make signoff``, stopped after the route stage's repaired database
     - -274.4 (vport table counters, global-route estimates)
     - -122,008
     - -20.0 (FF)
     - 0
     -
     - 29,417 (59%) at placement
     - Run 27
   * - run 28
     - 95d86c4 (c4d9477's stage inputs), run 27's build folder copied, 10 threads
     - detailed routing of run 27's ``5_2_repair.odb`` by the route stage's own command, stopped in the router's eleventh pass; no routed database
     -
     -
     -
     -
     - 42,088 markers after pass 0, 2,390 after pass 10
     -
     - Run 28
   * - run 29
     - de018f6, run 27's build folder to the placement copied, 10 threads
     - ``make route``: the tree with every slow clock pin buffered, the route stage, detailed routing stopped in its 47th pass; no routed database
     - -216.1 (copy builder prune stage from the walker's read pointer, global-route estimates)
     - -22,573.6
     - -14.7 (FF)
     - 21 (second global route)
     - 35,576 markers after pass 0, 2 after pass 45
     -
     - Run 29
   * - run 30
     - 47931f2 (de018f6's stage inputs), run 29's build folder copied, 10 threads
     - detailed routing of run 29's ``5_2_repair.odb`` to pass 45, then ``make signoff``: ECO rounds 1 and 2, stopped in round 3; no final database
     - -1,124.6 (after ECO round 1, extracted, on nets that its routing lengthened); -197.1 before the ECO
     - -186,012.1
     - -30.4 (FF, before the ECO)
     -
     - route 2 markers after pass 45 (the same passes as run 29); ECO round 1 none, round 2 6,985
     -
     - Run 30
   * - run 31
     - ec8221c, empty build folder, 10 threads; ECO round 1 at 5cf32af (no routed database)
     - ``make route`` with detailed routing bounded at pass 21, then the ECO's first round with the routed wires detached during its global route
     - -216.1 (route stage, global-route estimates); -197.1 extracted before the ECO
     - -22,573.6
     - -14.7 (FF, route stage); -30.4 (FF, before the ECO)
     - 21 (second global route); none in the ECO's global route
     - route 16 markers after pass 21 (run 29's passes); ECO round 1 796 markers after pass 12, stopped in pass 13
     - 29,417 (59%) at placement
     - Run 31

Pictures
--------

In the layout pictures a standard cell takes the unit of its instance name. Gates lose their hierarchy in synthesis, so a gate without a unit prefix takes the unit that most of its neighbours carry. When a fifth of the named cells of placement 8 had their names removed, 92% of them got their own unit back this way.

- ``place_22.png`` is the placement stage's own picture of placement 22, run 27's placement (``reports/3_place.png``).
- ``place_16.png`` and ``place_17.png`` are the placement stage's own pictures of placements 16 and 17 (``reports/3_place.png`` of each run): the vport table along the south band between two halves of the copy builder, and the table in its region with the copy builder in one band.
- ``place_8.png`` is the placed layout of the route 8 run, which repeated placement 8, drawn by ``make place-picture`` from a copy of that run's ``3_place.def``.
- ``final_16_units.png`` is the final layout of final 16, with the 64 spare groups in black, drawn by ``make final-picture`` in run 26's ``make signoff``, from an empty build folder. ``spare_cells_final_16.rst`` gives each group's place on it.
- ``final_15_units.png`` is the final layout of final 15, drawn by ``make final-picture`` in run 23's ``make signoff``, from an empty build folder.
- ``final_14_units.png`` is the final layout of final 14, drawn by ``make final-picture`` in run 22's ``make signoff``.
- ``final_12_units.png`` is the final layout of final 12, the database of release 1.1, drawn by ``make final-picture`` in the release run (run 19).
- ``final_10_units.png`` is the final layout of final 10 (run 15), the database of release 1.0, drawn by ``make final-picture`` in run 15's clone after that run.
- ``final_9_units.png`` is the final layout of final 9 (run 14), drawn by ``make final-picture`` in that run's ``make signoff``.
- ``final_8_units.png`` is the final layout of final 8 (run 12), drawn by ``make final-picture`` in that run's ``make signoff``.
- ``final_7_units.png`` is the final layout of final 7 (run 11), drawn by ``make final-picture`` in that run's ``make signoff``.
- ``final_6_units.png`` is the final layout of final 6, drawn by ``make final-picture`` from a copy of its ``6_final.def``.
- ``congestion_route_8.png`` is the global-routing overflow of route 8, drawn by ``make congestion-picture`` from copies of its ``5_congestion.rpt`` and ``5_1_global_route.odb``. The report's gcells add up to 798 of overflow, where the router's total over the layers is 824.
