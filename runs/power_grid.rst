Power grid
==========

In final 6 signoff's ir check read 5.33% on VDD, at a macro clock buffer in the group-table channel (255.4, 114.2), and 6.84% on VSS, below the header store (131.4, 32.9), against 3% per rail. That run still added 2.5 mW to every SRAM macro, 98.2 mW in all. The limits now count each macro at its Liberty power, and the same database then gives 3.48% and 5.72% (run ir final 6 below). We read the voltage and current maps of that run, designed a new grid from them (Lacerta-MCR design plan, Power grid) and measured it with signoff's ir and grid checks.

Every run below is ``signoff run --only ir`` (``ir,grid`` for the last) on a copy of ``signoff/mcr.toml`` whose ``[files]`` point at the database named, on the workload run at TT: 60.7 mW, or 86.7 mA on each rail.

Reading the map of final 6
--------------------------

The macros draw 47.6 mW of the 60.7 mW, two thirds of the current flows in the east half (group table and node memory), and the group table is the densest region at 6.4 uA/um2 over its macros. The standard cells take 13.2 mW, at most 1.6 uA/um2 in any 20 um tile.

.. code-block:: text

   ir final 6, VDD.log                            ir final 6, VSS.log
   Total power      : 6.07e-02 W                  Total power      : 6.07e-02 W
   Average IR drop  : 8.23e-03 V                  Average IR drop  : 1.48e-02 V
   Worstcase IR drop: 2.43e-02 V                  Worstcase IR drop: 4.00e-02 V
   Maximum current    : 4.44e-03 A                Maximum current    : 7.65e-03 A

Three things built the drop up.

The feed and the M8 and M9 mesh set the level. There were 11 M9 straps for each net, 43.2 um apart, and M8 straps 21.6 um apart, with the 22 source points of each net at y = 30.2 and 86.4 um. The points shared the current unevenly. The VDD points at y = 30.2 sit on a VDD M8 strap and gave up to 7.4 mA each, while the VSS points there, between the VSS M8 straps at y = 27.8 and 49.4 um, gave at most 3.6 mA and left the VSS points at y = 86.4 to carry up to 7.7 mA. Each cell draws the same current from both rails and the lower grid is drawn alike for both, yet the south band read 15 to 23 mV on VSS against 3 to 12 mV on VDD, so that difference arises in the mesh and the feed alone. The largest segment currents were on M9 (7.66 mA) and M8 (3.89 mA).

The group table added 5 to 10 mV over the node memory (22 to 26 mV on VSS against 17 to 19 mV), through the lower straps. Its current had to cross 10.8 um of M6 to the next M7 strap (M7 every 21.6 um) and up to 10.8 um of M7 to the next M8 strap, and M7 carried 1.8 mA in one segment.

A rail cut off by the macro above it set the worst VSS point. The rail at y = 32.94 um runs along the top of the last row under the header store, and the block grid's macro halo of 2 um reached 5 nm into it. The core M5 straps stopped short of it under the header store, and the current file shows its nearest via stacks at x = 105.0 and 180.6 um, where the rail at y = 32.40 um has one every 5.4 um. The clock buffer at x = 128.6 um on that rail read 40.0 mV, 20 mV more than its neighbours one row down.

The old M9 straps would not have served a bump array either. Under a 50 um checkerboard of 25 um pads (the plan's feed), 11 of the 18 pads cover no M9 strap of their own net.

The new grid
------------

The plan gives the grid and its derivation. In short, the M8 and M9 mesh went from 1.6 um straps every 21.6 and 43.2 um for each net to 1.6 um every 5.4 um, each M6 strap lies under an M8 strap of its own net so that M7 carries no current along its length, the logic gets M5 and M6 every 10.8 um and M7 every 21.6 um, each macro gets M5 and M6 every 5.2 to 10.7 um and its own M7 straps, every rail end gets an M5 strap pair, the halo stays on the pin edge only, and V5 and V6 use arrays of single cuts. Signoff's sources are the crossings of each net's M8 and M9 straps under the pads of a 50 um bump array, 123 points for VDD and 122 for VSS.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - database
     - feed
     - VDD
     - VSS
   * - ir final 6
     - final 6 as built (old grid)
     - 22 points a net on the old M9 straps
     - 3.48%, 24.3 mV at ``clkbuf_macro_1_1`` (255.42, 114.21)
     - 5.72%, 40.0 mV at ``clkbuf_0_u_copy_builder.h_clk`` (128.63, 32.94)
   * - ir placement 8
     - placement 8 of route 8 (old grid), not routed
     - as above
     - not measured
     - not measured
   * - ir grid 1
     - final 6, grid removed and rebuilt by the first version of the new script
     - bump pads
     - 1.16%, 8.09 mV at ``clkbuf_2_3_0_clk_regs`` (205.74, 51.57)
     - 1.04%, 7.30 mV at ``clkbuf_0_clk_regs`` (150.50, 32.40)
   * - ir grid 2
     - final 6, grid removed and rebuilt by ``flow/scripts/pdn.tcl`` of a59dfca
     - bump pads
     - 1.16%, 8.09 mV at ``clkbuf_2_3_0_clk_regs``
     - 1.03%, 7.23 mV at ``clkbuf_0_clk_regs``
   * - ir grid 2, old feed
     - as ir grid 2
     - the 22 points a net of final 6, which lie on the new M9 straps
     - 1.45%, 10.1 mV at ``clkbuf_2_3_0_clk_regs``
     - 1.32%, 9.25 mV at ``delaybuf_27_core_clk`` (214.54, 68.04)

The check refused placement 8 with ``error run: extraction found no routed net``, since the power check needs extracted parasitics. Every grid was therefore measured on the final 6 layout, with its supply wires and pins removed and the grid script run on it again. That layout still has the template macro at x = 61 um, and its signal wires overlap the new straps, which the ir check does not read. Signoff's grid check passes all 7 items on final 6 rebuilt with grid 2 and on placement 8 with the new grid (``make pdn place`` of a59dfca).

Grid 1 differed from grid 2 in two ways: only the group table had M7 straps of its own, so the other macros relied on block M7 straps that happened to cross them, and the header store had M5 every 5.35 um. Grid 2 gives every macro its own M7 straps and halves the header store's M5, where the byte lanes cross, and reads the same drop. Fed at the old 22 points a net, which lie on the new M9 straps, grid 2 reads 1.45% and 1.32%. The grid alone therefore takes the drop from 3.48% and 5.72% down to about 1.4%, and the pads take another 0.3 points off.

Largest current in one segment or via array (mA, VDD/VSS):

.. code-block:: text

                 M4-M5      M5   M5-M6      M6   M6-M7      M7   M7-M8      M8   M8-M9      M9
   ir final 6  0.32/0.15 0.74/0.31 0.62/0.50 0.81/0.56 1.40/1.10 1.83/1.81 0.81/0.93 3.89/3.61 0.93/1.00 4.44/7.66
   ir grid 2   0.06/0.07 0.18/0.18 0.32/0.33 0.40/0.43 0.70/0.85 0.15/0.23 0.59/0.65 1.34/1.21 0.29/0.19 1.09/1.05

The bumps of ir grid 2 carry 4.0 to 17.3 mA (VDD) and 3.2 to 13.1 mA (VSS). The most loaded is the VDD bump at (275.3, 83.3) um, over the west end of the node memory and the east side of the group table.

The worst points of grid 2 are the large clock buffers of the register tree, each drawing about 50 uA from one point of its rails halfway between two logic M5 straps 10.8 um apart. The macro regions read 1 to 4 mV, the logic 3 to 8 mV, against 21 mV allowed.

Track share
-----------

Share of each layer's tracks that the straps take, printed by the grid stage over the core, and over the window south of the header store (x = 80 to 200 um, y up to 34.9 um) where global routing of route 8 overflows most:

.. list-table::
   :header-rows: 1

   * - layer
     - old grid, core
     - new grid, core
     - old grid, south window
     - new grid, south window
     - new grid, over node macros, group table, header store
   * - M5
     - 7.1%
     - 6.4%
     - 7.0%
     - 4.2%
     - 10.0%, 10.0%, 4.6%
   * - M6
     - 14.2%
     - 9.3%
     - 14.1%
     - 7.2%
     - 11.0%, 11.0%, 14.4%
   * - M7
     - 5.9%
     - 4.5%
     - 6.6%
     - 3.8%
     - 5.2%, 8.3%, 4.5%

The window and macro figures come from a script outside the repository that counts, for every strap, the tracks within the layer's spacing and half a wire width of its edges, on the databases of ``make pdn`` for placement 8 (old and new grid). pdngen also adds an M7 strap pair in each 10 um channel of the node memory and the group table, to join the channel's M6 pieces to M8.

Global routing
--------------

``make congestion-probe`` global-routes placement 8 with the route stage's capacity and ideal clocks. We ran it twice on the same placement, once with the old grid (the database of route 8) and once with the new one (``make pdn place`` of a59dfca, which gave placement 8 again, worst slack -99.7 ps). The router's M6 capacity grows by 4.5%, and the overflow falls to about a third, most of it on M5 to M7 and south of the header store:

.. code-block:: text

   layer                      M2    M3    M4    M5    M6    M7   total
   old grid, overflow         21    99    31   191   130    59     531
   new grid, overflow         10    37    12    61    46    23     189
   old grid, M6 resource    1,112,455
   new grid, M6 resource    1,162,863

.. code-block:: text

   overflow by 40 um column and 20 um row (x and y from, um)
   old grid                                     new grid
   y\x    0   40   80  120  160  200  240        y\x    0   40   80  120  160  200  240
   80     0    0   79    5   24    0    0         80     0    0   36    0    9    0    0
   60     0    0   18    0   34   42    0         60     0    0    3    0    5   15    0
   40     0    0   12    0    2   37   15         40     0    0    2    0    1   14    2
   20     0    0  124    2  137    0    0         20     0    0   19    2   81    0    0
    0     0    0    0    0    0    0    0          0     0    0    0    0    0    0    0

Wire falls from 1,661,579 to 1,653,725 um, and setup on the global-routing parasitics (SS, no repair) from -306.8 to -183.4 ps, as fewer nets take detours. Neither probe has a clock tree, so their overflow is not comparable with route 8's 824.

Not checked
-----------

- The drop on the current floorplan and placement. The ir check needs a routed database, so the figures above are those of the final 6 layout and netlist.
- DRC and LVS of the new grid. No GDS has been made with it. The via arrays keep the cut spacing that the platform's deck asks for (34 nm on V5 against 33, 46 nm on V6 against 45, 74 nm on V8 against 57), but the deck has not read them.
- Current density. Signoff does not judge it and ASAP7 gives no limits. The largest currents are listed above.
- Dynamic drop and decoupling capacitance.
- The bump array. It is our assumption, not the chip's, and the chip's own bump map must replace it in the sources.
- The macros' power comes from a typical-only Liberty view, so every figure here is an estimate.
