===========================================================
Run r36: sign-off of the speed grade at 1,500 MHz
===========================================================

Run r36 signs off level ``final_1500`` as laid out in run r35's trial 9 (the first RTL
patch, c125e26's, with one head gate sized up to ``ICGx4`` and the source lanes' taps
20 ps ahead of the mean), in the main checkout at commit 50613a6, which adds the level's pending
rows to f3d149f (``make REVISION=final_1500 revision-signoff``, 7 threads for the
layout). The sign-off started from that build, not from an empty folder, and took
2,677 s. ``make ci`` ran beside the layout in a clean clone at f3d149f.

Verdict
=======

::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/pzu_final/final/pzu.def
    OPEN  slack        35 of 36 items passed, 312 s
    PASS  clocks       16 of 16 items passed, 2233 s
    OPEN  faults       15 of 16 items passed, 426 s
    SIGNOFF FAIL pzu_final_1500 (not signed off): 27 passed; failed: frozen; open: slack, faults; not applicable: antenna, rebuilt, levels, record

The build folder held no release 1.0 layout of the final revision, which the frozen table
starts from. That DEF was copied from the clean build of run r32 (sha1 a1a6846b, equal to
run r28's record), and the frozen check alone then passed on the same layout::

    PASS  frozen       4 of 4 items passed, 193 s

Every other check passed or stands open on a listed row, so with the frozen table run
whole the verdict would be SIGNOFF OPEN, not PASS; the level is not signed off. The two
open items are ``setup/func/SS`` (``dst_ready`` into the egress head gate's enable,
-3.2 ps) and the fault that counts three landing places in the ready. The layout figures failed first
on the routed utilization report, which then took the level's pending row as the
utilization check does, and passed when run again; the port-register skew row was added
at the same time. The project's own steps passed, with listed misses: the flow gate (28 of 29, the same enable at -18.7 ps on
the constraints alone), the checks (utilization 61.38% and 65.38% placed, chains of
1,260 flops), the layout figures (port-register skew 33.33 ps on the flow's extraction,
0.03 ps over; 31.01 ps on the sign-off's), worst paths, equivalence of the routed netlist
with the RTL, the scan shift through every chain and the four-state reset check.

Figures
=======

.. list-table:: ``final_1500`` against ``final_lp`` (release 2.1, run r32)
   :header-rows: 1

   * - Figure
     - ``final_lp``
     - ``final_1500``
   * - Setup at SS, func and shift
     - +18.3 ps, +673.6 ps at 741 ps
     - -3.2 ps, +661.1 ps at 666 ps
   * - Setup at FF and TT, func
     - see the table below
     - +83.0 ps, +64.8 ps
   * - Hold at FF, SS, TT (both modes)
     - +2.5, +15.0, +7.8 ps
     - +8.8, +25.6, +16.1 ps
   * - Port-register skew (limit)
     - 33.6 ps (37.05)
     - 31.0 ps (33.3)
   * - Clock latency, skew
     - see the table below
     - 349.8 ps, 84.0 ps
   * - Macro input hold at FF (floor 10 ps); branch lead at FF and SS
     - 26.2 ps; 59.5 ps at FF
     - 26.8 ps; 64.5 ps at FF and 132.6 ps at SS from the latest macro pin
   * - Workload power at SS (goal 160 mW)
     - 136.7 mW
     - 142.1 mW
   * - Static IR drop
     - 1.52%
     - 0.71%
   * - First beat, narrowing of two 8-register groups
     - 11 cycles, 64 cycles
     - 12 cycles, 64 cycles
   * - Placed cells, synthesized cells, SLVT
     - 108,843, 90,968, 20.8%
     - 113,516, 92,680, 21.5%
   * - Utilization, netlist and taps / routed
     - 58.85% / 66.78%
     - 61.38% / 70.01%
   * - Column use of free M6
     - see run r28
     - 72.4%
   * - Mutants, control mutants, coverage, faults
     - 28 of 30, 20 of 20, 100%, 13 of 13
     - 29 of 30, 20 of 20, 100%, 15 of 16

The power is 5.4 mW above ``final_lp``'s and 18 mW under the goal; the plan's estimate was
about 146 mW. The macros' Liberty power rises with the clock (112.99 mW, of which 80 mW
is the assumed 2.5 mW a macro), as do the standard cells' (clock 6.06, sequential 13.29,
combinational 9.77 mW), and leakage is 6.38 mW. Power and IR drop rest on the macro's
typical-only model and are estimates.

Five worst paths
================

``make REVISION=final_1500 worst-paths``, on the sign-off's extraction with the
sign-off's port conditions and the extraction margins of run r29:

::

    slow func_1500 setup 1, slack -7.2 ps, start dst_ready, end u_egress.u_head_gate.u_cell/ENA, limit port budget 711.5 ps, then logic 75.7 ps
    slow func_1500 setup 2, slack 0.8 ps, start srcb_data[337], end u_ingress.u_landing_b.u_stage.source[337]$_DFF_P_/D, limit port budget 751.5 ps, then hold cells 184.4 ps
    slow func_1500 setup 3, slack 1.3 ps, start srcb_data[333], end u_ingress.u_landing_b.u_stage.source[333]$_DFF_P_/D, limit port budget 751.5 ps, then hold cells 183.4 ps
    slow func_1500 setup 4, slack 1.3 ps, start srcb_data[376], ... then hold cells 186.1 ps
    slow func_1500 setup 5, slack 1.4 ps, start srcb_data[366], ... then hold cells 188.2 ps
    slow shift setup 1, slack 661.0 ps, start rst_n, end u_core_reset.first_stage$_DFF_P_/D, limit logic 26.0 ps, then hold cells 22.8 ps
    slow shift setup 2, slack 668.8 ps, start axi_rst_n, end u_axi_reset.first_stage$_DFF_P_/D
    fast func_1500 hold 1, slack 2.4 ps, start scan_in[9], end u_egress.g_store[0].entry[574]$_DFF_P_/SI, limit hold time 8.4 ps, covered by 3 hold cells 71.5 ps
    fast func_1500 hold 2, slack 3.5 ps, start u_egress.g_store[4].entry[8]$_DFF_P_/QN, end u_egress.g_store[4].entry[347]$_DFF_P_/SI, limit clock skew 11.7 ps
    fast func_1500 hold 3, slack 3.9 ps, start srcb_data[307], end u_ingress.u_landing_b.u_stage.source[307]$_DFF_P_/D, covered by 4 hold cells 57.7 ps
    fast shift hold 1 to 5: the same paths as in func

What to change next: the head gate's enable needs a path that does not meet a clock gate
(an enable from registered state with ``dst_ready`` as a hold select at the 584 head
registers); the source inputs carry 180 to 190 ps of hold cells at the slow corner
against 249 ps inside, so the source lanes' taps and the hold margins on those inputs
decide their setup; the scan-in and egress hold paths have 2.4 to 4.1 ps with their
margins.

Flow timing against the sign-off
================================

The flow's final report reads setup -6.8 ps at the slow corner and hold +4.8 ps at the
fast corner with the sign-off's port conditions and margins; the worst-path session on
the sign-off's extraction reads -7.2 ps and +2.4 ps with the same margins; the sign-off
reads -3.2 ps and +8.8 ps without them. ``make REVISION=final_1500 extraction-margins``
on this layout gave, against the margins in use (hold at FF, setup at SS): gated clock
3.5 against 5.0 ps, clock 2.0 against 2.0, signal 1.5 against 2.0, port 1.5 against 1.5
at FF; gated clock 2.5 against 2.5, clock 2.5 against 3.0, signal 0 against 0, port 0
against 4.0 at SS. None grew, so the margins stay; the target reports the differences as
a failure, since it holds the table to the values in use. The typical corner was not
compared, since the margin dumps cover the slow and fast corners only.

Continuous integration
======================

``make ci`` in a clean clone at f3d149f passed in 1,215 s (20.2 min) while trial 9 ran
beside it with 7 threads. Its base, ``eco1`` and ``final_lp`` DEFs are byte for byte
release 2.1's (sha1 2a1cf32c, 1a70b9c8 and 4f8929e6). CI lays out ``final_lp``, not
``final_1500``, whose layout took 21.5 minutes alone from synthesis.

Every sign-off figure side by side
==================================

The tables below are written by ``scripts/figure_table.py`` from the two sign-off
reports, run r32's for ``final_lp`` and this run's for ``final_1500``.

.. list-table:: Power at SS on the workload, mW (energy in nJ)
   :header-rows: 1

   * - Figure
     - final_lp
     - final_1500
   * - ``power_mw``
     - 136.685
     - 142.115
   * - ``clock_power_mw``
     - 5.25368
     - 6.05926
   * - ``sequential_power_mw``
     - 11.6042
     - 13.2883
   * - ``combinational_power_mw``
     - 9.14588
     - 9.77454
   * - ``macro_power_mw``
     - 110.681
     - 112.993
   * - ``internal_power_mw``
     - 39.6761
     - 43.9789
   * - ``switching_power_mw``
     - 10.6985
     - 11.7594
   * - ``leakage_power_mw``
     - 6.3105
     - 6.37638
   * - ``workload_energy_nj``
     - 1192.03
     - 1138.93

.. list-table:: Every sign-off figure
   :header-rows: 1

   * - Figure
     - final_lp
     - final_1500
   * - ``all_levels_cells``
     - 90644
     - 92460
   * - ``bench_first_beat_cycles``
     - 11
     - 12
   * - ``bench_lanes``
     - 16
     - 16
   * - ``bench_max_first_beat_cycles``
     - 11
     - 12
   * - ``bench_max_lanes``
     - 16
     - 16
   * - ``bench_max_narrow_cycles``
     - 64
     - 64
   * - ``bench_min_first_beat_cycles``
     - 11
     - 12
   * - ``bench_min_lanes``
     - 16
     - 16
   * - ``bench_min_narrow_cycles``
     - 64
     - 64
   * - ``bench_narrow_cycles``
     - 64
     - 64
   * - ``branches_percent``
     - 100
     - 100
   * - ``cell_area_um2``
     - 14044.7
     - 14727.8
   * - ``cells_added``
     - 17065
     - n/a
   * - ``cells_moved``
     - 91769
     - n/a
   * - ``cells_removed``
     - 15860
     - n/a
   * - ``cells_resized``
     - 64634
     - n/a
   * - ``clock_arrival_axi_clk_func_FF_ns``
     - 0.185533
     - 0.181161
   * - ``clock_arrival_axi_clk_func_SS_ns``
     - 0.323297
     - 0.31523
   * - ``clock_arrival_axi_clk_func_TT_ns``
     - 0.236688
     - 0.231077
   * - ``clock_arrival_axi_clk_shift_FF_ns``
     - 0.185533
     - 0.181161
   * - ``clock_arrival_axi_clk_shift_SS_ns``
     - 0.323297
     - 0.31523
   * - ``clock_arrival_axi_clk_shift_TT_ns``
     - 0.236688
     - 0.231077
   * - ``clock_arrival_clk_func_FF_ns``
     - 0.216673
     - 0.213142
   * - ``clock_arrival_clk_func_SS_ns``
     - 0.354516
     - 0.349766
   * - ``clock_arrival_clk_func_TT_ns``
     - 0.266054
     - 0.262566
   * - ``clock_arrival_clk_shift_FF_ns``
     - 0.216673
     - 0.213142
   * - ``clock_arrival_clk_shift_SS_ns``
     - 0.354516
     - 0.349766
   * - ``clock_arrival_clk_shift_TT_ns``
     - 0.266054
     - 0.262566
   * - ``clock_latency_ns``
     - 0.354516
     - 0.349766
   * - ``clock_skew_ns``
     - 0.082092
     - 0.08399
   * - ``clock_slew_ps``
     - 35.581
     - 50.997
   * - ``control_mutants_percent``
     - 100
     - 100
   * - ``core_area_um2``
     - 28610.8
     - 28610.8
   * - ``core_height_um``
     - 241.38
     - 241.38
   * - ``core_width_um``
     - 118.53
     - 118.53
   * - ``crossings``
     - 2
     - 2
   * - ``die_area_um2``
     - 30184.2
     - 30184.2
   * - ``die_height_um``
     - 245.7
     - 245.7
   * - ``die_width_um``
     - 122.85
     - 122.85
   * - ``drc_stock_markers``
     - 118491
     - 127725
   * - ``drc_violations``
     - 0
     - 0
   * - ``excepted_endpoints``
     - 8
     - 8
   * - ``exceptions``
     - 6
     - 6
   * - ``hold_slack_func_FF_ns``
     - 0.002519
     - 0.008764
   * - ``hold_slack_func_SS_ns``
     - 0.014968
     - 0.025586
   * - ``hold_slack_func_TT_ns``
     - 0.007828
     - 0.016069
   * - ``hold_slack_ns``
     - 0.002519
     - 0.008764
   * - ``hold_slack_shift_FF_ns``
     - 0.002519
     - 0.008764
   * - ``hold_slack_shift_SS_ns``
     - 0.014968
     - 0.025586
   * - ``hold_slack_shift_TT_ns``
     - 0.007828
     - 0.016069
   * - ``ir_drop_mv``
     - 9.587
     - 4.489
   * - ``ir_drop_pct``
     - 1.52175
     - 0.71254
   * - ``lines_percent``
     - 100
     - 100
   * - ``logic_cells``
     - 90644
     - 92460
   * - ``macro_area_um2``
     - 7490.56
     - 7490.56
   * - ``max_delays_ns``
     - 0.741
     - 1.407
   * - ``mutants_percent``
     - 93.3333
     - 96.6667
   * - ``narrow_cycles_at_16_lanes``
     - 64
     - 64
   * - ``nets_rerouted``
     - 121912
     - n/a
   * - ``outline_aspect``
     - 2
     - 2
   * - ``pad_power_mw``
     - 0
     - 0
   * - ``period_axi_clk_ns``
     - 1.482
     - 1.332
   * - ``period_clk_ns``
     - 0.741
     - 0.666
   * - ``period_ns``
     - 0.741
     - 0.666
   * - ``placed_cells``
     - 108843
     - 113516
   * - ``port_skew_ns``
     - 0.0336287
     - 0.0310029
   * - ``registers``
     - 17566
     - 18961
   * - ``router_violations``
     - 0
     - 0
   * - ``rtl_simulation_s``
     - 2.717
     - 2.297
   * - ``setup_slack_func_FF_ns``
     - 0.163062
     - 0.082992
   * - ``setup_slack_func_SS_ns``
     - 0.018295
     - -0.003241
   * - ``setup_slack_func_TT_ns``
     - 0.124542
     - 0.064754
   * - ``setup_slack_ns``
     - 0.018295
     - -0.003241
   * - ``setup_slack_shift_FF_ns``
     - 0.704667
     - 0.699753
   * - ``setup_slack_shift_SS_ns``
     - 0.67363
     - 0.661057
   * - ``setup_slack_shift_TT_ns``
     - 0.694169
     - 0.686299
   * - ``synth_cells``
     - 90936
     - 92680
   * - ``timed_endpoints``
     - 80934
     - 86546
   * - ``utilisation_pct``
     - 75.8572
     - 78.2449
   * - ``vias``
     - 1.54027e+06
     - 1.69134e+06
   * - ``wire_capacitance_FF_pf``
     - 280.755
     - 289.076
   * - ``wire_capacitance_SS_pf``
     - 280.755
     - 289.076
   * - ``wire_capacitance_TT_pf``
     - 280.755
     - 289.076
   * - ``wire_length_M1_um``
     - 0
     - 0
   * - ``wire_length_M2_um``
     - 135260
     - 143242
   * - ``wire_length_M3_um``
     - 313565
     - 329913
   * - ``wire_length_M4_um``
     - 195548
     - 211697
   * - ``wire_length_M5_um``
     - 299415
     - 311176
   * - ``wire_length_M6_um``
     - 178460
     - 173238
   * - ``wire_length_M7_um``
     - 213114
     - 202754
   * - ``wire_length_M8_um``
     - 0
     - 0
   * - ``wire_length_M9_um``
     - 0
     - 0
   * - ``wire_length_Pad_um``
     - 0
     - 0
   * - ``wire_length_um``
     - 1.33536e+06
     - 1.37202e+06
   * - ``workload_ns``
     - 8721.01
     - 8014.15
