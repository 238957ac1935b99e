Placement 9 and route 9
=======================

Placement 9 is placement 8 (20e38ee, the address skid) placed again with one change in the placement stage: setup repair runs a second time on the legalized placement. Route 9 is its clock tree (clock tree 9, with the gate copies, in Clock tree with gate copies) and global routing with the upper layers' reserve lowered. Both ran in a clone at 4 and 8 threads. Both still use the platform's wire estimates, since the fitted estimates of Flow timing against signoff came later.

Placement
---------

On placement 8 the worst placed path ran from the walker's read pointer into the copy builder's transport register at -99.7 ps. The stage's log showed that the single setup repair had stopped well short of what it could reach:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0*| ... | -470.552 |   -92459.5 |  -267048.8 |   2355 | u_walker.request_q\[4\]/D
   1200*| ... | -210.499 |   -37518.9 |   -52579.1 |   2355 | u_copy_builder.m_word\[250\]/D
   final| ... | -102.360 |   -20228.8 |   -11785.4 |    360 | u_copy_builder.m_word\[250\]/D
   (second call, after legalization)
   final| ... |  -12.720 |    -6021.2 |      -21.2 |      2 | u_copy_builder.m_word\[250\]/D

Why the first call ends there was not found. A second call on the legalized placement takes the same path to -12.7 ps, and the stage now runs it. The flow's own fanout limit of 20 was taken out in the same run: repair built the wide select nets as chains of BUFx2 at fanout 10 (five levels on the worst path), and without the limit the first repair ended at the same figure.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 8
     - placement 9
   * - WNS at SS (ps)
     - -99.7
     - -10.3
   * - TNS at SS (ps)
     - -22,366
     - -17.7
   * - worst path
     - walker read pointer into ``m_word[250]``
     - the same, then ``scan_out[0]`` from the punt registers (-7.4)
   * - design area
     - 28,385 um2
     - 28,421 um2

With the fitted estimates that Flow timing against signoff introduced, the same placed database reads -163.9 ps (TNS -143.7 ns), so this figure rests on the platform's optimistic wire capacitance. Placement from then on repairs with the fitted figures.

Global routing
--------------

Route 8 left 824 of overflow, mostly vertical and on M5 to M7 (M5 270, M7 166, M6 147), at the four pin corners of the header store and at the group table's west edge (runs, congestion_route_8.png). M5 and M7 carry no cell pins, and over the whole block they were 42% and 27% used, so their reserve for detailed routing was lowered from 0.25 to 0.15, and global routing got 10 rounds against overflow instead of 5. Route 9 then left 42 (M2 7, M3 3, M4 3, M5 14, M6 6, M7 9) in 10 minutes 39 seconds, 38 of it at the header store's north-west and south-east corners.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             1208875        479707           39.68%             0 /  3 / 14
   M7             1047804        252894           24.14%             0 /  1 /  9
   Total          6420998       2726689           42.47%            10 /  6 / 42

Timing read on global-routing parasitics before repair was -757.0 ps at SS and -151.3 ps of hold, against -82.0 ps after the tree. The route stage did not read the constraints again after the parasitics changed, so port delays that follow the mean clock arrival may be stale in that figure; the stage now reads them again. Route 9 was not taken on to detailed routing with this flow.

Hop loop at signoff
-------------------

The worst setup path of final 6 at SS (signoff's ``timing/func/SS/setup.rpt``, -532.9 ps) is the hop loop's bank select into the walker's queue entry, and splits as follows.

.. list-table::
   :header-rows: 1

   * - part
     - cells and loads
     - ps
   * - clock skew
     - launch clock at 652.6 ps and capture at 543.4 ps, both behind the register tree's ten BUFx12 delay buffers; reconvergence pessimism gives back 58.1
     - 51.1
   * - clock to output
     - ``u_node_memory.bank_q[1]``
     - 70.2
   * - bank select fan-out
     - rebuffer, inverter, BUFx3 at 40.3 fF and fanout 10
     - 111.3
   * - bank mux
     - AO22x2 at 35.0 fF and AO221x2 at 44.3 fF, each driving a long wire
     - 378.4
   * - wire to the walker
     - BUFx2 at 22.2 fF, then two BUFx12 repeaters
     - 419.7
   * - last-node check and queue write
     - eleven gates into ``u_walker.entry_final_q[2]/D``
     - 344.9
   * - setup and uncertainty
     - library setup 23.2, uncertainty 27.0
     - 50.2

The macro read is not on this path: ``bank_q`` is the registered bank select, and the read data joins at the AO22. Almost 800 ps go to two mux gates and a BUFx2 driving 22 to 44 fF of wire each, which no repair ever saw on routed parasitics (no repair ran after the tree in that flow). The plan's read stage ends at the node register, while the RTL also computes the walk's last-node flag from the mux output in the same cycle, which adds the 345 ps of the last column. The path has not yet been read on a layout with repair after global routing.
