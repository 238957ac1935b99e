Run 13
======

Run 13 is ``make signoff`` started at 12 threads in a clean clone of c8c2b44, main with the copy builder's header flag taken from the candidate register (1f6e6f3). It was stopped in the route stage's repair, since global routing read -316.3 ps of setup before repair, and a finer clock balance was tried on its placement instead (clock tree 13b below). Its stages are named placement 14, clock tree 13 and route 13.

Placement 14 and clock tree 13
------------------------------

Placement 14 came out the same as placement 13, which was made at 3 threads from the same RTL and floorplan (-81.3 ps, TNS -2,110 ps, hold -12.8 ps, 58,790 cells, 28,753 um2): its worst endpoints are the hop loop with ideal clocks, then the pick tree into ``c_inner_length``, and none is reached from ``m_word``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - note
   * - placement 14
     - -81.3
     - -2,110
     - -12.8
     - as placement 13
   * - clock tree 13, before repair
     - -876.6
     - -345,252
     - -123.0 / -129.7
     - 939 gate branches delayed with 2,865 buffers; the node memory's upper macros advanced by 150 ps, the lower ones by 39 to 143 ps
   * - clock tree 13, after repair
     - -158.6
     - -44,635
     - +11.5 / +8.8
     - 31,857 um2 (64%); worst ``c_candidates[111]`` into ``c_inner_length[14]``, launched at 580.2 ps and captured at 471.9 ps; shift mode +443.2 ps setup
   * - route 13, global routing before repair (0 overflow, 26.34%, 1,137,791 um)
     - -316.3
     - -81,047
     - -22.8 / -28.9
     - stopped in the repair

With ``c_header_pending`` off the worst paths, the copy builder's pick tree into its pick registers leads, and the tree's spread is again what makes it miss: 108 ps between the launching and capturing flops. The free flops spread 153.9 ps at SS (470.7 to 624.7 ps) on the estimated tree, the gated ones 74.6 ps.

Clock tree 13b: every flop net balanced
---------------------------------------

The tree stage's balance now works net by net (flow/scripts/clock_balance.tcl): each net that drives flop clock pins and whose flops' mean arrival at SS lies more than 8 ps under the 99th percentile of all flops' arrivals gets BUFx4f in front of its driver, one for each 19 ps, or behind a buffer of its own where the net also drives other clock cells; four passes, timed again between them. A BUFx4f in front of a leaf buffer added 17.4 to 19.7 ps at SS on 20 leaf nets of placement 12's tree (probe), so 19 ps keeps a chain from overshooting. The same stage otherwise, on placement 14 in a clone of its own with the change uncommitted, at 12 threads:

.. code-block:: text

   clock balance pass 1: reference 552.1 ps, 1607 nets delayed with 3607 buffers
   clock balance pass 2: reference 552.1 ps, 29 nets delayed with 29 buffers
   clock balance pass 3: reference 552.1 ps, 0 nets delayed with 0 buffers

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree 13 (gate branches, 60 ps steps)
     - clock tree 13b (every flop net)
   * - balance buffers
     - 2,865
     - 3,636
   * - flops at SS on the estimated tree, min / mean / max (ps)
     - 470.7 / 558.2 / 624.7
     - 524.3 / 543.1 / 620.9
   * - gated flops, spread at SS (ps)
     - 74.6
     - 44.9
   * - after the tree's repair, setup WNS / TNS at SS
     - -158.6 ps / -44.6 ns
     - -164.4 ps / -31.0 ns
   * - after the tree's repair, hold SS / FF (ps)
     - +11.5 / +8.8
     - +10.9 / +9.0
   * - design area after repair
     - 31,857 um2
     - 31,924 um2
   * - global routing before repair, setup WNS / TNS at SS
     - -316.3 ps / -81.0 ns
     - -183.9 ps / -33.6 ns
   * - global routing, overflow and use of the derated tracks
     - 0, 26.34%
     - 0, 26.57%
   * - after global routing's repair and global routing again, setup WNS / TNS at SS
     - (stopped in the repair)
     - -156.2 ps / -17.8 ns
   * - after global routing's repair, hold SS / FF (ps)
     - (stopped in the repair)
     - +5.3 / -13.2

The gated flops now lie within 44.9 ps at SS. The overall spread (96.6 ps) is set by a few ungated flops that the builder leaves late (up to 620.9 ps, above the reference), which no delay can bring back, and the worst path after the tree's repair still has 101 ps of skew against it (``c_candidates[112]`` launched at 557.6 ps into ``c_inner_length[14]`` captured at 456.4 ps); why that register is clocked so early was not traced. At global routing before repair the change takes 132 ps off the worst slack and more than half the TNS, so it is kept (flow/scripts/clock_balance.tcl). Route 13b then ran through the repair on global-routing parasitics (826 setup endpoints: 690 cells resized, 82 buffers added and 34 removed; 574 hold buffers; global routing again without overflow) to -156.2 ps and -17.8 ns, and was stopped before detailed routing: its worst path, ``c_candidates[0]`` into ``c_inner_length[12]``, is launched at 562.1 ps and captured at 406.4 ps, so the pick registers' clock is the next thing to trace. Route 12 (placement 12, the old RTL and balance) read -131.4 ps and -6.6 ns at the same point; no run has the old balance after repair on placement 14 to compare with. The balance is judged at SS only, and at FF the same probe on placement 12 left 73 ps of spread, so the plan's FF skew needs its own look.
