First full pass
===============

Two clean clones ran ``make signoff`` (``STAGE_TIMEOUT=240m SIGNOFF_RECORD=1``), each stage saving its database:

- The first, of 5023411 at 8 threads, reached the clock tree (clock tree 4). Its clock tree stage had first stopped on aed6919 (a tree buffer without an output net, fixed in 1ad4804), and its route stage (route 4, on 9306784, whose only change is in ``flow/scripts/route.tcl``) was stopped in global routing, which was not converging.
- The second, of 54835f2 (placement density 0.48, routability-driven global placement), took the first clone's synthesis (the same inputs), ran floorplan and global placement at 6 threads; it was then resumed on 35717c7 (bounds on global and detailed routing iterations) at 12 threads from detailed placement on. This is the run whose layout, GDS and signoff figures are recorded below.

RTL changes that the runs called for
------------------------------------

Each with the report that asked for it:

- Clock tree 3 (runs, Clock tree runs): the copy builder's pick clock gate enable was 421 ps short at SS, the punt send gate enable (behind ``punt_ready``) 188 ps, and eleven gate enables whose worst path started at the core reset synchronizer 85 to 118 ps, each against the gate's early clock. 9f75e87 opens the pick and candidate gates on registers (``m_valid``, ``m_valid | c_valid``), lets ``c_load``, ``c_fire`` and ``punt_ready`` select in the data path, and takes the reset off the sixteen gates whose flops have no reset.
- Placement 3 (9f75e87): ``punt_ready`` as the select of the 1,088-bit send register left -96.6 ps at SS and TNS -94.6 ns, every failing endpoint. aed6919 sends the beats through a 64-bit output register.
- Clock tree 3: ``rst_n`` carried an input delay of 446 ps from the flops' mean clock arrival under a one-period bound that ignores clock latency, which left -84.9 ps at the reset synchronizer. The SDC now bounds it like ``apb_presetn``, without an input delay (0aa350b).

Floorplan change
----------------

A global-routing probe on the clock tree 3 database (placement 2, header-store macros facing one 10 um channel) was still removing overflow after 22 extra iterations (about 50 minutes) and was stopped. Each header-store macro has 523 pins, its 256 read-data pins on consecutive M4 tracks, and facing into one channel their 512 read nets met about 192 M6 tracks there. 5023411 puts the two macros back to back with their pins facing out.

Placement 4
-----------

RTL aed6919, floorplan 5023411. Ideal clocks, SS, 5% OCV, 27 ps setup uncertainty.

.. code-block:: text

   instances after synthesis  50,453 (50,438 standard cells)
   cells (no taps)            55,706, SLVT 708 (1.3%)
   cell area with taps        9,570.4 um2; macros 18,561.5 um2; core 50,129.5 um2
   utilization                56.12% (52.00% at the floorplan)
   worst slack max            -42.0 ps, TNS -531.1 ps
   worst slack min            -11.9 ps

Every failing endpoint is a copy-builder candidate bit, from the template table's ``done_q`` through the template grant, the address stage's move, ``c_fire`` and the candidate select. After the tree, seven wire buffers on this path take 407 ps of it.

Congestion probe on placement 4: ``global_route`` with three extra iterations left 32,207 of overflow (M2 650, M3 8,904, M4 1,691, M5 15,399, M6 2,031, M7 3,532; 40.8% of resources used overall). 81% was vertical, in a band from x = 60 to 260 um and y = 20 to 80 um, over and beside the header store and the group table. Most nets there are internal logic between decap in the north band and the copy builder in the south band, which can cross the macros only on M5 and M7; 3,268 gcell entries were header-store write data. Overflow by 20 um column (x from, gcell overflow summed over the band):

.. code-block:: text

   x   60   80  100  120  140  160  180  200  220  240
       749 1820 2894 4115 3570 2093 1872 1438 3131 1238

The route stage (9306784) therefore gives the macros' area back its full M5 to M7 capacity, since no cell there needs pin access.

Clock tree 4
------------

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       890    434.6    489.7    557.4    122.8      48.9
   core_clk  ss     gated    13003    394.9    464.1    564.0    169.1     139.7
   core_clk  ss     macro       15    430.6    455.9    492.9     62.3      28.5
   core_clk  ff     flops    13893    228.6    278.4    357.4    128.8     139.7
   apb_clk   ss     flops      320    279.8    283.3    286.7      6.9      17.6

   func after the tree, before repair
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -203.6   -60297.0     -120.4   -87369.6
   func   ff           85.4        0.0     -109.8  -112721.9

   after 150 iterations of setup repair and hold repair (458 buffers)
   func   ss         -193.7   -20468.4       10.4        0.0
   func   ff           85.1        0.0      -21.5      -80.3
   shift  ss          609.2        0.0       33.9        0.0
   shift  ff          750.7        0.0       10.4        0.0

The tree is worse balanced than clock tree 3 (169 ps of spread at SS against 89), and the gated branches reach 140 ps of slew. The worst path is the candidate path above with 145 ps of skew against it: the template table's ``done_q`` is clocked at 535 ps and the candidate flops, behind their gate, at 390 ps. Hold at FF keeps -21.5 ps on the copy builder's node register, where repair met setup limits (RSZ-0064).

Placement 5
-----------

54835f2: global placement at a target density of 0.48 (0.62 before), routability-driven. The placer's own routability estimate ended at 1.004 of weighted congestion after one routability iteration (target 1.01).

.. code-block:: text

   cells (no taps)            56,257, SLVT 954 (1.7%)
   utilization                56.37% (52.00% at the floorplan)
   worst slack max            -206.8 ps, TNS -57,107 ps
   worst slack min            -12.5 ps

Spreading the cells cost setup on the same path as before, from the template table's ``done_q`` to the copy builder's candidates (-195.4 ps), since the template macro at the west end and the copy builder now lie farther apart.

Clock tree 5
------------

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       890    531.2    558.1    592.0     60.8      47.0
   core_clk  ss     gated    13003    485.9    538.4    603.2    117.3     100.7
   core_clk  ss     macro       15    491.9    525.9    536.6     44.7      28.6
   core_clk  ff     flops    13893    287.7    318.3    365.0     77.3     100.7
   apb_clk   ss     flops      320    246.4    273.3    277.7     31.3     169.5

   func after the tree, before repair
   func   ss         -329.4  -152438.0     -112.2   -62960.7
   func   ff            9.8        0.0      -84.3   -81051.5

   after 150 iterations of setup repair and hold repair (7,901 buffers)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -338.6   -78881.8       10.0        0.0
   func   ff          -21.1      -88.7        3.9        0.0
   shift  ss          494.8        0.0       32.8        0.0
   shift  ff          678.8        0.0       10.1        0.0

One free ``apb_clk`` branch shows 169.5 ps of slew. The hold buffers cost setup at FF too (-21.1 ps).

Route 5
-------

On clock tree 5, with the macros' M5 to M7 reserve given back (9306784), the clock nets' non-default rule taken off (1bda80d; with it, global routing kept starting new rounds of extra iterations, each releasing a few of the 496 rule nets) and at most 5 extra iterations (35717c7). Global routing ended with 7,924 of overflow, a quarter of placement 4's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              869594        350372           40.29%             4 /  1 / 176
   M3             1166989        639428           54.79%             0 /  5 / 649
   M4             1017494        541197           53.19%             7 /  1 / 1852
   M5             2553296        460571           18.04%             1 /  7 / 770
   M6             3518428        496799           14.12%             8 /  0 / 3889
   M7             1487129        253662           17.06%             1 /  6 / 588
   Total         10612930       2742029           25.84%            21 / 20 / 7924

Three quarters of it is now horizontal. Overflow summed by 40 um column and 20 um row of the congestion report (x and y from, um):

.. code-block:: text

   y\x    40    80   120   160   200   240   280   320   360   400
    100     0     0     0     0   204    78    31     2    26    22
     80     1   190     8    41   344   155    75     6    55    42
     60    53   704   106   136   685   206    65     3    45    30
     40   441   156   129    10   269    61    42     0    19    13
     20  1011   167   257   564    99    11    18     2    10     1
      0  1364     0     0     0     0     0     0     0     0     0

The largest part lies in the south-west corner (x 40 to 80 um, y 0 to 40 um), between the template macro and the west edge, and the next along the west side of the group table (x 200 to 240 um).

.. code-block:: text

   after global routing, before repair
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -421.9  -208604.8      -52.4    -4779.3
   func   ff          -92.0    -1131.2      -82.8   -60519.6

The stage's repair on global-routing parasitics was then stopped: ``repair_design`` had not passed its first report line after 18 minutes. From 28b4d4a the route stage reports timing after global routing and goes straight to detailed routing, bounded to 10 passes (f8ae87c), and the ECO stage makes its edits only when at most 200 endpoints violate. The route stage was run again from the start on that commit.

The first detailed-routing run of the stage was stopped after 10 minutes of its first pass, when the pass alone was seen to need about 25 minutes on 12 threads; ea0d9c6 bounds the stage to the router's first passes. The route stage then ran again from the start (its global routing gave the same 7,924 of overflow) with these scripts. The clone's other flow files stayed at 28b4d4a; the RTL freeze commit (c3e9bb3), which fixes the outline at the figures this run computed, was not taken into it. The first pass of detailed routing ended with:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47298.
   Total wire length = 1586004 um.
   Total number of vias = 1025490.

``-droute_end_iter 1`` then went on into the router's second pass, so the bound stops detailed routing after two passes, not one. The second pass ended the stage (about 50 minutes for both on 12 threads) with:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14018.
   Total wire length = 1585881 um.
   Total number of vias = 1044926.
   [INFO ANT-0002] Found 0 net violations.
   detailed routing left 14018 markers

check_antennas finds nothing, as expected with no antenna rules in the technology LEF.

Timing after global routing (estimated parasitics, no repair in the stage), the worst setup and hold endpoints from the stage's reports:

.. code-block:: text

   setup, SS: u_node_memory.bank_q[1] -> u_walker.entry_final_q[2]    -421.9 ps
              launch clock 611.9 ps, capture clock 512.0 ps, data path 1,148 ps
   hold, FF:  u_walker.g_context[6].info_q[46] -> u_copy_builder.m_word[291]   -82.8 ps

The worst setup path is now the hop loop's bank select into the walker's entry register, through the node macros' read and the bank mux, with 100 ps of clock skew against it. The worst hold endpoints are the copy builder's transport register, fed from the walker contexts.

The routed layout (``make route-picture`` on the route stage's database, by KLayout from its DEF) is runs/route_5.png, and the placed one runs/place_5.png.

ECO and final
-------------

The ECO stage read the routed database with parasitics extracted in a session of its own (``flow/scripts/extract.tcl``, the platform's rules) and counted the violations:

.. code-block:: text

   func on extracted parasitics, before the ECO (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -532.9  -388593.1      -49.0    -6145.7
   func   ff         -175.0    -3923.7      -75.1   -70980.2
   ECO: 3725 setup and 3357 hold endpoints violate, limit 200
   ECO: no edit, 7082 violating endpoints are over the limit of 200

So it made no edit, as its script says for a repair of that size, and placed the fill. The final stage (``flow/scripts/final.tcl``) then wrote the final database, DEF and netlist, extracted the SPEF, and timed the functional mode at three corners:

.. code-block:: text

   func on extracted parasitics (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -532.9  -388593.1      -49.0    -6145.7
   func   tt         -290.5   -26789.7      -66.2   -32047.7
   func   ff         -175.0    -3923.7      -75.1   -70980.2

   Design area 29519 um^2 59% utilization.

The shift mode on the same parasitics:

.. code-block:: text

   shift on extracted parasitics (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   shift  ss          475.5        0.0        1.1        0.0
   shift  tt          601.4        0.0       -1.9       -1.9
   shift  ff          673.5        0.0       -7.0      -25.8

Its clock tree report on the extracted layout (late latency of the rising edge at clock pins, ps):

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       890    597.9    645.2    705.4    107.5      57.4
   core_clk  ss     gated    13003    564.9    641.2    762.6    197.7     292.2
   core_clk  ss     macro       15    574.6    610.7    638.1     63.5      28.9
   core_clk  ff     flops    13893    334.8    385.4    488.7    153.9     292.2
   apb_clk   ss     free        64    245.7    274.7    293.1     47.4     222.5

Routed clock wires added about 100 ps of insertion and 80 ps of spread at SS to the estimate of clock tree 5, and the gated branches reach 292 ps of slew: the plan's figures (insertion at most 540 ps, skew at most 120 ps at SS) are missed by the routed tree.

Power from the final stage's ``report_power`` at the flow's default activity, not the workload (W; internal, switching, leakage, total), with the macros at their Liberty figures:

.. code-block:: text

   ss   7.365e-02  3.125e-02  2.952e-03  1.079e-01
   tt   7.897e-02  3.938e-02  2.043e-03  1.204e-01
   ff   9.143e-02  4.917e-02  1.993e-03  1.426e-01

Static drop from the final stage's ``analyze_power_grid`` at TT (the flow's own feed, not signoff's M9 source points): VDD worst 22.2 mV (3.53%), average 8.0 mV; VSS worst 102 mV (16.21%), average 7.0 mV. The VSS worst point has not been looked at yet; both exceed the 3% limit.

The final stage's second session, which times the shift mode, stopped at its end on ``return`` outside a procedure, and make deleted the final database that the first session had written. With the fix (``exit``, in the final and hand-off scripts) the final stage and the GDS were run again with ``make final NUM_THREADS=12`` in the same clone, and both ended: the final database, DEF, netlist, SPEF and a GDS of 172.5 MB (the SRAM cells empty, as GDS_ALLOW_EMPTY allows for the release's abstracts). The shift figures above are from the first session, the others from the rerun's reports on the same inputs. The whole ``signoff run`` did not start, since ``make signoff`` starts it only once the final database exists, and there was no time left for it.

Whole sign-off (final 6)
------------------------

``make signoff NUM_THREADS=10 SIGNOFF_CORES=6 SIDE_THREADS=4 SIGNOFF_RECORD=1`` ran uninterrupted on a clean clone of 99b225a, whose flow inputs are those of final 5 with the outline frozen at the same figures. Every stage repeated final 5 exactly (its layout picture is runs/final_6.png): placement -206.8 ps, clock tree -338.6 ps after repair, 47,298 and then 14,018 router markers, the same extracted timing and a GDS of the same size (172,500,070 bytes). The flow took 10,050 s, the hand-off views 771 s and the project's own checks 229 s:

.. code-block:: text

   PASS start_utilization: 52.00% at the floorplan, target 52.0% +- 0.5
   FIGURE end_utilization 58.49% (build/mcr/6_final.odb)
   PASS macro_count end: 15 macros (4 fakeram_256x64, 2 fakeram7_64x256, 9 fakeram_256x128), allowed 15 to 23
   PASS scan_shift: 16 chains shifted 1862 cycles, every bit at scan_out after its chain length
   PASS vt_share: SLVT 2.14% of standard cells, limit 28.00%
   PASS scan-shift-negative: the swapped chain fails the shift simulation
   PASS vt-share-negative: a limit of 0% fails

The clock tree check against the plan's figures fails, as the layout's tree misses them (its failing input, a skew limit of 1 ps, fails too), so ``make signoff`` ends with exit 1 on that step:

.. code-block:: text

   FAIL clock_tree core_clk ss insertion: 641.4 ps (at most 540)
   FAIL clock_tree core_clk ss skew: 197.7 ps (at most 120)
   FAIL clock_tree core_clk ss macros: 66.8 ps (at most 30)
   FAIL clock_tree core_clk ff insertion: 385.4 ps (at most 340)
   FAIL clock_tree core_clk ff skew: 153.9 ps (at most 90)
   FAIL clock_tree core_clk ff macros: 47.6 ps (at most 30)
   PASS clock_tree apb_clk ss insertion: 274.7 ps (at most 350)
   FAIL clock_tree apb_clk ss skew: 47.4 ps (at most 30)
   PASS clock_tree apb_clk ff insertion: 171.5 ps (at most 220)
   FAIL clock_tree apb_clk ff skew: 49.3 ps (at most 30)

The whole ``signoff run signoff/mcr.toml`` in ``func`` and ``shift`` at SS, TT and FF ran twice on that layout: once inside ``make signoff``, with the pending list of 99b225a, and once from a clone of 552d57e in the same build folder, whose only changes to signoff's inputs are the pending list brought to the first whole run's result (``git diff 99b225a 552d57e`` touches no RTL, bench, SDC or configuration file). The first ended in 3,733 s with SIGNOFF FAIL, for twelve rows of the old pending list under which nothing failed any more (gatesim, equiv, structure, crossings, placement, macros, grid, antenna, power, corners, parasitics, record), with the same eight checks open as below. ``make signoff`` therefore ended with exit 1, on that step and on the clock tree check. The second wrote runs/signoff.csv. Its verdict and open items:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, placement, coverage, bench, grid,
         power, parasitics, corners, exceptions, sdc, constrained, macros, gatesim, mutants, goals
   N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults,
         record (17 figures written to runs/signoff.csv, not compared)
   SIGNOFF OPEN mcr (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical

Every check of function, logic and constraints passes. The final netlist matches the synthesized one (equiv: 737 outputs, 14,213 registers, their clocks and resets, 2,081 macro inputs), and the bench passes on both netlists from three random starts and from all ones. The open items:

- rtl: 73 of 14,233 registers are not proved against the RTL. 72 are unmatched, next to 133 RTL registers that synthesis removed as constant or merged (the copy builder's ``group_q`` bit 4, destination bit 9 and offset bits among them); one, ``u_copy_builder.group_q[0]``, differs over random cycles, fed by such registers. equiv and gatesim both pass, so the gap lies in matching registers by name, but it is listed until the check passes.
- routing: 13,617 router violations and 2,670 shorts, most between x = 62 and 110 um, beside the template macro and the header store. The global router had been given more M5 to M7 tracks over the macros than exist (runs, Congestion probes).
- drc: 1,139 markers in 15 rules on 111 of the die's 552 windows, in the same area (M4 spacing and bends, V4 and V5 spacing).
- lvs: 796 shorts, VDD to VSS among them, from the router's shorts.
- slack: setup -532.9 ps at SS, -290.5 ps at TT, -175.0 ps at FF, the worst into the walker's entry register from the node memory's bank select; outputs -125.2 ps at SS (``scan_out`` behind the punt registers); hold -49.0, -66.2 and -75.1 ps at SS, TT and FF, in both modes, the worst into the copy builder's node register from the walker contexts. The flow's own shift session had shown -7.0 ps of hold at FF; signoff times the same scan inputs at -75.1 ps in ``shift``, and the difference has not been looked into yet.
- clocks: 277.4 ps of clock slew at TT on gated branches (132 pins over signoff's 60 ps), port-register skew 72.0 ps at SS (132 of 2,302 over 44.65 ps), clock skew 185.9 ps.
- electrical: 7,422 pins over the 320 ps slew limit at SS (worst 1.079 ns on a scan input), nine over capacitance.
- ir: VDD 5.33% at a macro clock buffer in the group table's channel (255.4, 114.2 um), VSS 6.84% below the header store (131.4, 32.9 um). A map of the drop by 20 um column rises from about 6 mV at the west end to 25 to 39 mV over and between the node-memory and group-table macros, where the macros draw most of the 85.1 mW that their Liberty gives for the workload.

Power on the workload run is 98.24 mW at TT, every pin annotated: macros 85.1 mW, clock 5.7, sequential 4.1 and combinational 3.3 mW. Leakage is 2.1 mW of the total.
