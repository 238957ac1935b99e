Clock tree with gate copies
===========================

On final 6 ``core_clk`` had 641.4 ps of insertion and 197.7 ps of skew at SS, and gated branches reached 277 ps of clock slew at TT. Reading the placed database of route 8 showed why. Synthesis gives each enable one clock gate, and 231 gates drive 13,558 flops. The widest drive over 1,000 flops across 170 to 190 um from one ICGx1 (``u_punt.u_hold_gate`` 1,074 flops, ``u_ingress.u_header_gate`` 1,049, ``u_punt.u_send_gate`` 1,024), and ``u_copy_builder.u_transport_gate`` spreads 310 flops over 377 um. The tree builder takes each gate as a macro sink and builds a second tree below it, so a gated flop sat behind two trees in series. Clock tree 8 before repair, on estimated parasitics:

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       892    491.9    514.6    533.5     41.6      53.2
   core_clk  ss     gated    13071    440.5    510.6    585.0    144.5     127.0

Gate copies
-----------

``flow/scripts/clock_gates.tcl`` cuts each gate's flops in halves along their longer side until a cluster holds at most 32 flops within 24 um, gives every cluster after the first its own copy of the gate (same clock, enable and test enable) at its centre, and sizes each gate by its load (ICGx1 to ICGx3). On placement 9 the 231 gates became 910. signoff's ``equiv`` check passed on the tree database with the copies (6 of 6 items, compared with ``scan_en`` = 0).

Clock tree 9, with the copies and the first full pass's tree settings (gate pairs within 30 um, register clusters of 20 within 40 um, BUFx12 every 74 um):

.. code-block:: text

   core_clk  ss     free       892    395.4    453.7    472.6     77.2     130.2
   core_clk  ss     gated    13071    371.7    435.9    497.3    125.6      23.0
   core_clk  ff     flops    13963    221.4    258.3    300.2     78.8     130.2

The gated flops' slew fell from 127 to 23 ps, and insertion from 511 to 437 ps. Skew stayed at 125.6 ps. Its clock paths show where the time goes. The register tree's root carries seven BUFx12 delay buffers (190 ps) that the builder adds to match the gate tree, and within the gate tree the gates' clock pins arrive between 295 and 461 ps, with up to three delay buffers in front of some gates. Repair after the tree ended at -82.0 ps of setup at SS (TNS -3.2 ns) and +5.9 ps of hold at FF, where clock tree 8 had ended at -196.2 ps (TNS -18.3 ns), both with the wire estimates of that time.

Tree settings
-------------

Each try below rebuilt only the tree on placement 9, 3 threads, and read the same report.

.. list-table::
   :header-rows: 1

   * - try
     - settings
     - insertion SS (mean)
     - skew SS
     - skew FF
     - worst clock slew SS
   * - clock tree 9
     - gate pairs within 30 um, registers 20 within 40 um, BUFx12 root, every 74 um
     - 437.0
     - 125.6
     - 78.8
     - 130.2
   * - T1
     - gates 8 within 40 um, registers 12 within 25 um
     - 429.2
     - 100.0
     - 59.2
     - 48.4
   * - T2
     - as T1, with gate clusters of 16 flops within 16 um (1,532 gates)
     - 432.3
     - 111.3
     - 78.6
     - 48.4
   * - T3
     - as T1, with ``-balance_levels``
     - 429.2
     - 100.0
     - 59.2
     - 48.4
   * - T4
     - as T1, with a BUFx24 root, BUFx16f to BUFx6f, buffers every 50 um
     - 431.3
     - 78.5
     - 60.6
     - 131.0
   * - T5
     - as T1, with gate clusters of 16 within 50 um
     - stopped without a report
     -
     -
     -
   * - T6
     - as T4, with ``-clk_nets {clk apb_pclk}`` so that nets below the gates get no tree
     - 385.5
     - 199.3
     - 155.9
     - 169.0

T4 is the flow's setting. Its 131 ps of slew sits on four registers far from their cluster's buffer (``u_copy_builder.d_valid`` and three APB reset and response flops), so the stage now gives such pins a BUFx4f of their own. T6 shows what the tree below each gate is worth: without it the gate pins' spread reaches the flops unbalanced.

What is not met: the insertion delay stays about 430 ps at SS, where a BUFx12 tree on this platform has reached about 300 ps at this size, and skew on estimated parasitics (78.5 ps) leaves nothing of the plan's 80 ps for routing. The register tree's delay chain and the delay buffers in front of the gates are how the builder balances gate and register branches, and no setting tried here removes them. The tree has not yet been routed and extracted with these settings.

Fitted estimates and branch balance
-----------------------------------

With the fitted wire estimates of Flow timing against signoff, the tree builder saw clock wire at 32.8 ohm/um, the average of final 6's routed clock wire, most of it leaf wire on M2 to M4. On placement 10 it then built a tree with 157 ps of skew at SS (route 10's first clock tree, stopped). Built with M5 wire and timed with the fitted figures, the same settings gave clock tree 10: 513.8 ps of insertion and 121.6 ps of skew. In route 10 the worst path after global routing had 135 ps of that skew against it, so the gate branches are now balanced after the tree. ``flow/scripts/clock_balance.tcl`` puts a chain of BUFx4f in front of each gate copy whose flops are clocked more than 60 ps before the latest flop, one buffer for each 18 ps, before the macros are hung. On placement 10 (T9, tree only, 2 threads):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion SS (mean)
     - skew SS
     - skew FF
     - macro offset SS
     - setup before repair
   * - clock tree 10
     - 513.8
     - 121.6
     - 113.2
     - 57.7
     - -858.7
   * - T9, 614 gates delayed with 1,056 buffers
     - 532.0
     - 76.3
     - 82.8
     - 46.2
     - -799.8

Skew at SS now meets the plan's 80 ps on estimated parasitics, while insertion (450 ps), skew at FF (50 ps) and the macro offset (30 ps) still miss. The buffers are LVT and scale less from SS to FF than the wire they balance, which is why FF gains less. T9 has not been routed.
