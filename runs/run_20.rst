Run 20
======

Run 20 is ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of 0ebb576 with an empty build folder. That commit has the stage inputs of ``v1.1``, so the run answers whether the signed-off block comes back from committed files alone. It took 12,436 s for the flow to the GDS, 672 s for the hand-off views and 1,553 s for the signoff run, and ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``make signoff`` exited 2, on the project's clock tree check alone, as in run 19. Its final database is named final 13.

What came back the same
-----------------------

Synthesis, floorplan, grid, global placement and the tree stage wrote databases byte for byte the same as run 14's (placement 14, clock tree 13). The placed database differs from run 14's file in the orientation of two cells that the mirroring step flips, and the tree built on it is the same file. The route stage is the first to differ: its first global routing is the same file, the database after repair on global-routing parasitics is not, though every line the repair logs is the same, and detailed routing then read 28,014 markers after its first pass where run 14 read 28,015. From there on the layout is a new one. Final 13 therefore has figures of its own, which stay close to final 12's:

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - final 12 (run 19)
     - final 13 (run 20)
   * - setup at SS, TT, FF (ps)
     - +0.9, +117.1, +159.9
     - +1.9, +118.6, +160.5
   * - worst setup path at SS
     - ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``
     - the same
   * - hold at SS, TT, FF (ps)
     - +19.9, +15.2, +9.8
     - +19.7, +15.2, +9.4 (``in_tdata[153]`` into ``u_ingress.header_data_q[665]``)
   * - shift setup at SS (ps)
     - +494.2
     - +494.0
   * - port skew, core_clk, at SS, TT, FF (ps)
     - 22.6, 21.0, 21.8
     - 22.6, 20.4, 21.3
   * - clock slew at TT (ps)
     - 41.7
     - 41.7
   * - power at TT, workload run (mW)
     - 66.55 (clock 12.06)
     - 66.55 (clock 12.06)
   * - IR drop, VDD and VSS
     - 1.66%, 1.86%
     - 1.66%, 1.86%
   * - wire
     - 993,374 um, 893,210 vias
     - 993,320 um, 893,297 vias
   * - routing, DRC, LVS
     - clean, 258 rules
     - clean, 258 rules

The project's own checks read the same as on final 12: the scan shift simulation through all 16 chains passed, SLVT is 6.26% of 75,234 standard cells, utilization 52.17% at the floorplan and 63.03% at the end, 15 macros, the four-state run passed, and every check failed on its bad input. The clock tree check missed the same five figures (``core_clk`` SS insertion 458.3 ps and skew 166.9 ps, FF 292.4 ps and 117.2 ps, ``apb_clk`` SS skew 87.0 ps).

The ECO
-------

Round 1 started from -87.6 ps at SS (run 18: -88.8 ps) and made 543 new or resized cells and 1,103 rerouted nets (run 18: 553 and 1,124). Its detailed routing stopped on DRT-1231 at the same pin as in runs 14, 15, 18 and 19, ``u_vport_table.g_counter[14].high_q[18]/SE``. Round 2 started from -23.1 ps on 7 endpoints (run 18: -7.8 ps on 5), put one BUFx4f in front of ``u_punt.out_q[33]``, ``[35]`` and ``[39]`` (14.6 ps above the port registers' mean at SS), repaired setup to +11.5 ps on its own timing and hold to +10.0 ps, and routed 25 new or resized cells in 245, 7, 1 and 0 markers.

DRT-1231 in the first round
---------------------------

The markers of the same-session retry are the stopped call's, to the count. In run 20 the first call had 1,524 violations when it stopped, between 50 and 60% of its first pass, and the retry began at 1,524, rose to 4,021 after its own first pass and came back to exactly 1,524, where it stayed for the remaining 61 passes. Run 18 shows the same with 1,566. The router keeps the stopped call's markers in the session and does not clear them again, and the second round, in a new session on the written database, starts from 245 markers and ends clean. The pin itself has an access point when the retry computes pin access again (no pin without one among 81,559 instances), and why the first call finds none there was not traced. A retry in a fresh session was not run.

Clock tree, less useful skew
----------------------------

The clock tree check now also prints each flop's latency less the delay of the useful-skew buffers above it (7e39106), without a verdict. On final 12 (run 18's database) and final 13 (run 20's), each an analysis run of the check from main's script:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - final 12
     - final 13
   * - core_clk SS, latency range, spread, mean (155 flops delayed)
     - 433.3 to 499.8, 66.6, 457.6
     - 433.3 to 499.1, 65.8, 457.7 (156 flops delayed)
   * - core_clk FF, latency range, spread, mean
     - 269.0 to 333.9, 64.8, 292.0
     - 268.7 to 333.4, 64.7, 292.0
   * - apb_clk SS, latency range, spread
     - 286.5 to 373.7, 87.2
     - 286.8 to 373.8, 87.0

Less useful skew, the core tree's own spread meets the plan's 80 ps at SS and misses 50 ps at FF. The earliest flops are the ingress's ``first_data_q`` and ``header_data_q`` near the north edge, the latest the group table's and the walker's age registers. The tree balance delays early flop nets up to the 99th percentile of the arrivals at SS, which raises the mean, and it cannot bring back the few flops above it; it is judged at SS only. ``apb_clk``'s 317 other flops lie within 24.8 ps at SS, and three flops 62 ps after them set the spread: ``u_apb_reset.stage1_q``, ``stage2_q`` and ``u_apb_regs.apb_pslverr``, behind the wire repeater ``wire19590`` and the tree stage's slew buffer ``clkbuf_slew_021686`` (75 ps between them at SS).
