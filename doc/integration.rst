Lacerta-MCR integration notes
=============================

Lacerta-MCR is delivered as one hard block, ``mcr``, a strip of 450.630 x 116.640 um (die) that sits between the packet parser on its north edge and the egress queue on its south edge. Punt and APB leave on the west edge, scan on the east edge, and the supply comes in on M9 straps that run the height of the block. The block holds 15 SRAM macros of the new memory release and no ``fakeram7_256x256``. Its ports, formats and registers are given in the specification (Lacerta-MCR interface), and its floorplan, clocks and budgets in the plan (Lacerta-MCR design plan).

These notes go with release 1.1, whose block is final 12, the final database that run 18 built and the release run, run 19, built again from the release commit (runs, Run 18). The figures in them come from final 12 in the release run: signoff's from its whole signoff run, the views and their reports from its ``make handoff``, and the project's own checks from its ``make signoff``, unless a line names another run. Run 19 read every figure of run 18's again (runs/run_18.rst, Release run). Release 1.0's block, final 10, differed in one step (doc/release.rst).

Signoff passes on the block, which is not signed off as a whole: the release run's whole signoff run on final 12 ended ``SIGNOFF PASS``, while two of the project's own figures stay open: the clock tree check (below) and the flow's timing at placement, which the views do not depend on. Final 12 routes without a violation and passes every signoff check, setup at SS by +0.9 ps. The project's own clock tree check misses five of its ten figures against the plan (Clocks, below), and the SRAM views are typical-only, so every figure through a macro is an estimate (SRAM views, below).

Main's RTL has changed since release 1.1 in three ways that the chip can see, and no layout of it has been handed off yet. Each copy now takes its vport's enable, maximum length and tag from one read, as the specification's access-conflict rule requires. After a core reset ``fence`` reads ``done`` = 1. The APB slave reads ``apb_penable`` and ends a ``CMD`` transfer that it first sees in its access phase with ``apb_pslverr`` = 1, so the next release's models will carry arcs on ``apb_penable``. The next hand-off's port report will also cover ``shift`` at SS and FF (Lacerta-MCR design plan, RTL freeze).

Hand-off views
--------------

``make handoff`` writes every view from the final database (``build/mcr/6_final.odb``) into ``build/mcr/handoff/``. It reads the abstract, the three timing models and the netlist back into OpenROAD and fails on an error or on a pin, outline, supply or obstruction that differs from the plan. ``make handoff-negative`` runs the hand-off checks on bad inputs, each of which must fail. Final 12's views passed the read-back, the model comparison and the node-map check, and each check failed on its bad input, as it must, in run 18 and again in the release run.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - view
     - file
     - contents
   * - layout
     - ``mcr.gds``
     - the final layout with the standard cells merged, streamed with the platform's layer map. The SRAM cells are empty (SRAM views, below).
   * - routed database
     - ``mcr.odb``, ``mcr.def``
     - OpenROAD database and DEF of the final layout, with fill
   * - abstract
     - ``mcr.lef``
     - outline, signal pins on their edges and layers, ``VDD`` and ``VSS`` on M9, obstructions (Abstract and pins, below)
   * - timing models
     - ``mcr_ss.lib``, ``mcr_tt.lib``, ``mcr_ff.lib``
     - one Liberty model a corner, in ``func`` (Timing models, below)
   * - netlist
     - ``mcr.v``
     - final netlist with the scan chains stitched, without fill, tap and decap cells
   * - parasitics
     - ``mcr_ss.spef``, ``mcr_tt.spef``, ``mcr_ff.spef``
     - one SPEF a corner, extracted from the final layout. ASAP7 has one set of extraction rules (a single process corner), so the three files hold the same extraction, as sign-off reads it at each corner.
   * - constraints
     - ``mcr_func.sdc``, ``mcr_shift.sdc``
     - the block's own constraints, one file a mode, as the timer reads them after the clock tree
   * - pins
     - ``mcr_pin_order.txt``, ``mcr_pins.tcl``
     - every pin with edge, index, layer, centre and size, in order along each edge, then the supply straps, and the same placement as OpenROAD commands
   * - macros
     - ``mcr_macros.txt``
     - every SRAM instance with its master, lower-left corner and orientation
   * - scan chains
     - ``mcr_scan_chains.txt``
     - the flops of each chain in shift order
   * - node address map
     - ``mcr_node_map.txt``
     - every node address with its old macro and row and its new bank, halves and row
   * - reports
     - ``mcr_readback.rpt``, ``mcr_liberty_compare.rpt``, ``mcr_port_budgets.rpt``
     - the read-back, the models against the block's own timing, and the port slack in ``func`` at SS and FF
   * - manifest
     - ``mcr_manifest.txt``
     - size and SHA-256 of every file above, and the SRAM views of the release by path

The read-back of final 12 finds 1,366 signal pins in the abstract, the three models and the netlist alike, 15 macros and no physical-only cell in the netlist, the outline of 450.63 x 116.64 um, both supplies on M9 and obstructions on M1 to M8.

Abstract and pins
-----------------

The pins follow the data flow. The parser's 512-bit bus enters along the north edge and the egress bus leaves along the south edge, both between x = 61 and 220 um, where the ingress registers and the copy builder sit. Both buses use the same west-to-east byte-lane order, so each lane runs straight across the strip. The clock and core reset enter on the north edge just east of the ingress bus, near the middle of the strip where the clock tree's root is. Punt and APB sit on the west edge above the template macro, which fills the south-west corner up to y = 86.2 um, next to the firmware logic at the west end. Scan is on the east edge below the node memory.

.. list-table:: Pin order (final 12)
   :header-rows: 1
   :widths: 10 42 8 8 32

   * - edge
     - pins, in order
     - count
     - layer
     - position (um)
   * - north, west to east
     - ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tuser[0:24]``, ``in_tdata[0:511]``, then ``clk``, ``rst_n``
     - 542
     - M5
     - x 61.4 to 219.4, ``clk`` 224.3, ``rst_n`` 226.3
   * - south, west to east
     - ``eg_tvalid``, ``eg_tready``, ``eg_tlast``, ``eg_tuser[0:56]``, then lanes 0 to 63, each lane's eight ``eg_tdata`` bits followed by its ``eg_tkeep`` bit
     - 636
     - M5
     - x 61.4 to 219.4
   * - west, south to north
     - ``punt_valid``, ``punt_ready``, ``punt_first``, ``punt_last``, ``punt_data[0:63]``, then ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr[0:15]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``
     - 155
     - M4
     - y 88.1 to 112.6
   * - east, south to north
     - ``scan_en``, then ``scan_in[i]``, ``scan_out[i]`` for chains 0 to 15
     - 33
     - M4
     - y 4.0 to 23.8

Each pin is a 0.024 x 0.24 um rectangle at the die edge, with its long side across the edge. The positions above are pin centres in the block's own coordinates.

The abstract covers M1 to M8 over the whole outline. M1 to M7 carry the block's signals and its M5 to M7 straps, and M8 carries its power mesh. M9 holds only the supply straps (Power, below), but they cover about 60% of the layer, so no chip wire may cross the block on any layer.

Power
-----

``VDD`` and ``VSS`` are 1.6 um straps on M9 that alternate every 2.7 um across the whole block, so each net has a strap every 5.4 um. They run from y = 2.15 um to 114.49 um (``VSS``) or 114.56 um (``VDD``).

.. list-table:: Supply straps (final 12)
   :header-rows: 1

   * - net
     - straps
     - first centre x (um)
     - last centre x (um)
     - pitch (um)
   * - ``VSS``
     - 83
     - 3.16
     - 445.96
     - 5.4
   * - ``VDD``
     - 82
     - 5.86
     - 443.26
     - 5.4

This grid was designed again after final 6, whose 11 straps a net lay 43.2 um apart and would have reached only 7 of the 18 pads below (Lacerta-MCR design plan, Power grid).

The block takes its supply from a flip-chip bump array of 50 um pitch with pads at least 25 um across, ``VDD`` and ``VSS`` in a checkerboard. The array must fall on the block with bump rows at y = 33.32 and 83.32 um and columns at x = 25.315 + 50 i um (i = 0 to 8) of the block's own coordinates, ``VDD`` where i plus the row number is even, 9 bumps a net. Each pad must connect to every M9 strap of its net beneath it. The drop below was measured with the crossings of each net's M9 and M8 straps that lie whole inside a pad as the sources, 13 or 14 for each bump, 123 for ``VDD`` and 122 for ``VSS`` (Lacerta-MCR design plan, Feed points). If the chip's bumps lie elsewhere, the block's drop must be measured again with its own pads as the sources.

On the workload run at TT the block draws 66.6 mW (signoff, final 12). The SRAM macros take 47.5 mW of it at their Liberty power, about 3.2 mW a macro, which lies above the 2.5 mW that the specification gives a macro at the full access rate, and the clock network takes 12.1 mW. Fed at the points above, the block drops as follows.

.. list-table:: Static drop at TT, 0.7 V (signoff, final 12)
   :header-rows: 1

   * - rail
     - block's drop
     - worst point (um)
     - left to the levels above
   * - ``VDD``
     - 1.66% (11.6 mV)
     - clock buffer ``clkbuf_4_4__f_clk`` at (117.0, 32.7)
     - 1.34% (9.4 mV)
   * - ``VSS``
     - 1.86% (13.0 mV)
     - clock buffer ``clkbuf_3_2_0_clk`` at (139.2, 32.4)
     - 1.14% (8.0 mV)

The specification allows 3% of static drop per rail (21 mV) for the chip and the block together, since their drops add. The block therefore leaves about 1.1% to the levels above, from the chip's supply down to these pads. The block's share has still to be agreed with the chip team. The macro power comes from typical-only views, so these drops are estimates (SRAM views, below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - domain
   * - ``core_clk``
     - ``clk``
     - 0.893 ns
     - 10 ns
     - everything but the APB slave
   * - ``apb_clk``
     - ``apb_pclk``
     - 4.0 ns
     - 10 ns
     - the APB slave and the APB side of the table access

The two clocks are asynchronous to each other. Every crossing lies inside the block, so the chip needs no phase relation between them, but ``apb_pclk`` must not run faster than 250 MHz (Lacerta-MCR interface, Ports).

The port budgets count from the block's mean clock arrival. Sign-off takes it as the mean, over every register, of the latency midway between the early and the late path with the SDC's derates. The earliest and latest insertion delays below are the ones that the timing models carry (``min_clock_tree_path`` and ``max_clock_tree_path``), without derates.

.. list-table:: Clock insertion delay and port skew (final 12, ps, rising edge)
   :header-rows: 1

   * - clock
     - corner
     - earliest (models)
     - latest (models)
     - mean arrival (signoff)
     - port registers, farthest from the mean (signoff)
   * - ``core_clk``
     - SS
     - 192.8
     - 524.4
     - 425.2
     - 22.6
   * - ``core_clk``
     - TT
     - 151.6
     - 412.3
     - 326.6
     - 21.0
   * - ``core_clk``
     - FF
     - 127.2
     - 349.0
     - 271.5
     - 21.8
   * - ``apb_clk``
     - SS
     - 239.5
     - 330.5
     - 286.6
     - 64.4
   * - ``apb_clk``
     - TT
     - 185.9
     - 255.9
     - 218.4
     - 49.3
   * - ``apb_clk``
     - FF
     - 155.7
     - 213.2
     - 179.4
     - 41.0

The block's port budgets assume that the chip's registers on the other side of each port are clocked at the block's mean arrival. The chip's tree should therefore reach ``clk`` about one mean insertion delay (425 ps at SS) before it reaches those registers, and ``apb_pclk`` about 287 ps before. What is left of the skew between the chip's port registers and the block's mean must fit in the specification's uncertainty of 27 ps for setup and 8 ps for hold. Inside the block the 2,304 ``core_clk`` port registers lie up to 22.6 ps from their mean at SS, and the 312 ``apb_clk`` port registers up to 64.4 ps. The timing models carry each port's own latency, so a chip timed with the models sees that spread. Sign-off holds the ``core_clk`` port registers within 44.65 ps (5% of the period) of the mean and the ``apb_clk`` ones within 200 ps, and both pass at every corner. The worst clock slew at any clock pin is 41.7 ps at TT, against sign-off's limit of 60 ps. The earliest and latest figures of ``clk`` span the SRAM macros, which the tree clocks early on purpose, and the registers that it clocks late on purpose (useful skew), so they are wider than the port registers' spread.

The plan budgets the tree by its flops' mean late latency, their spread and how late a macro may be clocked after that mean (Lacerta-MCR design plan, Clock trees). The project's clock tree check reads final 12 on extracted parasitics as follows, as it read final 10, and five of its ten figures miss.

.. list-table:: Clock trees against the plan (final 12, ps)
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (plan)
     - skew (plan)
     - macros after the mean (plan)
   * - ``core_clk``
     - SS
     - 458.2 (450)
     - 166.5 (80)
     - -14.7 (30)
   * - ``core_clk``
     - FF
     - 292.3 (280)
     - 116.7 (50)
     - 8.0 (30)
   * - ``apb_clk``
     - SS
     - 305.9 (350)
     - 87.2 (60)
     -
   * - ``apb_clk``
     - FF
     - 191.4 (220)
     - 54.3 (60)
     -

The check's insertion delay is the mean late latency at the flops, so it lies above sign-off's mean arrival. Its skew is the largest less the smallest latency over all flops, and that now includes the registers that useful skew clocks up to 190 ps late to give their setup paths room, so it no longer measures the balance alone. The earliest SRAM clock lies 201.5 ps before the flops' mean at SS (135.7 ps at FF), because the tree advances the node memory and group table macros to give their read paths room (runs, Run 12). The APB tree has no balance of its own.

Port budgets
------------

The budgets below are the delays that the chip may spend outside the block, the same for inputs and outputs, counted from the block's mean clock arrival. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output sees 10 fF. Setup uncertainty is 27 ps and hold uncertainty 8 ps.

.. list-table:: Budgets and the block's worst port slack in ``func`` (final 12, ps)
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup slack, SS
     - hold slack, FF
   * - ``in_*`` inputs
     - ``core_clk``
     - 360
     - 23.0 (``in_tvalid``)
     - 10.8 (``in_tdata[153]``)
   * - ``in_tready``
     - ``core_clk``
     - 360
     - 299.6
     - 93.0
   * - ``eg_*`` outputs
     - ``core_clk``
     - 400
     - 214.5 (``eg_tdata[246]``)
     - 33.1 (``eg_tdata[137]``)
   * - ``eg_tready``
     - ``core_clk``
     - 400
     - 21.6
     - 30.9
   * - ``punt_*`` outputs
     - ``core_clk``
     - 490
     - 88.0 (``punt_last``)
     - 64.1 (``punt_data[3]``)
   * - ``punt_ready``
     - ``core_clk``
     - 490
     - 38.4
     - 25.1
   * - ``apb_*`` inputs
     - ``apb_clk``
     - 2,000
     - 1,140.3 (``apb_paddr[7]``)
     - 88.9 (``apb_pwdata[21]``)
   * - ``apb_*`` outputs
     - ``apb_clk``
     - 2,000
     - 1,675.0 (``apb_prdata[29]``)
     - 121.9 (``apb_pready``)
   * - ``scan_in``, ``scan_out``, chains 0 to 14
     - ``core_clk``
     - 446
     - 119.3 (``scan_in[6]``)
     - 29.3 (``scan_in[13]``)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 446
     - 3,217.1 (``scan_out[15]``)
     - 101.0 (``scan_in[15]``)

Every port meets its budget in ``func`` at SS and at FF, so the chip can spend the whole budget. Little is left on ``eg_tready`` (21.6 ps), ``in_tvalid`` (23.0 ps) and ``in_tdata`` hold at FF (10.8 ps), so the chip should not count on more than the budget there. ``eg_tlast`` is constant and has no timed path. ``mcr_port_budgets.rpt`` lists every bus at SS and FF.

In ``shift`` every port has a budget of 4.0 ns against both clocks at 10 ns. Sign-off found +494.2 ps of setup slack in ``shift`` at SS over the whole block, +5.66 ns at the outputs (``scan_out[15]``), and the same hold as in ``func`` (final 12). The hand-off's port report covers ``func`` only.

``rst_n``, ``apb_presetn`` and ``scan_en`` carry no clock. The block bounds each of them by a ``set_max_delay`` of 0.893 ns from the pin, with no hold relation, and leaves 849.6, 838.6 and 87.4 ps of it at SS (final 12). The chip should bound the wires that feed them the same way.

Timing models
-------------

Each model was written by ``write_timing_model`` in a session with its corner alone, so the fast model carries the fast clock-to-output. The functional SDC was read without its driving cells, which the tool would otherwise add into every arc, and before the parasitics, since a load set after them is timed wrongly. Every data port that the block times has setup and hold arcs or a clock-to-output table (load from 1.44 to 92.16 fF), and each clock pin has its insertion delay. The unread inputs (``apb_paddr[1:0]``, ``apb_penable``) and the constant outputs (``eg_tlast`` and ten ``eg_tuser`` bits, ``eg_tuser[24]`` and ``eg_tuser[43:35]``) have none. The models also carry arcs on ``rst_n``, ``apb_presetn`` and ``scan_en``, which the block bounds by ``set_max_delay`` alone. Those arcs were not compared, and the chip should time the three inputs by the bound (Port budgets, above). The models describe ``func`` only.

``make handoff`` compares every arc with the block's own timing of the same port, from STA of the final database with that corner's parasitics (``mcr_liberty_compare.rpt``). On final 12, without derates, as the models are written, every setup and hold and both insertion delays of each clock agree to 0.01 ps, and the latest clock-to-output lies within 0.1 ps. The models leave out two things that the chip must cover itself.

- Derates. The models carry no OCV. Against the block's own timing with its 5% derates (10% on the SRAM macros), the models' setup and hold are up to 42 ps optimistic at SS and 25 ps at FF, and the latest clock-to-output up to 33 ps at SS. The chip should apply its own derates to the models' arcs and keep that margin on the block's inputs.
- Earliest clock-to-output. A model has one clock-to-output arc, the latest, and the chip's hold check uses it too. The earliest arrival at the outputs lies up to 22 ps below it at FF without derates and 39 ps with them (35 and 62 ps at SS), so the chip's hold on paths from the block's outputs is optimistic by as much.

The SRAM macros have a typical-corner view only, so every figure that passes through them, in these models and in the block's own timing, is an estimate (SRAM views, below). No port path of the block passes through a macro.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk``
     - 16 ns, 16 ``clk`` cycles and 4 ``apb_pclk`` cycles
     - the core: frames, table ports, counters, vport attributes, configuration. SRAM contents are kept.
   * - ``apb_presetn``
     - ``apb_pclk``
     - 16 ns, 16 ``clk`` cycles and 4 ``apb_pclk`` cycles
     - the APB window. Traffic and core registers are unaffected.

Both resets are active low and asynchronous at the pin, and each passes a synchronizer in its own clock. They may be asserted alone or together, in any order, but both clocks must run while either is asserted. After ``rst_n`` falls, ``in_tready``, ``eg_tvalid`` and ``punt_valid`` are 0 from the third ``clk`` edge at the latest and stay 0 until at least the fourth ``clk`` edge after it rises.

The chip must meet these points:

- Each reset lasts at least its minimum length.
- After a core reset the egress queue frees every handle that got neither its final beat nor a whole punt message.
- The punt receiver discards an unfinished message when it sees ``punt_first``.
- A command that ends with ``apb_pslverr`` = 1 during a core reset is repeated by firmware after the reset.
- The system tells firmware of every core reset, and firmware then writes the configuration registers and vport attributes again.
- After power-up, firmware writes every group entry (valid 0 where unused), the nodes, templates, vport attributes and configuration registers before it sets ``control.enable``, since no reset clears the SRAMs.

Scan
----

.. list-table:: Scan chains (final 12)
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``clk``
     - 930
   * - 2, 4, 7, 9, 12, 14
     - ``clk``
     - 931
   * - 15
     - ``apb_pclk``
     - 320

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` and is enabled by ``scan_en``. The 16 chains hold all 14,276 flops, 13,956 on ``clk`` and 320 on ``apb_pclk``. No chain mixes the clocks, so none needs a lockup latch. In ``shift`` both clocks run at 100 MHz with ``scan_en`` = 1 and both resets inactive, and every clock gate is transparent. In ``func`` the chip holds ``scan_en`` at 0. The ports and their budgets in both modes are given under Port budgets, above.

Every scan flop is an ``SDFHx1``, which has a QN output only, so each flop inverts the bit that it passes on. A bit that has passed an odd number of flops leaves the chain inverted. The pattern generator takes the chain order from ``mcr_scan_chains.txt``. For example, a 1 shifted into chain 15 comes out of ``scan_out[15]`` as a 1 after 320 ``apb_pclk`` edges, since 320 is even, and a 1 shifted into chain 4 comes out as a 0 after 931 ``clk`` edges.

The project's scan shift simulation of final 12's netlist shifted all 16 chains for 1,870 cycles and found every bit at ``scan_out`` after its chain length. The same simulation fails when two flops of chain 7 exchange their scan inputs.

Node address map
----------------

The node memory was planned as four ``fakeram7_256x256`` macros (macro = node[9:8], row = node[7:0]). The release withdraws that shape, so the memory is now four banks of two ``fakeram_256x128`` macros. Each bank keeps the old macro's node range and rows, with bits 127:0 of a node in its low macro and bits 255:128 in its high macro. Firmware sees no change, since the node index still runs from 0 to 1023.

.. list-table::
   :header-rows: 1

   * - nodes
     - old macro and row
     - bits 127:0
     - bits 255:128
   * - 0-255
     - macro 0, row node[7:0]
     - ``u_node_memory.g_bank[0].u_low``
     - ``u_node_memory.g_bank[0].u_high``
   * - 256-511
     - macro 1, row node[7:0]
     - ``u_node_memory.g_bank[1].u_low``
     - ``u_node_memory.g_bank[1].u_high``
   * - 512-767
     - macro 2, row node[7:0]
     - ``u_node_memory.g_bank[2].u_low``
     - ``u_node_memory.g_bank[2].u_high``
   * - 768-1023
     - macro 3, row node[7:0]
     - ``u_node_memory.g_bank[3].u_low``
     - ``u_node_memory.g_bank[3].u_high``

Node 300, for example, was row 44 of old macro 1. It is now row 44 of ``u_node_memory.g_bank[1].u_low.u_macro`` (bits 127:0) and of ``u_node_memory.g_bank[1].u_high.u_macro`` (bits 255:128). ``mcr_node_map.txt`` lists all 1,024 nodes this way. ``make handoff`` builds it from the RTL's parameters and instance names and fails if it differs from the plan's table (Lacerta-MCR design plan, Node memory).

In final 12 the eight macros stand in one row at the east end, each 16.72 x 84 um, from y = 30.48 um up to the core's north edge. Each bank's low macro (MY) and high macro (R0) face each other across a 10 um pin channel, and the banks follow from west to east, bank 0 from x = 274.71 um and bank 3 up to x = 448.47 um. The file gives every macro's corner and orientation.

SRAM views
----------

The block instantiates four ``fakeram_256x64`` (group table), nine ``fakeram_256x128`` (node memory and template table) and two ``fakeram7_64x256`` (header store). The release ships them as LEF and Liberty only, with no layout, so their cells in ``mcr.gds`` are empty and the chip merges no SRAM layout from the block. ``mcr_manifest.txt`` names the release's LEF and Liberty of each macro by path under ``$FLOW_HOME``, with their SHA-256, and the hand-off copies neither. The release has no simulation model of ``fakeram7_64x256``, so the block's testbench uses its own (tb/models).

The macros' Liberty views exist at the typical corner only. The block's timing reads that one view at every corner with a 10% derate, so every figure through a macro is an estimate. That includes the hop loop, the table reads, the hold into the header store at FF (which rests on the view's 50 ps of hold) and the macro power in the drop figures. In final 12 the node memory's and the group table's macros are clocked early to give their read paths room, up to 201.5 ps before the flops' mean at SS, so the margins on their inputs and read data also rest on this view.

Signed off and open
-------------------

Signoff passes on the block. The release run's whole signoff run on final 12 (run 19, at the release commit cee0edf) ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Run 18 had read the same figures on the same database and failed only on its row for slack in the pending list of its commit, under which nothing failed any more; the release commit drops that row. After it, in the same clone, ``signoff run signoff/mcr.toml --record`` wrote final 12's figures to runs/signoff.csv (``SIGNOFF PASS``, its record check not compared), and ``signoff run signoff/mcr.toml --release`` then ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its record check passing against those figures. The project's clock tree check fails on five of its ten figures (Clocks, above) and stands in signoff/pending with its figures; it is the project's own check against the plan's figures, not one of signoff's.

Passing on final 12 in the release run: the testbench on the RTL and on the synthesized and final netlists, coverage (100% of lines, 99.76% of branches) and mutants, equivalence of the final netlist to the synthesized one, the proof of the final netlist against the RTL, structure, clock-domain crossings, constraints and exceptions, placement, macros, the power grid, routing (no violation), DRC (258 rules; the GDS holds every wire, via, pin and cell of the database), LVS (metal and vias traced to the pins, since ASAP7 has no device deck), electrical, IR drop, power, clocks (port skew and clock slew at every corner), slack at every corner in both modes and the goals. The goals include both latencies, 16 cycles from header to first copy and 3 cycles a node hop. The proof against the RTL covers 14,269 of the 14,276 registers, and the other seven (among them the copy builder's invalid-member counts) showed no difference in 64 random runs of 20,000 cycles. Beside the signoff run, the hand-off views and their bad inputs, the scan shift simulation through all 16 chains, the SLVT share (6.27% of cells), utilization (52.17% at the floorplan, 63.03% at the end), the macro count and the four-state simulation passed.

.. list-table:: Open on final 12
   :header-rows: 1
   :widths: 18 27 55

   * - item
     - figure
     - where and why
   * - clock trees (own check)
     - five of ten figures
     - insertion delay at SS and FF, ``core_clk`` skew at both and ``apb_clk`` skew at SS (Clocks, above)
   * - setup margin, SS
     - +0.9 ps
     - the hop loop's ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``, through the node memory's read data; met, but with less than a picosecond, and the path runs through the typical-only SRAM view (SRAM views, above)

Release 1.0's block, final 10, missed setup at SS by 3.5 ps on two punt output registers inside the block. Final 12 clocks those two registers 14.6 ps above the port registers' mean at SS, within signoff's 44.65 ps, and their path reads +11.7 ps; their ``punt_data`` ports keep 142.3 ps of output setup slack, and every port meets its budget (Port budgets, above). Since final 8 (run 12), setup at SS went from -106.2 ps to +0.9 ps, hold at FF from -13.7 ps to +9.8 ps, port skew at SS from 47.0 ps to 22.6 ps and the worst clock slew at TT from 58.7 ps to 41.7 ps (runs, Run 14; Run 15; Run 18). A later release that changes the final database may change the models, the scan chain order within a chain and the clock figures with it; the pins, the supply straps and the node map are set by the floorplan and the RTL's instance names.
