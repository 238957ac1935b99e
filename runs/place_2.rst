Placement 2: within 15 ps at the slow corner
============================================

RTL of commit 26e4c6c (``LOCAL_VPORTS`` = 32, the reworked vport and table access units), flow of commit 80d544b, ``make place`` at 8 threads, 20 minutes from synthesis.

.. code-block:: text

   instances                50045          (synthesis)
   flops                    14213
   worst slack max -14.4
   worst slack min -2.0
   tns max -22.2
   Design area 28100 um^2 56% utilization.
   cells (no taps)              55196
   Vt L                         54577 (98.9%)
   Vt SL                        619 (1.1%)
   utilization                  56.08%

   start unit        end unit          slack ps  start -> end
   u_copy_builder    u_copy_builder       -14.4  u_copy_builder.m_word[304] -> u_copy_builder.c_header_pending
   u_punt            top                   -7.9  u_punt.send_q[217] -> scan_out[1]
   u_copy_builder    u_copy_builder         5.5  u_copy_builder.t_valid -> u_copy_builder.ev_invalid_members[5]
   u_node_memory     u_table_access         5.6  u_node_memory.bank_q[2] -> u_table_access.data_q[6]

The slow-corner figures include scan flops, the clock gates, 5% OCV and the 27 ps uncertainty, with ideal clocks. No slew, capacitance or fanout violation is left.

The worst path is the copy builder's header-pending flag, from the transport register through the stall logic, with about 90 ps of wire buffering on its last net. The second is the functional-mode path from the end of scan chain 1 to its ``scan_out`` port against the 446 ps output budget. Both lie within the 45 ps that this stage allows. They will be looked at again after the clock tree, where the real clock arrivals count.

The synthesized netlist now holds 50,045 instances, against the planned 50,000. It was 54,390 at 32 vports before the vport rework and the tie-cell change.

The layout picture of this run is ``runs/place_2.png``.

The project's own checks ran on this database (``make own-checks``):

.. code-block:: text

   PASS scan_shift: 16 chains shifted 1862 cycles, every bit at scan_out after its chain length
   PASS vt_share: SLVT 1.12% of standard cells, limit 28.00%
   PASS start_utilization: 52.00% at the floorplan, target 52.0% +- 0.5
   FIGURE end_utilization 55.66% (build/mcr/3_place.odb)
   PASS macro_count end: 15 macros (4 fakeram_256x64, 2 fakeram7_64x256, 9 fakeram_256x128), allowed 15 to 23

Each of these checks was also run on a bad input (``make own-checks-negative``) on the database of placement 1 and failed as it must: two flops of chain 7 with their scan inputs swapped, an SLVT limit of 0%, and a start target of 56%.
