Run 12
======

Run 12 takes placement 12 (the group table's rows 2.16 um apart, 11f524a; runs, Run 11) through the tree, routing, ECO and final stages with the SRAM clocks advanced for the hop loop (1948801). It is one clone of main at 1948801 whose build folder started from a copy of placement 12's build (synthesis to placement, made at 11f524a's content; every stage input up to placement is the same on 1948801, so ``make`` found those stages up to date and started at the tree). Every stage ran at 12 threads. Its stages are named clock tree 12, route 12, ECO 12 and final 8.

Final 7's failing paths
-----------------------

Before the run, final 7 (run 11) was timed again in the flow's STA with its own SPEF at SS (the flow's extraction, which read its worst path within 0.1 ps of signoff), to see what the 36 failing endpoints have in common. Each endpoint's worst path, grouped by register:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - launch / capture clock (ps)
   * - -106.2
     - node memory bank 0, upper macro, ``rd_out``
     - ``u_walker.entry_empty_q``
     - 477.1 / 405.6
   * - -89.4, -80.5, -8.1
     - node memory upper macros, ``rd_out``
     - ``u_walker.request_q``, ``entry_final_q``, ``ev_list_error``
     -
   * - -59.7
     - ``u_copy_builder.m_word[259]``
     - ``u_copy_builder.c_header_pending``
     - 465.6 / 402.2
   * - -27.9
     - ``u_copy_builder.c_candidates[16]``
     - ``u_copy_builder.c_candidates[26]``
     - 489.7 / 389.5 (28.2 of it given back as reconvergence pessimism)
   * - -26.4
     - ``u_walker.read_ptr_q[0]``
     - ``u_copy_builder.m_word[258]``
     - 477.8 / 386.1
   * - -26.1
     - ``u_node_memory.bank_q[0]``
     - ``u_table_access.data_q[96]``
     - 459.2 / 384.5

Every one of them is launched late and captured early: 60 to 100 ps of the tree's skew lies against each. For the SRAMs the worst setup slack into each macro's inputs and out of its clock pin was read as well:

.. list-table::
   :header-rows: 1

   * - node memory macro
     - inputs (ps)
     - read data (ps)
   * - bank 0 upper / lower
     - 398.6 / 217.2
     - -106.2 / 67.3
   * - bank 1 upper / lower
     - 299.5 / 156.4
     - -87.0 / 59.0
   * - bank 2 upper / lower
     - 169.1 / 113.0
     - -6.7 / 135.8
   * - bank 3 upper / lower
     - 206.0 / 128.8
     - -38.7 / 86.7

The upper macros (each bank's ``u_high``, whose read data carry the fields the walker checks) had between 169 and 399 ps to spare on their inputs and missed on their read data; the group table's four macros had 43 to 140 ps on their inputs and 46 to 98 ps on their read data. Hold into every macro was met by 54 ps or more at SS. An SRAM clocked earlier moves setup margin from its read data to its inputs, and widens its inputs' hold margin. The tree stage now sets each macro's clock target from its own margins on the placed database (ideal clocks): half the difference between input and read-data margin earlier than the common target, at most 150 ps, and never later (1948801).

With the SRAMs so clocked, the copy builder's three paths and the bank select path would still miss by 26 to 60 ps on final 7's tree, and each of them has 64 to 100 ps of skew against it. That is the tree's own spread, which the next section tried to take out.

Clock balance probes
--------------------

The tree stage delays each clock gate whose flops arrive more than 60 ps before the latest flop at SS (the clock balance of run 11). On placement 12 the flops' arrivals at SS on the tree as the builder leaves it (estimated, before any balance; probe script on a copy of the tree stage's first half) spread from 444.1 to 603.4 ps: median 512.1 ps, 5th and 95th percentiles 461.0 and 574.8 ps, 99th 598.1 ps. Two finer balances were tried on it, each judged on the estimated tree before repair; neither was kept.

.. list-table::
   :header-rows: 1

   * - balance
     - buffers
     - flops at SS, min / mean / max (ps)
     - spread (ps)
   * - run 11's: gates more than 60 ps before the latest flop, one BUFx4f for each 18 ps (clock tree 11, placement 11)
     - 834
     - 497.0 / 537.0 / 575.6
     - 78.6
   * - gates and the ungated tree's leaf buffers more than 24 ps before the 99th percentile, one BUFx4f for each 18 ps, rounded, one pass (clock tree stage of this run, stopped in its repair)
     - 4,319
     - 499.8 / 600.6 / 640.8
     - 141.0
   * - the same to the 95th percentile with a window of 16 ps, one BUFx4f for each 25 ps rounded down, three passes with the tree timed again between them
     - 2,790
     - 484.6 / 560.8 / 593.8
     - 109.3

Both made the spread worse. In the first, one BUFx4f in front of a gate added more than the 18 ps assumed, so the gates overshot the reference by up to 40 ps. In the second the gated flops tightened (528.0 to 593.8 ps, 65.9 ps against 78.6) but the 892 ungated flops did not follow (mean 531.2 ps), since with a step of 25 ps and a window of 16 a branch may stay up to 41 ps under the reference. (That probe stopped before the stage's clock net repair, which is where its APB tree's clock slew of 170.4 ps comes from; after the whole stage, the first balance read 52.4 ps there.) A balance that meets the plan has to work leaf net by leaf net with a finer step than one BUFx4f; run 12 keeps run 11's balance.

A third probe built the same tree with the builder's ``-balance_levels`` flag, which the installed builder answers with ``[WARNING CTS-0132] -balance_levels is obsolete``: the flops' arrivals came out the same at every percentile (444.1 to 603.4 ps, median 512.1 ps).

Clock tree 12
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - area (um2)
     - note
   * - placement 12 (run 11's record)
     - -108.8
     - -661
     - -13.3
     - 28,718 (57%)
     - worst ``m_word[259]`` into ``c_header_pending``
   * - clock tree 12, before repair
     - -826.2
     - -265,443
     - -74.8 / -91.3
     -
     - 702 gate branches delayed with 2,294 buffers (clock tree 11: 512 with 834)
   * - clock tree 12, after repair
     - -224.1
     - -48,735
     - +9.5 / +7.8
     - 31,629 (63%)
     - worst ``m_word[259]`` into ``c_header_pending``, launched at 582.8 ps and captured at 466.8 ps; shift mode +494.4 ps setup, +11.3 / +10.0 ps hold

Each SRAM's clock target from its margins on placement 12 (``logs/4_cts.log`` of the run), and where it was hung:

.. code-block:: text

   macro u_node_memory.g_bank\[0\].u_high.u_macro: inputs 397.970062 ps, read data 1.560141 ps, clock advanced 150.0 ps
   macro u_node_memory.g_bank\[1\].u_high.u_macro: inputs 353.173889 ps, read data -24.638735 ps, clock advanced 150.0 ps
   macro u_node_memory.g_bank\[2\].u_high.u_macro: inputs 282.658020 ps, read data 58.155090 ps, clock advanced 112.3 ps
   macro u_node_memory.g_bank\[3\].u_high.u_macro: inputs 269.203552 ps, read data 8.095580 ps, clock advanced 130.6 ps
   macro u_group_table.g_way\[0\].u_way.u_macro: inputs 152.258926 ps, read data 30.626724 ps, clock advanced 60.8 ps
   macro u_header_store.u_high.u_macro: inputs 224.624207 ps, read data 550.635071 ps, clock advanced 0.0 ps
   macro clock target 550.3 ps, 10 ps under the mean of 13956 flops
   u_node_memory.g_bank\[0\].u_high.u_macro on delaynet_31_core_clk, 3 buffers, 176 um, estimate 398.4, target 400.3

The lower node memory macros were advanced by 26 to 130 ps, the group table's by 48 to 70 ps, and the header store's and template table's not at all. The tree on estimated parasitics (``reports/clock_tree.rpt``):

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       892    505.0    532.6    557.6     52.6      34.2
   core_clk  ss     gated    13064    521.9    565.7    608.0     86.1      19.6
   core_clk  ss     macro       15    388.6    499.0    586.4    197.8      30.0
   core_clk  ss     flops    13956    505.0    563.6    608.0    103.0      34.2
   core_clk  ff     flops    13956    310.7    361.1    418.4    107.7      34.2

On placement 12 the same balance as run 11 leaves 103.0 ps of spread at SS (clock tree 11: 78.6 ps), and the ungated flops lie 33 ps under the gated ones on average. The copy builder's worst path runs from a gated register (``m_word``, behind its transport gate) into an ungated one (``c_header_pending``), so it has 116 ps of skew against it, and setup after the tree's repair is 73 ps worse than clock tree 11's.

Route 12
--------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
   * - after global routing (0 overflow, 25.94%, 1,119,732 um), before repair
     - -214.4
     - -26,425
     - -27.3 / -18.3
   * - after setup repair (1,065 cells resized, 34 buffers, 1 cloned) and hold repair (677 buffers), global routing again (0 overflow, 1,123,686 um)
     - -131.4
     - -6,560
     - -36.1 / -25.6

Hold after the second global routing misses on scan paths between neighbours of one chain with the tree's spread between them (``u_decap.inner_header_q[9]`` into ``inner_header_q[267]/SI``, clocked at 441.0 and 550.7 ps), which the ECO's hold repair takes in both modes. Detailed routing started with setup 131 ps short, on the copy builder's path above; the run went on to detailed routing to settle the group table's spacing markers and to measure the SRAM clock advance at sign-off, not because timing was nearly met.

Detailed routing
~~~~~~~~~~~~~~~~

The router ran to its own end in 32 minutes 7 seconds at 12 threads (peak 37.2 GB) and left no marker: 979,259 um of wire and 887,084 vias. Markers after each pass (``reports/5_route_passes.txt``):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - markers
     - 26,014
     - 5,193
     - 3,868
     - 150
     - 10
     - 2
     - 1
     - 1
     - 0

Route 11 ended after 49 passes with the two M4 spacing markers at the group table; with the rows 2.16 um apart, route 12 ends clean after 9.

ECO 12 and final 8
------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
   * - route 12, extracted, before the ECO (83 setup and 108 hold endpoints)
     - -116.5
     - -2,932
     - -28.3 / -18.6
   * - ECO: setup repair (121 cells resized, 138 pin swaps), hold repair (389 buffers), 509 new or resized cells, 1,359 nets routed again
     -
     -
     -
   * - final 8, after rerouting and fill, extracted again
     - -106.2
     - -210
     - +10.6 / -13.7

The ECO's detailed routing went 2,469, 101, 65, then 0 markers, in 15 minutes 33 seconds at 12 threads, without DRT-1231, and left 979,852 um of wire. On the flow's extraction TT reads +94.4 ps of setup and FF +144.5 ps; shift mode +527.9 ps of setup at SS and the same hold as ``func``. The one hold miss (-13.7 ps at FF) is ``u_decap.inner_header_q[299]`` into the header store's upper macro (``wd_in[43]``, 50 ps of hold in its typical-only view), whose clock was not advanced and arrives 45.9 ps after the flop's.

The worst setup path of final 8 is the copy builder's ``m_word[259]`` into ``c_header_pending`` again (-106.2 ps, launched at 461.8 ps and captured at 407.8 ps), and the next ones are the node memory's bank select into the table access data register (-22.8 ps and less). The hop loop has left the list: on route 12 before the ECO, no path out of an SRAM was among the 200 worst endpoints (all those under +30 ps), where final 7 had the node memory's read data into four of the walker's registers at -8.1 to -106.2 ps. The walker's registers that remain among them are reached from the bank select ``bank_q`` (-13.5 ps into ``node_q``). Final 8's TNS is -0.21 ns, against -1.65 ns on final 7.

The tree on the flow's extraction (``reports/6_clock_tree_func.rpt``):

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       892    441.8    467.0    486.4     44.6      28.3
   core_clk  ss     gated    13064    436.3    487.7    544.8    108.5      23.9
   core_clk  ss     macro       15    325.2    412.0    500.5    175.2      29.7
   core_clk  ss     flops    13956    436.3    486.3    544.8    108.5      28.3
   core_clk  ff     flops    13956    266.7    304.1    322.8     56.0      28.3

In the flow's power report at TT (default activity) the clock network rose from 33.6 mW (final 7) to 39.8 mW, with 2,294 balance buffers against 834.

Placement 13: header pending from the candidates
------------------------------------------------

Placement 12's worst path (-108.8 ps) and final 7's worst copy builder path (-59.7 ps) run from ``m_word`` through the 32 length comparators and the OR of their results into ``c_header_pending``: on final 7, about 12 cell levels of ripple comparison, four wire buffers (121 ps), four levels of the OR and two more wire buffers (81 ps). A local node's candidates, as the pick stage loads them, are exactly its kept vports, and they do not change until its first copy fires, when the pending flag clears too. The copy builder now loads ``c_header_wanted`` (a valid local node) and forms the pending flag from it and the OR of the candidate register's low 32 bits, so the OR runs from registers. On final 7 the paths out of ``c_header_pending`` had 230.9 ps to spare.

The change was placed on placement 12's floorplan in a clone of its own at 3 threads, beside route 12 (placement 13):

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - worst copy builder path (ps)
   * - 12
     - -108.8
     - -661
     - -13.3
     - 58,351
     - -108.8, ``m_word[259]`` into ``c_header_pending``
   * - 13
     - -81.3
     - -2,110
     - -12.8
     - 58,790
     - -69.6, ``c_candidates[27]`` into ``c_inner_length[14]``

Placement 13's worst endpoints are the hop loop (node memory upper macros into ``u_walker.request_q``, -73.8 to -81.3 ps with ideal clocks, which the SRAM clock advance of the tree stage is for) and then the pick tree's ``c_fire`` into the pick registers. No path from ``m_word`` is among its ten worst endpoints. Its TNS is three times placement 12's (where it lies was not read). The hop loop's placed slack has read -24.6 ps (placement 12), -49.0 ps (placement 11) and now -81.3 ps with the placer's start. Placement 13 was not taken further.

On the changed RTL, with the bench of fef17d2: ``signoff run signoff/mcr.toml --only bench,mutants,coverage`` passed (16 of 16 bench items, lines 100%, branches 99.756%, mutants 29 of 30 and 18 of 20 in control, the three known survivors), and the four-state run passed (its no-reset run fails as it must). A fault planted in a scratch copy, the OR without bit 0, fails the ``members`` run.

Sign-off
--------

The clone was moved forward to f272361 (the bench's new directed frames, this record and the pending list; no stage input changed), and ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4 SIGNOFF_RECORD=1`` found every stage and the hand-off views up to date and ran the signoff run and the project's checks on final 8 (1,713 s for the signoff run at 10 cores):

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 734 s
         fail setup/func/SS: -0.10622 ns (at least 0), u_copy_builder.m_word[259]/QN to u_copy_builder.c_header_pending/D; 12 of 46692 endpoints miss, by 0.21 ns in all
         fail hold/func/FF: -0.013735 ns (at least 0), u_decap.inner_header_q[299]/QN to u_header_store.u_high.u_macro/wd_in[43]; 1 of 31513 endpoints miss, by 0.01374 ns in all
   PASS  ir           2 of 2 items passed, 894 s
   PASS  routing      6 of 6 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1110 s
   OPEN  clocks       15 of 16 items passed, 1678 s
         fail port_skew/func/SS/core_clk: 0.047032 ns (at most 0.04465), u_copy_builder.eg_tdata[62]/CLK at 0.4056, mean 0.4526; 1 of 2304 port registers over
   SIGNOFF OPEN mcr (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - final 7 (run 11)
     - final 8 (run 12)
   * - setup at SS / TT / FF (ps)
     - -106.2 / +45.4 / +111.6
     - -106.2 / +94.9 / +144.9
   * - failing setup endpoints at SS, in all (ns)
     - 36, -1.652
     - 12, -0.21
   * - hold, worst (ps)
     - +9.4 (FF)
     - -13.7 (FF, one endpoint)
   * - routing
     - 2 M4 spacing violations
     - clean
   * - DRC (sampled windows) and LVS
     - clean
     - clean
   * - static drop VDD / VSS
     - 1.27% (worst rail)
     - 1.71% / 1.83%
   * - power at TT, workload
     - 67.3 mW
     - 72.5 mW
   * - clock slew at TT, worst
     - 37.6 ps
     - 58.7 ps (an APB port register, against 60)
   * - port skew at SS, core_clk
     - within 44.65 ps
     - 47.0 ps on one register
   * - wire
     - 969,256 um
     - 979,853 um

Routing, DRC on the sampled windows, LVS, IR, electrical, power and every function and constraint check pass. Slack and clocks are open (signoff/pending). Beside the run: the hand-off views and their bad inputs, the scan shift simulation through all 16 chains, SLVT 6.15%, utilization 52.12% at the floorplan and 62.97% on the final database, 15 macros, the four-state run and the picture passed. The project's clock tree check failed on six of its ten figures:

.. code-block:: text

   clock_tree: core_clk ss macros from 161.1 ps before to 14.1 ps after the flops' mean
   FAIL clock_tree core_clk ss insertion: 486.3 ps (at most 450)
   FAIL clock_tree core_clk ss skew: 108.5 ps (at most 80)
   PASS clock_tree core_clk ss macros: 14.1 ps (at most 30)
   FAIL clock_tree core_clk ff insertion: 304.1 ps (at most 280)
   FAIL clock_tree core_clk ff skew: 56.0 ps (at most 50)
   PASS clock_tree core_clk ff macros: 0.6 ps (at most 30)
   PASS clock_tree apb_clk ss insertion: 312.5 ps (at most 350)
   FAIL clock_tree apb_clk ss skew: 90.6 ps (at most 60)
   PASS clock_tree apb_clk ff insertion: 197.6 ps (at most 220)
   FAIL clock_tree apb_clk ff skew: 64.2 ps (at most 60)

What the run settled and what it left:

- The group table's rows apart (11f524a) clear the last routing violations: route 12 ends with no marker, and so does the ECO's reroute.
- The SRAM clock advance (1948801) takes the hop loop out of the failing paths, as intended. The macros are now clocked up to 161.1 ps before the flops' mean and at most 14.1 ps after it.
- Placement 12's tree is wider than placement 11's with the same balance (108.5 ps of flop spread at SS against 76.3), which costs the copy builder's path 54 ps of skew, puts one port register 2.4 ps past signoff's port skew limit, and misses the plan's skew at both corners. Balancing leaf branches as well as gates is the tree's next step (Clock balance probes, above).
- The copy builder's ``c_header_pending`` path is the worst path of placements 10, 11 and 12 and of final 8. Its cause is in the RTL and the floorplan (the OR over 32 comparators spread along the vport table), and placement 13 shows that the RTL change above removes it from the worst paths.
- The one hold miss is a header store input whose macro was not advanced, clocked 45.9 ps after its launching flop at FF, against the macro's typical-only hold time of 50 ps.
