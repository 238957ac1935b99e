Structure and crossings
=======================

No final netlist exists yet, so the sign-off checks ``structure`` and ``crossings`` were run on the netlist of a globally placed database (``make ci-flow``, scan swapped and stitched), through a scratch copy of the configuration whose ``files.odb`` named that database.

The first attempt could not read the netlist:

.. code-block:: text

   ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

The scan-enable buffer tree gave each buffer and its output net the same name. The nets now end in ``_net``.

The second attempt read it and found what the configuration had not stated yet:

.. code-block:: text

   fail constant_output: 10 constant outputs ... eg_tlast, eg_tuser[24], eg_tuser[36], eg_tuser[37], eg_tuser[38] and 5 more
   fail unread_input: 3 unread inputs ... apb_paddr[0], apb_paddr[1], apb_penable
   fail unlisted/func: 535 crossings with no [[crossing]] entry: u_apb_regs.address_q[15] (apb_clk) to u_table_access.table_q[3] (core_clk) ...

Each of these follows from the specification: every copy is one beat, member IDs stop at 767 and offsets at 128, the registers are word aligned, and every crossing is part of the command handshake. The configuration now lists the handshake's request and acknowledge as synchronizers, the reset synchronizers' outputs that enter the other clock as resets, and the command and result buses as qualified by the synchronized levels, and allows the constant outputs and unread inputs with their reasons. The third attempt:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    7 of 7 items passed, 77 s

Both checks still have to run on the final netlist.

Gate-level simulation
---------------------

With the same scratch configuration (``files.synth`` the synthesized netlist of that CI flow, ``files.odb`` its globally placed database), ``signoff run --only gatesim`` ran all twelve bench runs on both netlists from random starts and from all ones:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 388 s

It still has to run on the final netlist.
