Run 31
======

Run 31 built the mended RTL again from an empty build folder, because the build folders of runs 27 to 30 were gone with the machine that held them. A clean clone of ec8221c ran ``make route NUM_THREADS=10 STAGE_TIMEOUT=300m DRT_END_ITERATION=21``. A first start with ``DRT_END_ITERATION=45`` was stopped in global placement to set the bound at 21, which ends detailed routing about an hour sooner than run 30's (run 29's markers after pass 21 were 16, after pass 45 2); synthesis and the floorplan of the first start were kept. The ECO's first round then ran by the ECO stage's own commands (a scratch make file with the first three commands of ``flow/eco.mk``) at 5cf32af, which differs from ec8221c only in ``flow/scripts/eco.tcl``.

The stages to the route repeat runs 27 and 29
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage (times of day, 2026-12-29)
     - figures (SS setup with 5% OCV, FF hold)
     - against runs 27 to 30
   * - synthesis, floorplan, power grid (15:03 to 15:06)
     - 7,942.3 um2 of cells; 52.87% in the frozen outline
     - run 27's figures
   * - placement (to 15:26)
     - -117.9 ps, TNS -3,758.1 ps, hold -13.4 ps (ideal clocks)
     - ``3_place.odb`` the same file as run 27's (SHA-256 c5012f1a...), which was placed at 12 threads
   * - tree (to 15:58)
     - -161.6 ps after its repair, hold +19.8 ps (SS) and +8.7 ps (FF)
     - run 29's figures
   * - route stage, global route and repairs (to 16:28)
     - before repair -166.5 ps and -45.2 ps (FF); after repair and the second global route -216.1 ps, TNS -22,573.6 ps, -14.7 ps (FF), 21 of overflow
     - run 29's figures; 22 minutes from the first global route's database to the repaired one, the repairs at one thread
   * - detailed routing (16:28 to 18:16, 10 threads)
     - markers after passes 0 to 21: 35,576 10,097 8,669 2,370 1,682 1,233 963 803 714 535 434 293 122 99 94 73 71 71 56 41 40 16; 1,097,366 um of wire, 1,012,721 vias, 36.5 GB peak
     - run 29's markers at every pass

So a whole build of the mended RTL from an empty build folder repeated runs 27 and 29 at every stage that both ran, placement included, across 12 and 10 threads. ``5_route.odb`` (SHA-256 86909085b12d4853cc04d34de085686c9eced405e5d4c897ed3cde2177e1c9f1) holds the 16 markers of pass 21, in the south band as run 30's two were.

The ECO's global route around routed wires
------------------------------------------

Run 30's first round had lengthened 106 of the nets that it rerouted in the south band by more than 5 fF. ``make eco-reroute-probe`` repeats the round's incremental global route on a trial edit: on ``5_route.odb`` it takes one cell in three of the small combinational cells in x 83 to 184 um, y 5 to 27 um one size up (619 cells), legalizes them with every other cell locked, removes the wires of their 1,747 nets and global-routes those nets incrementally, as the ECO does, and compares each net's guides before and after:

.. code-block:: text

   other routed wires   M2 tracks seen   rerouted wire   grown > 10 um   grown > 30 um
   kept on their nets      473,133         71,329 um          637             367
   detached                860,779         19,201 um           13               0

(``logs/eco_reroute_probe_keep.log`` and ``_detach.log``; the wire is the router's total for the 1,050 nets that it rerouted, the rest having kept their pins.) In a session that reads a routed database the global router takes every routed wire as a blockage of its grid, so the rerouted nets went round the full band; the same trial on the route stage's first global route, which has no wires, grew 13 nets by more than 10 um. The ECO now detaches every routed wire before its incremental global route and attaches the kept ones again after it (``flow/scripts/eco.tcl``), and the detailed router makes room for the rerouted nets among the kept wires.

ECO round 1
-----------

The round started where run 30's did, -197.1 ps at SS (TNS -14,606.8 ps; run 30 -14,612.8 ps, with 16 markers left by the route instead of 2) and -30.4 ps hold at FF on 231 endpoints, and made the same edits: 416 cells resized, 158 pin swaps, 7 clones, -121.3 ps on its own timing, 577 hold buffers, 1,113 new or resized cells, 2,578 nets to reroute. With the wires detached its global route took the 1,731 nets that it rerouted in 19,512 um with no overflow (run 30: GRT-0115, congestion).

Its detailed routing (``flow/scripts/eco_route.tcl``, 10 threads, no iteration bound) read the kept wires back and started from 14,249 markers, since the 1,731 nets now run straight through the band that the kept wires fill. Markers after passes 0 to 12: 14,249 3,837 3,274 2,276 1,884 1,723 1,575 1,301 1,220 1,129 940 922 796 (``logs/5_eco1_detailed_route.log``), 37.3 GB at the peak; pass 10 alone took 10 minutes 42 seconds. The router was stopped in pass 13 at 20:39, about 80 minutes after it started, when the session had to land, and it writes no database before its end, so the round has no routed database, no marker report and no extraction.

What was not done
-----------------

The first round's routing did not end, so whether the routed wires detached route to no marker in the band, and what the round's routed database reads, are not known; run 30's way (wires kept) is known to end at -1,124.6 ps. No final database, GDS, hand-off view, own check or signoff run of the mended RTL exists. The build folder holds ``5_route.odb``, the extraction ``eco/5_route.spef`` and the round's edit ``5_eco_1_edit.odb``, from which the round's routing can start again. The setup miss that the route stage leaves in the south band (-197.1 ps extracted, a logic path from the walker into ``u_copy_builder.m_attr_ok``; -121.3 ps after the round's own repair) and the 231 hold endpoints at FF before the round were not changed. A probe's two ``make`` runs started side by side in the same build folder raced on the synthesis stamp, rewrote it and started synthesis; synthesis was stopped within seconds, its log was overwritten, and the stamp was written again with the same content and its old time, so no stage ran again (``make build/mcr/1_synth.v`` had nothing to do). Only one ``make`` runs in a build folder at a time.
