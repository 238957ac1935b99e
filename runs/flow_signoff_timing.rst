Flow timing against signoff
===========================

The flow times each stage's database in OpenROAD, and signoff times the final layout again in OpenROAD runs of its own. On the first full pass the two disagreed in shift mode: the flow read -7.0 ps of hold at FF on final 6 where signoff read -75.1 ps. Setup had also gone from -208.4 ps at global routing (route 8) to -532.9 ps at signoff (final 6). We compared the two timers on the same databases, endpoint by endpoint, to find each difference and to learn how far the flow's earlier figures can be trusted.

All figures below come from final 6 (commit 99b225a) and its stage databases, or from route 8 (current design, up to global routing), read with the flow set-up that this record describes. Signoff's figures are from its run on final 6 (runs/signoff.csv).

Final database
--------------

Final 6 was timed in two ways. The flow's way loads SS and FF (and TT in the final stage) in one OpenROAD run through ``load_backend``, reads signoff's SPEF for each corner with ``read_spef -corner`` and reads the SDC again. Signoff's way was reproduced in OpenROAD with one corner per run, the SPEF read before and after the SDC, propagated clocks, OCV, and gated-clock and recovery checks enabled. Every endpoint's worst slack was then compared with signoff's own list.

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - flow before (ps)
     - flow after (ps)
     - signoff (ps)
     - worst endpoint
   * - setup
     - func
     - SS
     - -532.9
     - -532.9
     - -532.9
     - ``u_walker.entry_final_q[2]/D``
   * - hold
     - func
     - SS
     - -49.0
     - -49.0
     - -49.0
     - ``u_copy_builder.m_word[291]/SI``
   * - setup
     - func
     - FF
     - -175.0
     - -175.0
     - -175.0
     - ``u_walker.entry_final_q[1]/D``
   * - hold
     - func
     - FF
     - -75.1
     - -75.1
     - -75.1
     - ``u_copy_builder.m_word[291]/SI``
   * - setup
     - shift
     - SS
     - 475.5
     - 475.5
     - 475.5
     - ``u_table_access.u_apb_reset_sync.stage1_q/D``
   * - hold
     - shift
     - SS
     - 1.1 (1,503 endpoints)
     - -49.0 (31,461)
     - -49.0 (31,461)
     - ``u_copy_builder.m_word[291]/SI``
   * - setup
     - shift
     - FF
     - 673.5
     - 673.5
     - 673.5
     - ``u_table_access.u_apb_reset_sync.stage1_q/D``
   * - hold
     - shift
     - FF
     - -7.0 (1,503 endpoints)
     - -75.1 (31,461)
     - -75.1 (31,461)
     - ``u_copy_builder.m_word[291]/SI``

After the change, every endpoint of both modes at SS and FF is within 1.2 ps of signoff's, with the same endpoints in each check. TT was compared in the functional mode only, within 0.2 ps. The single-corner runs matched signoff exactly at every endpoint.

Clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

Shift mode holds ``scan_en`` at 1, and that stops the clock at every clock gate in OpenSTA. The ICG's falling CLK to GCLK arc carries a condition:

.. code-block:: text

   timing_type : combinational_fall;
   when : "(ENA) + (!ENA * SE)";

With SE held at 1 the condition is true, and the timer then disables the gate's unconditional arc, the only one with a rising edge. A two-cell test with SE held at 1 shows it in ``report_disabled_edges``:

.. code-block:: text

   u_icg CLK GCLK constant SE=1
   u_icg CLK GCLK when: !ENA*!SE constant SE=1

So no flop behind a clock gate was clocked in the flow's shift-mode timing, and only 1,503 of 31,461 hold endpoints were timed. The worst of them was ``u_apb_regs.address_q[5]/SI`` (-7.0 ps at FF), while signoff's was a flop of the copy builder's gated ``m_clk`` tree. Signoff reads its own copy of each sequential library in which exactly these ten conditions (one for each ICG cell) are deleted. ``read_corner_libraries`` now writes such a copy of each sequential library into the build folder and reads that. The functional mode is unaffected, since ``scan_en`` is free there. For the same reason the functional mode times the scan paths' hold exactly as the shift mode does, which is why signoff's shift and functional hold figures are equal.

Port budgets with several corners loaded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remaining 1.2 ps lies on port paths and on the APB registers fed by ports. ``at_mean_arrival`` picks the register nearest the mean clock arrival at every corner loaded, and the flow loads two or three corners where signoff loads one. On final 6 the flow took ``u_copy_builder.header_q[152]/CLK`` for ``core_clk`` and signoff took ``u_walker.g_context[0].info_q[37]/CLK`` at SS and ``u_punt.out_q[38]/CLK`` at FF. The flow's hold TNS at SS is therefore -6,145.7 ps against signoff's -6,095.2 ps, since 446 failing ingress flops each read 0.11 ps worse. This is left as it is.

The rest was found equal: the SPEF (the flow's own extraction and signoff's are the same file apart from the date line, and signoff uses one extraction for all three corners), the Liberty files per corner (signoff also loads the unused RVT libraries), the derates and uncertainties (both from the SDC), propagated clocks, case analysis, driving cells and loads, and the order of SDC and SPEF. OCV analysis and the gated-clock and recovery checks change no slack here.

Estimates before extraction
---------------------------

The -208.4 ps of route 8 and the -532.9 ps of final 6 belong to different designs, since route 8 has the address skid and the corner floorplan. On final 6's own databases the flow read -338.6 ps after the tree (placement estimate), -421.9 ps at global routing and -532.9 ps on the extraction, which is signoff's figure. So the flow's timing set-up accounts for none of the step from global routing to signoff, and the parasitic estimate for all of it. The worst path is the same at both steps:

.. code-block:: text

                          global routing   extracted
   launch clock latency      611.9 ps       652.6 ps
   data path                1220.2 ps      1324.5 ps
   capture clock latency     512.0 ps       543.4 ps
   slack                    -421.9 ps      -532.9 ps

Its long wires carry more capacitance in the extraction (``_44111_`` 30.5 against 35.0 fF, ``clkbuf_0_clk_regs`` 32.1 against 42.2 fF). A least-squares fit of each routed net's extracted capacitance against its length on each layer (68,460 nets of final 6) gives the following, in fF/um and ohm/um:

.. list-table::
   :header-rows: 1

   * - layer
     - routed wire
     - C, platform
     - C, fitted
     - R, platform
     - R, extraction rules
   * - M2
     - 187,803 um
     - 0.185
     - 0.200
     - 46.2
     - 29.7
   * - M3
     - 376,907 um
     - 0.154
     - 0.178
     - 36.3
     - 31.3
   * - M4
     - 323,441 um
     - 0.189
     - 0.225
     - 20.3
     - 18.0
   * - M5
     - 267,551 um
     - 0.172
     - 0.199
     - 19.3
     - 19.0
   * - M6
     - 285,396 um
     - 0.176
     - 0.209
     - 11.9
     - 11.9
   * - M7
     - 144,782 um
     - 0.147
     - 0.213
     - 12.5
     - 12.5

The same fit for resistance, with the vias taken at their cut resistance, gives the extraction rules' figures within 2%. Global-routing estimates with those figures read the worst setup 70 ps short of the extraction, though, because global routes carry far fewer vias than the 1,044,926 of the detailed routes. The platform's higher M2 and M3 figures cover part of that, so they stay. ``set_backend_parasitics`` now gives the estimator the fitted capacitance for each corner and leaves the database with the platform's values, which the extraction and the grid analysis read. Placement estimates take the averages over final 6's routed wire, scaled by the extracted over the estimated capacitance on that layout (1.19 for signal nets, 1.05 for clock nets). Clock nets lie 30% on M2, 24% on M3 and 30% on M4, mostly the stubs to the flops, and not on M5 as the previous estimate assumed.

Re-read with these figures, final 6's stage databases give:

.. list-table::
   :header-rows: 1

   * - estimate
     - database
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - ``core_clk`` latency error at SS, mean and spread (ps)
   * - placement, platform figures
     - 4_cts
     - -338.6
     - 10.0
     - -21.1
     - 3.9
     - -101.8, 31.9
   * - placement, fitted
     - 4_cts
     - -485.8
     - 3.8
     - -143.2
     - -42.4
     - -25.1, 22.1
   * - global routing, platform figures
     - 5_1_global_route
     - -421.9
     - -52.4
     - -92.0
     - -82.8
     - -41.0, 6.6
   * - global routing, fitted
     - 5_1_global_route
     - -533.4
     - -88.6
     - -166.8
     - -111.7
     - +1.6, 3.5
   * - extraction (flow and signoff)
     - 6_final
     - -532.9
     - -49.0
     - -175.0
     - -75.1
     -

The table gives each estimate's slack minus the extraction's over the endpoints within 100 ps of failing at signoff, in ps, so a positive error is an optimistic estimate. The 5% and 95% columns bound 90% of those endpoints.

.. list-table::
   :header-rows: 1

   * - estimate
     - check
     - mean, platform
     - 5% to 95%, platform
     - mean, fitted
     - 5% to 95%, fitted
   * - global routing
     - setup SS
     - +64.3
     - +22.1 to +114.1
     - +12.5
     - -23.0 to +52.0
   * - global routing
     - setup FF
     - +58.9
     - +29.4 to +100.2
     - +6.8
     - -19.1 to +40.0
   * - global routing
     - hold SS
     - +0.5
     - -16.1 to +15.3
     - +0.8
     - -9.7 to +10.8
   * - global routing
     - hold FF
     - -2.0
     - -15.8 to +10.7
     - +0.3
     - -8.7 to +8.9
   * - placement
     - setup SS
     - +140.4
     - +46.6 to +243.4
     - +45.6
     - -34.1 to +145.7
   * - placement
     - hold SS
     - +11.3
     - -35.7 to +61.3
     - +12.2
     - -16.9 to +50.3
   * - placement
     - hold FF
     - +0.1
     - -48.4 to +52.0
     - +2.7
     - -35.5 to +37.7

The spread of the clock latencies (22 ps at SS) remains, as a placement estimate knows nothing of how the tree will be routed. The worst hold endpoint at global routing now reads 40 ps short of the extraction. It sits on the copy builder's leaf net ``clkbuf_leaf_2_u_copy_builder.m_clk`` (80 fF, 292 ps of slew at SS), whose wire delay the estimate puts at 126 ps against 97 ps extracted.

Route 8's databases read with the fitted figures give -285.1 ps of setup at SS (was -208.4), -77.7 ps at FF, and hold of -104.4 ps at SS and -121.6 ps at FF at global routing. The worst setup path now ends at ``u_table_access.data_q[115]/D`` from ``u_node_memory.bank_q[0]``. After the tree the same database reads -300.9 ps (was -196.2). Route 8 has not been extracted, so these are estimates.

Stages
------

- The clock tree stage and the shift repair time placement estimates. Their hold error reaches about 36 ps at the 5th percentile, so the hold margin of 10 ps used there does not cover the step to the extraction. The shift repair now sees every hold endpoint. The tree is now built with the new clock wire figures (32.8 ohm/um and 0.213 fF/um, against 19.3 and 0.172 for M5).
- The route stage ends on the global-routing estimate. The figure that signoff will read is the ECO stage's first report, which times the extraction of the routed database.
- The ECO stage's first report equalled signoff's on final 6. After the edits, ``estimate_parasitics -global_routing`` replaces the extracted parasitics of every net, so its closing report is a global-routing figure (-421.9 ps on final 6 with the platform's figures).
- The final stage extracts exactly as signoff does, and its reports now match signoff's in both modes.

Not checked
-----------

- Shift mode at TT in the flow's way.
- The fit comes from one layout, whose global routing left 7,924 of overflow against 824 in route 8, so the placement scaling may be too large for a better-routed design. It should be fitted again on the next extracted database.
- No stage has been run with the new figures. Their effect on the clock tree, on repair and on run time is unknown.
- The fitted figures put ``apb_clk`` latency 25.6 ps over the extraction at global routing and 45.8 ps over it at placement (mean at SS). The APB paths keep more than 1 ns of slack.
- How the resizer estimates the nets it changes in the ECO stage, with extracted parasitics loaded.
