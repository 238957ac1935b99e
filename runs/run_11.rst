Run 11
======

Run 11 is one clean clone of commit d7666eb, built at 12 threads from synthesis to the routed database by ``make route``. Its ECO stage then stopped in detailed routing with DRT-1231 (a pin without an access point), and the clone was moved forward to cc1d90d, whose only changes are the ECO's retry for that error and a probe target, so that ``make final`` redid the ECO stage alone and went on to the final database; ``make signoff`` then found every stage up to date and ran the signoff run, the hand-off views and the project's own checks. It is the first run of the closure flow through every stage: the RTL with registers sized to their contents, the fitted wire estimates, scan chains in lanes with each clock gate's flops kept together, the power grid designed from the current map, gate copies with the tree settings of Clock tree with gate copies, early gate branches delayed (clock balance), repair on global-routing parasitics, detailed routing to the router's own end, and the ECO on extracted parasitics. Its stages are named placement 11, clock tree 11, route 11, ECO 11 and final 7.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - area (um2)
     - note
   * - placement 11
     - -64.8
     - -932
     - -13.6
     - 28,713 (57%)
     - 58,351 cells; worst ``m_word[259]`` into ``c_header_pending`` as on placement 10, then the node memory's read data into the walker's request register (-49.0)
   * - clock tree 11, before repair
     - -810.2
     - -234,714
     - -72.7 (SS), -82.0 (FF)
     -
     - 231 clock gates copied to 882, 512 gate branches delayed with 834 buffers
   * - clock tree 11, after repair
     - -151.2
     - -18,067
     - +10.1 (SS), -10.3 (FF)
     - 31,353 (63%)
     - worst into ``c_header_pending``; shift mode +493.8 ps setup, +11.9 / +9.8 ps hold

The tree on estimated parasitics (``reports/clock_tree.rpt`` of the run), latency of the rising edge at the clock pins:

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     macro       15    507.3    530.8    563.1     55.8      29.6
   core_clk  ss     flops    13956    497.0    537.0    575.6     78.6      31.7
   core_clk  ff     macro       15    316.9    341.3    364.1     47.2      29.6
   core_clk  ff     flops    13956    308.0    347.5    399.2     91.2      31.7
   apb_clk   ss     flops      320    342.4    355.9    446.3    103.8      48.6
   apb_clk   ff     flops      320    224.5    230.4    293.5     68.9      48.6

Skew at SS (78.6 ps) meets the plan's 80 ps on estimates, as T9 did on placement 10; insertion (537.0 ps against 450) and skew at FF (91.2 against 50) do not.

Global routing and its repair
-----------------------------

Global routing ended without overflow in 2 minutes 36 seconds (25.66% of the derated tracks, 1,107,642 um).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
   * - after global routing, before repair
     - -139.1
     - -13,926
     - -25.6 / -20.2
   * - after setup repair (812 cells resized, 66 buffers)
     - -90.4
     - -8,819
     -
   * - after hold repair (758 buffers), legalization and global routing again (0 overflow, 1,110,823 um)
     - -136.1
     - -8,703
     - +11.6 / -0.8

Route 10 read -177.3 ps before this repair and -157.9 ps after it, with 135 ps of clock skew on its worst path; the branch balance took 38 ps off the figure before repair. The worst path is again the node memory's bank select ``bank_q[1]`` into the table access data register ``data_q[83]``, launched at 509.3 ps and captured at 437.6 ps: 72 ps of skew, a 126 ps buffer on the long wire from the node cluster and a BUFx3 driving 35 fF at 108 ps of slew. Global routing again after the repair costs 46 ps on this path (-90.4 to -136.1 ps): the repair sized for the first route's wires.

Hold repair found 901 endpoints, the worst a scan input of the copy builder (``func`` leaves scan_en free), and electrical repair 12 slew misses. The stage's log carries no times, so the repair steps were not timed one by one.

Detailed routing
----------------

The router ran to its own end in 56 minutes 19 seconds at 12 threads (peak 36.8 GB), 49 passes, 968,972 um of wire and 863,810 vias. Markers after each pass (``reports/5_route_passes.txt`` of the run):

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 25,573
     - 15.9
   * - 1
     - 4,708
     - 15.8
   * - 2
     - 3,370
     - 8.4
   * - 3
     - 147
     - 4.5
   * - 4
     - 9
     - 0.6
   * - 5 to 48
     - 3, then 2 from pass 7 on
     - under 1 each

After pass 0 the markers sat mostly on M2 (eolKeepOut 8,118, Recheck 3,448, Short 2,777, EOL 1,646), the pin-access layer, and the router cleared them in its first four passes. The two left are the same fault twice:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_group_table.g_way\[2\].u_way.u_macro net:u_group_table.g_way\[0\].u_way.rdata\[0\]
     bbox = (247.9660, 72.4800) - (247.9900, 72.5280) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_group_table.g_way\[3\].u_way.u_macro net:u_group_table.g_way\[1\].u_way.rdata\[0\]
     bbox = (257.9900, 72.4800) - (258.0140, 72.5280) on Layer M4

The group table's four macros stand in two rows that abut, and every macro's ``rd_out[0]`` is an M4 pin 48 nm above its bottom edge. For ways 0 and 1 that edge touches the top of ways 2 and 3, so the wire into the pin lies within M4 spacing of the lower macro's obstruction, and no pass can move it. The floorplan now leaves 2.16 um between the rows (11f524a); that change has been placed (placement 12 below) but not routed.

Placement 12: the group table's rows apart
-------------------------------------------

Placement 12 is 11f524a (the rows 2.16 um apart, nothing else changed) placed in a clone that took run 11's synthesis, at 3 threads. It reads -108.8 ps (TNS -661 ps, hold -13.3 ps) against placement 11's -64.8 ps (TNS -932 ps). The worst path is the same on both, ``m_word[259]`` into ``c_header_pending`` inside the copy builder, whose halves lie on both sides of the vport table; the next is -66.8 ps. The group table's move does not touch that path's cells, so its placed slack swings by some 45 ps with the placer's start, which makes it the path on which the plan's 45 ps at placement turns. Placement 12 was not taken further.

Clock trunk rule
----------------

The tree builder gives its own nets a non-default rule (double spacing), and the route stage takes it off every clock net, since with it global routing of placement 5 did not end. With the overflow gone that was probed again on clock tree 11's database (``make ndr-probe``, 4 threads each, both beside run 11's route stage). All 1,772 nets that carry the rule drive only buffers or clock gates, so they are the trunk and the branches above the gates.

.. list-table::
   :header-rows: 1

   * - clock nets
     - overflow
     - wire (um)
     - global routing (s)
   * - rule taken off (``NDR_MODE=none``, as the route stage does)
     - 0
     - 1,104,473
     - 106
   * - rule kept on the 1,772 trunk nets (``NDR_MODE=trunk``)
     - 0
     - 1,113,605
     - 149

The rule now costs global routing nothing but 9,132 um of wire and 43 seconds. The route stage still takes it off: keeping it was judged at global routing only, and its effect on detailed routing, on the trunk's delay and on coupling into the clock is not measured.

Placement 12's congestion probe (``make congestion-probe``, 3 threads) routed it globally without overflow (24.08% of the derated tracks, 1,027,702 um, no clock tree) and read -78.4 ps of setup at SS on global-routing parasitics before any repair. The router writes no congestion report when no overflow is left, and the probe target stopped in its map script on the missing file; it now takes a zero total from the log instead, and fails when it finds neither.

ECO on the routed database
--------------------------

The ECO stage timed route 11 on the flow's own extraction, repaired and rerouted (``logs/5_eco.log`` and ``logs/5_eco_detailed_route.log`` of the run):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
   * - route 11, extracted, before the ECO
     - -104.0
     - -4,193
     - +5.3 / -1.1
   * - after setup repair (180 cells resized, 2 cloned) and hold repair (305 buffers)
     - -91.8
     - -7,488
     - +10.0
   * - final 7, after rerouting and fill, extracted again
     - -106.2
     - -1,652
     - +11.1 / +9.4

The repair touched 460 cells, and 1,188 nets lost their wires to be routed again. The first round of detailed routing went from 2,399 markers to 109 and stopped at its third pass with ``[ERROR DRT-1231] Pin u_punt.hold_q\[55\]/D does not have access point``. The retry took that pin's net off too and ran the router again: 2,508, 218, 195, 112, then 111 markers in each of its last 61 passes, 65 passes in 41.6 minutes at 12 threads. The 111 are 53 shorts, 30 EOL keep-out, 12 cut spacing, 10 metal spacing, 5 end-of-line spacing and 1 cut short, 70 of them on M2, spread over the block in small groups (the most, 11, near x = 90 to 100 um, y = 10 to 20 um). Their cause was not traced. Route 11 itself had ended with 2.

So the ECO as it stands gains little: setup at SS ends 2.2 ps worse than before it, TNS improves from -4.2 to -1.7 ns, hold was already met at SS and missed by 1.1 ps at FF, and the router's own count goes from 2 markers to 111 (signoff's routing check finds only the 2 of route 11 on final 7, Sign-off below). Two things follow for the next run. Setup has to be met before detailed routing, since the repair after it gains little: the worst path of final 7 is the hop loop (node memory bank 0's read data into ``u_walker.entry_empty_q[0]``, -106.2 ps), with 71.5 ps of clock skew against it, the macro clocked at 477.1 ps and the walker's flop at 405.6 ps. And the ECO's cells have to be placed where the router can reach them, or the ECO limited to what the routed database needs.

Final 7 on the flow's extraction: shift mode +532.4 ps of setup and +9.4 ps of hold at FF. The tree (``reports/6_clock_tree_func.rpt``):

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     macro       15    412.7    449.2    496.0     83.3      30.0
   core_clk  ss     flops    13956    424.0    463.6    500.3     76.3      28.1
   core_clk  tt     flops    13956    324.5    354.1    387.8     63.2      28.1
   core_clk  ff     macro       15    262.8    281.8    306.6     43.9      30.0
   core_clk  ff     flops    13956    267.5    292.7    331.4     63.9      28.1
   apb_clk   ss     flops      320    291.0    298.3    370.7     79.7      40.6
   apb_clk   ff     flops      320    180.6    186.1    237.1     56.5      40.6

Routed and extracted, the tree is shorter than estimated (463.6 ps against 537.0 ps of mean insertion at SS) with about the same skew (76.3 against 78.6 ps), which meets the plan's 80 ps at SS. Insertion misses the plan's 450 ps by 13.6 ps at SS and 12.7 ps at FF, skew at FF misses 50 ps by 13.9 ps, and the macros lie up to 50.9 ps from the flops' mean at SS against 30 ps.

Sign-off
--------

``make signoff`` ran three times on final 7 in the clone, each time finding every stage up to date; only the pending list and the project's own check scripts changed between them.

- At 82325be, with a pending list written from the flow's figures, it was stopped after signoff's lvs check had passed under a pending row that was then stale.
- At 145c8c2 (lvs row removed) the whole signoff run ended ``SIGNOFF FAIL mcr (not signed off): 25 passed; failed: drc; open: routing, slack``: drc failed only because nothing failed under its pending row any more. In the same run the project's scan shift simulation stopped with ``FAIL scan_shift: no model for ['ICGx2_ASAP7_75t_L', 'ICGx3_ASAP7_75t_L']`` (the gate copies are sized by load, and the simulation's cell file had only the ICGx1 model), and the clock tree check stopped with ``invalid command name "core_clk ss skew      120"`` (a stray copy of its old limits left in the script). Both were fixed in a881cc6 and run on final 7 from another checkout: the scan shift passes through all 16 chains (1,870 cycles), and the clock tree check judges five of its ten figures met (below); each fails on its bad input.
- At 4bfa279 (drc row removed, routing and slack rows from signoff's figures, the own-check fixes): ``SIGNOFF OPEN mcr (not signed off): 26 passed; open: routing, slack``. Every side step passed but the clock tree check, which failed on five figures (below), so ``make signoff`` exited 1: hand-off views and their bad inputs, own checks (scan shift through all 16 chains, SLVT 5.49%, utilization 52.12% at the floorplan and 62.46% at the end, 15 macros) and their bad inputs, the clock tree check's bad input, four-state and the picture. The whole run took 1,612 s at 10 cores and wrote runs/signoff.csv.

Signoff's figures on final 7 (runs/signoff.csv):

.. code-block:: text

   setup func SS -106.2 ps (36 of 46,658 endpoints), TT +45.4 ps, FF +111.6 ps
   hold  func SS +11.1 ps, TT +13.5 ps, FF +9.4 ps; shift the same
   setup shift SS +532.4 ps
   routing: 2 violations (M4 metal spacing at the group table); DRC: 0 markers on 111 of 552 windows
   power 67.34 mW at TT (macros 47.51, clock 12.92, leakage 2.17); IR drop 1.27% (8.9 mV)
   clock latency 430.8 ps (core_clk, SS, mean with derate), clock skew 74.9 ps, clock slew 37.6 ps
   utilization 62.8%, wire 969,256 um, 866,055 vias

The project's clock tree check on final 7:

.. code-block:: text

   FAIL clock_tree core_clk ss insertion: 463.6 ps (at most 450)
   PASS clock_tree core_clk ss skew: 76.3 ps (at most 80)
   FAIL clock_tree core_clk ss macros: 50.9 ps (at most 30)
   FAIL clock_tree core_clk ff insertion: 292.7 ps (at most 280)
   FAIL clock_tree core_clk ff skew: 63.9 ps (at most 50)
   PASS clock_tree core_clk ff macros: 29.9 ps (at most 30)
   PASS clock_tree apb_clk ss insertion: 298.3 ps (at most 350)
   FAIL clock_tree apb_clk ss skew: 79.7 ps (at most 60)
   PASS clock_tree apb_clk ff insertion: 186.1 ps (at most 220)
   PASS clock_tree apb_clk ff skew: 56.5 ps (at most 60)

Signoff's own routing check finds 2 violations on final 7, the two that route 11 ended with, and not the 111 that the router counted after the ECO's reroute; signoff's lvs check and its DRC deck on the sampled windows find nothing there either. Why the router's count and signoff's differ was not looked into.
