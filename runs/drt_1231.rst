DRT-1231 in the ECO's first round
=================================

The ECO's first round stops with DRT-1231 on ``u_vport_table.g_counter[14].high_q[18]/SE`` on route 20's layout (runs 20 to 22) and on route 23's (run 23), and it stopped there again when run 23's first round was repeated as a split round, its edits saved (``5_eco_1_edit.odb``) and routed in a session of their own (flow/scripts/eco_route.tcl), between 50% and 60% of the first pass with 1,473 violations at 60%, as in run 23. The stop comes from the router's handling of an existing wire that ends on a worker boundary inside a pin. The round's placement, its edits and the pin's access points play no part in it.

The pin and its wire
--------------------

The flop is an ``SDFHx1_ASAP7_75t_L`` at (154.386, 11.880) um, R0, PLACED, in the same place in the routed databases of runs 20, 22 (route 20's file, byte for byte) and 23 and in the edited database. Its SE pin has an M2 bar across the cell at y = 11.925 um, which is the first M2 track above the VSS rail:

.. code-block:: text

   pin SE M2 LEF (0.211 0.036) (1.229 0.054) placed (154.597 11.916) (155.615 11.934)
   pin SE M1 LEF (1.206 0.027) (1.224 0.200) placed (155.592 11.907) (155.610 12.080)

The router's pin access set for this cell class (pin access index 3, shared with 3,504 other R0 flops) holds seven points, all left of x = 155.610 um. These are three on M1 at x = 155.601 (y = 11.925, preferred, 11.997 and 12.069) and four on M2 at x = 154.863 to 154.971. Pin access counts no standard-cell pin without an access point (``#stdCellPinNoAp = 0``) in run 23's first round, in the split round's session and in both retries.

The route stage left the SE net (``scan_enable_0_476_net``) cut in two on the pin's own M2 bar, at exactly x = 155.610 um. Decoded from the database, the M2 pieces are:

.. code-block:: text

   New path: layer M2   point(ext) 155601 11925 0   point 155610 11925
   New path: layer M2   point(ext) 155610 11925 0   point 155709 11925   (then VIA23, M3 up)

The gcell grid is 0.570 um from the die origin (``GCELLGRID X 0 DO 790 STEP 570``), and the first pass of detailed routing works in boxes of 7 gcells, 3.990 um, from the origin. 155.610 um is 39 x 3.990 um, the edge between workers (38, 2) and (39, 2). The second piece therefore starts on the left edge of worker (39, 2), inside the SE pin, and the worker holds none of the pin's access points. Route 20's wire is the same to the database unit, so the two layouts share the cut.

What the round changed
----------------------

Nothing near the pin. Route 23's ``5_route.odb``, route 20's and the edited database hold the same flop, the same 205 cells within 3 um of it (masters, places, orientations, status) and the same SE net wire, and no placement blockage or routing obstruction lies near it. Within 0.5 um of the pin, route 20 differs from route 23 only in three other nets' wires (``_04916_``, ``_04939_``, ``scan_enable_0_479_net``). After round 1's retry (``5_eco_1.odb``) the SE net reconnects at x = 154.629 um, the cut is gone, and rounds 2 and 3 do not stop.

Tests on a cropped database
---------------------------

The round's edited database was cropped to the 376 cells that lie in x = 149 to 162 um, y = 8 to 16 um, and the nets that stay whole among them (219, all routed, none of them touched by the round). The die, rows, tracks, gcell grid, supplies and route guides were kept. Each crop was routed with ``detailed_route -droute_end_iter 1`` at two threads, in under a minute and 1.3 GB each.

.. list-table::
   :header-rows: 1

   * - crop
     - first pass
   * - edited database, as written
     - DRT-1231 on the same pin, between 50% and 60%
   * - route 20's routed database
     - DRT-1231 on the same pin, between 50% and 60%
   * - edited database, SE net's wire removed
     - routes on, 16 markers, 0 after the second pass
   * - edited database, gcell step 0.560 um (no worker edge across the pin)
     - routes on, 0 markers
   * - DEF of the edited crop, read back, guides copied
     - DRT-1231 on the same pin
   * - the same DEF with the two M2 pieces made one (155.601 to 155.709)
     - routes on, 0 markers
   * - round 1's result (``5_eco_1.odb``)
     - routes on, 0 markers
   * - four crops around other pins whose wire crosses a worker edge on the pin
     - route on, no DRT-1231

In these tests a wire that crosses a worker edge on a pin does no harm. A wire piece that ends on the edge inside the pin makes the worker on the far side take that pin among its net's terms, and the worker keeps only the access points inside its own box. In the binary's strings the message sits next to ``initNet_term``'s own error message, so it is raised where a worker builds a net's pins. The router's source is not installed, so this rule is read from the tests above and not from the code.

A scan of the whole database finds every routed net's path point or via that lies on a first-pass worker edge inside one of its own pins. In route 20, route 23 and the edited database it finds this one point and no other, even when the access points are left out of the test. It finds none in run 23's ``5_eco_1.odb`` or ``6_final.odb``. That is why the stop is always on this pin, whatever the round edits.

Fix
---

The cause is in the router, so the stage keeps its retry, which removes the named net's wire and routes again.

README, pending row DRT-1231, proposed text: "The ECO's first round stops at ``u_vport_table.g_counter[14].high_q[18]/SE`` because the route stage left the pin's scan-enable wire cut on the pin's M2 bar at x = 155.610 um, which is an edge of the router's first-pass workers (7 gcells of 0.57 um). The worker beyond that edge takes the pin in but holds none of its access points. The cut is the same on route 20's and route 23's layouts, and no other pin has one. The retry removes that wire and routes on."

A mitigation can go in ``flow/scripts/eco_route.tcl``, before the first ``detailed_route``. The wires of nets with a path point on a first-pass worker edge inside one of their own pins would be removed there, so the first call would route them with the touched nets instead of stopping. On these layouts that is the SE net alone. The cropped test with that wire removed routed on, but this was not run on the whole design, so it is not known whether the round then ends without the stopped call's markers. Moving the flop in the placement stage would change route 20's and 23's layouts and was not tried. A blockage or refreshed access points would not reach the cause.

Not run or not found
--------------------

- No detailed routing of the whole design was run. Every routing test was on a crop.
- The router's code was not read. The rule above rests on the tests.
- The access point sets were read from the database's table of access points by id, around the pin's preferred point, because the Python and Tcl bindings do not return ``dbMPin::getPinAccess``. The scan lists sets of some mirrored classes too long, which can only hide a case, not add one.
- Why the retry keeps about 1,500 markers was not traced. The split round's retry was stopped at 30% of its first pass (2,391 violations), so that run 24 had the memory, and it wrote no ``5_eco_1.odb``.

The probes were small odb scripts run on copies of the databases in a scratch folder. They are not kept in the repository, and the cropped databases are not either.
