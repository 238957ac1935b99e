Placement 1: vport counters and table access miss by 205 ps
============================================================

The first placement of the full design (``LOCAL_VPORTS`` = 64, ``make place`` at 4 threads) ended at the slow corner with ideal clocks at:

.. code-block:: text

   worst slack max -205.0
   worst slack min -2.9
   tns max -626631.7
   Design area 31425 um^2 57% utilization.

   start unit      end unit        slack ps  start -> end
   u_vport_table   u_vport_table     -205.0  u_vport_table.add_index_q[0] -> u_vport_table.g_counter[24].high_q[5]
   u_vport_table   u_vport_table     -205.0  u_vport_table.add_index_q[0] -> u_vport_table.g_counter[25].high_q[5]

Every one of the worst endpoints was in the vport counters, and the table access unit followed at -203.5 ps. The copy builder, decap and walker had about 200 ps to spare.

In the vport table a registered index went through a 128:1 pick of the counters' high parts, an increment, and a broadcast back to 64 counters in one cycle, and the clock-gate enables were decoded from the firmware index in the same cycle. In the table access unit the command index crossed about 400 ps of wire buffers before the configuration decode, which fed both the counter write selects and the read mux. The adders themselves were not the problem.

The fix was made in the RTL. The vport counters keep an 8-bit low part with a carry flag, and a scan folds each vport's carry into its 24-bit high part over two cycles from a registered one-hot select, so the fan-out and the adder lie in different cycles. Configuration commands run a cycle after their range check from registered selects, and the event counters became a low part plus a high part under its own clock gate. At the same time ``LOCAL_VPORTS`` went to 32 (see the first synthesis record).

.. list-table::
   :header-rows: 1

   * - path (unit timing at SS, no wires)
     - before
     - after
   * - vport counter update, 32 vports
     - 595 ps
     - 377 ps
   * - vport counter update, 64 vports
     - 766 ps
     - 522 ps
   * - table access, worst into ``data_q``
     - 401 ps
     - 313 ps

The placement of that run also had 39 slew violations, the worst (1,124 ps) on one ``TIELOx1`` that drove nine buffers. Synthesis now gives every constant bit its own tie cell.

Global placement took 45 minutes, most of it in the timing-driven virtual repair, and it diverged near 0.16 overflow and settled at 0.24. Routability mode is now off (it never met its target), timing-driven placement reweights once, and ``-max_phi_coef`` is 1.03. The same step then took 9 minutes and converged. CI places without timing weights from the same scripts (``GPL_TIMING_DRIVEN`` = 0), which takes 2 minutes.
