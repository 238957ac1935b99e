Scan chain ordering
===================

On final 6 the functional output budget of ``scan_out[0]`` was missed, and the worst slew of the block sat on a scan input pin. The whole signoff run reported:

.. code-block:: text

   output_setup/func/SS  -0.12517 ns (at least 0), u_punt.send_q[195]/QN to scan_out[0]; 31 of 743 endpoints miss
   slew/func/SS          7422 pins over; worst u_vport_table.g_counter[22].high_q[1]/SI 1.079 ns (at most 0.32)
   capacitance/func/SS   9 pins over; worst u_decap.inner_header_q[358]/QN 65.35 fF (at most 46.08)

Cause
-----

Every scan pin is on the east edge, but the stitch cut each clock's flops by x into strips and snaked through each strip, so a chain in the west ended wherever its snake stopped. Chain 0 ended on ``u_punt.send_q[195]`` at (34.6, 98.8) um, about 500 um of wire from ``scan_out[0]`` at (450.4, 5.2), and the output path had 420 ps for it.

The slew had a second cause. The snake sorted the flops by 5.4 um band and then by x, but Tcl's ``lsort`` is stable, so the second sort decided the order and the band was only a tie-break. Each chain therefore ran along x and jumped up and down the whole height of its strip at almost every step. The flop before ``g_counter[22].high_q[1]`` in its chain is ``u_decap.inner_header_q[358]``, 75 um above it, and that hop is also the worst capacitance miss. On the global placement of placement 8, 6,442 of the 14,267 hops were longer than 25 um, and the hops added up to 478,520 um, over a third of the design's HPWL after placement (1,260,349 um). The scan input ports themselves were not at fault. The placement stage's ``buffer_ports`` had put a buffer next to every ``scan_in`` pin (``input9665``, a BUFx4 2.4 um from ``scan_in[0]`` on final 6), and no scan input net was among the slew misses.

Fix
---

The pins stay where they are. The plan's pin table and the floorplan check put every scan pin on the east edge, which is 116 um long, so moving pins along it cannot bring them closer to a chain in the west, and moving them to another edge would break the pin-side rule and put them among the 1,176 ingress and egress pins. The chains were changed instead (``flow/scripts/scan_stitch.tcl``):

- Each clock's flops are ranked by y inside 40 um slices of x, and chain k takes the k-th share of every slice, so it gets a lane along the whole strip. It runs west through the lower half of the lane and back east through the upper half, and both ends lie at the east end of the placement, about 50 um from the pins.
- Inside each 8 um of x the flops behind one clock gate follow each other. Without this (placement 8a), hold repair after the tree needed 9,572 buffers and still left -69.2 ps at SS and -46.4 ps at FF. At SS, 41 of the 42 paths left end on a scan input, most of them coming from a gated branch into the ungated flops. Before repair, 83% of the hops between branches were within 10 ps of hold, against 8% of the hops inside one branch, since the tree's branches differ by up to about 40 ps at FF.
- The sorts now run from the least significant key to the most.

Since the lanes leave the east end in the same order as the pins (``scan_in[k]`` below ``scan_out[k]``, chain 0 lowest), the pin order was kept. Chain 15 holds the APB flops, which the placer put between x = 25 and 225 um, so its ends are about 280 um from its pins. Its ports are timed on ``apb_clk``, and at placement its output path has 3,180 ps of slack.

Runs
----

Placement 8 and clock tree 8 are the databases behind route 8, whose inputs equal those of 855924d. Placements 8a and 8b started from the same power-grid database, with the same global placement (every flop at the same place before stitching), and differ from placement 8 only in the stitch: lanes alone (649c9f1), then lanes with the clock-gate grouping (7a9ac29). Each ran ``make place`` and ``make cts`` at 4 threads. Scan slack and slew come from a session of our own on each database with the flow's SDC, ``report_checks -through`` the scan ports and the slew at every SI pin, on placement parasitics. In ``shift`` that session released the case analysis on ``scan_en``, because OpenSTA passes no clock edge through an ICG whose SE is held at 1 and would leave the gated flops untimed. Hop lengths are Manhattan distances between flop origins on the global placement, with each chain's ends taken to its pins. The congestion probe is ``make congestion-probe`` on each placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 8
     - placement 8a
     - placement 8b
   * - scan hops (um), over 25 um
     - 478,520, 6,442
     - 27,303, 62
     - 43,664, 79
   * - pins to chain ends (um)
     - 10,635
     - 2,138
     - 2,166
   * - hops between clock-gate branches
     - 12,663 of 14,267
     - 7,997
     - 4,294
   * - design HPWL after placement (um)
     - 1,260,349
     - 799,297
     - 813,140
   * - placed setup WNS, TNS at SS (ps)
     - -99.7, -22,365.8
     - -26.4, -40.8
     - -8.0, -26.8
   * - placed ``scan_out``, ``func`` SS (ps)
     - -77.4 (8 of 15 miss)
     - +221.7
     - +221.9
   * - placed ``scan_in`` to first flop, ``func`` SS (ps)
     - +20.7
     - +332.1
     - +329.8
   * - placed worst SI slew at SS (ps)
     - 286.6
     - 273.5
     - 271.2
   * - placed ``shift`` SS, ``scan_out`` and ``scan_in`` (ps)
     - +5,475.6, +5,573.7
     - +5,774.7, +5,885.1
     - +5,774.9, +5,882.8
   * - buffers of placement repair
     - 3,638
     - 3,188
     - 3,187
   * - probe overflow, wire (um)
     - 478, 1,662,853
     -
     - 1, 1,028,305
   * - probe setup WNS, TNS at SS (ps)
     - -210.1, -89,400.7
     -
     - -176.7, -18,353.7
   * - after the tree: setup WNS, TNS at SS (ps)
     - -196.2, -18,326.9
     - -182.4, -8,771.3
     - -163.3, -9,084.8
   * - after the tree: hold at SS, FF (ps)
     - +10.1, +3.8
     - -69.2, -46.4
     - +11.4, +7.9
   * - hold buffers of the tree stage
     - 7,607
     - 9,572
     - 1,725
   * - after the tree: ``scan_out``, ``scan_in`` in ``func`` SS (ps)
     - -65.2 (7 of 15 miss), -42.2 (3 of 15)
     - not measured
     - +226.9, +79.4
   * - after the tree: SI pins over 320 ps
     - 2 (``u_punt.send_q[145]`` 390.7 ps)
     - not measured
     - 0 (worst 271.2 ps)

The tree stage's own report for clock tree 8b:

.. code-block:: text

   func after the tree and repair (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss         -163.3    -9084.8       11.4        0.0
   func   ff          114.7        0.0        7.9        0.0
   shift  ss          483.2        0.0       21.6        0.0
   shift  ff          672.6        0.0       10.1        0.0

Placement 8b is taken into the flow. Its chains carry 60% more wire than those of 8a, but they cut the hold buffers by three quarters against placement 8. The gain beyond the scan paths comes from the wire that the old hops took. Global routing on the probe's capacity falls from 478 of overflow to 1, and its wire from 1,662,853 to 1,028,305 um, most of the drop on M3, M5 and M7, where the vertical hops ran.

On placement 8b, ``make check-floorplan`` passes (71 checks, among them the chains, their balance of 930 to 931 core flops and 320 APB flops, and no chain end on a synchronizer's first stage), ``make scan-shift`` passes on the placed database and on the tree stage's database (16 chains shifted 1,870 cycles), ``make scan-shift-negative`` fails as it must, and ``signoff run --early`` on the placed database gives SIGNOFF PARTIAL with lock, placement, exceptions, sdc and constrained passing.

Not checked
-----------

No route stage ran on placement 8b, so routed slew, routed hold and the detailed router's markers are not known, and the whole signoff run (slack, electrical, crossings, structure) has not seen the new chains. The probe times setup on global-routing parasitics without a clock tree. ``scan_en`` and its tree were left as they were. The port drives a BUFx12 that placement repair put 34 um from the pin, the worst slew in the tree's upper levels is 104.6 ps at placement, and on final 6 the inputs of the tree's level-1 buffers reached 591 ps on routed parasitics, which only a routed run can judge again.
