Placements 18 to 22
===================

The vport mend makes every copy take its tag from the read that pruned it (Lacerta-MCR design plan, RTL freeze). Its first version kept a snapshot of the 32 tags in the pick stage, loaded with the candidates, and selected the picked vport's tag from it. Run 27's first start placed it at -449.8 ps, against -81.3 ps for placement 14 and final 16's placement, so we stopped that run in its tree stage and placed four more versions. Each ran ``make place`` from an empty build folder, placement 18 at 12 threads and the others at 6 (placements 19 to 21) or 4 (placement 22), so that they could run side by side. The fence and APB mends are in all five.

.. list-table::
   :header-rows: 1

   * - placement
     - copy builder
     - cells after synthesis
     - start utilization
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - 18
     - tag snapshot on the pick stage's load, one-hot select of the lowest candidate (5aa7e79)
     - 53,019
     - 52.57%
     - -449.8
     - -350,650.9
     - ``c_candidates[33]`` into ``c_candidates[57]``
   * - 19
     - as 18, with the tag selected by a tree that pairs the candidates as the member tree does (not on main)
     - 52,702
     - 52.55%
     - -414.5
     - -230,295.2
     - ``c_candidates[68]`` into ``c_candidates[223]``
   * - 20
     - the vport attributes read as the transport register takes a node: length checks into the register, tags into one of two banks (14b1d23)
     - 53,390
     - 52.80%
     - -386.4
     - -10,132.5
     - ``c_candidates[174]`` into ``c_handle[11]``
   * - 21
     - control: the copy builder of f5909b5, without the vport mend (not on main)
     - 51,149
     - 52.10%
     - -218.6
     - -6,234.9
     - ``c_candidates[179]`` into ``c_handle[9]``
   * - 22
     - as 20, with the frame fields that the pick stage hands on kept in the same banks (c4d9477)
     - 53,716
     - 52.87%
     - -117.9
     - -3,758.1
     - ``u_core_reset.stage3_q`` into ``ev_invalid_members[0]``

Utilization is the floorplan stage's outline line, and the slack is the placement stage's own report at SS with ideal clocks.

Placement 18's worst path runs out of the member tree at 330 um, crosses to a gate at 61 um beside the skid's flops, comes back to 280 um, and crosses the block once more before it reaches the candidate register at 366 um. That is the pick stage's load and fire, which drive the candidates in the east and the stage's frame registers (``c_handle``, ``c_inner_length`` and the others) beside the address stage in the west. Placement 19's tree select left the same path, and placement 20, which loads nothing new on the pick stage's load, still misses by 386.4 ps into ``c_handle``. Placement 21 shows the cause without the mend: the old copy builder on the new netlist reads -218.6 ps on the same path, where placement 14 read -69.6 ps into ``c_inner_length``. The path was there before and the new placement stretched it.

Placement 22 therefore takes the frame registers off that load. A node's fields go into its bank as it is taken, beside its tags, and the pick stage reads the bank that its node took, so the late load reaches only the candidate register and three control flops. Its worst paths are a reset into the invalid-member count (-117.9 ps) and the walker's queue head through the inner length into the banks (-94.5 ps) and into the length checks (-81.9 ps). The copy builder's pick stage is no longer among its ten worst endpoints. Placement 22 went on to the tree stage as run 27.

Every version passes the 16 items of the bench, with the same latency and rate figures (first copy 16 cycles, hop 3 cycles, copy rate 100%). Placements 18 to 21 were not routed.
