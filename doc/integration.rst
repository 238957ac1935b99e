Lacerta-MCR integration notes
=============================

Lacerta-MCR is delivered as one hard block, ``mcr``, a strip of 450.630 x 116.640 um (die) that sits between the packet parser on its north edge and the egress queue on its south edge. Punt and APB leave on the west edge, scan on the east edge, and the supply comes in on M9 straps that run across the block. The block holds 15 SRAM macros of the new memory release and no ``fakeram7_256x256``. Its ports, formats and registers are given in the specification (Lacerta-MCR interface), and its floorplan, clocks and budgets in the plan (Lacerta-MCR design plan).

The block is not signed off yet. The views and figures in these notes come from the final database of run final 6 (commit 99b225a), written again by the current hand-off scripts, unless a line names another run. That layout misses timing, routing and IR drop (Signed off and open, below), so its views are fit for trying out the chip's flow, not for tape-out.

A later layout, final 7 (run 11, commit 4bfa279 for its sign-off), has had its views built by ``make handoff`` inside ``make signoff``, and their read-back, model comparison and node-map checks passed there, each also failing on its bad input. These notes have not yet been rewritten from those views. Final 7's own sign-off figures: setup -106.2 ps at SS on the hop loop and met at TT and FF, hold met at every corner in both modes, two M4 spacing violations at the group table, DRC and LVS clean, static drop 1.27% at the same bump array, ``core_clk`` mean arrival 430.8 ps at SS with the 5% derate, and the grid designed again (Power, below, describes it as the next hand-off). The README and runs/run_11.rst hold the rest.

Hand-off views
--------------

``make handoff`` writes every view from the final database (``build/mcr/6_final.odb``) into ``build/mcr/handoff/``. It reads the abstract, the three timing models and the netlist back into OpenROAD and fails on an error or on a pin, outline, supply or obstruction that differs from the plan. ``make handoff-negative`` runs the hand-off checks on bad inputs, each of which must fail.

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
     - ``mcr.spef``
     - extracted from the final layout. ASAP7 has one set of extraction rules (a single process corner), so this one file serves SS, TT and FF, as it does in sign-off.
   * - constraints
     - ``mcr_func.sdc``, ``mcr_shift.sdc``
     - the block's own constraints, one file a mode, as the timer reads them after the clock tree
   * - pins
     - ``mcr_pin_order.txt``, ``mcr_pins.tcl``
     - every pin with edge, index, layer, centre and size, in order along each edge, then the supply straps; and the same placement as OpenROAD commands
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

Abstract and pins
-----------------

The pins follow the data flow. The parser's 512-bit bus enters along the north edge and the egress bus leaves along the south edge, both between x = 60 and 220 um, where the ingress registers and the copy builder sit. Both buses use the same west-to-east byte-lane order, so each lane runs straight across the strip. Punt and APB sit on the west edge next to the firmware logic at the west end, and the clock and core reset enter at the middle of the north edge, where the clock tree's root is. Scan is on the east edge below the node memory.

.. list-table:: Pin order, final 6
   :header-rows: 1
   :widths: 10 42 8 8 32

   * - edge
     - pins, in order
     - count
     - layer
     - position (um)
   * - north
     - ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tuser[0:24]``, ``in_tdata[0:511]``, then ``clk``, ``rst_n``
     - 542
     - M5
     - x 61.4 to 219.4, ``clk`` 224.3, ``rst_n`` 226.3
   * - south
     - ``eg_tvalid``, ``eg_tready``, ``eg_tlast``, ``eg_tuser[0:56]``, then lanes 0 to 63, each lane's eight ``eg_tdata`` bits followed by its ``eg_tkeep`` bit
     - 636
     - M5
     - x 61.4 to 219.4
   * - west, south to north
     - ``punt_valid``, ``punt_ready``, ``punt_first``, ``punt_last``, ``punt_data[0:63]``, then ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr[0:15]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``
     - 155
     - M4
     - y 4.0 to 112.6
   * - east, south to north
     - ``scan_en``, then ``scan_in[i]``, ``scan_out[i]`` for chains 0 to 15
     - 33
     - M4
     - y 4.0 to 23.8

Each pin is a 0.024 x 0.24 um rectangle at the die edge. Since final 6 the template macro has moved to the south-west corner, and the punt and APB pins now lie on the west edge above it, between y = 88.2 and 112.6 um, in the same order. The other edges are unchanged.

The abstract covers M1 to M8 over the whole outline. M1 to M7 carry the block's signals and its M5 to M7 straps, and M8 carries its power mesh. M9 holds only the 22 supply straps, so the chip may run its own M9 between them. No chip signal may cross the block.

Power
-----

The views of final 6 carry the old grid, in which ``VDD`` and ``VSS`` are each 11 straps on M9, 1.6 um wide and 43.2 um apart, running from y = 2.15 um to 114.5 um (``VDD``) or 115.0 um (``VSS``).

.. list-table:: Supply straps of final 6, centre x (um)
   :header-rows: 1

   * - net
     - straps
   * - ``VSS``
     - 8.16, 51.36, 94.56, 137.76, 180.96, 224.16, 267.36, 310.56, 353.76, 396.96, 440.16
   * - ``VDD``
     - 11.36, 54.56, 97.76, 140.96, 184.16, 227.36, 270.56, 313.76, 356.96, 400.16, 443.36

Since final 6 the grid has been designed again (Lacerta-MCR design plan, Power grid), and the next hand-off carries it. ``VDD`` and ``VSS`` are then 1.6 um straps on M9 every 5.4 um, running the core's height, ``VSS`` at x = 3.16 um and ``VDD`` at x = 5.86 um, each plus multiples of 5.4 um (83 ``VSS`` and 82 ``VDD`` straps). They cover about 60% of M9 over the whole block, so the chip can no longer run its own M9 across it.

The block takes its supply from a flip-chip bump array of 50 um pitch with pads at least 25 um across, ``VDD`` and ``VSS`` in a checkerboard. The array must fall on the block with bump rows at y = 33.32 and 83.32 um and columns at x = 25.315 + 50 i um (i = 0 to 8) of the block's own coordinates, ``VDD`` where i plus the row number is even, 9 bumps a net. Each pad must connect to every M9 strap of its net beneath it. In the workload run the block draws 60.7 mW at TT, 47.6 mW of it in the SRAM macros at their Liberty power, and the bumps carry up to 17.3 mA each (the ``VDD`` bump at 275.3, 83.3 um). If the chip's bumps lie elsewhere, the block's drop must be measured again with its pads as the sources.

The specification allows 3% of static drop per rail for the chip and the block together, since their drops add. Measured from these pads, with the new grid on the final 6 layout, the block drops 1.16% on ``VDD`` and 1.03% on ``VSS`` (runs, Power grid), which leaves about 1.8% to the chip's path down to the pads. The block's share has still to be agreed with the chip team. In final 6 as built, fed at 22 points a net on the old straps, the block dropped 5.33% on ``VDD`` and 6.84% on ``VSS`` with 2.5 mW added to every macro, and 3.48% and 5.72% with the macros at their Liberty power.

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

The two clocks are asynchronous to each other. Every crossing lies inside the block, so the chip needs no relation between them.

The earliest and latest insertion delay below run from the clock pin to the register and macro clock pins, without derates, as the timing models give them (``min_clock_tree_path`` and ``max_clock_tree_path``). The mean is the late arrival with the SDC's 5% derate, which the port budgets count from, as sign-off measured it, so for ``apb_clk`` it lies above the latest figure without derates.

.. list-table:: Clock insertion delay, final 6 (ps, rising edge)
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - latest
     - mean, derated
   * - ``core_clk``
     - SS
     - 439.2
     - 640.4
     - 603.2
   * - ``core_clk``
     - TT
     - 338.4
     - 510.8
     - 449.6
   * - ``core_clk``
     - FF
     - 280.3
     - 434.2
     - 362.8
   * - ``apb_clk``
     - SS
     - 199.2
     - 249.9
     - 256.5
   * - ``apb_clk``
     - TT
     - 155.3
     - 205.5
     - 195.6
   * - ``apb_clk``
     - FF
     - 130.9
     - 181.2
     - 160.6

The block's port budgets assume that the chip's registers on the other side of each port are clocked at the block's mean arrival. The chip's tree should therefore reach ``clk`` about one mean insertion delay (603 ps at SS) before it reaches those registers, and ``apb_pclk`` likewise. What is left of the skew between the chip's port registers and the block's mean must fit in the specification's uncertainty of 27 ps for setup and 8 ps for hold. Inside the block the registers on port paths spread 72.0 ps around the mean at SS (sign-off, final 6), and the timing models carry each port's own latency, so a chip timed with the models sees that spread.

The plan budgets ``core_clk`` at most 540 ps of insertion and 120 ps of skew at SS. Final 6 misses both (sign-off's skew 185.9 ps), so the figures above will change.

Port budgets
------------

The budgets below are the delays that the chip may spend outside the block, the same for inputs and outputs, counted from the block's mean clock arrival. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output sees 10 fF. Setup uncertainty is 27 ps and hold uncertainty 8 ps.

.. list-table:: Budgets and the block's worst port slack in ``func``, final 6 (ps)
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup slack, SS
     - hold slack, FF
   * - ``in_*`` inputs
     - ``core_clk``
     - 360
     - -111.5 (``in_tvalid``)
     - -46.5 (``in_tdata[386]``)
   * - ``in_tready``
     - ``core_clk``
     - 360
     - 261.0
     - 107.3
   * - ``eg_*`` outputs
     - ``core_clk``
     - 400
     - -102.5 (``eg_tdata[276]``)
     - 3.4 (``eg_tkeep[22]``)
   * - ``eg_tready``
     - ``core_clk``
     - 400
     - -150.7
     - 31.5
   * - ``punt_*`` outputs
     - ``core_clk``
     - 490
     - -19.1 (``punt_data[16]``)
     - 85.4
   * - ``punt_ready``
     - ``core_clk``
     - 490
     - -66.5
     - -2.9
   * - ``apb_*`` inputs
     - ``apb_clk``
     - 2,000
     - 993.6
     - 57.6
   * - ``apb_*`` outputs
     - ``apb_clk``
     - 2,000
     - 1,511.5
     - 67.6
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, chain 15 ``apb_clk``
     - 446
     - -125.2 (``scan_out[0]``)
     - 14.7

A negative figure is a miss that the block must still close, so at final 6 the chip cannot yet spend the whole budget on those ports. At SS the setup misses lie on ``in_tvalid``, ``eg_tready``, ``eg_tdata``, ``punt_ready``, the punt outputs and the core's scan ports. At FF the hold misses lie on ``in_tdata``, ``in_tuser`` and ``punt_ready``. ``mcr_port_budgets.rpt`` lists every bus at SS and FF.

In ``shift`` every port has a budget of 4.0 ns against both clocks at 10 ns. Sign-off found +475.5 ps of setup slack in ``shift`` at SS over the whole block, and the same hold misses as in ``func`` (final 6). The hand-off reads no port slack in ``shift``, since with ``scan_en`` held at 1 OpenSTA passes no edge through the clock gates.

``rst_n``, ``apb_presetn`` and ``scan_en`` carry no clock. The block bounds each of them by a ``set_max_delay`` of 0.893 ns from the pin, with no hold relation, and leaves 849.2, 842.1 and 3.9 ps of it at SS. The chip should bound the wires that feed them the same way.

Timing models
-------------

Each model was written by ``write_timing_model`` in a session with its corner alone, so the fast model carries the fast clock-to-output. The functional SDC was read without its driving cells, which the tool would otherwise add into every arc, and before the parasitics, since a load set after them is timed wrongly. Every data port that the block times has setup and hold arcs or a clock-to-output table (load from 1.44 to 92.16 fF), and each clock pin has its insertion delay. The unread inputs (``apb_paddr[1:0]``, ``apb_penable``) and the constant outputs (``eg_tlast`` and nine ``eg_tuser`` bits) have none. The models describe ``func`` only.

``make handoff`` compares every arc with the block's own timing of the same port, from STA of the final database with that corner's parasitics (``mcr_liberty_compare.rpt``). Without derates, as the models are written, every setup and hold agrees within 0.01 ps, the latest clock-to-output within 1 ps, and the insertion delays exactly. The models leave out two things that the chip must cover itself.

- Derates. The models carry no OCV. Against the block's own timing with its 5% derates (10% on the SRAM macros), the models' setup and hold are up to 46 ps optimistic at SS and 33 ps at FF, and the latest clock-to-output up to 53 ps at SS. The chip should apply its own derates to the models' arcs and keep that margin on the block's inputs.
- Earliest clock-to-output. A model has one clock-to-output arc, the latest, and the chip's hold check uses it too. The earliest arrival at the outputs lies up to 18 ps below it at FF without derates and 53 ps with them, so the chip's hold on paths from the block's outputs is optimistic by as much.

The SRAM macros have a typical-corner view only, so every figure that passes through them, in these models and in the block's own timing, is an estimate. No port path of the block passes through a macro.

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
     - 16 ns and 16 ``clk`` cycles
     - the core: frames, table ports, counters, vport attributes, configuration. SRAM contents are kept.
   * - ``apb_presetn``
     - ``apb_pclk``
     - 16 ns and 16 ``clk`` cycles
     - the APB window. Traffic and core registers are unaffected.

Both resets are active low and asynchronous at the pin, and each passes a synchronizer in its own clock. They may be asserted alone or together, in any order, but both clocks must run while either is asserted. After ``rst_n`` falls, ``in_tready``, ``eg_tvalid`` and ``punt_valid`` are 0 from the third ``clk`` edge at the latest and stay 0 until at least the fourth ``clk`` edge after it rises.

The chip must meet these points:

- Each reset lasts at least its minimum length.
- After a core reset the egress queue and firmware free every handle that did not get its final beat.
- The punt receiver discards an unfinished message when it sees ``punt_first``.
- A command that ends with ``apb_pslverr`` = 1 during a core reset is repeated by firmware after the reset.
- After power-up, firmware writes every group entry (valid 0 where unused), the nodes, templates, vport attributes and configuration registers before it sets ``control.enable``, since no reset clears the SRAMs.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 14
     - ``clk``
     - 926 or 927
   * - 15
     - ``apb_pclk``
     - 320

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` and is enabled by ``scan_en``. No chain mixes the clocks, so none needs a lockup latch. In ``shift`` both clocks run at 100 MHz with ``scan_en`` = 1 and both resets inactive, and every clock gate is transparent. In ``func`` the chip holds ``scan_en`` at 0.

Every scan flop is an ``SDFHx1``, which has a QN output only, so each flop inverts the bit that it passes on. A bit that has passed an odd number of flops leaves the chain inverted. The pattern generator takes the chain order from ``mcr_scan_chains.txt``. For example, a 1 shifted into chain 15 comes out of ``scan_out[15]`` as a 1 after 320 ``apb_pclk`` edges, since 320 is even, and a 1 shifted into chain 4 comes out as a 0 after 927 ``clk`` edges.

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

Node 300, for example, was row 44 of old macro 1. It is now row 44 of ``u_node_memory.g_bank[1].u_low.u_macro`` (bits 127:0) and of ``u_node_memory.g_bank[1].u_high.u_macro`` (bits 255:128). ``mcr_node_map.txt`` lists all 1,024 nodes this way, with the macros' places in the layout. ``make handoff`` builds it from the RTL's parameters and instance names and fails if it differs from the plan's table (Lacerta-MCR design plan, Node memory).

SRAM views
----------

The block instantiates four ``fakeram_256x64`` (group table), nine ``fakeram_256x128`` (node memory and template table) and two ``fakeram7_64x256`` (header store). The release ships them as LEF and Liberty only, with no layout, so their cells in ``mcr.gds`` are empty and the chip merges no SRAM layout from the block. ``mcr_manifest.txt`` names the release's LEF and Liberty of each macro by path under ``$FLOW_HOME``, with their SHA-256, and the hand-off copies neither. The release has no simulation model of ``fakeram7_64x256``, so the block's testbench uses its own (tb/models).

The macros' Liberty views exist at the typical corner only. The block's timing reads that one view at every corner with a 10% derate, so every figure through a macro (the hop loop, the table reads, the block's setup slack) is an estimate, and so is the macro power in the drop figures.

Signed off and open
-------------------

The block is not signed off. The whole signoff run on final 6 ended SIGNOFF OPEN, with 20 checks passing and eight open. They are listed in signoff/pending with their figures, and runs/ records how each was measured.

Passing in the whole signoff run on final 6: the testbench on the RTL and on the final netlist, coverage and mutants, equivalence of the final netlist to the synthesized one, structure, clock-domain crossings, constraints and exceptions, placement, macros, the power grid's connectivity, power, and the goals, among them both latencies (16 cycles from header to first copy, 3 cycles a node hop). The scan shift simulation passes through all 16 chains, and the models, abstract and netlist read back cleanly.

Open on final 6:

- Timing. Setup is 532.9 ps short at SS and hold 75.1 ps short at FF. The RTL change since (the copy builder's address skid) and the new floorplan have been judged up to global routing only (-208.4 ps, route 8).
- Routing, DRC and LVS. 13,617 router violations and 796 shorts remain, so the GDS is not clean.
- Clock trees. Insertion delay and skew exceed the plan's figures, and gated branches reach 277 ps of slew at TT.
- Electrical. 7,422 pins exceed the 320 ps slew limit at SS.
- IR drop. 5.33% on ``VDD`` and 6.84% on ``VSS``, above the whole 3% (Power, above).
- RTL proof. Sign-off's proof of the final netlist against the RTL leaves 73 registers unproved, although the testbench passes on the final netlist.

Of the eight checks open on final 6, six pass on final 7 (run 11): DRC, LVS, clocks, electrical, IR drop and the RTL proof. Two stay open: routing (two M4 spacing violations at the group table, fixed in the floorplan since and not yet routed) and slack (-106.2 ps of setup at SS, hold met). The project's clock tree check still misses five of its ten figures (README, What is closed and what is open).

Every figure in these notes that names final 6 will be replaced by the release run's.
