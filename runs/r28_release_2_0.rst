================================================
r28: release 2.0, make signoff at commit 83d05e9
================================================

``make signoff`` in a clean clone beside the main checkout at commit 83d05e9, with an empty
build folder: the base revision's floorplan, then the two release 1.0 layouts and the
power-recovery revision's layout side by side, then ``eco1`` and ``final_lp`` in turn, each
with its whole sign-off (``--record``) and the project's own checks. It took 91
minutes, and make ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Sign-off time
     - Own checks
   * - ``eco1`` (base revision with change 1)
     - SIGNOFF PASS, 29 passed
     - 29 minutes
     - flow gate, checks, figures, paths through the change, equivalence, scan shift,
       four-state reset check: all passed
   * - ``final_lp`` (power-recovery revision)
     - SIGNOFF PASS, 30 passed
     - 40 minutes
     - flow gate (with the macro clock gate item), checks (routed spares), figures with the
       macro input hold floor, worst paths, equivalence, scan shift, four-state reset check:
       all passed

The two release 1.0 layouts came out byte for byte as run r23's DEF, and ``eco1``'s as run
r25's, so ``eco1``'s figures are release 1.1's. ``final_lp``'s layout is byte for byte run
r26's last trial, which run r27 signed off without ``--record``. Run r28's figures below are
those of ``runs/signoff.csv``.

Afterwards, in the same clone, ``make views`` built the hand-off views of all five levels,
``make REVISION=final_eco1 final`` rebuilt release 1.1's final level byte for byte as run
r25's DEF, and the two new selftests ran on ``final_lp``: the flow gate failed its macro
clock gate item on a copy with one macro's write clock pin hung on the branch net
(``1 of 64 macro clock pins not on their own gate``), after two fixes to the doctoring
script that came after commit 83d05e9, and the hold floor failed on a figure of 9.9 ps. The
overflow stop failed on run r26's seventh trial (3,614 edges over, ceiling 250).

Power and figures
=================

The level draws 136.7 mW on the workload at SS, against 343.8 mW for ``final_eco1`` and the
160 mW goal; the plan's estimate was about 141 mW. The staging macros' group falls from
317.1 to 110.7 mW, of which 80 mW is the assumed 2.5 mW a macro. In the sign-off's
instance list each macro draws 0.93 to 1.02 mW, against 7.40 to 7.42 mW in run r25, where
both clock pins saw every edge, and the 64 gates draw 0.23 mW together. A gate held on puts
its macro back near 7.4 mW, about 3.6 mW more for a read or write gate, and leaves the
function as it was, so that is how such a fault would show. The other groups move by less
than 1 mW. Leakage rises by 0.3 mW with the added cells.

..
   Written by scripts/figure_table.py from the sign-off reports of final_eco1, final_lp.

.. list-table:: Power at SS on the workload, mW (energy in nJ)
   :header-rows: 1

   * - Figure
     - final_eco1
     - final_lp
   * - ``power_mw``
     - 343.834
     - 136.685
   * - ``clock_power_mw``
     - 5.88164
     - 5.25368
   * - ``sequential_power_mw``
     - 11.2951
     - 11.6042
   * - ``combinational_power_mw``
     - 9.55388
     - 9.14588
   * - ``macro_power_mw``
     - 317.103
     - 110.681
   * - ``internal_power_mw``
     - 245.851
     - 39.6761
   * - ``switching_power_mw``
     - 11.9877
     - 10.6985
   * - ``leakage_power_mw``
     - 5.99507
     - 6.3105
   * - ``workload_energy_nj``
     - 2998.58
     - 1192.03

.. list-table:: Every sign-off figure
   :header-rows: 1

   * - Figure
     - final_eco1
     - final_lp
   * - ``all_levels_cells``
     - 90762
     - 90644
   * - ``bench_first_beat_cycles``
     - 11
     - 11
   * - ``bench_lanes``
     - 16
     - 16
   * - ``bench_max_first_beat_cycles``
     - 11
     - 11
   * - ``bench_max_lanes``
     - 16
     - 16
   * - ``bench_max_narrow_cycles``
     - 64
     - 64
   * - ``bench_min_first_beat_cycles``
     - 11
     - 11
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
     - 13743.7
     - 14044.7
   * - ``cells_added``
     - 0
     - 17065
   * - ``cells_moved``
     - 0
     - 91769
   * - ``cells_removed``
     - 0
     - 15860
   * - ``cells_resized``
     - 0
     - 64634
   * - ``clock_arrival_axi_clk_func_FF_ns``
     - 0.185669
     - 0.185533
   * - ``clock_arrival_axi_clk_func_SS_ns``
     - 0.322334
     - 0.323297
   * - ``clock_arrival_axi_clk_func_TT_ns``
     - 0.236515
     - 0.236688
   * - ``clock_arrival_axi_clk_shift_FF_ns``
     - 0.185669
     - 0.185533
   * - ``clock_arrival_axi_clk_shift_SS_ns``
     - 0.322334
     - 0.323297
   * - ``clock_arrival_axi_clk_shift_TT_ns``
     - 0.236515
     - 0.236688
   * - ``clock_arrival_clk_func_FF_ns``
     - 0.202405
     - 0.216673
   * - ``clock_arrival_clk_func_SS_ns``
     - 0.332403
     - 0.354516
   * - ``clock_arrival_clk_func_TT_ns``
     - 0.249425
     - 0.266054
   * - ``clock_arrival_clk_shift_FF_ns``
     - 0.202405
     - 0.216673
   * - ``clock_arrival_clk_shift_SS_ns``
     - 0.332403
     - 0.354516
   * - ``clock_arrival_clk_shift_TT_ns``
     - 0.249425
     - 0.266054
   * - ``clock_latency_ns``
     - 0.332403
     - 0.354516
   * - ``clock_skew_ns``
     - 0.065172
     - 0.082092
   * - ``clock_slew_ps``
     - 40.916
     - 35.581
   * - ``control_mutants_percent``
     - 100
     - 90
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
     - 120872
     - 118491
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
     - 0.002291
     - 0.002519
   * - ``hold_slack_func_SS_ns``
     - 0.015736
     - 0.014968
   * - ``hold_slack_func_TT_ns``
     - 0.008929
     - 0.007828
   * - ``hold_slack_ns``
     - 0.002291
     - 0.002519
   * - ``hold_slack_shift_FF_ns``
     - 0.002291
     - 0.002519
   * - ``hold_slack_shift_SS_ns``
     - 0.015736
     - 0.014968
   * - ``hold_slack_shift_TT_ns``
     - 0.008929
     - 0.007828
   * - ``ir_drop_mv``
     - 9.771
     - 9.587
   * - ``ir_drop_pct``
     - 1.55095
     - 1.52175
   * - ``lines_percent``
     - 100
     - 100
   * - ``logic_cells``
     - 90762
     - 90644
   * - ``macro_area_um2``
     - 7490.56
     - 7490.56
   * - ``max_delays_ns``
     - 0.741
     - 0.741
   * - ``mutants_percent``
     - 93.3333
     - 86.6667
   * - ``narrow_cycles_at_16_lanes``
     - 64
     - 64
   * - ``nets_rerouted``
     - 37
     - 121912
   * - ``outline_aspect``
     - 2
     - 2
   * - ``pad_power_mw``
     - 0
     - 0
   * - ``period_axi_clk_ns``
     - 1.482
     - 1.482
   * - ``period_clk_ns``
     - 0.741
     - 0.741
   * - ``period_ns``
     - 0.741
     - 0.741
   * - ``placed_cells``
     - 107638
     - 108843
   * - ``port_skew_ns``
     - 0.0346807
     - 0.0336287
   * - ``registers``
     - 17534
     - 17566
   * - ``router_violations``
     - 0
     - 0
   * - ``rtl_simulation_s``
     - 2.947
     - 2.123
   * - ``setup_slack_func_FF_ns``
     - 0.149673
     - 0.163062
   * - ``setup_slack_func_SS_ns``
     - 0.021128
     - 0.018295
   * - ``setup_slack_func_TT_ns``
     - 0.118063
     - 0.124542
   * - ``setup_slack_ns``
     - 0.021128
     - 0.018295
   * - ``setup_slack_shift_FF_ns``
     - 0.701766
     - 0.704667
   * - ``setup_slack_shift_SS_ns``
     - 0.669294
     - 0.67363
   * - ``setup_slack_shift_TT_ns``
     - 0.689459
     - 0.694169
   * - ``synth_cells``
     - 90937
     - 90936
   * - ``timed_endpoints``
     - 80678
     - 80934
   * - ``utilisation_pct``
     - 74.8054
     - 75.8572
   * - ``vias``
     - 1.58457e+06
     - 1.54027e+06
   * - ``wire_capacitance_FF_pf``
     - 286.296
     - 280.755
   * - ``wire_capacitance_SS_pf``
     - 286.296
     - 280.755
   * - ``wire_capacitance_TT_pf``
     - 286.296
     - 280.755
   * - ``wire_length_M1_um``
     - 0
     - 0
   * - ``wire_length_M2_um``
     - 136213
     - 135260
   * - ``wire_length_M3_um``
     - 326920
     - 313565
   * - ``wire_length_M4_um``
     - 210933
     - 195548
   * - ``wire_length_M5_um``
     - 308109
     - 299415
   * - ``wire_length_M6_um``
     - 177778
     - 178460
   * - ``wire_length_M7_um``
     - 200733
     - 213114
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
     - 1.36069e+06
     - 1.33536e+06
   * - ``workload_ns``
     - 8721.01
     - 8721.01


Worst paths
===========

The slacks are those of the level's sign-off in run r28, taken from its timing tables with
``scripts/worst_paths.py``. The make-up of each path comes from the sign-off's path reports
and from ``flow/worst_paths.tcl``, run as the ``worst-paths`` target runs it, on the routed
database with the sign-off's own extraction. That script reads the paths that it shares
with the tables within 0.5 ps of them. In shift mode it also puts three ``scan_out`` outputs
among its worst five, from 7587.9 ps, where the sign-off's tables give them 7626.1 ps and
more. The cause of that 38 ps was not traced, and the tables below follow the sign-off.
``scripts/worst_paths.py`` lists register and input endpoints only. The output ports of the
same tables stay clear of the five in every mode (the nearest are 107.1 ps at
``scan_out[5]`` for setup at SS and 45.4 ps at ``axi_awready`` for hold at FF). Shift-mode
hold gives the same five paths at the same slacks as func mode, so one table covers both.

Setup at SS is set inside the ingress stage (``pzu_fxp_stage``) of the two landing FIFOs, in the west
region. The flow's own extraction put the worst setup at +3.6 ps, where the slow-corner
setup ECO stopped, and the sign-off reads +18.3 ps on the same layout.

.. list-table:: Setup at SS, func
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``u_landing_b.u_stage.last`` to ``u_stage.fill_mask[19]``
     - ingress stage, source B
     - 18.3
     - 551 ps of logic in 17 cells and 57 ps of wire, since ``last`` sits at the north end of
       the column and ``fill_mask[19]`` 211 um south of it, then 62 ps of skew inside the
       stage gate's own tree
     - give the southern lanes a copy of ``last`` and the owner select, or place ``last`` at
       the middle of the column
   * - ``u_landing_a.u_stage.lane_shift[23]`` to ``g_entry[1].held[193]``
     - landing FIFO A
     - 18.5
     - 601 ps of logic in 18 cells (the shift's top bit fans out to 29 and then 32, and a
       NOR2xp33 takes 84 ps), then 58 ps of skew, because lane 3's registers hang on two tap
       buffers and a 70 ps leaf buffer below their gate
     - copy the lane's shift register for each half of the lane, so that no bit drives 32
       loads
   * - the same start to ``held[204]``
     - landing FIFO A
     - 18.7
     - as above
     - as above
   * - the same start to ``held[198]``
     - landing FIFO A
     - 19.0
     - as above
     - as above
   * - the same start to ``held[196]``
     - landing FIFO A
     - 19.6
     - as above
     - as above

.. list-table:: Setup at SS, shift
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``rst_n`` to its first synchronizer stage
     - core reset
     - 673.6
     - the 741 ps reset bound, with a 46 ps path of which the input buffer (a delay cell) is
       half
     - nothing
   * - ``axi_rst_n`` to its first synchronizer stage
     - AXI reset
     - 677.6
     - as above
     - nothing
   * - ``op_valid`` to ``op_ready_q``
     - operation decoder
     - 7612.5
     - the 2 ns shift budget, then 268 ps in eight cells, one of them a hold cell
     - nothing
   * - ``scan_in[6]`` to slot stage lane 8 ``held_data[32]`` scan input
     - slot stage
     - 7616.2
     - the 2 ns shift budget, then 275 ps of buffers from the north-edge pin
     - nothing
   * - ``op_valid`` to ``reserved[2]``
     - operation decoder
     - 7619.1
     - as for ``op_ready_q``
     - nothing

.. list-table:: Hold at FF, func and shift
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``srca_data[27]`` to ``u_landing_a.u_stage.source[27]``
     - ingress stage, source A
     - 2.5
     - 43.1 ps of skew, since lane 0's gate captures after the ports' reference register,
       covered by the input buffer and two hold cells (56.9 ps)
     - split the 42 fF net below lane 0's gate (see below), or pad the ``srca_`` and ``srcb_``
       inputs to about 15 ps on the flow's extraction
   * - ``srca_data[26]`` to ``source[26]``
     - ingress stage, source A
     - 3.4
     - 43.1 ps of skew, covered by 57.4 ps
     - as above
   * - ``srca_data[31]`` to ``source[31]``
     - ingress stage, source A
     - 3.6
     - 42.6 ps of skew, covered by 57.6 ps
     - as above
   * - ``srca_data[51]`` to ``source[51]``
     - ingress stage, source A
     - 3.9
     - 44.2 ps of skew, covered by 59.4 ps
     - as above
   * - ``srca_data[76]`` to ``source[76]``
     - ingress stage, source A
     - 3.9
     - 39.3 ps of skew on lane 1's gate, covered by 54.3 ps
     - as above

On the flow's own extraction these five inputs stand at 7.0 to 12.3 ps, above the 3 ps that
the fast hold ECO aims for. The sign-off's extraction reads them 4 to 9 ps thinner, mostly in
the clock branch below each lane gate of ``u_landing_a``. In lane 0 one net of about 42 fF
joins the gate's first buffer to the next level, and the stage that it drives takes 39.1 ps
in the sign-off against 30.8 ps in the flow. The egress store-to-output paths under the head
gate, the thinnest hold of release 1.1, now start at 8.9 ps.

The worst hold at a staging macro input at FF, with the SDC's derates (5% on cells and wires,
10% on the macro), is 24.7 ps in the sign-off's tables in both modes, at
``u_channel_b.g_bank[7].u_bank.u_macro/wdata_in[7]`` from its bank write register
``data_q[7]``. The flow's own timing gives 25.3 ps at the same pin on the sign-off's FF
extraction and 26.2 ps on its own. All three clear the 10 ps floor. On that
path the write gate's clock reaches ``wclk`` 32.8 ps before the launching register's clock,
and the clock-to-output delay and one inverter (50 ps) must cover the macro's 50 ps hold time
and the 8 ps uncertainty. On the sign-off's extraction the macro branch arrives ahead of the bank
write and candidate registers at the fast corner by 69.7 ps on the mean and 59.6 ps from the
latest macro pin. The flow's routed figures are 69.9 ps and 59.5 ps.


Layout
======

.. image:: images/r28_final_lp_gates_detail.png
   :width: 320

The picture shows the lower four macros of channel A (banks 0, 1, 8 and 9) with their
gates at the pin edges, the gate-to-pin nets and the pair-of-rows buffer that clocks the
eight gates; every other cell and wire is left out. ``images/r28_final_lp_gates.png``
shows the whole block drawn the same way.

.. list-table::
   :header-rows: 1

   * - Figure (``make layout-figures``)
     - final_lp
   * - Utilization: netlist and taps, routed, with spares
     - 58.85%, 66.78%, 67.29%
   * - SLVT share
     - 20.8% of 107,894 cells
   * - Highest track use over a macro column
     - 72.0% of the free M6 tracks, column 1
   * - Macro input hold at FF (floor 10 ps), with the branch's lead
     - 26.2 ps; lead 69.9 ps on the mean, 59.5 ps from the latest pin
   * - Farthest macro clock gate from its pin
     - 5.3 um (flow gate, 64 of 64 pins on their own gate)
   * - Spare clusters on the routed layout
     - 73 clusters, 949 cells, each within 10 um

.. code-block:: text

   SIGNOFF PASS pzu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  power        4 of 4 items passed, 616 s
   PASS  clocks       16 of 16 items passed, 2142 s
   PASS  faults       11 of 11 items passed, 229 s
   SIGNOFF PASS pzu_final_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   flow gate: pass     macros/clock_gates         0 of 64 macro clock pins not on their own gate, farthest gate 5.3 um
   macro hold floor: worst macro input hold 26.2 ps at the fast corner, floor 10 ps
   equiv: synthesized netlist proved, build/pzu_final_lp/final/pzu.v proved
   signoff: revisions failed: none

What stays open is listed in the Hornet-PZU release notes, section Release 2.0.
