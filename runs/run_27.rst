Run 27
======

Run 27 was to build the layout of the three RTL mends (the vport read, the fence after a core reset and the ``CMD`` transfer after an APB reset) with ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4 SIGNOFF_RECORD=1`` from an empty build folder. It was started three times. The first start (5aa7e79) placed at -449.8 ps and was stopped in its tree stage, and the second (14b1d23, 10 threads) was stopped in its tree stage once placement 22 had placed better (runs, Placements 18 to 22). The third start, at c4d9477, reached the route stage's repaired database and was stopped at the start of detailed routing, because its timing was far from met.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (SS setup with 5% OCV, FF hold)
   * - synthesis
     - 53,716 instances, 7,942.3 um2 of cells, 15 macros
   * - floorplan
     - 52.87% in the frozen outline
   * - placement (placement 22)
     - -117.9 ps, TNS -3,758.1 ps, hold -13.4 ps (ideal clocks), the same figures as placement 22's trial at 4 threads
   * - tree, before repair
     - -790.5 ps, TNS -408,663 ps, hold -71.4 ps (SS) and -50.0 ps (FF)
   * - tree, after repair and useful skew
     - -119.8 ps (``u_walker.request_q[5]``), TNS -13,811 ps, hold +9.9 ps (SS) and +8.4 ps (FF)
   * - global route, before repair
     - -241.5 ps, TNS -104,895 ps, hold -167.1 ps (FF), no overflow
   * - global route, after repair and a second global route
     - -274.4 ps, TNS -122,008 ps, hold -20.0 ps (FF), no overflow (29.31% of the derated tracks)

The tree stage's repair first stopped at -326.2 ps on ``u_copy_builder.ev_invalid_members[0]``, whose path runs from the core reset's last synchronizer flop through 650 ps of the reset tree and 200 ps of wire to a flop placed beside its reader in the table access unit. The useful-skew step then delayed that flop, and the stage ended on the hop loop. After the route stage the worst paths spread over three units:

.. code-block:: text

   -274.4  u_vport_table.read_copy_carry_q -> u_vport_table.g_counter[16].high_q[19]
   -228.6  u_decap.hs_write -> u_header_store.hs_free_slot[0]
   -219.9  u_copy_builder.c_candidates[20] -> u_copy_builder.a_hash[8]

The route stage's electrical and setup repairs ran at one thread for more than an hour, against 14.7 minutes from global routing to the repaired database in run 24. Its setup repair reached -113.5 ps on the estimates of the first global route, but the second global route, over the 273 buffers and 968 resized cells, read -274.4 ps. Detailed routing was therefore not started for real: the run was stopped a few minutes into it, and no route, ECO, final database, hand-off view or signoff run of this RTL exists. The placement picture is runs/place_22.png.

Placement 22 already read -117.9 ps, beyond the plan's -45 ps (signoff/pending, ``placed_timing``), and the layout of this RTL spreads the copy builder, the vport table's counters and the header store farther than finals 13 to 16 did. The next step is at placement: the vport counters' carry read and the decap-to-header-store handshake, which were not among placement 14's worst paths, and the pick stage's hand-off into the address stage.

SHA-256 of the stage databases: ``3_place.odb`` c5012f1aa92709035c404d158aacb33aa93019501cfd3149be60e193f2a6e184, ``4_cts.odb`` 470e0a301d81f1f48396c660805211008f85a8296be862e32993c8c7ac1dfdce, ``5_2_repair.odb`` 619ab71dc1d7bd1f0b88756fab2ca94cccb8d420ac3e4b47288f225667e609ac.
