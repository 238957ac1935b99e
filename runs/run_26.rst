Run 26: final 16, the hop loop 53 ps short
==========================================

Run 26 was meant as release 1.2's release run. It ran ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4 SIGNOFF_RECORD=1`` in a clean clone of 2376097 with an empty build folder. 2376097 holds run 24's fixes to the spare cells and the ECO's first fix, no rebuffering in its setup repair (runs, Run 24). The clone was brought to d0648a3 at 19:06, while the route stage repaired and before the ECO stage's stamp was written at 19:49. d0648a3 changes the ECO script alone, where the second round's useful skew now takes any failing register, and documents. So every stage from synthesis to detailed routing ran on inputs that are the same at both commits, and the ECO and everything after it ran at d0648a3.

The ECO could not close the layout. The extraction before its third round read -53.4 ps at SS on the hop loop, and the third round, which only resizes, left it there. So final 16 misses setup and is no release. ``signoff run --release`` was not run, and ``v1.2`` is not tagged.

Final database
--------------

The flow's final report on its extraction (``reports/6_final_func.rpt``) reads:

.. code-block:: text

   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss          -53.4     -327.1       11.8        0.0
   func   tt           58.7        0.0       12.6        0.0
   func   ff          123.8        0.0       10.0        0.0

The whole signoff run, beside the views and the project's own checks, ended:

.. code-block:: text

   SIGNOFF FAIL mcr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

So with the spare cells in, every check but slack passed, routing, DRC, LVS, equivalence, the grid, IR drop and the electrical checks among them. Setup at SS is -53.4 ps, and the worst paths at TT (+58.7 ps) and FF (+123.8 ps) end in ``u_walker.request_q[2]`` as well, from the node memory's ``g_bank[1].u_high`` macro. Hold is +11.8, +12.6 and +9.7 ps at SS, TT and FF, shift setup +492.2 ps. Port skew is 30.9, 28.2 and 31.4 ps against 44.65 ps, clock slew 46.1 ps at TT, power 68.0 mW, IR drop 1.55% (VDD) and 1.70% (VSS), SLVT 6.09%, and utilization at the end 64.31% with the spare cells. The record check wrote its figures into the clone's runs/signoff.csv, which main does not take, since final 16 is no release. The project's own checks passed (scan shift through all 16 chains with the 128 spare flops apart, SLVT share, floorplan figures, spare table, four-state, hand-off views), each failing on its bad input, but for the clock tree check. The final database's SHA-256 is ``664e60df366ac0ae6ef0f216cc332da40ed1aa680c9b7cf846bd1edd72480948`` and the GDS's ``1a3081741336a687a0d4a6cc3e1fcb4fad66179aa38a227409744edac77f291b``. The flow took 3.70 hours, the views 10 minutes and the signoff run 23 minutes.

The project's clock tree check as revised on main (c84a21d), run on final 16's database and SPEF, misses four of its twelve figures, as on final 15: ``core_clk`` insertion 483.4 ps at SS and 309.2 ps at FF, skew less useful skew 64.2 ps at FF, and ``apb_clk`` skew 84.0 ps at SS. It meets ``core_clk`` skew at SS (61.9 ps), the macro offset (9.7 and -3.7 ps), the useful-skew offsets (6.1 and 2.2 ps over planned, 194 flops) and the other APB figures. Final 16's core tree is some 25 ps later than final 15's at SS, the 34 ps later launch of the hop loop among it. Run 26's own ``make signoff`` runs the check as it stood at d0648a3.

The final layout is runs/final_16_units.png, with the spare groups in black, and each group's place is in runs/spare_cells_final_16.rst.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global placement
     - 17:58 to 18:06
     - the same four databases as runs 23 and 24, byte for byte
   * - placement, with the spare cells
     - 18:06 to 18:15
     - setup -81.3 ps, TNS -2,230.4 ps, the same figures as run 24's placement. 2,304 spare supply pins connected, 1,024 spare gates and ties dont_touch, 128 spare flops on ``clk``, no open spare input.
   * - clock tree and its repair
     - 18:15 to 18:50
     - setup -53.5 ps at SS, hold +10.1 ps at SS and +8.1 ps at FF after the repair (run 23: -71.1 ps, +10.3 and +8.5 ps)
   * - global routing and repair at one thread
     - 18:50 to 19:11
     - setup -97.5 ps before the repair, -91.4 ps after it and global routing again (run 23: -122.8 and -109.0 ps)
   * - detailed routing, new session
     - 19:11 to 19:50
     - markers 28,346, 5,176, 3,596, 204, 17, 3, 3, 0 in eight passes, 35 minutes, 36.3 GB peak, 1,003,157 um of wire and 934,083 vias
   * - ECO round 1
     - 19:50 to 20:38
     - -65.0 ps extracted before it (run 23: -89.8 ps). 119 cells resized, 43 pin swaps, 4 clones, -34.1 ps on its own timing after setup repair, 551 hold buffers. Routing stopped on DRT-1231 at ``u_table_access.data_q[126]/SI`` after two passes, and the retry left 104 markers.
   * - ECO round 2
     - 20:38 to 21:05
     - -61.3 ps extracted before it. Useful skew put 20 registers' clocks behind BUFx4f and left the hop loop's ``u_walker.request_q`` alone, for want of hold margin at FF. 11 cells resized, 26 pin swaps, -38.4 ps on its own timing, 19 hold buffers. Routed from 442 markers to none.
   * - ECO round 3
     - 21:05 to 21:10
     - -53.4 ps extracted before it, TNS -330.9 ps, on ``u_walker.request_q[2]``. 20 cells resized, and -53.4 ps on its own timing.

The hop loop
------------

The worst path is the hop loop's from the node memory's bank select register into the walker's request queue, on final 15 as here. On final 15 it met setup at signoff. On run 26's first-round database, with its extraction, it misses by 61.3 ps:

.. list-table::
   :header-rows: 1

   * - ``u_node_memory.bank_q[1]`` into ``u_walker.request_q[0]``, SS (ps)
     - final 15
     - run 26, after ECO round 1
   * - launch clock at ``bank_q[1]/CLK``
     - 447.6
     - 481.5
   * - data path from ``bank_q[1]/QN`` to ``request_q[0]/D``
     - 734
     - 836
   * - capture clock at ``request_q[0]/CLK``, less the period
     - 390.8
     - 453.9

The data path runs through the bank select's inverter ``_44726_`` and a chain of wire buffers to the walker. On route 26 it is about 100 ps longer than on final 15, and the launch clock is 34 ps later. ``_44726_`` and the nets beside ``bank_q[1]`` are the ones on which run 24's rebuffering stopped (RSZ-0074). The node memory's bank mux and the walker's request logic sit in the south band under the node macros, where the spare cells' tiles put two groups each (Lacerta-MCR design plan, Spare cells). Whether the spare groups there lengthened the bank select's wire, or the layout just varies that much from run to run, was not traced.

The second round's useful skew found every ``request_q`` register 63 to 71 ps short, with 58 to 93 ps of slack on the paths that it launches, and with 15 to 21 ps of hold at FF, where one BUFx4f stage and the hold margin need 21 ps. A variant of the round without the hold test for registers off the ports, which leaves hold to the round's hold repair, was run as an edit session alone on a copy of the first-round database and extraction. It put every ``request_q`` register behind two BUFx4f (56 buffers in all), and its setup repair reached -9.4 ps on its own timing, 7 endpoints, with 81 hold buffers after it. Two stages are all that the launched paths allow, so useful skew alone cannot take the hop loop back on this layout either. That variant was not routed and is not in the flow.

DRT-1231
--------

The ECO's first round stopped on DRT-1231 at ``u_table_access.data_q[126]/SI``. The scan for wires that end on a first-pass worker edge inside their own pin (runs, DRT-1231) finds no such pin in ``5_route.odb`` or in the round's ``5_eco_1_edit.odb``, so that cause does not explain this stop. The retry removed the named net's wire and routed on, and the second round cleared the 104 markers that it left.

Does the build repeat?
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - second run
     - result
   * - placement with the fixed spare cells
     - 2376097's placement stage on run 23's ``3_1_global_place.odb`` in a scratch folder, 12 threads
     - the same file byte for byte (``06c3a91ebf766746...``)
   * - clock tree and its repair
     - 2376097's tree stage on run 26's ``3_place.odb`` in a scratch folder, 12 threads, beside run 26's detailed routing
     - the same ``4_1_tree.odb``, ``4_2_cts_func.odb`` and ``4_cts.odb`` byte for byte

With runs 23 and 24, every stage up to the tree has now been seen to repeat, and the route stage's repaired database repeats in its design but not in its file (runs, Run 24). Detailed routing, the ECO and the final database have not been repeated.

SHA-256 of run 26's databases:

.. code-block:: text

   68b25f239fd13d5bf071e79cf871f728aa1d3797e9414080c694a863ec13a979  2_1_floorplan.odb
   7a336402bab904c9be71abfa72009505f17889943437904571fe1116a5fd649a  2_2_scan.odb
   60f007733ce8efac2924a0aa325d8ef5faef415e814b054c1341b8a8c5645c2b  2_3_pdn.odb
   13afff3191b659ccc6bb8843d95b94684ab3dcc5f6ffd467901c9cb626fc2ddb  3_1_global_place.odb
   06c3a91ebf7667463756e6e181f53da60221af6ad0f15cf5eaf8d58734e73cea  3_place.odb
   72f988c4d4ce8bf75412769b8482b3289d58473f3c45b19d7647369c4b4853e0  4_1_tree.odb
   53548cc735ba4156d01eef6f92cef9c579cc66e05802893b60a05605d356a2e3  4_2_cts_func.odb
   1937acc5085ddbab83b625b42ae40bb387d9b76bfe2952869c642ad729d8098f  4_cts.odb
   7b828e772be3819c3da2b969238d233494c351fc92b8ce7087c8f85c3ee5150f  5_1_global_route.odb
   046625b46992a44b8f6af43d7f7d3ab4c79fcd662148b44224fb3a9cbb905a3a  5_2_repair.odb
   ce59bda8584b632b3e15d176edc18b5f8cc68f228ab607e2227033be7d320b5e  5_route.odb
   a3f9006898ef91ebbe4025b325e551e283094b098d7f0d59c636e08a6e629a68  5_eco_1_edit.odb
   f44b18ffe42b2ceb4fb028bd0176ec0ac4f8bad502d32d19b0c0d2440c2ac354  5_eco_1.odb
   89e25b5eca3882a648b88eb511d4671b5e5bb13b301015c839dafe2e2371f857  5_eco_2_edit.odb
   8f08123993741935586b8c0554378c3705a3d4604da48e39725ab75fb5ed7feb  5_eco_2.odb
   2d8b42845ec58c9b52e9e16137b0e8683876e3d1c57feb3a8c1e0d5974b7b88f  5_eco_3_edit.odb

The final database and the GDS are listed under Final database, above.

Not run
-------

- ``signoff run --release``, since the run missed setup.
- A second detailed route from run 26's repaired database.
- Any fix of the hop loop on this layout.
