Clock trees 18 to 20
====================

Clock trees 18 to 20 are the tree stage (``make -o 3_place.odb cts NUM_THREADS=3``) run again on run 23's placed database (placement 14), each in a build folder of its own, with the clock balance changed in the commits named below, which main takes after release 1.2 (the release's tree is clock tree 13's kind, run 26). The baseline is run 23's tree stage, clock tree 13. The same stage on main's scripts (477caf1) at three threads wrote ``4_1_tree.odb``, ``4_2_cts_func.odb`` and ``4_cts.odb`` byte for byte as run 23's did at twelve, in 30.5 minutes, so the thread count changes nothing in this stage and clock tree 13's figures are the baseline at three threads too. Clock tree 20 took 32.3 minutes, at most 2.0 GB. Every tree figure below is the stage's own clock tree report on placement parasitics, so all of them are estimates. None of the trees was routed, so the project's clock tree check has not judged them.

The check and planned offsets
-----------------------------

The check's skew figure now takes each flop's latency less the delay of the useful-skew buffers on its clock path, and a new figure holds each planned offset to the delay that its stage planned: its BUFx4f stages times 19 ps at SS for the tree stage and 20 ps for the ECO, and 11 ps at FF for both. A chain may add at most 10 ps more than planned, the smallest margin that either stage keeps (the tree stage's 15 ps of setup on the launched paths, the ECO's 10 ps inside sign-off's port bound and its 10 ps hold margin). On final 15 (run 23's ``6_final.odb`` and ``6_final.spef``, three threads, 2.6 GB, 113 s):

.. code-block:: text

   clock_tree: core_clk ss useful-skew delay less planned, -10.8 to 7.9 ps, mean -0.8, over 155 flops
   clock_tree: core_clk ss   -10.8 ps, 122.2 against 133.0 planned, u_copy_builder.c_inner_length[11]/CLK (7 BUFx4f_ASAP7_75t_L)
   clock_tree: core_clk ss   +7.9 ps, 26.9 against 19.0 planned, u_copy_builder.g_group[12].count_q[3]/CLK (1 BUFx4f_ASAP7_75t_L)
   clock_tree: core_clk ff useful-skew delay less planned, -8.1 to 3.4 ps, mean -1.5, over 155 flops
   FAIL clock_tree core_clk ss insertion: 458.2 ps (at most 450)
   PASS clock_tree core_clk ss skew: 66.0 ps (at most 80)
   PASS clock_tree core_clk ss useful_skew: 7.9 ps (at most 10)
   FAIL clock_tree core_clk ff insertion: 292.3 ps (at most 280)
   FAIL clock_tree core_clk ff skew: 64.7 ps (at most 50)
   PASS clock_tree core_clk ff useful_skew: 3.4 ps (at most 10)
   FAIL clock_tree apb_clk ss skew: 87.0 ps (at most 60)
   FAIL clock_tree: 4 items

The negative target (a skew limit of 1 ps and a useful-skew limit of -50 ps) failed both items, as it must. A one-stage chain adds more than its 19 ps (26.9 ps, since its buffer drives the flops' net) and a seven-stage chain less (17.5 ps a stage). Only the excess is judged, because a chain that adds less spends no margin that the plan counts on. Judged on both sides, the 10 ps would miss by 0.8 ps at SS.

Causes
------

Before any balance, as the builder leaves it, placement 14's core tree spans 407.9 to 541.4 ps at SS (median 432.7 ps) and 246.4 to 366.8 ps at FF (median 274.1 ps), the figures of the stage's first balance line below. The balance of clock tree 13 lifted every flop net under the 99th percentile at SS (470.2 ps) less 8 ps:

.. code-block:: text

   clock balance pass 1: reference 470.2 ps, 1692 nets delayed with 2080 buffers
   macro clock target 444.5 ps, 10 ps under the mean of 13956 flops

So the mean stood at 454.5 ps at SS when the macros were hung, over 20 ps above the median before it. The balance cannot bring late nets back. Five register leaves (``clkbuf_leaf_20``, ``21``, ``41``, ``42`` and ``43`` of ``clk_regs``, 54 flops of the group table and the walker near x = 181 um) arrive at 539 to 541 ps at SS and 364 to 367 ps at FF before the balance, some 65 ps after the next nets, and they set clock tree 13's maximum (511.6 ps at SS, 334.6 ps at FF). At FF a balance buffer adds 11 to 13 ps where the wire that it makes up for keeps more of its delay, and the balance never looked at FF, so the FF spread stayed at 60 ps. The three late APB flops (``u_apb_reset.stage1_q``, ``stage2_q`` and ``u_apb_regs.apb_pslverr``, at x = 25 to 57 um beside the APB pins) hang on the leaf buffer ``clkbuf_3_6__f_apb_pclk_regs`` at x = 143 um, through the builder's wire repeater ``wire19590`` at x = 98 um, 60 um of wire and then the slew buffer, while the APB clock's input repeater ``wire19589`` lies within 12 um of two of them.

Changes
-------

Clock tree 18 (bb7d44b) holds each clock in a band at SS and FF around its median, as wide as the plan's skew figure less 13 ps at SS and 8 ps at FF. Nets above the band are hung again, by their gate's clock pin or their leaf buffer's input, on a BUFx12 chain from an earlier ungated net aimed at the median, and timed again; nets under it get the BUFx4f count that leaves them nearest the band at both corners. The APB tree gets the same balance. The APB spread came down to 15.1 ps and the core mean by 28 ps, but the spread widened to 82.7 ps at SS. Six macro chains, hung after the balance on the register tree's delay chain (the nets of ``delaybuf_69`` to ``72``), took that tree's root 13.5 ps later at SS (``clkbuf_0_clk_regs`` at 288.9 against 275.4 ps in a timing session of its own), and the free flops with it up to 492.4 ps.

Clock tree 19 kept the macros and late branches off the builder's delay chains and balanced again after the macros. Six macros then hung on the root net ``clknet_0_clk``, each chain's first buffer a stage's length from the driver, and at the second balance the flops' median lay 19.7 ps later at SS than at the first (452.4 against 432.7 ps) and 8.8 ps later at FF. In clock tree 20 the same step moved it by 5.6 ps.

Clock tree 20 (5c1d589) allows the delay chains again, taps each late branch's chain beside the tapped net's driver so that the net gains a pin and no wire, runs the balance again once the macros are hung, and only measures in its last pass. The second balance hung 30 drifted register leaves and branches again:

.. code-block:: text

   clock balance core_clk ss: 13956 flops, 410.3 to 491.3 ps, median 438.3, band 404.8 to 471.8
   clock balance core_clk: 30 late branches hung again
   clock balance core_clk pass 1: 14 nets delayed with 14 buffers

.. list-table:: Tree stage on placement 14, estimated parasitics (ps)
   :header-rows: 1

   * - figure
     - clock tree 13 (run 23)
     - clock tree 18
     - clock tree 19
     - clock tree 20
   * - core_clk SS, range (spread), mean
     - 456.7 to 511.6 (54.9), 468.4
     - 409.7 to 492.4 (82.7), 440.6
     - 426.2 to 486.6 (60.4), 454.5
     - 410.3 to 473.5 (63.3), 439.4
   * - core_clk FF, range (spread), mean
     - 274.4 to 334.6 (60.2), 291.9
     - 253.0 to 313.7 (60.7), 277.4
     - 260.9 to 307.6 (46.7), 284.0
     - 255.0 to 295.8 (40.8), 276.6
   * - apb_clk spread, SS and FF
     - 103.4, 64.9
     - 15.1, 10.0
     - 15.1, 10.0
     - 39.5, 21.0
   * - balance buffers, late branches hung
     - 2,095, none
     - 64, 23
     - 92, 35
     - 77, 53
   * - setup before repair, SS WNS / TNS
     - -895.8 / -345,755
     - -921.2 / -395,801
     - -885.2 / -325,592
     - -847.3 / -288,615
   * - hold before repair, SS / FF
     - -70.2 / -68.6
     - -82.6 / -58.5
     - -63.6 / -54.4
     - -61.3 / -51.6
   * - after repair, setup SS WNS / TNS
     - -71.1 / -2,705.1
     - stopped
     - stopped
     - -52.0 / -1,355.4
   * - after repair, hold SS / FF
     - +10.3 / +8.5
     - stopped
     - stopped
     - +13.0 / +9.0
   * - hold buffers
     - 3,553
     - stopped
     - stopped
     - 2,473
   * - shift after repair, setup / hold at SS
     - +442.4 / +12.0
     - stopped
     - stopped
     - +447.3 / +12.4

The check itself needs the final database and its SPEF. To judge the tree stage's databases (``4_cts.odb``, after the repair and the useful skew) by the same rules, a scratch copy of the check that estimates placement parasitics instead of reading a SPEF was run on both. That session reads the core tree some 8 ps earlier at SS than the stage's own report does, so only the comparison between the two counts:

.. list-table:: The check's figures on the tree stage's database, estimated parasitics (ps)
   :header-rows: 1

   * - figure (limit)
     - clock tree 13
     - final 15, extracted
     - clock tree 20
   * - core_clk SS insertion (450)
     - 460.6
     - 458.2
     - 432.2
   * - core_clk SS skew less useful skew (80)
     - 54.8
     - 66.0
     - 62.2
   * - core_clk SS macros after the mean (30)
     - -17.3
     - -14.7
     - -10.6
   * - core_clk SS useful-skew excess (10)
     - 9.9
     - 7.9
     - 6.9
   * - core_clk FF insertion (280)
     - 283.9
     - 292.3
     - 269.2
   * - core_clk FF skew less useful skew (50)
     - 58.0
     - 64.7
     - 40.7
   * - core_clk FF useful-skew excess (10)
     - 4.3
     - 3.4
     - 3.1
   * - apb_clk SS and FF skew (60)
     - 102.6, 64.1
     - 87.0, 54.0
     - 39.3, 20.3
   * - items met
     - 7 of 12
     - 8 of 12
     - 12 of 12

From clock tree 13 to final 15 the route and the ECO moved the core figures by -2.4 and +11.2 ps at SS and by +8.4 and +6.7 ps at FF. The same steps on clock tree 20 would give about 430 ps and 73 ps at SS and 278 ps and 47 ps at FF, inside all four figures but with only 2 to 3 ps to spare at FF. That is an estimate, and the route and the check must confirm it.

What failed or was not run
--------------------------

Clock trees 18 and 19 were stopped in their setup repair, to free memory and threads for clock tree 20, so they have no repaired timing. A first run of the baseline stopped before its hold repair (``invalid command name "}"`` at ``cts.tcl`` line 322), since the script was edited while it ran and OpenROAD reads a script as it goes; it was run again from a copy of main's files. The figures of the check on ``4_cts.odb`` come from a scratch copy of the check, not from the project's own target. None of the trees was routed, extracted or judged by the check, and ``make signoff`` was not run; the route stage needs about 38 GB, more than this work had beside the full flow run. The late branches' correction does not always settle: the APB branch alternated between two nets (249.6, 330.9, 271.1 and 330.9 ps at SS against a median of 310.6 ps) and was left at 330.9 ps, inside its band, and one core leaf (``clkbuf_leaf_26_clk_regs``) was left 10.9 ps under the median. The macro chains still tap their nets a stage's length from the driver, which loads the nets above the register tree; tapping them beside the driver needs one stage more over long distances and was not tried, since the node memory's clock advance depends on how early those chains can reach.
