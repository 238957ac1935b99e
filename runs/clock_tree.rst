Clock tree runs
===============

The clock tree stage (``flow/scripts/cts.tcl``) takes the SRAM clock pins off the net, builds a buffer tree for each clock with the wire estimate of M5, hangs each macro on its own buffer under the parent net nearest its pin, reads the functional constraints again with ``::clock_tree_built`` set, and repairs setup at SS and hold at SS and FF.

Clock tree 1
------------

On the database of placement 1 (``LOCAL_VPORTS`` 64), 8 threads. The tree report at SS:

.. code-block:: text

   free flops     496 to 602 ps   spread 106   slew 103
   gated flops    462 to 617 ps   spread 155   slew 160
   macros         mean 591 ps against 528 for the flops, slew 309

Setup at SS was -700.6 ps before repair (-74.5 ps at FF), hold -128 ps at SS and -115 ps at FF. The run was stopped in setup repair, since the RTL had changed under it (placement 2).

Clock tree 2
------------

On the database of placement 2, 8 threads, 37 minutes until it stopped:

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       890    545.6    567.5    607.6     62.0      67.9
   core_clk  ss     gated    13003    452.2    521.7    603.6    151.4      67.3
   core_clk  ss     macro       15    572.4    662.0    728.9    156.5     308.5
   core_clk  ff     flops    13893    260.9    306.9    356.6     95.7      67.9
   apb_clk   ss     flops      320    277.8    281.8    284.5      6.6      17.1

        0* ... -324.138 ...  1660 | clone_1_u_copy_builder.u_pick_gate.u_icg/ENA
    final ... -182.889 ...  1164 | clone_1_u_copy_builder.u_pick_gate.u_icg/ENA
   [INFO RSZ-0046] Found 10518 endpoints with hold violations.
        0 | ... | -167.665 | -213420.734 | u_header_store.u_high.u_macro/wd_in[76]
    final | ... | -141.067 |  -79174.844 | u_header_store.u_high.u_macro/wd_in[76]
   [INFO RSZ-0032] Inserted 12854 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Two faults of the tree stopped it.

The macros are clocked 140 ps after the flops' mean (662 against 524 ps at SS), because each hangs on an extra buffer below a leaf's parent net, and their clock pins see 309 ps of slew. Every flop that writes a macro (write data, address, enables) then needs about 190 ps of extra data delay for the macro's hold, and hold repair ran out of buffers on the header store's 512 write-data bits. The fix is to hang each macro where its arrival matches the flops' mean, one level nearer the root, with a buffer strong enough for its pin.

The gated flops' clock gates sit at the top of their subtrees, so a gate's clock pin arrives up to 150 ps before its flops, and the enable loses that much of its cycle. The copy builder's pick gate, whose enable comes from the stall logic, was still 183 ps short after repair. This needs either a tree that keeps the gates close to their flops' latency or an enable taken straight from a register.

Clock tree 3
------------

Same database, with two changes in ``cts.tcl``. The tree builder treats the 222 clock gates as macro sinks and grouped them four at a time, up to 168 um apart, so the gates are now clustered two at a time within 30 um (``-macro_clustering_size 2 -macro_clustering_max_diameter 30``). Each SRAM clock pin is hung by its measured arrival, from the net of the ungated tree whose latency brings it 10 ps under the flops' mean, through one to four BUFx12 with the last beside the pin, and is timed and re-hung at most twice.

.. code-block:: text

   clock     corner group     pins      min     mean      max   spread  max_slew
   core_clk  ss     free       890    474.8    492.0    521.2     46.4      67.8
   core_clk  ss     gated    13003    447.0    486.7    535.7     88.7      67.3
   core_clk  ss     macro       15    465.8    475.1    488.4     22.6      28.6
   core_clk  ff     flops    13893    257.3    284.7    317.8     60.5      67.8

.. list-table::
   :header-rows: 1

   * - before repair (WNS / TNS, ps)
     - clock tree 2
     - clock tree 3
   * - setup at SS
     - -456 / -93,713
     - -421 / -35,843
   * - hold at SS
     - -168 / -195,283
     - -70 / -44,929
   * - hold at FF
     - -144 / -213,408
     - -56 / -61,565

Setup repair ran for 22 minutes without finishing and was stopped, so no repaired setup figure exists. Hold repair alone on this tree, in a session of its own, ran out of buffers again (RSZ-0060 after 12,866, at -26 ps), nearly all on scan-in paths between clock branches. With the HB delay cells allowed for hold repair only, it converged with 6,867 cells in 206 s at +10.4 ps (SS) and +9.0 ps (FF). The stage now allows them for hold repair only.

Still open: the worst setup path ends at the copy builder's pick gate enable, 1,062 ps after its launching clock pin with a weak NAND2 driving 40 fF, and the gate's clock arrives 160 ps before its flops. It misses by about 260 ps even without that gap, so it needs an RTL change (an enable taken from a register) or a better placement of its cone. Stitching the scan chains in clock-leaf order would cut the scan-in hold buffers.
