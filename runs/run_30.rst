Run 30
======

Run 30 took run 29's repaired database through detailed routing, the ECO stage, the final database and a whole ``make signoff``, the first layout of the mended RTL to reach them. A clean clone of 47931f2 got a copy of run 29's build folder. 47931f2 differs from de018f6, at which run 29 built it, only in the run records, so every stage stamp hashes the same inputs and no stage before detailed routing ran again. Detailed routing ran by the route stage's own command (``flow/scripts/detail_route.tcl``, 10 threads, ``DRT_END_ITERATION=45``), and ``make signoff NUM_THREADS=10 SIGNOFF_CORES=10 SIDE_THREADS=4 SIGNOFF_RECORD=1`` followed it in the same clone.

Detailed routing
----------------

Markers after each pass, the same as run 29's at every one of the 46 passes that both ran:

.. code-block:: text

   run 30, passes 0-45: 35,576 10,097 8,669 2,370 1,682 1,233 963 803 714 535
                        434 293 122 99 94 73 71 71 56 41 40 16 14 14 14 14 14
                        11 11 9 9 9 9 9 8 8 6 6 6 6 6 6 6 4 2 2

So detailed routing from one saved database repeats at 10 threads, pass for pass. The router took 2 hours 27 minutes of the session (started 00:41, database written 03:12), 36.7 GB at its peak, and left 1,097,374 um of wire and 1,012,820 vias. Pass 43 took 20 minutes, and pass 44 ran on one thread for 13 minutes. The iteration bound was set so that the route would end in the session; it ended with two shorts on M2, ``_43800_`` against ``net20081`` at (134.48, 14.42) um and ``net19540`` against ``net29772`` at (133.88, 13.88) um (``reports/5_route_drc.rpt``), both in the copy builder's prune logic in the south band. The ECO's first round routed them away (below).

ECO
---

.. list-table::
   :header-rows: 1

   * - ECO stage (``logs/5_eco*.log``)
     - SS setup before (ps)
     - FF hold before (ps)
     - repair
     - routing
   * - round 1, on ``5_route.odb``
     - -197.1, TNS -14,612.8, ``u_copy_builder.m_attr_ok[11]``
     - -30.4 (``u_header_store.u_high`` write data)
     - 417 cells resized, 156 pin swaps, 7 clones, -121.3 ps on its own timing; 577 hold buffers
     - stopped on DRT-1231 at ``u_vport_table.g_counter[35].high_q[17]/D``; with the retry the round ended with no marker
   * - round 2, on round 1's routed database
     - -1,124.6, TNS -186,012.1, ``u_copy_builder.m_attr_ok[31]``
     - +4.8
     - useful skew on vport table registers, 565 cells resized, 119 pin swaps, 8 clones, -686.6 ps on its own timing; 102 hold buffers
     - stopped on DRT-1231 at ``u_table_access.data_q[105]/SE``; the retry fell from 33,205 markers to 6,985 by pass 14 and stayed there to its last pass (1 hour 13 minutes, 38.9 GB peak)
   * - round 3, on round 2's routed database
     - -978.2, TNS -176,607.4
     - -602.9 (SS -621.1)
     - stopped in its edit session, with the run
     -

Nets lengthened by the first round's routing
--------------------------------------------

Round 1's routed database timed 927.5 ps worse at SS than the routed database before it, and FF setup, +127.0 ps before, read -573.8 ps. The worst path after round 1, from ``u_walker.entry_ctx_q[0][0]`` into ``u_copy_builder.m_attr_ok[31]`` (a trace on round 1's database and extraction at SS alone, in a session of its own), spends 430.6 ps in ``_81615_`` (OAI21x1) and 242.3 ps in ``_51798_`` (NAND2x2), each driving a net of 30 to 48 fF whose pins lie a few um apart. None of those cells moved in the round: their places in ``5_route.odb``, ``5_eco_1_edit.odb`` and ``5_eco_1.odb`` are the same. Their wires grew. A comparison of the two extractions, net by net (total capacitance, ``eco/5_route.spef`` against ``eco/5_eco_1.spef``):

.. code-block:: text

   nets in both 80,556; nets grown by more than 5 fF: 106, by more than 10 fF: 68, by more than 20 fF: 40
   _23658_     18.5 ->  85.2 fF      _23657_      3.5 ->  55.6 fF
   net15773    17.9 ->  68.7 fF      net20045     2.2 ->  50.5 fF
   _05299_      7.2 ->  55.0 fF      net17210    14.4 ->  60.3 fF
   _43795_      3.2 ->  46.9 fF      _43805_      2.9 ->  46.6 fF

Every one of the 40 worst lies in x 83 to 184 um and y 5 to 27 um, the south band where the copy builder's prune logic sits and where detailed routing had left its two shorts. The round's incremental global route ended with GRT-0115 (congestion), after 577 hold buffers and 1,115 new or resized cells had gone into the placement, so nets re-routed there took long detours. The ECO's rounds reroute only the nets whose pins changed, so later rounds keep those wires. The cause was read off the extractions and the placements; no change to the ECO's routing was tried in this run.

Round 2's markers
-----------------

Of round 2's 6,985 markers (``reports/5_eco2_drc.rpt``: 2,750 end-of-line keep-out, 2,340 shorts, 639 end-of-line spacing, 631 cut spacing, 543 metal spacing, 82 cut shorts), 6,375 lie in x 100 to 200 um and y 0 to 25 um, the band where round 1's re-routed nets had grown. Round 3's extraction of that database read -978.2 ps setup at SS and -621.1 ps and -602.9 ps hold at SS and FF, the figures of a layout with shorts and open nets, not of its logic.

What was not done
-----------------

The run was stopped in round 3's edit session when the session had to land, so there is no final database, GDS, hand-off view, own check or signoff run of the mended RTL. The ECO's first round added or resized 1,115 cells, 577 hold buffers among them; its incremental global route detoured nets re-routed in the south band around the copy builder's prune logic, already the hardest place for the router, and its second round could no longer route that band. Where in the block the round's new cells went was not counted. What to change first: the setup miss that the route stage leaves there (-197.1 ps extracted, ``u_copy_builder.m_attr_ok`` from the walker), so that the ECO has less to put into that band, and the 231 hold endpoints that failed before round 1 (worst -30.4 ps at FF, on the header store's write data), for which it added its 577 hold buffers. Neither was tried.
