Run 18
======

Run 18 is ``make signoff NUM_THREADS=12`` (stages at 12 threads, the signoff run at 12 cores, the side checks at 4) in a clean clone of 8011bbd, started from a copy of run 15's build. Its synthesis, floorplan, grid, placement, tree and route stamps are the same at 8011bbd as at 2e23c89, so the run redid the ECO stage, the final database and everything after. Its stages are ECO 18 and final 12.

What run 18 changes
-------------------

One change in flow/scripts/eco.tcl: useful skew on port registers in the ECO's last round.

Final 10's one setup miss (-3.5 ps at SS, runs, Run 15) ended in two punt output registers, ``u_punt.out_q[33]`` and ``out_q[39]``. They are clocked on the gated punt branch, captured at 386.6 ps (the early arrival with its derate) while the register tree launched into them at 466.2 ps. The clock tree stage's useful skew leaves every port register alone, since the port budgets count from the port registers' mean arrival and signoff bounds their spread (5% of the period, 44.65 ps). On final 10 the two registers' nominal arrival (signoff's sink figure, midway between the early and the late arrival) was 418.9 ps against a mean of 425.2 ps at SS, and their ``punt_data`` ports had 162.1 ps of output setup slack, so they had room to be clocked later.

The last round now does that before its setup repair, on extracted parasitics. A ``core_clk`` port register whose setup is short of the ECO's 10 ps margin goes behind as many BUFx4f as its deficit needs (at most two, 20 ps at SS and 11 ps at FF each, from the probe on final 10 in runs, Run 15), where its nominal arrival stays 10 ps inside signoff's bound at SS and FF, the paths that it launches keep 15 ps of setup, and its hold keeps the 10 ps hold margin at each corner. Port registers are those that an output's fan-in starts from or a timed input's fan-out ends in; the script finds 2,304 of them, signoff's count. Registers on one clock net share the buffers, so paths between them keep their timing.

In an analysis session on final 10's first-round database and its extraction (the last round's input), the step found the two registers on one balance net, ``clknet_balance_85520446``, and put one BUFx4f in front of both:

.. code-block:: text

   port skew: 2304 port registers of core_clk, mean nominal arrival 420.8 ps at ss, each kept within 34.7 ps of it
   port skew: 1 BUFx4f in front of net clknet_balance_85520446's u_punt.out_q[33], u_punt.out_q[39]:
              out_q[33] (setup short by 17.8 ps, launch 163.3 ps, hold ss 48.9, ff 21.0);
              out_q[39] (setup short by 11.8 ps, launch 164.7 ps, hold ss 50.9, ff 21.0)
   port skew: out_q[33] now ss 15.1, ff 7.9 from the mean, setup at D 5.7 ps   (was -7.8 ps)
   port skew: out_q[39] now ss 15.1, ff 7.9 from the mean, setup at D 11.6 ps  (was -1.8 ps)
   hold into the two registers afterwards: +12.7 ps at FF

The new clock net is timed there without wire, since the session has no parasitics for it.

ECO 18 and final 12
-------------------

Round 1 is run 15's to the figure: the same input (-88.8 ps, 60 setup and 16 hold endpoints), the same 553 new or resized cells and 1,124 nets rerouted, the same DRT-1231 at ``u_vport_table.g_counter[14].high_q[18]/SE``, and the same 1,566 markers at the end of the second detailed routing. Round 2:

.. code-block:: text

   round 2, on round 1's extraction:  -7.8 ps / -17.2 ps at SS (5 endpoints), hold +9.8 ps (SS) and +7.7 ps (FF)
            port skew: one BUFx4f in front of out_q[33] and out_q[39], as in the analysis session
            setup repair from -5.3 ps (u_walker.g_context[2].info_q[49]) to +10.1 ps on its own timing
            (5 cells resized, pins swapped on 4); hold repair to +10.0 ps (12 buffers)
            18 new or resized cells, 43 nets rerouted; detailed routing 201, 2, 1, 0 markers

Final 12, on the flow's extraction:

.. code-block:: text

   func on extracted parasitics (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss            0.9        0.0       19.9        0.0
   func   tt          116.2        0.0       15.2        0.0
   func   ff          159.7        0.0        9.8        0.0

``u_punt.out_q[33]`` is now captured at 405.9 ps instead of 386.6 ps (early, with derate) and reads +11.7 ps; its data path is final 10's but for the repair's pin swap on ``_77925_``, which round 2 did not make this time (``_77925_`` 110.2 ps against 107.6 ps). The worst path is now the hop loop's ``u_walker.read_ptr_q[1]`` into ``u_copy_builder.m_word[258]`` at +0.9 ps, untouched by the ECO and at the same figure on final 10 (signoff read +0.888 ps on final 10 and +0.889 ps on final 12).

The step's second stage, had one been needed, would have failed: the script looked the new buffer up by the name that it gave, and ``insert_buffer`` adds a number to it (``STA-0363, pin 'clkbuf_port_skew_0/A' not found`` in round 2's log, harmless with one stage). 74dabb7 finds the next stage from the registers' new clock driver instead; in an analysis session on the same first-round database with the stage delay set to 8 ps (4 ps at FF) and the hold margin to 0, so that two stages were called for, the step built two buffers in a chain (``clkbuf_port_skew_1...`` in front of ``clkbuf_port_skew_0...``).

Sign-off of final 12
--------------------

Run 18's whole signoff run on final 12 (at 8011bbd, 12 cores, 1,497 s) ended:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row mcr:slack: remove the row
   PASS  clocks       port skew 22.6 ps at SS (21.0 TT, 21.8 FF) against 44.65; clock slew 41.7 ps at TT
   SIGNOFF FAIL mcr (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every slack item passed; the check failed only because signoff/pending at 8011bbd still listed it, and a row under which nothing fails must be removed. Figures (signoff): setup +0.9 ps (SS), +117.1 ps (TT), +159.9 ps (FF); hold +19.9, +15.2 and +9.8 ps; the same hold in shift, with setup +494.2 ps at SS; port skew as final 10 to the tenth of a picosecond, since the two registers now lie 14.6 ps above the mean at SS (439.8 ps, signoff's sink figure; 9.2 ps at FF) where the farthest, ``u_ingress.first_data_q[121]``, lies 22.6 ps below it; ``punt_data[33]`` keeps 142.3 ps of output setup (162.1 ps on final 10); power 66.55 mW (12.06 mW clock); IR drop 1.66% (VDD) and 1.86% (VSS); routing, DRC and LVS clean; 47,773 logic cells; the record check passed against runs/signoff.csv. The project's own checks passed but the clock tree check, which reads final 10's ten figures again and misses the same five (signoff/pending); the hand-off views, their bad inputs, the own checks' bad inputs and the four-state run passed.

After run 18 the pending row for slack was removed (cee0edf).

Release run
-----------

Run 19 is the release run of release 1.1: ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` in a clean clone of the release commit cee0edf (tag ``v1.1``), with run 18's build copied in. The release commit's ECO script differs from 8011bbd's in the lookup of a second buffer stage (74dabb7), so the ECO stage ran again, both rounds (3,870 s for the flow step); everything before it kept its stamp. Both rounds came out byte for byte as run 18's (``5_eco_1.odb`` and ``5_eco.odb`` have the same MD5), and round 2's log is run 18's but for the STA-0363 warning, so the final database, the GDS and their stamps stayed run 18's. The hand-off views were written again and are run 18's byte for byte, but for the manifest's line naming the commit.

.. code-block:: text

   flow                       pass    3870 s
   handoff                    pass     289 s
   handoff_negative           pass      17 s
   own_checks                 pass     128 s
   own_checks_negative        pass     130 s
   clock_tree                 FAIL     120 s
   clock_tree_negative        pass     116 s
   four_state                 pass       2 s
   final_picture              pass       8 s
   signoff_run                pass    1416 s
   signoff verdict: SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its signoff report equals run 18's but the bench's run time (setup +0.889 ps at SS, hold +9.769 ps at FF, power 66.55 mW, IR 1.86%, port skew 22.6 ps, clock slew 41.7 ps), and the record check passed against runs/signoff.csv as it stood (run 15's figures, within signoff's 2%). ``make signoff`` exited 1 on the project's clock tree check alone, with final 10's figures (five of ten missed; signoff/pending). ``runs/final_12_units.png`` is the picture that this run's ``make final-picture`` drew.

Record and release bars
~~~~~~~~~~~~~~~~~~~~~~~

Signoff writes its record in a run of its own (``--release --record`` together stop with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). In run 19's clone, after ``make signoff``, each with its own folder under build/:

.. code-block:: text

   signoff run signoff/mcr.toml --record -j 12 --out build/signoff_record/mcr
       N/A   record   17 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS mcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/mcr.toml --release -j 12 --out build/signoff_release/mcr
       SIGNOFF PASS mcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv is the file that the record run wrote: against run 15's it changes setup (-0.003519 to +0.000889 ns), hold (+0.008754 to +0.009769 ns), cell area (13,034.8 to 13,035.1 um2) and wire length (993,376 to 993,374 um).
