Lacerta-MCR integration notes
=============================

Lacerta-MCR is delivered as one hard block, ``mcr``, placed between the packet parser on its north edge and the egress queue on its south edge, with the punt and APB ports on the north part of the west edge and scan on the east. It is a 4:1 strip of about 452 x 113 um with 15 SRAM macros of the new memory release, and it uses no ``fakeram7_256x256``. Its ports, formats and registers are given in the specification (Lacerta-MCR interface), and its floorplan, clocks and budgets in the plan (Lacerta-MCR design plan).

Hand-off views
--------------

``make final handoff`` builds every view from a clean checkout. The hand-off views are collected in ``build/handoff/``; the GDS, the routed database, its SPEF and the scan chain list stay where the flow writes them.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - ``build/mcr/6_final.gds``
     - standard cells merged in, streamed with the platform's layer map. The release ships the SRAMs as abstracts only, so their cells are empty and the chip merges the memory layouts of the release.
   * - routed database
     - ``build/mcr/6_final.odb``
     - OpenROAD database of the final layout, with fill
   * - LEF abstract
     - ``build/handoff/mcr.lef``
     - outline, signal pins, supply pins on M9 and obstructions on the layers that the block uses
   * - Liberty timing model
     - ``build/handoff/mcr_ss.lib``, ``build/handoff/mcr_tt.lib``, ``build/handoff/mcr_ff.lib``
     - one per corner (SS 0.63 V 100 C, TT, FF 0.77 V 0 C), each written in a session with only that corner loaded, in ``func`` mode, from an SDC without the driving cell
   * - netlist
     - ``build/handoff/mcr.v``
     - final netlist with the scan chains stitched, without physical-only cells
   * - SPEF
     - ``build/mcr/6_final.spef``
     - parasitics extracted from the final routing with the platform's extraction rules
   * - SDC
     - ``build/handoff/mcr_func.sdc``, ``build/handoff/mcr_shift.sdc``
     - the block's constraints, one file per mode, as read after the tree
   * - pin order
     - ``build/handoff/mcr_pin_order.txt``, ``build/handoff/mcr_pins.tcl``
     - every pin with its edge, layer and position, in order along each edge; and the pin placement as OpenROAD commands
   * - scan chains
     - ``build/mcr/scan_chains.txt``
     - the flops of each chain in shift order

The macros have a typical-corner view only, so the block's paths through them were timed with a 10% derate. Figures in the timing models that pass through a macro are estimates.

Clocks and port budgets
-----------------------

The constraints define two clocks. They are asynchronous to each other, and in ``shift`` both run at 10 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``clk``
     - 0.893 ns
     - 10 ns
   * - ``apb_clk``
     - ``apb_pclk``
     - 4.0 ns
     - 10 ns

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks. The budgets below are the delays that the chip may spend outside the block, the same for inputs and outputs. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output sees 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` budget
     - ``shift`` budget
   * - ``in_*``
     - ``core_clk``
     - 360 ps
     - 4.0 ns
   * - ``eg_*``
     - ``core_clk``
     - 400 ps
     - 4.0 ns
   * - ``punt_*``
     - ``core_clk``
     - 490 ps
     - 4.0 ns
   * - ``apb_*``
     - ``apb_clk``
     - 2.0 ns
     - 4.0 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 446 ps
     - 4.0 ns

``rst_n`` and ``apb_presetn`` are asynchronous, and each passes a synchronizer in its own clock. The paths from these ports and every path between the two clocks carry a ``set_max_delay`` of 0.893 ns instead of a false path, so that these wires stay short and are still timed. In ``func`` the constraints hold ``scan_en`` at 0. In ``shift`` they hold ``scan_en`` at 1 and both resets inactive.

Resets
------

The effect and the minimum length of each reset, and what the ports show around it, are given in the specification's Resets section. Both clocks must run while either reset is asserted. The resets may be asserted alone or together, in any order.

The chip must meet these points:

- Each reset lasts at least its minimum length, 16 ns and 16 ``clk`` cycles.
- After a core reset the egress queue and firmware free every handle that did not get its final beat.
- The punt receiver discards an unfinished message when it sees ``punt_first``.
- A command that ends with ``apb_pslverr`` = 1 during a core reset is repeated by firmware after the reset.

A core reset keeps the SRAM contents, and no reset clears them. Forwarding starts disabled, so after power-up firmware writes every group entry (valid 0 where unused), the nodes, templates, vport attributes and configuration registers before it sets ``control.enable``.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, enabled by ``scan_en``. Chain 15 runs on ``apb_pclk`` and chains 0 to 14 on ``clk``, so no chain mixes clocks and none needs a lockup latch. Shift runs at 100 MHz on both clocks with both resets inactive. The scan flops (``SDFHx1``) have a QN output only, so each flop inverts the bit that it passes on. A bit that has passed an odd number of flops leaves the chain inverted, and the pattern generator takes the chain order from the scan chain file. Every clock gate is transparent while ``scan_en`` is 1.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, on the block's M8 and M9 mesh. M8 and M9 carry no signals, and the block routes signals on M2 to M7 only.

Static IR drop inside the block is at most 3% per rail, measured from the M9 pins, with every SRAM macro counted at its Liberty power (3.0 mW at 1.12 GHz, above the 2.5 mW that the specification gives a macro at the full access rate). The drop of the chip's grid down to those pins adds to it, so the chip keeps its own share of the total supply budget above the block's 3%.

Node memory map
---------------

The node memory was rebanked from four ``fakeram7_256x256`` macros onto eight ``fakeram_256x128`` macros. The firmware view is unchanged, with node indexes 0 to 1023. For memory test, failure analysis or any tool that reads the macros directly, the plan's table (Lacerta-MCR design plan, Node memory) maps every old node address to its new bank, half and row.

Not signed off yet
------------------

Until the block signs off at every target, each open item stands in signoff/pending with its best figure, and the run table in runs/ records how it was measured. This section lists those items for the chip team at each hand-off.

At this hand-off the RTL and the outline are frozen (core 446.310 x 112.320 um, die 450.630 x 116.640 um), with one RTL change since the freeze inside the copy builder, which changes no port or behaviour. The views in ``build/handoff/`` were written by ``make signoff`` from the final layout of 99b225a (run final 6). That layout is not usable for chip assembly: signoff finds setup 532.9 ps short at SS, hold 75.1 ps short at FF, 796 shorts in the layout and 6.84% of static drop on VSS. Its timing models therefore carry those misses, and the abstract's pins are those of that floorplan.

The floorplan has changed since: the template macro now sits in the south-west corner, and the punt and APB pins lie on the west edge above it, between about y = 88 and 112 um. The pin order file of the next hand-off gives their positions.
