Run 21
======

This record follows three traces on run 20's databases: where the ECO's view of its own result and the extraction of that result part, why the route stage does not come back byte for byte, and DRT-1231 in the ECO's first round. The first trace changed the ECO stage. Run 21 tried resizing alone in both ECO rounds and was stopped; run 22 added a third round that resizes alone and redid the ECO stage and everything after it.

The ECO's view against the extraction
-------------------------------------

Final 13's worst setup path at SS, ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]`` at +1.9 ps, was timed in an analysis session on final 13's netlist (run 20's ``5_eco.odb``) twice: once with the SPEF that the ECO's second round read (the extraction of its first round's result), and once with the final SPEF. The path's cells and nets are the same in both sessions, and the wire of each net on it differs by at most 0.5 fF and 23 ohm between the two SPEFs. One stage differs:

.. list-table::
   :header-rows: 1

   * - stage
     - second round's SPEF
     - final SPEF
   * - ``wire15706/Y`` (BUFx16f), arrival
     - 738.5 ps
     - 738.4 ps
   * - ``_50021_/Y`` (AND2x4), stage delay with the wire into it
     - 27.3 ps
     - 59.6 ps
   * - slack at ``m_word[258]/D``
     - +34.7 ps
     - +1.9 ps

The second round swapped the inputs of ``_50021_``: in ``5_eco_1.odb`` the net ``net15706`` ends on ``_50021_/A``, in ``5_eco.odb`` on ``_50021_/B`` (a comparison of every net's pins in the two databases; the round also swapped pins of ``_47108_`` and ``_77925_``). The SPEF that the round times with describes ``net15706``'s wire up to pin A. Once the net ends on B, the timer has no wire to that pin, and the round saw the stage 32.3 ps faster than the extraction of its own result did. The same holds for every move that puts a pin on a net that the SPEF does not describe: a clone and a new buffer make new nets, and removing a buffer joins two. Run 20's first round swapped pins on 23 cells and cloned 6 (RSZ-0043, RSZ-0049); it read +9.7 ps after its setup repair, and the extraction of its result read -23.1 ps.

Run 21: resizing alone
----------------------

dc53e84 let the ECO's setup repair resize cells and swap their threshold voltage only (``-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal``), in both rounds. Run 21 was ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of 445ee4a with run 20's build folder copied in, so it started at the ECO stage from run 20's routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (every move)
     - run 21 (resizing alone)
   * - first round, setup repair
     - 89 resized, 23 pin swaps, 6 clones
     - 132 resized (71 larger, 61 a faster threshold voltage)
   * - first round, setup on its own timing at the end
     - +9.7 ps
     - -17.3 ps, 36 endpoints short, ``u_ingress.u_header_gate.u_icg_copy56/ENA`` worst
   * - first round, hold buffers
     - 12
     - 469
   * - first round, detailed routing
     - DRT-1231 on ``u_vport_table.g_counter[14].high_q[18]/SE``, retried
     - the same pin, retried
   * - extracted after the first round, SS
     - -23.1 ps (TNS -95.1)
     - -25.6 ps (TNS -293.8)
   * - second round, setup on its own timing at the end
     - +11.5 ps (11 resized, 3 pin swaps)
     - -9.2 ps (9 resized), 16 endpoints short, the same clock gate enable worst

Resizing alone left the clock gates' enable paths short in both rounds (their drivers were not examined). Run 21 was stopped in its second round's detailed routing, since the round's own timing already read -9.2 ps.

Run 22: a third round
---------------------

ebd721e keeps every setup move in the first two rounds, each of which the next round's extraction corrects, and adds a third round on the extraction of the second, whose setup repair resizes and swaps threshold voltage only, so that the last edits are ones that its parasitics still describe. The port registers' clock buffers stay in the second round. 2319c24 moved the ECO stage's recipe into a file of its own (flow/eco.mk), named only by the ECO stage's stamp: until then every back-end stage's stamp named flow/backend.mk, so the new round restarted the flow at the tree (run 22's first start, stopped in the tree stage).

Run 22 is ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of 2319c24 with run 20's build folder copied in. The stamps of the tree and route stages in that folder were written again by hand with the stamp rule's own commands, for the new flow/backend.mk, and dated back before their databases, so that make started at the ECO stage. The two stamps differ from run 20's in that file's checksum alone, and the file differs from run 20's in the ECO stage's recipe alone, which it no longer holds. From an empty build folder, make would run both stages again.

Run 22's first two ECO rounds wrote run 20's ``5_eco_1.odb`` and ``5_eco.odb`` again byte for byte (the second now as ``5_eco_2.odb``), DRT-1231 and its retry included. The third round read +1.9 ps at SS and +9.7 ps of hold at FF on the extraction of the second, resized three cells larger, after which its own timing read +12.3 ps with ``u_copy_builder.m_word[258]`` worst, added two hold buffers on scan inputs, and rerouted 9 nets (37, 2, then 0 markers). Its final database is named final 14. The flow took 7,407 s from the ECO stage to the GDS, the views 690 s, and the signoff run ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; ``make signoff`` exited 2, on the project's clock tree check alone, as in runs 19 and 20.

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - final 13 (run 20)
     - final 14 (run 22)
   * - setup at SS, TT, FF (ps)
     - +1.9, +118.6, +160.5
     - +13.2, +118.6, +160.9
   * - worst setup path at SS
     - ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]``
     - the same; the flow's final report has ``u_node_memory.bank_q[1]`` into ``u_table_access.data_q[147]`` at +13.2 ps too, and the next endpoints at +13.6 and +14.0 ps
   * - hold at SS, TT, FF (ps)
     - +19.7, +15.2, +9.4
     - +19.7, +15.2, +10.0 (a scan input in the APB registers)
   * - shift setup at SS (ps)
     - +494.0
     - +494.0
   * - port skew, core_clk, at SS, TT, FF (ps)
     - 22.6, 20.4, 21.3
     - 22.6, 20.4, 21.3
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
     - 993,320 um, 893,297 vias
     - 993,323 um, 893,308 vias
   * - routing, DRC, LVS
     - clean, 258 rules
     - clean, 258 rules

The project's own checks: the scan shift simulation through all 16 chains passed, SLVT is 6.26% of 75,236 standard cells, utilization 52.17% at the floorplan and 63.03% at the end, 15 macros, the four-state run passed, and every check failed on its bad input. The clock tree check missed the same five figures as on final 13, since the tree did not change. ``final_14_units.png`` is the final picture that this run drew (``make final-picture``).

Final 14 was not built from an empty build folder. Its routed database is run 20's, one of the layouts that the route stage gives from these inputs (below); from another, the three rounds' outcome has not been run.

The route stage's repair, repeated
----------------------------------

The route stage's script up to the database after repair on global-routing parasitics (``5_2_repair.odb``) was run twice more, side by side at 12 threads, from run 20's ``4_cts.odb``, in scratch build folders. Every run so far gives a different file:

.. list-table::
   :header-rows: 1

   * - run
     - ``5_1_global_route.odb``
     - ``5_2_repair.odb``, bytes
     - bytes that differ from run 14's file
   * - run 14
     - c3225aaec3ad
     - 85,358,540, 059cdd944375
     -
   * - run 20
     - the same
     - 85,358,524, e71290cb1043
     - from 38,783,119 to 40,121,658
   * - repeat a
     - the same
     - 85,358,524, 3f58f76df16d
     - from 38,783,119 to 40,127,351
   * - repeat b
     - the same
     - 85,358,540, 24a04777cf8c
     - from 38,787,799 to 40,088,013
   * - repeat c
     - the same
     - 85,358,524, ea0ff993d602
     -
   * - repeat d
     - the same
     - 85,358,540, 2ae433bd9b07
     -

(MD5, first 12 digits.) The logs of the two repeats are the same but for run times. Runs 14 and 20 were compared in full: the DEF written from each database, the global-routing guides, every instance's pins' preferred access points, and each net's and guide's flags are the same. In run 20's file the first differing bytes lie in a table of 4-byte object numbers whose count reads 1,180 where run 14's reads 1,181, and all differences of the four files lie in that one 1.3 MB stretch. This is most likely the pin access points' lists of the instance pins that use them, written in an order that depends on the threads; it was not decoded further. Detailed routing reads the database with those lists and, in run 20, counted one marker fewer after its first pass than in run 14, and the layouts part from there.

Two more repeats (c and d, side by side at 12 threads, after run 22) wrote the database after each step. Their first global routing and that database written again are the same file as run 20's; the database right after the repairs on global-routing parasitics (slew and capacitance, setup, then hold), before the detailed placement, already differs between them (85,366,642 against 85,366,658 bytes), in the same stretch (from byte 38,783,119, 1.34 MB), and so do the files after the detailed placement and after the second global routing. The varying bytes therefore come from the repairs at 12 threads; which of the three, and whether one thread would repeat, was not tried. Run 22 does not change the route stage, which stays not reproducible byte for byte.

DRT-1231 in the ECO's first round
---------------------------------

In run 20 the ECO's first round stopped with DRT-1231 on ``u_vport_table.g_counter[14].high_q[18]/SE``, as in runs 14 to 19. What the databases show:

- The router's pin access before the routing counted no standard-cell pin without an access point (``#stdCellPinNoAp = 0``); the error came 4 min 38 s into the first iteration, between 50% and 60% of it, that is, from a routing worker.
- The flop, every cell within 3 um of it in its own row and the rows above and below (62, fill left aside), and its five signal nets are the same in run 20's routed database and in the first round's result: same cells, masters, places and pins. The ECO did not touch the scan-enable net ``scan_enable_0_476_net`` that the pin is on.
- The pin's preferred access point (M1, at 1.215 and 0.045 um in the cell) is in the database before the round, after it and after the second round.
- Run 21's first round, whose edits were others (132 resized cells, 469 hold buffers, no pin swap or clone), stopped on the same pin.

So the router stops on a pin whose net, cell and neighbours the ECO left alone and whose access point is in the database. That fits a net that a worker rips up because of a marker near the edits and then cannot reconnect, since in an incremental route the router may not hold access points for pins whose nets it did not plan to route; the router's source is not installed here, and that was not confirmed. The stage's retry, which takes that net's wires off and routes again in the same session, ends without the error, and the second round, in a new session, clears the markers that the stopped call left.
