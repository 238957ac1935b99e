Route 10
========

Route 10 is one run of commit 569c014 in a clean clone: the RTL with registers sized to their contents, the flow's timing set-up matched to signoff with the fitted wire estimates, scan chains in lanes (the first version, without the grouping by clock gate that came later), the power grid designed from the current map, gate copies and the tree settings of Clock tree with gate copies, and the route stage with repair after global routing. It ran with 8 threads to the floorplan and 12 from the power grid on; placement 10 and clock tree 10 are its earlier stages.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - placement 10
     - -64.0
     - -929
     - -13.6
     - worst ``m_word[259]`` into ``c_header_pending``, two long wires inside the copy builder
   * - clock tree 10, before repair
     - -858.7
     - -365,107
     - -100.4 (SS), -81.6 (FF)
     - the gate copies' enable and test-enable nets, not yet buffered
   * - clock tree 10, after repair
     - -140.9
     - -33,513
     - -32.2 (SS), -49.4 (FF)
     - hold repair stopped after 3,935 buffers

The tree reads 513.8 ps of insertion and 121.6 ps of skew at SS on estimated parasitics, with the worst clock pin at 31.7 ps of slew.

Global routing
--------------

With the scan wire gone, the new grid's lighter M5 to M7 straps and the M5 and M7 reserve at 0.15, global routing ended without overflow after 7 of its 10 rounds, in 3 minutes 12 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              867276        323967           37.35%             0 /  0 /  0
   M3             1177361        354413           30.10%             0 /  0 /  0
   M4             1019413        440106           43.17%             0 /  0 /  0
   M5             1216798        121854           10.01%             0 /  0 /  0
   M6             1162863        397666           34.20%             0 /  0 /  0
   M7             1065064         12012            1.13%             0 /  0 /  0
   Total          6508775       1650018           25.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1094370 um

Route 8 had used 44% of the same resources with 1,725,376 um of wire and 824 of overflow.

Repair on global-routing parasitics
-----------------------------------

Before repair the stage read -177.3 ps of setup at SS (TNS -48.3 ns) and -18.8 ps of hold at SS, -17.3 ps at FF. Electrical repair found 18 slew misses (28 buffers in 16 nets) and took under ten minutes over 76,000 nets, so it is not slow on this database. Setup repair ended at -94.5 ps (TNS -8.5 ns, 379 endpoints), the worst path now the node memory's bank select into the table access data register.
Hold repair then took 952 violating endpoints (-18.7 ps at SS) to +10.0 ps with 864 buffers. After legalization global routing ran again in full, again without overflow (1,091,945 um, 1 minute 46 seconds), and the estimate then read -157.9 ps of setup at SS (TNS -15.9 ns) with hold met (+10.8 ps at SS, +5.6 ps at FF). The worst path runs from the node memory's bank select into the table access data register, and 135 ps of it is clock skew: the launch clock arrives at 507.9 ps and the capture clock at 372.7 ps.

Detailed routing
----------------

The router runs to its own end. Markers by pass (``reports/5_route_passes.txt`` of the run):

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
     - note
   * - 0
     - 25,111
     - 22.3
     - route 5 left 47,298 and route 8 42,475 after this pass
