Run history
===========

The block of main is final 15, which run 23 built from an empty build folder at 014af17. The table follows seven of the finals, from final 6 (the first full pass) to final 15, with setup at SS and hold at FF from each one's signoff run. The table of runs (runs, Runs) has every stage figure, and each run has its own record.

.. list-table::
   :header-rows: 1

   * - final
     - run
     - commit
     - built from
     - setup at SS (ps)
     - hold at FF (ps)
   * - final 6
     - first full pass
     - 99b225a
     - one ``make signoff`` in a clean clone
     - -532.9
     - -75.1
   * - final 8
     - run 12
     - 1948801
     - placement 12's build
     - -106.2
     - -13.7
   * - final 10 (release 1.0)
     - run 15
     - 2e23c89
     - route 14
     - -3.5
     - +8.8
   * - final 12 (release 1.1)
     - run 18, again in run 19
     - 8011bbd, cee0edf
     - run 15's build, from the route stage
     - +0.9
     - +9.8
   * - final 13
     - run 20
     - 0ebb576
     - an empty build folder
     - +1.9
     - +9.4
   * - final 14
     - run 22
     - 2319c24
     - run 20's build, from the ECO stage
     - +13.2
     - +10.0
   * - final 15
     - run 23
     - 014af17
     - an empty build folder
     - +11.6
     - +10.0
   * - final 16 (spare cells)
     - run 26
     - 2376097, then d0648a3 from the ECO on
     - an empty build folder
     - -53.4 (the flow's extraction)
     - +10.0 (the flow's extraction)

The stages of runs 14, 15, 18, 19, 20, 22 and 23 ran at 12 threads.

What changed since final 6
--------------------------

Each class of change is in its record. The release notes (Lacerta-MCR releases) give the figures of final 6 and final 10 side by side.

- Flow timing against signoff. The flow reads final 6 within 1.2 ps of signoff at every endpoint, with the shift-mode clock gates and the fitted wire capacitance (runs, Flow timing against signoff). From final 8 to final 12 the flow's extraction and signoff agree on the worst setup and hold figures to 0.1 ps.
- RTL proof. Registers are sized to what they can hold (c30c60e), and signoff's rtl check passes (runs, RTL registers sized to their contents).
- Scan. Each chain runs out and back in its own lane with both ends near its pins. Each clock gate's flops stay together in the lane (runs, Scan chain ordering).
- Power grid. The grid was designed again from final 6's current map. Signoff's ir check reads 1.66% (VDD) and 1.86% (VSS) on final 10 and on final 12 (runs, Power grid, Run 15 and Run 18).
- Routing. Global routing leaves no overflow (routes 10 to 14), and detailed routing runs to the router's own end. With the group table's rows apart, routes 12 and 14 and their ECOs end with no marker, and signoff's routing check passes (runs, Run 11, Run 12, Run 14 and Run 15).
- Clock tree. Each clock gate is copied to clusters of at most 32 flops, and the tree is built on M5 wire. Every flop net that the tree leaves early gets delay buffers of its own (runs, Run 13). Each SRAM is clocked earlier where its read data have less margin than its inputs, by up to 150 ps, which took the hop loop out of the failing paths (runs, Run 12). The tree is timed with clock wire fitted to route 13b's extraction, which took the port registers to within 22.6 ps of their mean at SS (runs, Run 14). The ECO resizes clock buffers whose sinks see slow edges, which took the worst clock slew at TT from 68.8 ps to 41.7 ps (runs, Run 15).
- Repair. Setup repair at placement runs twice, and repair also runs on global-routing parasitics. The tree stage clocks failing registers later where their launched paths allow (useful skew) and repairs setup again. The ECO stage repairs on extracted parasitics with no endpoint limit, aims setup at +10 ps and retries detailed routing after DRT-1231. It runs three rounds, and each round after the first works on the previous one's extraction. Its second round clocks a port register later where its setup is short and signoff's port bound, its launched paths and its hold leave room. Its third round only resizes cells and swaps their threshold voltage, so its edits are ones that its SPEF still describes (runs, Run 11, Run 14, Run 15, Run 18 and Run 21).
- Bench. The ``members`` run gained directed frames in which the header read of a node's first local copy is seen. A planted fault there had passed every run before (runs, Bench, mutants and coverage).

Releases 1.0 and 1.1
--------------------

Run 15 built final 10, the block of release 1.0, and run 17 was its release run. Run 18 built final 12, the block of release 1.1, and run 19 was its release run. The release notes give both in full (Lacerta-MCR releases, Release 1.0 and Release 1.1).

Run 20: final 13 from an empty build folder
-------------------------------------------

Run 20 ran ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` on 0ebb576 from an empty build folder in a clean clone. That commit has the stage inputs of ``v1.1``. The flow took 3.5 hours, and the run ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. ``make signoff`` again failed only on the project's clock tree check (runs, Run 20).

Its stages up to the tree wrote run 14's databases again byte for byte. The route stage's repair on global-routing parasitics did not, so from detailed routing on the layout is a new one, final 13. Final 13 has setup +1.9 ps at SS and hold +9.4 ps at FF, and every other figure is within a fraction of final 12's. The route stage is therefore not reproducible byte for byte.

Runs 21 and 22: a third ECO round
---------------------------------

Main has changed the ECO stage since ``v1.1``. It now runs three rounds, and the third, on the extraction of the second, only resizes cells and swaps their threshold voltage (ebd721e). The stage's recipe moved to flow/eco.mk (2319c24).

On final 13 the second round, then the last, had swapped the inputs of a gate on the hop loop's path. The round's SPEF did not describe the new pin, and the round timed that stage 32.3 ps faster than the extraction of its result, which read +1.9 ps (runs, Run 21). Run 21 tried resizing alone in both rounds (dc53e84) on run 20's build. It was stopped in its second round, which was left at -9.2 ps on its own timing.

Run 22 ran ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of 2319c24, with run 20's build folder copied in. It started at the ECO stage on run 20's routed database. The stamps of the tree and route stages in that folder were written again by hand for the moved recipe, which is the one change to the file that they name. Its first two rounds wrote run 20's databases again byte for byte, and the third resized three cells. The run ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` with final 14. Setup at SS is +13.2 ps (+1.9 ps on final 13) and hold at FF +10.0 ps, and every other figure is as on final 13. ``make signoff`` again failed only on the project's clock tree check. Final 14 was not built from an empty build folder.

Run 23: final 15
----------------

Run 23 ran ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of 014af17 from an empty build folder (runs, Run 23). It is the first run of the three ECO rounds from synthesis on. Its stages up to the tree wrote run 20's databases again byte for byte, except that two cells' orientations are exchanged in the placed database. The tree stage's databases no longer show that difference. The route stage wrote a new layout.

The flow took 4.15 hours to the GDS with the ECO's three rounds. The views took 11 minutes and the signoff run 31 minutes at 10 cores. Detailed routing peaked at 37 GB of memory, the ECO at 39 GB.

The ECO's first round stopped on DRT-1231 at the same pin as in runs 14 to 22 and went on through its retry. The extraction after the second round read +1.9 ps at SS, and the third round resized three cells. Setup at SS on final 15, stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
   * - after the tree and its repair
     - -71.1
   * - after global routing and its repair
     - -109.0
   * - extracted before the ECO
     - -89.8
   * - after the ECO's first round
     - -26.1
   * - after its second round, which clocks two punt output registers later (port registers' useful skew)
     - +1.9
   * - after its third round, and at signoff
     - +11.6

The run ended ``SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` with final 15, the block of main. Setup at SS is +11.6 ps, on the vport table's ``select_q`` into ``read_copy_q``, and the hop loop's paths come next at +12.2 ps. Setup is +114.2 ps at TT, 4.4 ps below final 14's, and +159.3 ps at FF. Hold at FF is +10.0 ps. Every other figure is within a fraction of final 14's.

Global routing left no overflow (26.35% of the derated tracks). Detailed routing ended with no marker. The ECO's first round left 1,473 markers after its retry, which the second round cleared, and signoff's routing check is clean.

``make signoff`` exited 2, on the project's clock tree check alone, whose five misses are the pending row ``clock_tree``. The project's other checks passed. The clock tree check read these figures on final 15, whose tree is clock tree 14's:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - final 15
   * - ``core_clk`` insertion at SS
     - at most 450 ps
     - 458.2 ps: missed
   * - ``core_clk`` skew at SS
     - at most 80 ps
     - 166.9 ps: missed. Useful skew clocks 155 registers late on purpose, the latest at 600.2 ps
   * - macros against the flops' mean at SS
     - at most 30 ps after
     - at most 14.7 ps before: met
   * - ``core_clk`` insertion at FF
     - at most 280 ps
     - 292.3 ps: missed
   * - ``core_clk`` skew at FF
     - at most 50 ps
     - 117.1 ps: missed
   * - macros against the flops' mean at FF
     - at most 30 ps after
     - 8.0 ps after: met
   * - ``apb_clk`` skew at SS
     - at most 60 ps
     - 87.0 ps: missed
   * - ``apb_clk`` skew at FF
     - at most 60 ps
     - 54.0 ps: met
   * - ``apb_clk`` insertion at SS and FF
     - at most 350 ps and 220 ps
     - met at both corners

Less the useful-skew buffers' delay, the core tree spreads 66.0 ps at SS and 64.7 ps at FF. Signoff's clocks check met every item. Port skew is 22.5 ps at SS (20.6 ps at TT, 21.4 ps at FF) against 44.65 ps, and clock slew is at most 41.7 ps at TT against 60 ps.

Open items on final 15
----------------------

Final 15 passes signoff but is not signed off as a whole. The project's clock tree check misses five figures, so ``make signoff`` exits 2 on that step, and placed timing is short of the plan's figure. Both rows of signoff/pending stay open after the attempts listed with them.

Clock tree (``clock_tree``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's check misses five of its ten figures on final 15, as on finals 12 to 14. Its skew figure is the largest less the smallest latency, so it counts the registers that useful skew clocks late on purpose. The check now also prints the latencies less those buffers' delay. Then the core tree spreads 66.0 ps at SS, within the plan's 80 ps, but 64.7 ps at FF against 50 ps. Its mean is 457.6 ps at SS against 450 ps, because the balance raises early flop nets to the 99th percentile at SS and is judged at SS only.

The APB tree has no balance of its own. Three of its flops sit 62 ps after the other 317, behind a wire repeater and a slew buffer (runs, Run 20). Attempts are recorded in runs, Clock tree with gate copies, Run 11, Run 12, Run 13 and Run 14.

The clock nets still lose the builder's non-default rule before global routing. Keeping it on the 1,772 trunk nets routes globally without overflow (runs, Run 11, Clock trunk rule), but this has not been taken further.

Placed timing (``placed_timing``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement 14 reads -81.3 ps at SS with ideal clocks, against the plan's 45 ps of the period. The path is on the hop loop that the tree stage's SRAM clock advance is for. Three attempts are recorded (placements 11, 12 and 13, in runs, Run 11, Run 12 and Run 13).

A fourth attempt is on the branch ``placed-timing`` and not on main. It reads -44.7 ps on placement 17 with three changes:

- the walker's node checks per bank, ahead of the bank mux
- the copy builder's pick stage on registered candidate counts
- the vport table in an 80 x 80 um region at the south-west corner, which keeps the copy builder in one band

The first two were proved cycle-equivalent in scratch proofs, with a bench addition for two new surviving mutants (runs, Placements 15 to 17). The branch's tree stage, run on placement 17, ends at -191.7 ps at SS after repair, against main's -71.1 ps. The loss is on the punt hold gate's enables and the counters packed into the region, so the branch is not adopted.

The loss has been traced since. The region's group held only the vport table's registers and clock gates, because the flat netlist names no other cell of the unit. So the counters' logic stood up to 150 um from them. The tree clocked their gate branches 112 ps before the registers that launch into them, and the stage's setup repair took the wire buffers off their nets (runs, Placements 15 to 17, The tree stage's loss, traced). The branch has not been routed or signed off.

Setup margin
~~~~~~~~~~~~

Final 15's worst setup path at SS has +11.6 ps and final 14's +13.2 ps, where finals 12 and 13 had +0.9 ps and +1.9 ps. On final 13 the cause was the ECO's last round. It swapped the inputs of a gate on that path, put the net on a pin that its SPEF did not describe, and timed the stage 32.3 ps too fast (runs, Run 21).

Final 15 was built from an empty build folder, on a route layout other than final 14's. On both, the extraction after the second round read +1.9 ps, and the third round's resizing took it above +10 ps (runs, Run 23). Two layouts are not a distribution, and how far the margin moves from one route layout to another is not known.

Route stage not reproducible byte for byte
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage's repair on global-routing parasitics wrote six different databases in six runs from the same inputs at 12 threads (runs 14 and 20 and four repeats), with the same log lines. Run 23 wrote a seventh. Runs 14 and 20 write the same DEF, global-routing guides and preferred pin access points. The four repeats' files differ only in one 1.3 MB stretch. It most likely holds the access points' lists of the pins that use them, in an order that depends on the threads, and detailed routing then parts (runs, Run 21). The database already differs right after the repairs, before detailed placement.

At one thread the repairs wrote the same file twice (repeats e and f), in 23 minutes against 16 at 12 threads. The instances, places and net pins are the same as at 12 threads (runs, Run 23).

Detailed routing from run 23's database after the repairs was read twice in new sessions. Both counted the same markers through the first iteration. From 30% of that iteration on, both counted other markers than run 23's route stage, which routes in the session that repaired (runs, Run 23). So the session adds a second source of variation. Which of the three repairs varies with the threads was not run, nor whether the whole route stage repeats with the repairs at one thread. The flow still repairs at 12 threads.

DRT-1231
~~~~~~~~

The ECO's first round stops at the same pin, ``u_vport_table.g_counter[14].high_q[18]/SE``, in runs 14 to 23. That includes run 21, whose edits were others, and run 23, whose routed layout was another. Pin access before the routing finds an access point for every pin. The stop comes from a routing worker halfway through the first iteration, on a pin whose cell, neighbours and net the ECO did not touch. The pin's access point is in the database before and after (runs, Run 21).

The stage's retry in the same session removes that net's wires and routes on. Its markers (1,524 in run 20, 1,473 in run 23) are the stopped call's, and the second round, in a new session, clears them. The router's source is not installed, and why its worker finds no access point there is not known.

The ECO's repair times a net that it changes on a re-estimated wire. On the punt path that estimate was 13.6 ps too kind.
