Run 29
======

Run 29 traced the late register leaves that run 28 found on a global route of the tree database, changed the tree stage's slow-edge repair to the cause, and built the mended RTL again from run 27's placement. A clean clone of de018f6 got a copy of run 27's build folder (the stages to the placement are unchanged: their stamps hash the same inputs), and ``make route`` then ran the tree stage, the route stage and detailed routing at 10 threads.

The late leaves
---------------

A trace of ``u_group_table.a_tag_q[7]``'s clock at FF alone on run 27's ``4_cts.odb``, in a session of its own, with slews (``report_checks -format full_clock_expanded``), first on the tree stage's estimates and then on a global route as the route stage runs it:

.. list-table::
   :header-rows: 1

   * - point
     - estimate: slew, time (ps)
     - global route: slew, time (ps)
   * - ``clkbuf_3_7_0_clk_regs/Y`` (driver of ``clknet_3_7_0_clk_regs``)
     - 17.3, 231.5
     - 16.3, 277.2
   * - ``clkbuf_leaf_20_clk_regs/A``
     - 113.4, 268.7 (wire 37.2)
     - 379.0, 403.1 (wire 126.0)
   * - ``clkbuf_leaf_20_clk_regs/Y``
     - 12.7, 292.9
     - 19.8, 433.6
   * - ``u_group_table.a_tag_q[7]/CLK``
     - 12.8, 293.6
     - 20.1, 435.3

``clknet_3_7_0_clk_regs`` is one tree net: its BUFx16f driver at (256, 50) um and its eight leaf buffers, the eight late leaves of run 28, at x 182 to 218 um and y 37 to 77 um, with a dummy load beside the driver. Its wire capacitance is 23.3 fF on the estimate; the global route's total load is 76.4 fF against 56.0 fF. So the 95 ps are the long wire of the level above the leaves, whose slow edge the leaf buffers then carry, not the leaf net.

Every load pin of a clock net on run 27's ``4_cts.odb`` was then read at SS on the estimate: 79 pins of 15 nets had edges slower than the tree's 60 ps, up to 187.4 ps at the inputs of leaf buffers on ``clknet_4_4__leaf_clk``. The tree stage's slow-edge repair looked at register clock pins only, and buffered two nets.

The change
----------

The tree stage now buffers every load pin of a clock net whose edge at SS is slower than 60 ps (registers, gates, tree buffers, macros): the slow pins of a net within 30 um of each other (up to 12) share a buffer at their centre, or halfway from the net's driver to that centre where the two lie more than 30 um apart, in up to three passes, once before the first balance and once after the last (``flow/scripts/cts.tcl``, Clock pins with a slow edge). A first version put every buffer at its pins' centre; for a far single pin that only moved the slow edge to the new buffer's input, and it stacked up to five buffers at one place on 19 pins before it was stopped and changed. With the halfway rule:

.. code-block:: text

   clock slew (tree) pass 0: 131 pins of 17 nets over 60 ps at SS, 40 buffers added
   clock slew (tree) pass 1: 30 pins of 6 nets over 60 ps at SS, 9 buffers added
   clock slew (tree) pass 2: 5 pins of 1 nets over 60 ps at SS, 1 buffers added
   clock slew (final) pass 0: 5 pins of 3 nets over 60 ps at SS, 3 buffers added

(``logs/4_cts.log``; the second pass of the final repair found none.) The first pass reads the bare tree before the balance, the SRAM chains and the repair, so it counts more slow pins than the 79 read on run 27's finished tree database. The tree stage then read -161.6 ps setup at SS and +19.8 ps and +8.7 ps hold at SS and FF (run 27: -119.8 ps, +9.9 ps, +8.4 ps); its worst path is the hop loop from the node memory's bank select into the walker's request queue, on the same placement.

Clock arrivals
--------------

``make clock-latency-probe`` on run 29's ``4_cts.odb``, on the tree stage's estimates and with ``LATENCY_GLOBAL_ROUTE=1``, and ``make clock-latency-compare`` of the two (run 28's figures for run 27's tree in the last column):

.. code-block:: text

   ss before  min   290.0  1%   437.4  mean   465.4  99%   530.2  max   755.4
   ss after   min   334.9  1%   483.9  mean   516.3  99%   579.4  max   843.5
   ss change  min    24.1  1%    37.6  mean    50.9  99%    94.3  max   103.4
   ff before  min   175.2  1%   266.8  mean   283.3  99%   319.2  max   449.6
   ff after   min   209.1  1%   299.5  mean   323.5  99%   367.2  max   517.5
   ff change  min    17.1  1%    28.5  mean    40.1  99%    77.6  max    83.3

.. list-table::
   :header-rows: 1

   * - at FF
     - run 29
     - run 27's tree (run 28)
   * - mean change, estimate to global route (ps)
     - 40.1
     - 49.4
   * - largest change (ps)
     - 83.3
     - 156.6
   * - 1% to 99% spread on the global route (ps)
     - 67.7
     - 102.6

The eight leaves under ``clknet_3_7_0_clk_regs`` are still the latest on the global route, now 78 to 82 ps later than on the estimate, some 40 ps more than the mean, against 143 to 156 ps before.

Route stage
-----------

.. list-table::
   :header-rows: 1

   * - route stage (``logs/5_route.log``)
     - run 29
     - run 27
   * - first global route: derated tracks used, wire
     - 28.83%, 1,245,635 um, no overflow
     - 29.31%, 1,262,939 um
   * - SS setup and hold before repair (ps)
     - -166.5, -38.7
     - -241.5, -153.4
   * - FF hold before repair (ps)
     - -45.2
     - -167.1
   * - setup after its repair, its own view (ps)
     - -74.9
     - -113.5
   * - delay cells (``hold*``) in ``4_cts.odb``, ``5_2_repair.odb``
     - 7,142, 8,503
     - 7,678, 11,964
   * - after the second global route: SS setup, FF hold (ps)
     - -216.1, -14.7
     - -274.4, -20.0

The second global route, after the hold repair and the legalizer, left 21 of overflow (29.14%, 1,256,376 um). The worst path after it, ``u_walker.read_ptr_q[0]`` into ``u_copy_builder.m_attr_ok[11]`` (-216.1 ps, ``reports/5_global_route_setup.rpt``), is logic: some 30 stages from the walker's read pointer to the prune stage's attribute check of the mended copy builder, with one wire of 177.8 ps at SS. No delay cell lies on it.

Detailed routing
----------------

The route stage's second session (``flow/scripts/detail_route.tcl``, 10 threads) converged where run 28's had not. Markers after each pass:

.. code-block:: text

   run 29, passes 0-45: 35,576 10,097 8,669 2,370 1,682 1,233 963 803 714 535
                        434 293 122 99 94 73 71 71 56 41 40 16 14 14 14 14 14
                        11 11 9 9 9 9 9 8 8 6 6 6 6 6 6 6 4 2 2
   run 28, passes 0-10: 42,088 16,478 16,382 7,905 5,757 5,017 4,384 4,012
                        3,685 2,968 2,390

The first 13 passes took about 80 minutes and the last markers each took several passes of a few minutes. The router was still running, in its 47th pass with 2 markers after 3 hours 36 minutes (peak 36.8 GB), when the session had to land, and it writes no database before its end. So run 29, like run 28, has no routed database, no extraction and no ECO, and there is no final database or signoff run of the mended RTL.

What was not done
-----------------

No routed database, ECO, final database, hand-off view or signoff run of the mended RTL exists. The setup miss after the route stage, -216.1 ps on the copy builder's prune-stage path from the walker's read pointer, is a path of logic and wire that neither the tree nor hold repair sets; the placement work on the mended RTL (the core reset into ``ev_invalid_members``, the walker's queue head into the node banks, and now this path) was not started.
