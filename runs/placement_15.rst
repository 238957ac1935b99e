Placements 15 to 17
===================

Placement 14, the placement of final 10 to final 13, reads -81.3 ps at SS with ideal clocks against the plan's -45 ps. Placements 15 to 17 are the fourth attempt at that figure, two RTL changes and a floorplan region, each placed with ``make place NUM_THREADS=3`` in a clone of its own from an empty build folder (placement 13, made at 3 threads, came out the same as placement 14 at 12). The three changes are the commits of branch ``placed-timing`` (5abc01d, be0bec6, 53164ab, e06930e and 75ee168, on top of 0ebb576). They have not been routed, and main does not carry them.

Placement 14
------------

Every endpoint below zero on placement 14, timed again from its database with the stage's estimates (62 endpoints):

.. list-table::
   :header-rows: 1

   * - start and end
     - endpoints
     - worst (ps)
     - path
   * - node memory into the walker
     - 12
     - -81.3
     - ``g_bank[1].u_high`` read data, the 256-bit bank mux with its wire buffers (335 ps), then the walk checks (311 ps) into ``request_q[7]``
   * - copy builder into itself
     - 50
     - -69.6
     - ``c_candidates[27]`` through the 224-bit member tree to ``c_load`` at 510 ps, which then crosses three BUFx16f wire repeaters into ``c_inner_length[14]``

Thirteen endpoints lie beyond -45 ps: eight ``request_q`` bits and ``c_inner_length[10]`` to ``[14]``.

Two RTL changes
---------------

The walker computes its node checks (order, window, split horizon, last node) for each of the four banks from that bank's own read data, and only the one-bit results pass the registered one-hot bank select, so the checks run beside the wide mux instead of behind it (5abc01d). The next pointer, limit, node queue and firmware read data still take the muxed node. The select is one-hot whenever ``d_read_q`` is set, since both come from the same read, and a new assertion checks that.

The copy builder's pick stage takes its load and fire decisions from registered candidate counts instead of the member tree (be0bec6). Two flags beside ``c_candidates`` hold whether a remote node has one or more and two or more candidates left; they load from the remote part of ``m_candidates`` and, when a copy fires, take two or more from three or more of the set before it. A local node's counts come from the register's low 32 bits, since a count over the kept vports ahead of a register would sit behind the length comparators. Four assertions tie the flags to the candidates.

Neither change alters a cycle. Both were checked in scratch folders outside the repository, with SymbiYosys:

- a miter of the old and new walker and node memory, the SRAM read data free inputs shared per bank, every output, SRAM pin and register compared: proved by k-induction (yices and z3); three planted faults failed it;
- the copy builder's flag invariant by k-induction on the unit alone (z3, depth 12), and a miter of the old and new copy builder (scan enable held at 0, both from the same state that meets the invariant): proved; a planted fault failed each. Before the first reset the pick registers can load different unread data, and with scan enable at 1 they differ too.

``signoff run signoff/mcr.toml --only lock,design,bench,mutants,coverage`` passed on each change. The count tree brought two new surviving mutants (pair terms of the remote count at bits 168 to 175 and 192 to 195), since no run built nodes whose two members straddle those group boundaries. The ``members`` run gained 445 remote nodes with exactly two members, one each side of every pair of neighbouring aligned groups of sizes 1 to 128, and three-member nodes split two and one either way (53164ab, 25.5 us more of simulated time). With it the bench passes 16 of 16, mutants 29 of 30 and 18 of 20 in control, and the survivors are the three argued in runs, Bench, mutants and coverage. A copy of one of the two mutants planted by hand failed the new frames, and the old bench passed it.

Placements
----------

.. list-table::
   :header-rows: 1

   * - placement
     - change
     - WNS at SS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - worst path
   * - 14
     - main (0ebb576)
     - -81.3
     - -2,110.2
     - -12.8
     - 58,790
     - hop loop into ``request_q[7]``
   * - 15
     - walker checks per bank
     - -214.9
     - -9,797.8
     - -13.6
     - 58,954
     - ``c_candidates[63]`` into ``c_candidates[198]``
   * - 16
     - both RTL changes
     - -351.0
     - -70,861.1
     - -13.8
     - 58,848
     - ``c_candidates[6]`` into ``c_candidates[137]``
   * - 17
     - both, and the vport table region
     - -44.7
     - -800.9
     - -11.0
     - 59,633
     - ``g_bank[3].u_low`` read data into the walker's node queue ``node_q[116]``

On placement 15 the hop loop leaves the failing paths: the walker's worst endpoint is ``ev_list_error`` at -24.2 ps and no ``request_q`` bit is below zero. The copy builder then fails by more than before. On placement 16 its worst path crosses the strip twice, with cells at x = 309, 94, 381, 46 and 378 um and nine wire repeaters:

.. code-block:: text

   u_copy_builder.c_candidates[6]/QN      63.1
   _56738_/Y (AND3x4)                    209.4   x 308.5 um
   _66891_/Y (NAND2x2)                   347.8   x  94.4 um
   _66948_/Y (NOR2x2)                    562.3   x 292.4 um
   _67004_/Y (BUFx12f)                   919.0   x  46.4 um
   _68558_/Y (NAND2x2)                  1168.0   x 378.2 um
   c_candidates[137]/D                  1188.7   required 837.7, slack -351.0

The placed picture (runs, place_16.png) shows why: the vport table's counters fill the south band from about x = 30 to 290 um, and the copy builder lies in two parts, one under the header store at the west end and one under the node memory, so the pick stage's control runs between them. The plan puts the vport table at the west end. Placement 17 keeps the table's 3,309 named instances in an inclusive region of 80 x 80 um at the core's south-west corner, beside the template macro, and buffers that repair puts inside the region join its group before each legalization. The copy builder then lies in one band from about x = 130 to 440 um (runs, place_17.png), the stage's second setup repair ends at -44.8 ps on the node queue, and the placement reads -44.7 ps after the last electrical repair.

Placement 17 took four tries, each from the same synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - try
     - region
     - result
   * - 1
     - 75 um wide, full height
     - stopped in the first legalization, DPL-0036 on 589 repair buffers, which joined no group
   * - 2
     - the same, repair buffers inside it joining its group
     - DPL-0036 on 150 input buffers of the APB and punt ports on the west edge, which the table had left no room for
   * - 3
     - 80 x 80 um at the south-west corner
     - placed, the second setup repair at +3.4 ps, then DPL-0033: the region's top cut through a row, and a tap and an end cap there had joined the group
   * - 4
     - the same, its top on a row edge and fixed cells left out of the group
     - placement 17

Placement 17 meets the plan's -45 ps with 0.3 ps to spare. All of its 28 endpoints below zero, timed again from its database as placement 14's were, are the node memory's read data into the walker's node queue, which the tree stage's SRAM clock advance is for. At e06930e the region's group takes new buffers only in the placement stage, since the detailed placer refuses other cells inside a region (placement 17's first try), and 75ee168 extends that to every later stage. Placement 17 and clock tree 17 were made from the same files with the region's size passed to the flow in the environment (80 and 80 um), before e06930e took it into the flow settings. The branch has not been taken through routing or sign-off.

Clock tree 17
-------------

The tree stage then ran on placement 17's database (``make cts NUM_THREADS=12``), with buffers that the tree and repair put inside the region joining its group before every legalization (75ee168 on the branch). It ran through, and came out much worse than clock tree 13 on placement 14:

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree 13 (main)
     - clock tree 17 (branch)
   * - setup before repair, SS (ps)
     - -289.2
     - -581.4, ``u_punt.u_hold_gate`` copies' enables
   * - after the first setup repair (ps)
     - -128.0
     - -175.7
   * - after the tree and its repair, SS (ps)
     - -71.1 (TNS -2,705)
     - -191.7 (TNS -24,351), the vport table's counters in the region
   * - setup at FF (ps)
     - +146.8
     - +37.1
   * - hold buffers
     - 3,553
     - 5,007

So the fourth attempt meets the placed figure but loses 120 ps at the tree stage, on the punt hold gate's enables and on the counters that the region packs together.

The tree stage's loss, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock tree 17's database was timed again with propagated clocks and placement estimates (a scratch script, not part of the flow; it reads the worst slack as -245.9 ps at SS, where the stage's own report reads -191.7 ps, since the stage times the port paths from the mean clock arrival that its SDC sets, and the scratch run did not). Of its 1,666 endpoints below zero, 742 are paths from the table access unit into the vport table's counters, 579 the copy builder's and 67 the punt unit's port paths, and 32 the node memory into the walker. The worst counter path, ``u_table_access.table_q[0]`` into ``u_vport_table.g_counter[52].high_q[23]/D`` at -184.1 ps, shows both causes:

- The group held only the vport table's registers and clock gates: the branch's global placement adds each instance whose name starts with ``u_vport_table.`` (3,309 of them), and in the flat netlist only registers and clock gates keep that name, so the counters' next-state logic was placed outside the region. On that path the last gates (``_78833_``, ``_78834_``, an AOI21x1) stand at x = 180 um, while the 16 counter bits that ``_78834_`` drives, bit 23 of counters 35 and 48 to 63, stand at x = 21 to 29 um in the region: one BUFx12 drives 61 fF over that distance, and the edge reaches the flops with 474 ps of slew.
- The counters' gated branch is early: the launching register sits on the register tree behind seven delay buffers and is clocked at 362.4 ps, while counter 52's clock gate, a sink of the gate tree, clocks its flops at 250.2 ps (1,143.2 ps less the period), 112 ps earlier, which the path loses in full.

- The tree stage's setup repair took the buffers off that net. On placement 17 the same endpoint reads +23.8 ps with ideal clocks: ``_78834_`` drives a chain of five wire buffers (``wire13750``, ``wire13748``, ``wire13747``, ``wire13744``, ``wire13743``) that fans out near the flops. In clock tree 17 only ``wire13750`` is left, beside its driver; the stage's two setup repairs removed 90 and 34 buffers (RSZ-0059, their first move being to take buffers out) while they worked on other paths.

So the region did not break these paths at placement; the tree stage did, through the gate branches' early clock and the buffers that its repair took out of nets whose logic stands 150 um from their flops. A region for the vport table would need its logic in the group as well (by connectivity, or a netlist that keeps the unit's names), and the gate branches in it balanced against the register tree. Neither was tried.

Pictures
--------

``place_16.png`` and ``place_17.png`` are the placement stage's own pictures (``reports/3_place.png``) of placements 16 and 17.
