Run 24: spare cells, split sessions, and three faults
=====================================================

Run 24 was meant as release 1.2's release run: ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4 SIGNOFF_RECORD=1`` in a clean clone of 5bfa6e5 with an empty build folder. 5bfa6e5 changed three things against final 15's commit (014af17):

- 64 groups of spare cells are added after global placement (Lacerta-MCR design plan, Spare cells).
- The route stage repairs on global-routing parasitics at one thread, saves ``5_2_repair.odb`` and routes it in a session of its own (flow/scripts/detail_route.tcl).
- Each ECO round repairs at one thread, saves its edits after the incremental global route (``5_eco_N_edit.odb``) and routes them in a session of its own (flow/scripts/eco_route.tcl).

The run stopped in the ECO's second round, and reading its databases found two faults in the spare cells as well. Each has its fix, and run 26 built release 1.2 from an empty build folder with them (runs, Run 26).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global placement
     - 15:46 to 15:57
     - the same four databases as run 23's, byte for byte
   * - placement, with the spare cells
     - 15:57 to 16:05
     - setup -81.3 ps, TNS -2,230.4 ps (placement 14: -81.3 ps, -2,110.2 ps), the same worst paths. Cells 10,149.9 um2, of which 140.9 um2 in 1,152 spare cells.
   * - clock tree and its repair
     - 16:05 to 16:31
     - setup -66.2 ps at SS, hold -6.9 ps at FF after the repair (run 23: -71.1 and +8.5 ps)
   * - global routing and repair at one thread
     - 16:31 to 16:51
     - setup -118.4 ps before the repair, -130.7 ps after it and global routing again (run 23: -122.8 and -109.0 ps)
   * - detailed routing, new session
     - 16:51 to 17:25
     - markers 27,951, 4,856, 3,575, 205, 7, 0 (run 23: 28,024 to 0 in the same six passes), 30 minutes, 35.6 GB peak
   * - ECO round 1
     - 17:25 to 17:51
     - -29.0 ps extracted before it (run 23: -89.8 ps). 58 cells resized, 27 pin swaps, 1 clone, 360 hold buffers. Routed in a new session from 1,889 markers to none, with no DRT-1231.
   * - ECO round 2
     - 17:54
     - -41.0 ps extracted before it. Setup repair stopped with RSZ-0074 at its first move.

The ECO's second round
----------------------

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_node_memory.bank_q\[1\]/QN' and net '_02649_' at grid (224865, 61275): found route to 1 pins, expected 2
   Error: eco.tcl, 364 RSZ-0074

Setup repair's rebuffer move builds a net's tree from the global routes, which the round's ``global_route -start_incremental`` read from the database's guides. Net ``_02649_`` had the same five guides in ``5_route.odb``, ``5_eco_1_edit.odb`` and ``5_eco_1.odb``, since no round had touched it, and they did not reach one of its three pins as the incremental router placed it. No ECO round of runs 20 to 23 inserted a buffer in its setup repair (no RSZ-0040 in their logs), so the rounds now skip the move (``-skip_buffering``) and keep resizing, pin swaps and clones (c2770e5).

Run 24b redid the ECO stage at c2770e5 on a copy of run 24's build folder, from ``5_route.odb``. Its rounds did not stop, but resizing alone could not close the layout:

.. list-table::
   :header-rows: 1

   * - round
     - extracted before it (ps)
     - own timing after its setup repair (ps)
     - moves
   * - 1
     - -29.0
     - +5.7
     - 58 resized, 27 pin swaps, 1 clone, 360 hold buffers
   * - 2
     - -41.0
     - -24.9, 8 endpoints, ``u_walker.request_q[2]``
     - 6 resized, 9 pin swaps, 5 hold buffers
   * - 3
     - -33.0
     - -33.0, 8 endpoints, ``u_walker.request_q[0]``
     - 10 resized, 5 hold buffers

Run 24b was stopped while its third round routed, to leave the memory to run 26. Three ways to keep rebuffering were tried on a copy of its first-round database and extraction, each with the second round's edit session alone:

- A full ``global_route`` with the route stage's capacity in the round's session, ahead of ``-start_incremental``. The repair stopped with RSZ-0074 on the same net.
- The named net made dont_touch, with its driver, and the repair run again. It stopped on ``_17763_``, driven by ``_44726_`` beside ``u_node_memory.bank_q[1]``, in the same gcell column, three times over.
- The repair run again with ``-skip_buffering`` after the first stop. It stopped on ``_17763_`` as well.

The round's useful skew, which took only port registers, now takes any failing register of ``core_clk`` under its launch and hold tests (d0648a3). On the same copy, the second round then put ``u_copy_builder.cnt_drop_mask[24]`` behind one BUFx4f, and its repair reached +10.5 ps on its own timing with no failing endpoint (7 resized, 15 pin swaps). The other failing registers kept their clocks for want of hold margin at FF, ``u_walker.request_q[2]`` for example with 15.7 ps against the 21 ps that one stage and the margin need. That round was not routed, so what its edits keep once extracted is not known.

The spare cells
---------------

Two faults showed on run 24's databases, and neither would have stopped the flow.

- ``global_connect`` skips a dont_touch cell (``[WARNING ODB-0383] spare_0_tie_0 is marked do not touch and will be skipped in global connections``). The spare gates and ties were made dont_touch before the placement stage's ``global_connect``, so 2,048 of the 2,304 spare supply pins were left open in ``5_route.odb``. The script now connects the supplies first.
- The spare flops' clock pins were left open, because the LEF marks CLK as ``USE CLOCK`` and the script connected only signal pins. The tree stage's report shows it: 13,956 flops on ``core_clk``, the count without the spares.

A session that loads placement 14's global placement and runs the fixed script counts 2,304 spare supply pins, all connected, 1,024 dont_touch gates and ties, 128 spare flops on ``clk`` and no open spare input.

Detailed routing and DRT-1231
-----------------------------

The ECO's first round did not stop on DRT-1231 on route 24. The cause traced in runs, DRT-1231 (a net's own wire that ends on a first-pass worker edge inside its pin) predicts this. The scan that found one such pin on routes 20 and 23 finds none on route 24:

.. code-block:: text

   pins crossing a worker boundary checked: 20048, wire ends on a worker boundary inside the pin, on a side without an access point: 0

Does the build repeat?
----------------------

Two whole builds at one commit take about eight hours, one after the other, since two detailed routes do not fit into memory side by side. What was run instead compares stages with a second run of each from the same input, at the release run's thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - second run
     - result
   * - floorplan, scan swap, grid, global placement
     - run 23, at 014af17
     - the same four files byte for byte. The functional SDC changed only in a comment.
   * - placement, with the spare cells of 5bfa6e5
     - a test placement of run 23's ``3_1_global_place.odb`` in a scratch folder, started 27 minutes before run 24
     - the same file byte for byte
   * - first global routing
     - the route stage's script on run 24's ``4_cts.odb`` in a scratch folder, 12 threads, beside run 24's detailed routing
     - the same ``5_1_global_route.odb`` byte for byte
   * - repairs on global-routing parasitics
     - the same run
     - ``5_2_repair.odb`` differs, 12 bytes shorter, from byte 39,410,583 on. Every instance (name, master, place, orientation, status and id), every pin's net and preferred access point, every net and every route guide is the same in both.
   * - clock tree, detailed routing, ECO, final database
     - not run
     - detailed routing needs 36 GB, which run 24 held at the time

The route stage's repairs were also repeated four times on route 20's tree database (repeats i to l), writing the database after each repair. Global routing and ``repair_design`` wrote the same files in all four, at 12 threads. Setup repair at 12 threads (i and j) and at one thread after a 12-thread ``repair_design`` (k and l) wrote four different files. All four made the same moves (7 buffers removed, 625 cells resized, 43 buffers inserted, 4 clones, 59 pin swaps, WNS -23.685 ps), and after the hold repair (203 buffers) i, k and l hold the same instances and connections.

.. list-table::
   :header-rows: 1

   * - repeat
     - threads (repair_design, setup, hold)
     - after repair_design
     - after setup repair
     - after hold repair
   * - i
     - 12, 12, 12
     - ``707e8d15fd58``
     - ``e5513b4039c4``
     - 85,366,662 bytes
   * - j
     - 12, 12, 12
     - ``707e8d15fd58``
     - ``a8e4e77ffed5``
     - 85,366,642 bytes
   * - k
     - 12, 1, 12
     - ``707e8d15fd58``
     - ``63a57b7e57b7``
     - instances and connections as i
   * - l
     - 12, 1, 12
     - ``707e8d15fd58``
     - ``947aec313772``
     - instances and connections as i

(SHA-256, first 12 digits.) Setup repair took 3.4 minutes at 12 threads and 5.7 at one thread. Repeats e and f of run 23, with the whole session at one thread, pin access included, wrote the same file, and run 23's record placed the difference in the order of lists in one stretch of the file. So the threads change the order of lists in the file, most likely access points, and not the design that our probes read. Running the repairs alone at one thread does not make the file repeat, since steps before them fill the same lists at 12 threads. Whether detailed routing from two such files gives the same route was not run. That needs two detailed routes of 30 to 50 minutes and 36 GB, one after the other.

Not run
-------

- The clock tree stage was not repeated this time. Runs 20 and 23 wrote the same tree databases, before the spare cells.
- Run 24's own ``make signoff`` stopped with the flow, so no signoff run, view or own check ran on its databases.
- A tree trial with the clock balance of the ``clock-tree`` branch on run 24's placed database (run 25) was stopped in its tree stage to leave the machine to run 26.
