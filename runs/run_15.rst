Run 15
======

Run 15 is ``make signoff`` at 12 threads (signoff at 10 cores, the side checks at 4) in a clean clone of 2e23c89, started from route 14: its synthesis, floorplan, grid, placement, tree and route stamps are the same at 2e23c89 as at eab8fe5, where run 14 made them, so the run copied run 14's build and redid the ECO stage, the final database and everything after. Its stages are ECO 15 and final 10. Run 16 (below) repeated the ECO's last round with a larger setup margin on the same first round and came out worse, so the ECO script went back to 2e23c89's, and final 10 is the database of release 1.0.

What run 15 changes
-------------------

Two changes in flow/scripts/eco.tcl, both from final 9 (run 14):

- Clock nets with slow edges. Final 9 read one clock pin at 68.8 ps of slew at TT against signoff's 60 ps, ``u_walker.d_walk_q/CLK`` on the balance net ``clknet_balance_26119852``: nine flops, 17.0 fF of routed wire and 3.4 fF of pins behind a BUFx4f. On final 9's extraction the net's pins read 72.6 to 87.8 ps at SS, and no other clock pin read over 48 ps. With its driver swapped for larger buffers in an analysis session at TT on the same extraction:

  .. code-block:: text

     driver      d_walk_q/CLK  write_ptr_q[1]/CLK  entry_valid_q[2]/CLK   (ps at TT)
     BUFx4f          68.8            50.1                48.3
     BUFx6f          58.9            36.3                33.6
     BUFx12f         51.1            24.7                19.3
     BUFx16f         49.8            22.9                16.7

  The ECO now resizes to BUFx12f every clock buffer with a sink over 60 ps at SS, before its other edits.
- Setup margin. Final 9's second round repaired to +0.1 ps on its own timing, and rerouting took 3.6 ps. Setup repair in both rounds now aims at +10 ps.

ECO 15 and final 10
-------------------

.. code-block:: text

   round 1, on route 14's extraction:  -88.8 ps / -1.55 ns at SS, hold -16.2 ps at FF; 60 setup and 16 hold endpoints
            clock driver clkbuf_balance_26119852 from BUFx4f to BUFx12f, sink u_walker.d_walk_q/CLK at 88.7 ps at SS
            slew repair: 8 buffers in 5 nets; setup repair to +9.2 ps on its own timing (100 cells resized, 6 cloned,
            pins swapped on 22); hold repair to +10.0 ps (12 buffers); 553 new or resized cells, 1,124 nets rerouted
            detailed routing stopped on DRT-1231 (u_vport_table.g_counter[14].high_q[18]/SE, as in ECO 14), routed again:
            4,218, 1,702, 1,647, 1,573, then 1,566 markers in each of the 61 remaining passes (17.7 minutes, peak 38.2 GB)
   round 2, on round 1's extraction:   -7.8 ps / -17.2 ps at SS (5 endpoints), hold +9.8 ps (SS) and +7.7 ps (FF)
            setup repair to +10.1 ps on its own timing (5 cells resized, pins swapped on 4); hold to +10.0 ps (10 buffers)
            15 cells, 38 nets rerouted; detailed routing 185, 6, 4, 0 markers

Final 10, on the flow's extraction:

.. code-block:: text

   func on extracted parasitics (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss           -3.5       -5.1       19.9        0.0
   func   tt          116.2        0.0       15.2        0.0
   func   ff          159.7        0.0        8.8        0.0

The worst path is final 9's, to the tenth of a picosecond: ``u_punt.beat_q[4]`` into ``u_punt.out_q[33]``, launched at 466.2 ps and captured at 386.6 ps. It was traced on round 1's database and on final 10, each with its own extraction at SS (analysis sessions):

.. code-block:: text

   cell on the path                 round 1 (extracted)     final 10 (extracted)
   _77923_ OA211x2 (x = 54 um)       67.2 ps, 26.0 fF out    67.2 ps, 26.0 fF out
   _77925_ OA211x2 (x = 147 um)     111.8 ps, its input C   107.6 ps, the same net on input B
   path slack                        -7.8 ps                 -3.5 ps

Round 2 changed one thing on this path, a pin swap on ``_77925_`` (the 26 fF net ``_41774_`` moved from its C input to B), and its repair read +10.1 ps after it; the swap gained 4.3 ps once routed and extracted. The repair times a net that it changes on estimated wire until the net is routed again, and for this net, 93 um from driver to load, the estimate was 13.6 ps too kind. Nothing after the last round corrects that (run 16).

Round 1's markers. ECO 14 and ECO 15 both stopped on DRT-1231 at the same pin in round 1, and the second detailed routing in the same session stalled both times (1,295 and 1,566 markers, shorts and end-of-line keep-outs over the whole strip, with passes of no measurable time from the fifth on); round 2, a new session on the same wires, cleared them in four passes both times. The cells within 1 um of the pin's flop are the same before and after round 1's edits, fill aside. The cause is not traced.

Sign-off of final 10
--------------------

.. code-block:: text

   SIGNOFF FAIL mcr (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack   setup/func/SS   -0.003519 ns (at least 0), u_punt.beat_q[4]/QN to u_punt.out_q[33]/D; 2 of 46804 endpoints miss, by 0.005053 ns in all
   clocks  slew/func/TT    41.7 ps (at most 60), u_apb_regs.apb_prdata[4]/CLK; 0 of 14276 pins over (the same in shift)
           port_skew/func/SS/core_clk 0.022561 ns (at most 0.04465); TT 0.021044 ns; FF 0.021826 ns; apb_clk 0.064422 ns at SS (at most 0.2)
           pending/*: nothing fails under the pending row mcr:clocks: remove the row

Every item of the clocks check passed; the check failed only because signoff/pending at 2e23c89 still listed it, and a row under which nothing fails must be removed. The clock slew at TT went from 68.8 ps on one pin (final 9) to 41.7 ps at worst. Setup is final 9's path and figure.

The signoff run ended, but the side steps of run 15's ``make signoff`` (the project's own checks, the clock tree check, the four-state run and the picture) were stopped by hand, with run 16's, before they ended; the hand-off views and their bad inputs had passed. The clock tree check and the picture were run again afterwards in the same clone (``make clock-tree-check``, ``make final-picture``), and the release run repeats every step (README, Release). The project's clock tree check on final 10:

.. code-block:: text

   FAIL clock_tree core_clk ss insertion: 458.2 ps (at most 450)
   FAIL clock_tree core_clk ss skew: 166.5 ps (at most 80)
   PASS clock_tree core_clk ss macros: -14.7 ps (at most 30)
   FAIL clock_tree core_clk ff insertion: 292.3 ps (at most 280)
   FAIL clock_tree core_clk ff skew: 116.7 ps (at most 50)
   PASS clock_tree core_clk ff macros: 8.0 ps (at most 30)
   PASS clock_tree apb_clk ss insertion: 305.9 ps (at most 350)
   FAIL clock_tree apb_clk ss skew: 87.2 ps (at most 60)
   PASS clock_tree apb_clk ff insertion: 191.4 ps (at most 220)
   PASS clock_tree apb_clk ff skew: 54.3 ps (at most 60)

``final_10_units.png`` is final 10 drawn by ``make final-picture`` in run 15's clone.

Run 16: the last round at 25 ps
-------------------------------

Run 16 started in a clean clone of c80aab9 from a copy of run 15's build. Its first round is run 15's: the script's first round is the same at c80aab9 as at 2e23c89 (only the last round's margin and comments differ), and the build's 5_eco_1.odb and its extraction were kept; the last round was run by hand with the stage's own command and environment, and the stage's stamp written by make beforehand. The last round aimed setup at +25 ps. Three tries, on round 1's database and extraction:

.. code-block:: text

   c80aab9 (25 ps, every move)                  stopped in the first pass: RSZ-0074, a buffer tree from global routes for
                                                net _26731_ that reached 1 of its 5 pins (the stage failed)
   9a62070 (25 ps, no buffering)                the same error at the same net
   analysis sessions at 25 ps, repair only:     no buffering and no buffer removal: +26.3 ps (46 cells resized, 17 pin swaps)
                                                a move list of VT swap, sizing and pin swap: +26.3 ps, the same edits
                                                no buffering and no cloning: RSZ-0074 again
   11232dd (25 ps, no buffering, no removal)    the stage's last round: +26.3 ps on its own timing; 47 cells, 160 nets
                                                rerouted; detailed routing 879, 21, 12, 0 markers

The buffer removal is the move that stopped the repair. In runs 14 and 15 the ECO's setup repair had inserted no buffer in either round (RSZ-0075, makeBufferedNet failed, 183 times in ECO 14's first round); the 8 buffers of each first round were repair_design's.

Final 11, the flow's extraction:

.. code-block:: text

   func on extracted parasitics (ps)
   mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
   func   ss           -5.0       -7.0       19.9        0.0
   func   tt          116.3        0.0       15.2        0.0
   func   ff          159.8        0.0        8.8        0.0

The worst path is final 10's again, with the same pin swap on ``_77925_`` and its net routed anew (``_77925_`` 109.8 ps where final 10 has 107.6 ps). Run 16's signoff run was stopped before it ended, since the flow's extraction and signoff have agreed on the worst setup to 0.1 ps since final 8.

In analysis sessions on round 1's database, the punt path as the repair sees it (``report_checks`` after ``repair_timing`` at 25 ps, no buffering and no buffer removal):

.. code-block:: text

                                  before repair        after repair (its own timing)    after routing (final 11)
   _77925_/Y delay                111.8 ps             65.1 ps (pin swap)               109.8 ps
   path slack                     -7.8 ps              +39.6 ps                         -5.0 ps

The swapped pin's net keeps its 25.5 fF in the repair's view, but the delay through ``_77925_`` falls by 46.7 ps, where routed it fell by 2 to 4 ps: the repair re-estimates a net that it changes, and for this net that estimate is far below its extracted wire delay. With ``estimate_parasitics -placement`` before the repair and the extraction read again after it, the repair did the same. Without pin swaps (and without cloning) the repair ended at -9.4 ps and -5.2 ps on its own timing, having resized 64 and 66 cells, none of them on the path: every cell on it is at its largest size for its function (OA211x2, AO21x2, AND5x2, AND3x4), and the nets that could gain, ``_41774_`` (26 fF, 93 um from ``_77923_`` at x = 54 um to ``_77925_`` at x = 147 um) and the 77 um net into ``_77581_``, need a buffer, which the ECO's repair does not insert here. The path's cells lie at x = 54 to 159 um in the order 136, 133, 56, 55, 54, 54, 147, 148, 80, 135, 159, 98 and 62 um: the punt data mux is spread across a third of the strip.

The ECO script went back to 2e23c89's (49feca3), so that release 1.0 is final 10. What is left for this path: a buffer on ``_41774_`` (or on the 77 um net), a later clock on ``out_q[33]`` and ``out_q[39]`` within the port skew limit (captured at 386.6 ps, the early arrival with its derate, against signoff's port-register mean of 425.2 ps at SS; ``punt_data`` has 147.2 ps of output setup slack at SS), or the punt data mux placed together.

A later clock for the two punt registers
----------------------------------------

An analysis session on final 10 (its extraction at SS and FF, func) put one BUFx4f in front of each of ``u_punt.out_q[33]/CLK`` and ``out_q[39]/CLK``, at the flop, on their balance net ``clknet_balance_85520446``; the two new clock nets were timed on the placement estimate, every other net on the extraction. No layout was changed or routed.

.. code-block:: text

                                              final 10         one BUFx4f more
   out_q[33] clock latency, SS / FF           451.2 / 289.4    470.7 / 299.7 ps (late arrival)
   setup into the two registers, worst        -3.5 ps          +10.8 ps (out_q[33])
   hold into the two registers, worst         +21.0 ps         +12.2 ps (SS and FF loaded)
   punt_data[33] and [39], setup / hold       +163.3 / +86.1   +147.6 / +93.9 ps (worst of the two)
   worst setup of the block, SS               -3.5 ps          +0.9 ps

Signoff's port skew for the two registers was not computed on the probe; on final 10 the port registers lie within 22.6 ps of their mean at SS, and 19.5 ps later puts these two within the 44.65 ps limit only if they start within 25 ps of the mean. This is the next step for the setup miss: a later clock for a failing port register where its port paths and the port skew limit allow, in the ECO's last round, which has not been built or run.

Release run
-----------

Run 17 is the release run: ``make signoff NUM_THREADS=12 SIGNOFF_CORES=10 SIDE_THREADS=4`` (no record) in a clean clone of the release commit 68d2ee2 (tag ``v1.0``), with run 15's build copied in. The release commit's stage inputs are those of 2e23c89, so every stage up to the GDS kept its stamp and final 10 was not rebuilt (the flow step took 1 s); the hand-off views were written again, since their makefile changed (one SPEF a corner), and the whole signoff run, the project's own checks and the picture ran again.

.. code-block:: text

   flow                       pass       1 s
   handoff                    pass     716 s
   handoff_negative           pass      20 s
   own_checks                 pass     163 s   (scan shift through all 16 chains, SLVT 6.27%, utilization 52.17% to 63.03%, 15 macros)
   own_checks_negative        pass     177 s
   clock_tree                 FAIL     158 s   (five of ten, the figures of run 15's clone above)
   clock_tree_negative        pass     135 s
   four_state                 pass       2 s
   final_picture              pass       7 s
   signoff_run                pass    1765 s
   signoff verdict: SIGNOFF OPEN mcr (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals run 15's but the bench's run time (the check items differ only in their file paths), the record check passed all 19 figures against runs/signoff.csv, and the clocks check passed with no pending row. The hand-off's abstract, models, port budgets, model comparison, pin order, scan chains and node map are byte for byte those of run 15, and the three SPEFs are the final layout's one extraction. ``make signoff`` exited 1 on the clock tree check. ``signoff run --release`` was not run, since slack is open.
