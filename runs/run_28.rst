Run 28
======

Run 28 took run 27's layout of the mended RTL on to detailed routing, to see how far the routed database and its extraction lie from the route stage's global-route estimates. The stage inputs at 95d86c4 are the same files as at c4d9477 (every file that the stamps of synthesis to the route stage hash is unchanged), so run 27's build folder was copied into a clean clone of 95d86c4, and the route stage's second session, ``flow/scripts/detail_route.tcl`` on run 27's ``5_2_repair.odb``, was run there with the Makefile's own command at 10 threads (run 27 ran the stage at 12). No stage before it ran again.

Detailed routing
----------------

Markers after each pass of the router, against run 23's route of the RTL before the mends:

.. list-table::
   :header-rows: 1

   * - pass
     - run 28
     - run 23
   * - 0
     - 42,088
     - 28,024
   * - 1
     - 16,478
     - 5,186
   * - 2
     - 16,382
     - 3,759
   * - 3
     - 7,905
     - 216
   * - 4
     - 5,757
     - 15
   * - 5
     - 5,017
     - 0
   * - 6
     - 4,384
     -
   * - 7
     - 4,012
     -
   * - 8
     - 3,685
     -
   * - 9
     - 2,968
     -
   * - 10
     - 2,390
     -

Pass 7 left its markers on M2 to M4 (shorts 412, 320 and 280; end-of-line keep-out 411 and 407 on M2 and M3; cut spacing 176 on V3 and 113 on V4). The router's peak memory was 37.9 GB. The first global route of this layout used 29.31% of the derated tracks and 1,262,939 um of wire, against 26.28% and 1,133,607 um for route 14 of the RTL before the mends (runs, Run 14).

The router was stopped in its eleventh pass, 1 hour 45 minutes after it started, since at some 20% fewer markers a pass it would not have ended before the session had to land. It writes no database before its end, so run 28 has no routed database, no extraction and no ECO.

Why the route stage lost setup
------------------------------

The route stage read -241.5 ps at SS before its repair, and its setup repair reached -113.5 ps on its own view; the database after the hold repair and the second global route read -274.4 ps (runs, Run 27). Three things were read on run 27's databases:

- Hold cells. ``4_cts.odb`` holds 7,678 cells named ``hold*`` (7,677 of HB masters), ``5_2_repair.odb`` 11,964 (11,959): the route stage's hold repair added some 4,280 delay cells, although its log line reads "Inserted 16 hold buffers"; its own table reads +1.3% of area. A count by name and master in each database, in an OpenROAD session of its own.
- Hold at global routing. Before its repair the route stage read hold -153.4 ps at SS and -167.1 ps at FF, where the tree stage had ended at +9.9 ps and +8.4 ps on the placement estimates.
- The worst path after the route stage, ``u_vport_table.read_copy_carry_q`` into ``u_vport_table.g_counter[16].high_q[19]`` (-274.4 ps, ``reports/5_global_route_setup.rpt``), passes three HB4xp67 delay cells, ``hold33587`` in its carry chain and ``hold32146`` and ``hold32130`` before the flop's D, 275.4 ps together. None of the three is in ``4_cts.odb``.
- Clock arrivals. ``make clock-latency-probe`` on run 27's ``4_cts.odb`` (the tree stage's estimates: placement parasitics with the fitted clock wire) puts the late rising edge at the 14,946 ``core_clk`` register pins between 434.2 ps and 537.4 ps at SS (1% and 99%; mean 467.1 ps) and between 269.8 ps and 325.9 ps at FF (mean 286.8 ps). The worst hold path after the route stage's repair, ``u_decap.inner_header_q[263]`` into ``u_group_table.a_tag_q[7]`` (-20.0 ps at FF), captures at 406.5 ps at FF on the global-route parasitics, against 293.6 ps for the same pin on the tree stage's estimates, a leaf of 12 flops within 8 um of each other (``clkbuf_leaf_20_clk_regs``). The leaf net is short, so the 113 ps come from the branch above it.

- Clock arrivals on a global route of the tree database. ``make clock-latency-probe LATENCY_GLOBAL_ROUTE=1`` on run 27's ``4_cts.odb`` routes it globally as the route stage does (layers, capacity, the tree's non-default rule taken off) and reads the arrivals on those parasitics; ``make clock-latency-compare`` against the tree stage's estimates:

  .. code-block:: text

     ss before  min   290.0  1%   434.2  mean   467.1  99%   537.4  max   787.2
     ss after   min   334.6  1%   476.5  mean   528.6  99%   632.7  max   860.4
     ss change  min    23.7  1%    39.4  mean    61.5  99%    85.4  max   175.1
     ff before  min   175.2  1%   269.8  mean   286.8  99%   325.9  max   465.6
     ff after   min   208.8  1%   305.5  mean   336.2  99%   408.1  max   523.2
     ff change  min    17.3  1%    30.9  mean    49.4  99%    71.3  max   156.6

  Every register's clock comes later on the global route, by 49.4 ps at FF on average, and the spread between the 1% and 99% arrivals at FF widens from 56.1 ps to 102.6 ps. Eight leaves of the register tree, ``clkbuf_leaf_20``, ``22``, ``23``, ``24``, ``59``, ``65``, ``79`` and ``80_clk_regs`` (91 flops), come 143.2 ps to 156.4 ps later at FF, three times the mean, and ``u_group_table.a_tag_q[7]`` among them reads 450.1 ps against 293.6 ps. A trace of that pin's clock path at FF alone, in a session of its own (the tree database's estimates, then the same global route), reads 293.6 ps on the estimate and 435.3 ps on the global route (the probe, with SS and FF loaded together, read 450.1 ps there). Up to ``clkbuf_3_7_0_clk_regs`` the trunk comes 45.7 ps later (277.2 ps against 231.5 ps), and from that buffer's output to the flop's clock pin the path then takes 156.4 ps on the global route against 61.4 ps. Run 28 read those 156.4 ps as the leaf buffer's own delay and looked for the cause in the short leaf net; a trace with slews in run 29 split them: 126.0 ps are the wire of ``clknet_3_7_0_clk_regs`` into the leaf buffer's input, which arrives with 379.0 ps of slew, the buffer takes 30.5 ps and its short leaf net 1.7 ps (runs, Run 29).

So the route stage's hold repair answered clock arrivals on global-route parasitics that lie far from the tree stage's, and its delay cells landed on setup paths. Whether the extraction of the routed clock agrees with the global-route estimate or with the tree stage's is not known yet: it needs the routed database, which run 28 did not reach (above). That comparison, by ``make clock-latency-probe`` with ``LATENCY_SPEF`` on the routed extraction and ``make clock-latency-compare``, decides the next step: if the extraction follows the tree stage's estimate, the route stage's hold repair should not act on global-route clock parasitics; if it follows the global route, the tree stage's estimate of this tree is wrong and the tree's balance has to be judged on routed clock wire.

What was not done
-----------------

No ECO, final database, hand-off view or signoff run of the mended RTL exists. Placement work on the mended RTL (the reset into ``ev_invalid_members``, the walker's queue head into the node banks) was not started this time.
