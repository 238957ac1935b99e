Congestion probes
=================

The first full pass ended with 14,018 router markers after global routing had reported 7,924 of overflow (runs, First full pass). Two things were looked at before another route stage is spent: what the global router's capacity was, and where the overflow comes from in the floorplan.

``make congestion-probe`` (8b88e7e) global-routes the placed database with the route stage's capacity, at most 5 extra iterations, and times it on the global-routing parasitics with ideal clocks and no repair. ``flow/scripts/congestion_map.py`` sums the congestion report's overflow over 40 um columns and 20 um rows. A probe takes about 15 minutes on 4 threads. Each probe below ran on RTL aed6919 with the synthesized netlist of 99b225a.

Router capacity
---------------

The route stage set a region adjustment of 0.0 on M5 to M7 over every macro, to give back the layer reserve where no cell needs pin access. The router's resource table on placement 5 shows that it did more than that:

.. code-block:: text

   layer  original   derated, layer adjustments only   derated, with the region adjustment
   M5     1462964    1060238                            2553296
   M6     1267187    1112455                            3518428
   M7     1352697     912152                            1487129

With the region adjustment the router counted up to 2.8 times the M6 tracks that exist, so global routing planned wires over and beside the macros that the detailed router could not place. Most router markers and signoff's routing violations of final 5 lie between the template macro and the header store (x 62 to 110 um), on M4 to M6. 8b88e7e takes the region adjustment out, and the probes below use the layer adjustments alone.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - WNS placed (ps)
     - TNS placed (ns)
     - overflow
     - wire (um)
     - WNS on global-routing parasitics (ps)
   * - placement 5
     - template macro on the south edge at x = 60 um
     - -206.8
     - -57.1
     - 3,365
     - 1,623,859
     - -287.1
   * - placement 6
     - template macro in the south-west corner, punt and APB pins above it
     - -228.1
     - -44.7
     - 852
     - 1,694,561
     - -330.2
   * - placement 7
     - as placement 5, egress pins moved 20 um east, off the template macro
     - -205.3
     - -24.4
     - 4,581
     - 1,640,075
     - -291.0

Overflow by layer (M2 to M7):

.. code-block:: text

   placement 5    52  293   759  467  1511  283
   placement 6    39  121    49  276   249  118
   placement 7   114  167  2048  313  1805  134

Overflow by region, placement 5 and placement 6 (x and y from, um):

.. code-block:: text

   placement 5                                   placement 6
   y\x    0   40   80  120  160  200  240        y\x    0   40   80  120  160  200  240
   100    0    0    0    0    0   64   31        100    0    0    0    0    0    0    0
    80    0    0  195   21   36  149   29         80    0    0  108    2   43    0    0
    60    0    5  319   38   64  384  124         60    0    0   48    0   29   88   13
    40    0  233   40   18    8   46   16         40    0    0   20    0    1   79   11
    20    0  573   76   12  254    9    0         20    0    0  183    3  220    3    0
     0    0  621    0    0    0    0    0          0    0    0    1    0    0    0    0

In placement 5 every overflow in the corner is horizontal. Of the nets named there, most are the header store's read data (1,256 entries) and the template data ``tp_data`` (716), on their way to copy-builder logic that the placer had put in the 60 um pocket west of the template macro. Moving the egress pins away from the macro (placement 7) made it worse, since the pocket stayed. With the macro in the corner (placement 6) there is no pocket, and the overflow falls to a quarter, now spread thinly west and south of the header store and west of the group table.

Placement 6 has 4% more wire than placement 5 and 43 ps less setup on global-routing parasitics. Its worst paths, like those of placement 5 and 7, run into the copy builder's candidate register (``c_header_pending`` or the template table's ``done_q`` through the address stage's move and ``c_fire``), about -205 to -228 ps at placement whatever the floorplan, so that path is left to the RTL (see the plan's RTL freeze section). The floorplan of placement 6 is taken into the flow.

Clock tree and global routing of placement 6
--------------------------------------------

Placement 6 then ran its clock tree stage and the route stage's global routing (8b88e7e, 4 threads); the stage was stopped when detailed routing began.

.. code-block:: text

   clock tree 6, func after the tree and repair (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -324.2   -52332.0       10.2        0.0
   func   ff            9.3        0.0        2.2        0.0
   shift  ss          506.6        0.0       31.1        0.0
   shift  ff          681.8        0.0       10.3        0.0

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     gated    13003    429.4    493.3    568.7    139.3     177.8
   core_clk  ss     free       890    473.8    508.1    537.4     63.6      44.1
   core_clk  ss     macro       15    455.0    478.8    491.3     36.3      28.8

   route 6, after global routing, no repair (ps)
   func   ss         -402.0  -138219.1      -98.7   -12323.1
   func   ff          -42.5     -510.1     -110.9   -69614.9

   overflow M2 85, M3 230, M4 216, M5 489, M6 305, M7 210, total 1,535

Against clock tree 5 and route 5, setup TNS after the tree falls from -78.9 to -52.3 ns, and global routing with the clock tree, its 8,000 hold buffers and the real capacity leaves 1,535 of overflow (route 5 reported 7,924 on the inflated capacity). The worst setup path after global routing is again the copy builder's, from ``c_header_pending`` to ``c_candidates`` (-402.0 ps), and the worst hold path runs from the copy builder's node register to a vport attribute register (-110.9 ps at FF on estimated parasitics).

Placement 8 with the address skid, to global routing
----------------------------------------------------

A clean clone of 20e38ee (the corner floorplan, the real capacity and the address skid) ran ``make final NUM_THREADS=8``. Its placement repeated placement 8 (-99.7 ps), and the clock tree and global routing gave:

.. code-block:: text

   clock tree 8, func after the tree and repair (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -196.2   -18326.9       10.1        0.0
   func   ff           40.7        0.0        3.8        0.0
   shift  ss          501.9        0.0       23.8        0.0
   shift  ff          679.3        0.0       10.0        0.0

   core_clk  ss  gated  13071 pins  latency 440.5 to 585.0 ps, spread 144.5, slew 127.0

   route 8, after global routing, no repair (ps)
   func   ss         -208.4   -85300.7      -75.7    -4966.1
   func   ff          -26.7      -26.7      -96.9   -27754.5

   overflow M2 39, M3 129, M4 73, M5 270, M6 147, M7 166, total 824

   overflow by region (x and y from, um)
   y\x    0   40   80  120  160  200  240  280
    80    0    0  128    2   21    0    0    0
    60    0    0   41    6   39   45    2    0
    40    0    0   29    0   14   47    0    0
    20    0    0  204   18  200    1    0    1

Against route 5, setup after global routing improves from -421.9 to -208.4 ps and TNS from -208.6 to -85.3 ns, and the overflow falls from 7,924 (on the inflated capacity) to 824. What is left of it lies in two spots south of the header store, at x = 80 to 120 and 160 to 200 um. The worst setup path is now the walker's read pointer into the copy builder's transport register, and the worst hold path a vport counter (-96.9 ps at FF on estimated parasitics, before the hold margin of extraction).

The first pass of detailed routing then ended with:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42475.
   Total wire length = 1578472 um.
   Total number of vias = 1010993.

That is only 10% fewer than the first pass of route 5 (47,298), although global routing left a tenth of the overflow, so the router's markers are not yet explained by global-routing overflow alone. Where they lie has not been looked at. Not done: the second pass of route 8 was running when this record was written and was stopped with the session, and none of these layouts has been through signoff.
