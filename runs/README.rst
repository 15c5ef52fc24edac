===========
Run records
===========

Each row is a run that decided something. Times are in ps at the slow corner with 5% OCV
and the specification's uncertainty; before the clock tree, clocks are ideal. Area is
the standard-cell area after the scan swap, and after routing the placed standard-cell
area that the sign-off reports. ``signoff.csv`` holds the figures that the sign-off command's
``--record`` wrote last: run r28 for ``eco1`` and
``final_lp`` (release 2.0, whose figures run r32 gave again for release 2.1), run r25 for
``final_eco1`` (release 1.1), run r36 for ``final_1500`` (not signed off); the release 1.0
revisions' figures of run r23 are in that run's record. In the records'
excerpts, make's step lines use the present target names (the equivalence step is
``equiv``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 8758fb5
     - synthesis
     - -85.6 (estimate)
     - -10,666
     - n/a
     - n/a
     - n/a
     - 12,631
     - r01_trial_synthesis.rst
   * - r02
     - 8758fb5
     - placement, global-route estimate
     - 0 (GR -353)
     - 0 (GR -8,000)
     - +10.9
     - 47,345
     - not routed
     - 13,373 placed
     - r02_first_placement.rst
   * - r03
     - 9124bb9
     - placement, global-route estimate
     - -141.9 at global route
     - not recorded
     - not recorded
     - 23,038
     - not routed
     - not recorded
     - r03_fenced_channels.rst
   * - r04
     - 2dea6ec
     - clock trees and repair
     - +0.2
     - 0
     - +12.2 (fast +2.5)
     - 13,132 (25% reserve)
     - not routed
     - not recorded
     - r04_macro_gaps_clock_tree.rst
   * - r05
     - 0bbca96
     - detailed route, GDS
     - +15.1
     - 0
     - +8.2 (fast +5.1)
     - 46 at global route, 0 after detailed route
     - 0 router violations
     - 13,564
     - r05_first_route.rst
   * - r06
     - 0bbca96
     - whole sign-off of r05
     - +25.6
     - 0
     - +9.0 (FF +2.2)
     - n/a
     - 0
     - 13,564
     - r06_first_signoff.rst
   * - r07
     - 9310f25
     - whole sign-off of the 29b7602 layout
     - +25.5
     - 0
     - +17.3 (FF +4.8)
     - n/a
     - 0
     - 13,462
     - r07_second_signoff.rst
   * - r08
     - 005c560
     - detailed route, GDS
     - +14.8
     - 0
     - +16.0 (fast -5.9)
     - 0 after detailed route
     - 0 router violations
     - not recorded
     - r08_dense_grid.rst
   * - r09
     - bd8c117
     - detailed route with the hold ECO, partial sign-off
     - +6.2 (sign-off +19.4)
     - 0
     - +16.0 (fast -0.5, sign-off FF +6.7)
     - 0 after detailed route
     - 0 router violations
     - not recorded
     - r09_hold_eco.rst
   * - r10
     - 908e5d4
     - make signoff from a clean clone
     - +15.1 (flow +2.7)
     - 0
     - +7.0 FF (flow fast +4.9)
     - 0 after detailed route
     - 0
     - 13,253
     - r10_make_signoff.rst
   * - r11
     - e579886
     - detailed route, partial sign-off (electrical, slack)
     - +21.6 (flow +13.6)
     - 0
     - +5.3 FF (flow fast +3.4)
     - 0 after detailed route
     - 0 router violations
     - not recorded
     - r10_make_signoff.rst
   * - r12
     - cc75e7c
     - make signoff from a clean clone, SIGNOFF PASS
     - +21.6 (flow +13.6)
     - 0
     - +5.3 FF (flow fast +3.4)
     - 0 after detailed route
     - 0
     - 13,119
     - r12_signoff_pass.rst
   * - r13
     - 8bd0794
     - base: sign-off of the leaf-ordered chains, scan enable tree and spares, SIGNOFF PASS, scan-sim failed
     - +17.3 (flow +11.3)
     - 0
     - +9.2 FF (flow fast +9.8)
     - 0 after detailed route
     - 0
     - 13,230
     - r13_leaf_chains_spares.rst
   * - r14
     - 1d93ab9
     - base: make signoff from a clean clone beside the main checkout, SIGNOFF PASS, all checks passed
     - +17.3 (flow +11.3)
     - 0
     - +9.2 FF (flow fast +9.8)
     - 0 after detailed route
     - 0
     - 13,230
     - r14_signoff_pass.rst
   * - r15
     - 489a540
     - final: placement and clock tree, global route stopped on congestion
     - placed +6.2 in ingress, GR -352
     - GR -98,350
     - not reached
     - 17,341 after the tree
     - not routed
     - 14,306 placed
     - r15_final_first_route.rst
   * - r16
     - cc27626
     - final: lower global-route reserves, detailed route stopped, not converging
     - GR -11.7 after repair
     - GR -190
     - not reached
     - 724 after the tree
     - 42,218 at the eighth pass
     - not recorded
     - r16_final_lower_reserves.rst
   * - r17
     - a96d5bf
     - final: single-shift stage, xp cells, lane gates higher; routed
     - +1.7 (GR -4.7)
     - 0
     - +4.3 at FF (flow)
     - 44 after repair
     - 0
     - 13,745 (sign-off, r18)
     - r17_final_route.rst
   * - r18
     - a96d5bf
     - final: whole sign-off of r17, failed on a scan restitch fault
     - +6.3
     - 0
     - +1.7 at FF
     - n/a
     - 0
     - 13,745
     - r18_final_first_signoff.rst
   * - r19
     - 921c580
     - make signoff: both revisions SIGNOFF PASS; three own checks failed (fixed in c2167b6)
     - +17.3 base, +21.6 final
     - 0
     - +9.2 base, +2.3 final, at FF
     - n/a
     - 0
     - 13,230 base, 13,744 final
     - r19_release.rst
   * - r20
     - c2167b6
     - final: rebuilt from the tree with the scan_out polarity fix; routed, setup missed
     - -50.6 (GR -40.5)
     - n/a
     - n/a
     - 34 after repair
     - 0
     - not recorded
     - r20_final_fixed_chains.rst
   * - r21
     - 24a8549 with a trial hook
     - final: setup repair after the last global reroute (withdrawn)
     - GR -67.2
     - n/a
     - n/a
     - 11,274 rerouted
     - not routed
     - not recorded
     - r21_final_grt_setup_repair.rst
   * - r22
     - 97f19ad
     - final: r19's layout, scan_out polarity restored by an ECO after routing
     - +9.0 (GR -20.4)
     - 0
     - +3.7 (fast +5.2)
     - n/a
     - 0 router violations
     - not recorded
     - r22_final_polarity_eco.rst
   * - r23
     - 728220f
     - make signoff: both revisions SIGNOFF PASS, every own check passed; release 1.0
     - +17.3 base, +21.6 final
     - 0
     - +9.2 base, +2.3 final, at FF
     - n/a
     - 0
     - 13,230 base, 13,744 final
     - r23_release.rst
   * - r24
     - 0d1dd78
     - make signoff of metal-only change 1: both levels SIGNOFF PASS; own equivalence without a verdict, routed spare check missed; stopped
     - +17.3 eco1, +21.1 final_eco1
     - 0
     - +9.2 eco1, +2.3 final_eco1, at FF
     - n/a
     - 0
     - 13,230 eco1, 13,744 final_eco1
     - r25_release_1_1.rst
   * - r25
     - ea16d99
     - make signoff: both change levels SIGNOFF PASS, every own check passed or listed; release 1.1
     - +17.3 eco1, +21.1 final_eco1
     - 0
     - +9.2 eco1, +2.3 final_eco1, at FF
     - n/a
     - 0
     - 13,230 eco1, 13,744 final_eco1
     - r25_release_1_1.rst

   * - r26
     - 52004c0 to d841219
     - power-recovery revision, nine layout trials to a closed route: macro gates beside
       their macros, west-edge port registers at their pins, setup ECO after the hold ECOs
     - +3.6 (flow, run 9)
     - 0
     - +3.5 at FF (flow)
     - 129 edges over at global route
     - 0
     - n/a
     - r26_final_lp_layout.rst
   * - r27
     - d841219 (run r26's last layout)
     - whole sign-off of final_lp without ``--record``: 30 checks passed, record not comparable
     - +18.3
     - 0
     - +2.5 at FF
     - n/a
     - 0
     - 14,045
     - r27_final_lp_first_signoff.rst
   * - r28
     - 83d05e9
     - make signoff: eco1 and final_lp SIGNOFF PASS, every own check passed; release 2.0
     - +17.3 eco1, +18.3 final_lp
     - 0
     - +9.2 eco1, +2.5 final_lp, at FF
     - 129 edges over at global route (final_lp)
     - 0
     - 13,230 eco1, 14,045 final_lp
     - r28_release_2_0.rst
   * - r29
     - 66655be (run r28's final_lp layout)
     - flow timing of final_lp against the sign-off's: port conditions and extraction by net class, no new layout
     - +3.6 (flow), +1.7 with margins
     - 0
     - +3.5 at FF (flow), -4.2 with margins
     - n/a
     - n/a
     - 14,045
     - r29_flow_signoff_timing.rst
   * - r30
     - 016755b (run r28's netlists and DEF)
     - the sign-off's function group with the new bench on base, final and final_eco1, and final_lp's faults: every check passed, 28 of 30 and 20 of 20 mutants at every level, 13 of 13 faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r30_mutant_answers.rst
   * - r31
     - 016755b
     - make ci in a clean clone as three chains, with the early sign-off on every level and the property proofs: 1,172 s (was 1,446 s at b60f319), 1,292 and 1,306 s in two more runs; base, eco1 and final_lp layouts byte for byte run r28's
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - r31_ci_steps.rst
   * - r32
     - f37a8c6
     - make signoff: eco1 and final_lp SIGNOFF PASS with the new bench, every own check passed, layouts byte for byte run r28's; release 2.1
     - +17.3 eco1, +18.3 final_lp
     - 0
     - +9.2 eco1, +2.5 final_lp, at FF
     - 129 edges over at global route (final_lp)
     - 0
     - 13,230 eco1, 14,045 final_lp
     - r32_release_2_1.rst
   * - r33
     - 9501464
     - speed grade's work list: final_lp's routed database of run r32 timed at 666 ps on the sign-off's extraction, no layout
     - -62.0 (2,234 endpoints)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r33_speed_grade_work_list.rst
   * - r34
     - 9501464 to e042a64
     - four first layouts of final_1500; the two-corner repair's port delays and the ECOs' extraction order mended; first RTL to -10.6 after the routed ECOs
     - -10.6 (trial 3)
     - -193
     - +3.0 at FF
     - 251 edges at global route
     - 0
     - n/a
     - r34_speed_grade_first_layouts.rst
   * - r35
     - cc54517 to f3d149f
     - second RTL round (2,895 edges over, not routed), trial 5's head gate and lane taps, sign-off timing of trial 5 (one endpoint 3.2 ps short), three attempts on that enable and a gate per quarter; trial 9 rebuilds trial 5
     - -6.8 flow, -3.2 sign-off (trial 5)
     - -13.5 flow
     - +4.8 at FF
     - 283 edges at global route
     - 0 after the violation ECO
     - 13,809 placed
     - r35_speed_grade_closure.rst
   * - r36
     - 50613a6
     - revision-signoff of final_1500 (trial 9): SIGNOFF FAIL on the frozen table's missing start DEF (passed 4 of 4 run apart), open setup/func/SS at dst_ready into the head gate (-3.2 ps) and one fault; every own step passed with listed misses; make ci 20.2 min, DEFs of release 2.1
     - -3.2
     - -3.2
     - +8.8 at FF
     - 283 edges at global route
     - 0
     - 14,786 routed
     - r36_speed_grade_signoff.rst
   * - r37
     - a1bc71c
     - every layout rebuilt on an empty build folder (release 2.1's DEFs), the sign-off's timing group of eco1, final_lp and final_1500, and the slack between the two clocks (make clock-pin-skew) for the skew between their pins
     - -3.2 (final_1500)
     - n/a
     - +2.5 at FF (final_lp)
     - n/a
     - n/a
     - n/a
     - r37_clock_pin_skew.rst
