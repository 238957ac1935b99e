Run 23
======

Run 23 is ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of 014af17 with an empty build folder: the first run of main's three ECO rounds from synthesis on, and the first from an empty folder since run 20. Its final database is named final 15. The section after it records two repeats of the route stage's repair at one thread, run beside run 23's first stages.

Stages and databases
--------------------

Each stage's start and end, from its stamp and the last write of its log:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - against run 20
   * - synthesis, floorplan, scan, power grid
     - 05:33 to 05:37
     - the same netlist and databases byte for byte
   * - global placement, placement
     - 05:37 to 05:56
     - ``3_1_global_place.odb`` the same; ``3_place.odb`` differs in 6 bytes: two cells less than 1 um apart, ``_64447_`` (BUFx2) and the flop that it drives, ``u_apb_regs.g_data[7].data_q[21]``, have their orientations R180 and MX exchanged against run 20's (a dump of every instance's master, place and orientation and every net's pins differs in those two lines alone); the tree stage's databases are run 20's again
   * - tree, repair after it, shift mode
     - 05:56 to 06:29
     - ``4_1_tree.odb``, ``4_2_cts_func.odb`` and ``4_cts.odb`` the same byte for byte
   * - route
     - 06:29 to 07:47 (detailed routing 48 min, 37.3 GB peak)
     - ``5_1_global_route.odb`` the same; after the repairs on global-routing parasitics a new file again, and from there a new layout: markers after each detailed-routing pass 28,024, 5,186, 3,759, 216, 15, 0 (run 20: 28,014, 5,219, 3,569, 188, 13, 1, 1, 0); 992,690 um of wire and 889,877 vias (run 20: 992,689 um, 889,936)
   * - ECO, three rounds
     - 07:47 to 09:31
     - below
   * - final database, extraction, GDS
     - 09:31 to 09:43
     -

The flow took 14,940 s to the GDS (run 20: 3.5 hours with two ECO rounds), the views 682 s.

The ECO rounds
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 and run 22 (final 14)
     - run 23 (final 15)
   * - extracted before the ECO, SS setup / FF hold (ps)
     - -87.6 (60 endpoints) / -16.2
     - -89.8 (60 endpoints) / -16.2
   * - first round's setup repair
     - 89 resized, 23 pin swaps, 6 clones; +9.7 ps on its own timing
     - 94 resized, 24 pin swaps, 6 clones; +7.9 ps on its own timing
   * - first round's detailed routing
     - DRT-1231 on ``u_vport_table.g_counter[14].high_q[18]/SE``, retried, 1,524 markers left
     - DRT-1231 on the same pin, retried, 1,473 markers left
   * - extracted after the first round, SS setup (ps)
     - -23.1 (7 endpoints)
     - -26.1 (9 endpoints)
   * - second round
     - 11 resized, 3 pin swaps, +11.5 ps on its own timing; the punt output registers behind one BUFx4f
     - 13 resized, 3 pin swaps, +10.7 ps on its own timing; ``u_punt.out_q[33]`` and ``[39]`` behind one BUFx4f, 15.0 ps from the port registers' mean at SS
   * - extracted after the second round, SS setup (ps)
     - +1.9
     - +1.9
   * - third round (run 22 and run 23)
     - 3 resized, +12.3 ps on its own timing, 2 hold buffers
     - 3 resized, +11.6 ps on its own timing, 4 hold buffers; 13 nets rerouted (38, 2, then 0 markers)
   * - final database, SS setup (flow's extraction)
     - +13.2
     - +11.6, ``u_vport_table.select_q[2]`` into ``u_vport_table.read_copy_q[7]``; next ``u_node_memory.bank_q[3]`` into ``u_walker.g_entry[2].node_q[97]`` at +12.2

DRT-1231 has now stopped the first round on the same pin on two different routed layouts (route 20's and route 23's), and in run 21 with other edits. Whether the wires near the pin differ between the two layouts was not compared; the pin has stayed the same across two layouts and two sets of edits.

Signoff
-------

The signoff run ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 1,849 s at 10 cores:

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - final 14 (run 22)
     - final 15 (run 23)
   * - setup at SS, TT, FF (ps)
     - +13.2, +118.6, +160.9
     - +11.6, +114.2, +159.3
   * - worst setup path at SS
     - ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``
     - ``u_vport_table.select_q[2]`` into ``u_vport_table.read_copy_q[7]``
   * - hold at SS, TT, FF (ps)
     - +19.7, +15.2, +10.0
     - +19.9, +15.2, +10.0 (``u_punt.hold_q[130]/SI`` at FF)
   * - shift setup at SS (ps)
     - +494.0
     - +494.3
   * - port skew, core_clk, at SS, TT, FF (ps)
     - 22.6, 20.4, 21.3
     - 22.5, 20.6, 21.4
   * - clock slew at TT (ps)
     - 41.7
     - 41.7
   * - power at TT, workload run (mW)
     - 66.55
     - 66.55
   * - IR drop, VDD and VSS
     - 1.66%, 1.86%
     - 1.66%, 1.86%
   * - wire
     - 993,323 um, 893,308 vias
     - 993,324 um, 893,404 vias
   * - routing, DRC, LVS
     - clean, 258 rules
     - clean, 258 rules
   * - standard cells (placed)
     - 75,236
     - 75,243

The project's own checks on final 15: the scan shift simulation through all 16 chains passed, SLVT is 6.26% of 75,243 standard cells, utilization 52.17% at the floorplan and 63.03% at the end, 15 macros, the four-state run passed, and every check failed on its bad input. The clock tree check missed the same five figures as on finals 12 to 14 (the tree is final 13's byte for byte): ``core_clk`` at SS insertion 458.2 ps and skew 166.9 ps, at FF 292.3 ps and 117.1 ps, ``apb_clk`` skew 87.0 ps at SS; less the useful-skew buffers the core tree spreads 66.0 ps at SS and 64.7 ps at FF. ``make signoff`` exited 2 on that check alone. ``final_15_units.png`` is the final picture that this run drew (``make final-picture``).

The route stage's repair at one thread
--------------------------------------

Two more repeats (e and f), side by side at one thread each (``NUM_THREADS=1``, ``Using 1 thread(s)`` in their logs), ran the route stage's script from run 20's ``4_cts.odb`` up to the database right after the repairs on global-routing parasitics (``5_2a_repaired.odb``), in scratch build folders, while run 23 ran its first stages.

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - ``5_1_global_route.odb``
     - ``5_2a_repaired.odb``, bytes
   * - repeat c
     - 12
     - c3225aaec3ad
     - 85,366,642, 074a3978a08b
   * - repeat d
     - 12
     - the same
     - 85,366,658
   * - repeat e
     - 1
     - the same
     - 85,366,694, ce69997697f2
   * - repeat f
     - 1
     - the same
     - 85,366,694, ce69997697f2

(MD5, first 12 digits.) At one thread the repairs wrote the same file twice; at 12 threads, every run a different one. The logs of repeats e and f read the same as those of repeats c and d up to that database, but for run times and the thread count: 20 buffers on 13 slew nets, then setup repair with 7 buffers removed, 43 inserted, 625 cells resized, pin swaps on 59 cells and 4 clones, then 203 hold buffers. A dump of every instance (name, master, place, orientation) and every net's pins is the same for repeats c, d and e, in the same order; repeat e's file parts from repeat c's at byte 38,517,894, in the same stretch as the 12-thread files part from each other. So the threads change the order of the stretch's lists and not the netlist or the placement.

At one thread the repairs took 23 minutes (repeat e, from the first global routing to the database), against 16 minutes at 12 threads (repeat c); the pin access before the first global routing took 34 minutes at one thread. The detailed routing step runs pin access again at its start (``DRT-0165`` in the route stage's log), so whether the lists change the detailed route, or whether the detailed route repeats from one and the same database, has not been run: that needs two detailed routes of about 40 minutes and 38 GB each, one after the other. The flow was not changed, since run 23 was running on the current route stage.

Detailed routing from the database, twice
-----------------------------------------

After run 23, its route stage's database after the repairs (``5_2_repair.odb``) was read in a new session and routed by the route stage's own ``detailed_route`` call at 12 threads, with the same routing layers (a scratch script that reads the database and makes only that call, in a scratch folder; repeats g and h, one after the other, on the otherwise idle machine). The router's progress lines in the first iteration:

.. list-table::
   :header-rows: 1

   * - first iteration, markers at
     - run 23's route stage (same session as its global routing)
     - repeat g (database read again)
     - repeat h (database read again)
   * - 30%
     - 7,345
     - 7,443
     - 7,443
   * - 60%
     - 13,906
     - 13,963
     - 13,963
   * - 80%
     - 18,119
     - 18,068
     - 18,068
   * - 90%
     - 18,119
     - 18,068
     - 18,068
   * - 100%
     - 21,368
     - stopped
     - 21,156
   * - after the first iteration
     - 28,024
     - stopped
     - 27,855

Pin access found the same counts in all three (5,005 pins, 512 unique instance patterns, 44,836 groups, as in run 20) and the guides' region queries are the same sizes. So from one and the same database read in a new session the router repeated its markers so far, and the route stage's own call, in the session that global-routed and repaired, parts from both by 30% of the first iteration. Repeat g was stopped at 90% of the first iteration, once it had parted from run 23's route, and repeat h after its first iteration, once it had matched repeat g as far as g went; neither the whole route nor its database was compared. The route stage therefore has a second source of variation besides the repairs' order at 12 threads: most likely what its session holds beside the database when detailed routing starts (in-session the router follows global routing and the repairs in the same process; what it reads from them was not traced). Whether the route stage repeats once the repairs run at one thread was not run.
