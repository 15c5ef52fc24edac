===============================================================================================
r24 and r25: metal-only change 1 on both revisions, make signoff at commit ea16d99, release 1.1
===============================================================================================

Metal-only change 1 (specification, section Metal-only change 1) makes FAULT keep the
first illegal operation, lets a write of 1 to STATUS.ILLEGAL re-arm it, and gives the
metal level in REVISION bits 15:8. It was made on the routed release 1.0 database of each
revision with spare cells alone: ``tools/eco_metal.tcl`` takes a recipe of gates that
``scripts/eco1_recipe.py`` finds by function in the parent's routed netlist, rewires free
spares from the nearest clusters and routes only the nets whose pins changed. Run r25,
``make signoff`` in a clean clone beside the main checkout at commit ea16d99 from an empty
build folder, rebuilt both release 1.0 layouts, made the change on each and gave SIGNOFF
PASS for both change levels. This run makes release 1.1.

.. image:: images/r25_final_eco1_change.png
   :width: 500

The picture shows the final revision's change alone over the cells of the register block
and the tops of two macro columns: the new nets of the fourteen spare gates, from the
clusters gather control 03 (upper left), channel B 17 (lower right) and channel A 18
(lower left, beside a macro), and the nets between the clusters crossing a macro column.

Runs
====

Run r24 was the first ``make signoff`` of the change, at commit 0d1dd78. Both release
1.0 layouts came out byte for byte as in run r23 (the same DEF), and both change levels
gave SIGNOFF PASS. Two of the project's own checks failed, and the run was stopped after
the final level's sign-off:

* The equivalence of the base level's layout netlist with the changed RTL ended without
  a verdict after 506 s (limit 600 s). The checker left three points open, FAULT's clock
  gate and two read-data points, because the layout keeps the parent's synthesis outside
  the change, which neither the changed RTL nor its inner stages describe; with the
  parent's stages it also ran out. The release 1.0 layout proves in 25 s. From commit
  11300c6 the change's layout netlist is proved against the changed RTL's synthesized
  netlist (26 s), which is proved against the RTL (14 s). A selftest that turns the
  inverter ahead of FAULT.VALID into a buffer is not proved (exit 1).
* The spare check on the final level's routed layout failed: cluster gather control 01
  spans 17.5 um (limit 10). In the final revision's release 1.0 layout its AOI22 and
  NOR2x2 lie 13 to 15 um from where placement put them, moved by the legalization after
  the clock tree. Release 1.0 checked the spares on the placed design only, which did not
  show it. A metal-only change moves no cell, so the miss stays, listed in
  ``signoff/pending`` under the check's own key (commit ea16d99).

Run r25 repeated the whole ``make signoff`` at ea16d99 and took 88 minutes: both layouts
side by side (again r23's DEF byte for byte), then for each level the change, its whole
sign-off (29 minutes for eco1, 41 for final_eco1) and its own checks. Every step passed
and ``make`` exited 0. The sign-off figures are those of run r24 to the last digit, apart
from the bench's simulation time. ``make views`` then built the hand-off views of all
four levels from the same build folder. Excerpt of the reports and of make:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 370 s
   SIGNOFF PASS pzu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco1 whole-signoff passed in 1733 s
   equivalence: build/pzu_eco1/final/pzu.v against build/pzu_eco1/synth/pzu.v, exit 0, 30 s
   SCAN SHIFT PASS
   signoff: eco1 failed: none
   PASS  frozen       5 of 5 items passed, 512 s
   SIGNOFF PASS pzu_final_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: final_eco1 whole-signoff passed in 2466 s
   pending: pzu_final_eco1-spares misses and is listed
   equivalence: build/pzu_final_eco1/final/pzu.v against build/pzu_final_eco1/synth/pzu.v, exit 0, 40 s
   signoff: final_eco1 failed: none
   signoff: revisions failed: none
   make signoff exit 0 in 5273 s

The change
==========

.. list-table:: Spares used
   :header-rows: 1

   * - Level
     - Clusters (gates)
     - Gates
   * - eco1
     - channel A 20 (8), channel A 19 (5)
     - NOR2 x3, NAND2 x3, AOI21 x2, OAI21, INV x4
   * - final_eco1
     - gather control 03 (8), channel B 17 (5), channel A 18 (1)
     - NOR2 x3, NAND2 x3, AOI21 x2, OAI21, INV x5

Each level moved four pins: FAULT.VALID's D to the new next state and its clock to the
free leaf of STATUS.ILLEGAL, the record gate's enable to the new enable, and
``axi_rdata[8]``'s D to the new read bit. The old enable gate and the old driver of the
read bit are left without a load. After the change the base revision keeps 570 free
spare gates (width stage 88, channel A 218, channel B 220, gather control 44), and the
final revision 525 (88, 208, 193, 36).

The change routed the nets whose pins changed and, in the final revision, five
neighbours that the router moved with the same pins. ``scripts/eco_report.py`` compares
the two DEFs and writes ``eco/report.txt`` in each level's build folder. Base level:

.. code-block:: text

   net _04111_ (new pins) 32.3 um, was 11.2 um; M2 2.2 M3 2.0 M4 7.3 M5 10.4 M6 10.3
   net _04112_ (new pins) 30.0 um, was 11.9 um; M2 2.4 M3 2.3 M4 15.4 M5 9.9
   net _04113_ (new pins) 36.9 um, was 14.5 um; M2 3.1 M3 3.0 M4 5.1 M5 7.4 M6 5.5 M7 12.8
   net _04114_ (new pins) 37.6 um, was 16.0 um; M2 8.7 M3 1.4 M4 5.7 M5 9.8 M6 12.1
   net _11138_ (new pins) 25.9 um, was 2.5 um; M2 0.2 M3 1.0 M4 2.1 M5 21.0 M6 1.6
   net _11139_ (new pins) 34.3 um, was 11.9 um; M2 3.2 M3 5.5 M4 7.8 M5 17.9
   net _11140_ (new pins) 41.9 um, was 20.7 um; M2 1.0 M3 0.8 M4 18.3 M5 8.4 M6 13.2
   net _11141_ (new pins) 17.9 um, was 3.7 um; M2 1.7 M3 1.1 M4 1.4 M5 1.8 M6 6.0 M7 6.0
   net _11142_ (new pins) 17.7 um, was 2.9 um; M2 1.4 M3 2.0 M4 1.5 M5 6.6 M6 6.2
   net _21933_ (new pins) 0.0 um, was 2.1 um;
   net _22004_ (new pins) 23.7 um, was 1.7 um; M2 1.5 M3 6.6 M4 2.3 M5 4.1 M6 9.2
   net _34494_ (new pins) 39.0 um, was 0.8 um; M2 0.8 M3 3.9 M4 18.1 M5 15.9 M6 0.2
   net clknet_0__11207_ (new pins) 11.2 um, was 11.7 um; M2 5.6 M3 4.5 M4 1.0
   net clknet_leaf_100_clk (new pins) 36.6 um, was 36.5 um; M2 0.3 M3 9.5 M4 26.9
   net eco1_clear (new pins) 1.4 um, was 0.0 um; M2 0.4 M3 0.0 M4 0.9
   net eco1_gate_enable (new pins) 20.4 um, was 0.0 um; M2 0.4 M3 5.6 M4 11.3 M5 3.1
   net eco1_index_high (new pins) 0.6 um, was 0.0 um; M2 0.6
   net eco1_index_low (new pins) 17.2 um, was 0.0 um; M2 0.5 M3 0.6 M4 2.8 M5 9.6 M6 3.7
   net eco1_kept (new pins) 1.9 um, was 0.0 um; M2 1.4 M3 0.5
   net eco1_load (new pins) 2.7 um, was 0.0 um; M2 0.1 M3 0.4 M4 2.1 M5 0.1
   net eco1_load_n (new pins) 1.0 um, was 0.0 um; M2 0.6 M3 0.4
   net eco1_mapped_low (new pins) 0.5 um, was 0.0 um; M2 0.1 M3 0.4
   net eco1_read_bit (new pins) 40.5 um, was 0.0 um; M2 0.1 M3 0.3 M4 7.5 M5 18.5 M6 12.5 M7 1.6
   net eco1_read_bit_n (new pins) 1.1 um, was 0.0 um; M2 0.7 M3 0.4
   net eco1_select_high (new pins) 1.6 um, was 0.0 um; M2 1.1 M3 0.5
   net eco1_valid_next (new pins) 23.3 um, was 0.0 um; M2 0.0 M3 1.2 M4 1.4 M5 7.1 M6 13.5
   net eco1_valid_next_n (new pins) 2.8 um, was 0.0 um; M2 2.3 M3 0.5
   net net6591 (new pins) 118.3 um, was 109.6 um; M2 5.4 M3 5.5 M4 14.2 M5 18.2 M6 46.6 M7 28.5
   net spare_channel_a_19_low (new pins) 3.7 um, was 5.5 um; M2 3.1 M3 0.6
   net spare_channel_a_20_low (new pins) 4.6 um, was 6.2 um; M2 3.1 M3 0.7 M4 0.6 M5 0.3

Final level:

.. code-block:: text

   net _004124_ (new pins) 29.3 um, was 7.8 um; M2 4.1 M3 2.1 M4 15.9 M5 2.3 M6 4.9
   net _004125_ (new pins) 30.9 um, was 9.2 um; M2 5.2 M3 2.1 M4 6.4 M5 1.8 M6 14.1 M7 1.3
   net _004126_ (new pins) 30.8 um, was 11.6 um; M2 2.4 M3 1.9 M4 8.0 M5 0.4 M6 5.9 M7 12.2
   net _004127_ (new pins) 28.4 um, was 2.1 um; M2 1.2 M3 1.8 M4 6.5 M5 3.8 M6 14.9
   net _012694_ (new pins) 33.3 um, was 6.1 um; M2 1.9 M3 2.0 M4 3.1 M5 0.5 M6 11.8 M7 14.0
   net _012695_ (new pins) 30.6 um, was 11.8 um; M2 0.6 M3 2.6 M4 10.0 M5 12.0 M6 5.4
   net _012696_ (new pins) 30.2 um, was 5.2 um; M2 7.0 M3 3.6 M4 6.4 M5 0.6 M6 12.5
   net _012701_ (new pins) 24.5 um, was 2.2 um; M2 3.3 M3 1.5 M4 7.3 M5 2.7 M6 9.7
   net _012702_ (new pins) 25.4 um, was 5.1 um; M2 7.3 M3 2.4 M4 10.6 M5 2.9 M6 2.2
   net _017462_ (new pins) 26.0 um, was 3.5 um; M2 2.1 M3 3.5 M4 6.8 M5 1.2 M6 12.2 M7 0.1
   net _027443_ (new pins) 0.0 um, was 1.9 um;
   net clknet_0__012831_ (new pins) 14.4 um, was 15.3 um; M2 7.3 M3 7.1
   net clknet_leaf_112_clk (new pins) 12.4 um, was 12.0 um; M2 0.6 M3 1.4 M4 5.5 M5 4.8
   net eco1_clear (new pins) 0.9 um, was 0.0 um; M2 0.1 M3 0.8
   net eco1_gate_enable (new pins) 23.4 um, was 0.0 um; M2 0.8 M3 0.0 M4 1.9 M5 0.6 M6 19.3 M7 0.8
   net eco1_index_high (new pins) 0.4 um, was 0.0 um; M2 0.3 M3 0.1
   net eco1_index_low (new pins) 45.2 um, was 0.0 um; M2 0.3 M3 0.4 M4 16.0 M5 11.8 M6 16.7
   net eco1_kept (new pins) 1.7 um, was 0.0 um; M2 0.3 M3 1.2 M4 0.3
   net eco1_load (new pins) 45.5 um, was 0.0 um; M2 0.4 M3 0.4 M4 4.0 M5 1.1 M6 27.0 M7 12.6
   net eco1_load_n (new pins) 46.4 um, was 0.0 um; M2 8.0 M3 1.7 M4 10.0 M5 12.7 M6 14.0
   net eco1_mapped_low (new pins) 0.6 um, was 0.0 um; M2 0.6
   net eco1_read_bit (new pins) 47.3 um, was 0.0 um; M2 1.1 M3 0.1 M4 1.5 M5 6.3 M6 31.0 M7 7.3
   net eco1_read_bit_n (new pins) 44.1 um, was 0.0 um; M2 0.5 M3 0.2 M4 10.7 M5 3.6 M6 27.8 M7 1.2
   net eco1_select_high (new pins) 2.0 um, was 0.0 um; M2 1.9 M3 0.1
   net eco1_status_write_n (new pins) 0.7 um, was 0.0 um; M2 0.1 M3 0.0 M4 0.6
   net eco1_valid_next (new pins) 25.3 um, was 0.0 um; M2 0.2 M3 0.5 M4 9.7 M5 1.5 M6 13.5
   net eco1_valid_next_n (new pins) 1.5 um, was 0.0 um; M2 1.4 M3 0.1
   net net16667 (new pins) 17.9 um, was 3.2 um; M2 0.1 M3 0.1 M4 5.8 M5 11.9
   net net21004 (new pins) 30.5 um, was 14.5 um; M2 9.1 M3 3.8 M4 17.2 M5 0.4
   net spare_channel_a_18_low (new pins) 8.0 um, was 8.1 um; M2 3.2 M3 4.8
   net spare_channel_b_17_low (new pins) 6.2 um, was 7.4 um; M2 4.6 M3 1.6
   net spare_gather_control_03_low (new pins) 8.0 um, was 10.0 um; M2 3.4 M3 4.6
   net _003230_ (same pins) 4.6 um, was 4.5 um; M2 2.9 M3 0.5 M4 1.2
   net _018679_ (same pins) 18.4 um, was 18.4 um; M2 0.6 M3 1.8 M4 1.3 M5 12.4 M6 2.3
   net _019528_ (same pins) 109.6 um, was 109.6 um; M2 1.0 M3 8.1 M4 19.2 M5 16.1 M6 26.7 M7 38.4
   net net5249 (same pins) 15.6 um, was 15.6 um; M2 1.5 M3 1.5 M4 4.7 M5 0.1 M6 7.9
   net u_channel_a._03472_ (same pins) 33.4 um, was 33.4 um; M2 0.1 M3 0.0 M4 0.9 M5 9.6 M6 5.0 M7 17.8

.. list-table:: Frozen table (sign-off, keep base_layers, ports, pins, pin_order, outline)
   :header-rows: 1

   * - Figure
     - eco1
     - final_eco1
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted
     - 30
     - 37
   * - Items
     - 5 of 5 passed
     - 5 of 5 passed

Paths through the change
------------------------

``make change-paths`` times every net that the change connects and every pin it moved,
setup at the slow corner and hold at the fast one, in both modes, on the change's own
extraction.

.. list-table:: Worst path through the change
   :header-rows: 1

   * - Level
     - Setup at SS, func
     - Hold at FF, func and shift
   * - eco1
     - +76.1 ps, core reset to ``axi_rdata[8]`` through ``net6591``
     - +16.0 ps, AXI reset flop to ``read_index[2]``'s scan input
   * - final_eco1
     - +26.4 ps, through the STATUS write decode
     - +21.2 ps, ``fault_record[16]`` to FAULT.VALID's scan input

FAULT.VALID's scan hop to the next record flop keeps +34.5 ps of hold at FF in the base
level. On the net at its gate's input, one buffer higher up the tree, the same hop kept
+14.3 ps (a trial layout before commit 1b708c7), so the flop takes the STATUS leaf.

Sign-off before and after
=========================

Release 1.0 figures are those of run r23, the change levels' those of run r25.

.. list-table::
   :header-rows: 1

   * - Figure
     - base 1.0
     - eco1
     - final 1.0
     - final_eco1
   * - Verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - Setup at SS, func and shift
     - +17.3, +672.2 ps
     - +17.3, +672.2 ps
     - +21.6, +669.3 ps
     - +21.1, +669.3 ps
   * - Hold at FF, SS and TT
     - +9.2, +21.4, +15.3 ps
     - +9.2, +21.3, +15.4 ps
     - +2.3, +15.7, +8.9 ps
     - +2.3, +15.7, +8.9 ps
   * - Port-register skew (limit 37.05 ps)
     - 19.1 ps
     - 19.1 ps
     - 34.7 ps
     - 34.7 ps
   * - Clock skew, latency, worst clock slew
     - 36.3 ps, 310 ps, 33.4 ps
     - 36.3 ps, 310 ps, 33.4 ps
     - 65.2 ps, 332 ps, 40.9 ps
     - 65.2 ps, 332 ps, 40.9 ps
   * - Static IR drop at SS, VDD and VSS
     - 1.55%, 1.42%
     - 1.55%, 1.42%
     - 1.55%, 1.41%
     - 1.55%, 1.41%
   * - Power at SS
     - 344.2 mW
     - 344.2 mW
     - 343.8 mW
     - 343.8 mW
   * - Placed cells, wire length, vias
     - 85,567, 1,256,025 um, 1,231,069
     - 85,567, 1,256,382 um, 1,231,249
     - 107,638, 1,360,152 um, 1,584,237
     - 107,638, 1,360,687 um, 1,584,574
   * - Router and DRC violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - Coverage of lines and branches, mutants
     - 100%, 100%, 28 of 30
     - 100%, 100%, 28 of 30
     - 100%, 100%, 28 of 30
     - 100%, 100%, 28 of 30
   * - Bench: narrowing, first beat, runs
     - 64, 10, 14 items
     - 64, 10, 15 items
     - 64, 11, 16 items
     - 64, 11, 16 items

The final level's worst setup path is the same input path as in release 1.0
(``srca_data[234]`` into the ingress stage), 0.5 ps lower. The change routed five
neighbouring nets of the final revision again and moved the mean clock arrival of the
AXI registers by 0.2 ps; which of these moved the input path was not traced. The base
level's worst paths are those of release 1.0 within 0.1 ps. The sign-off's 30 mutants of
each level fell outside the changed register block, so the changed logic rests on the
fault run, equivalence and the sign-off's gate-level simulation of the changed RTL's
synthesized netlist; six edited copies of the changed
register block (no clear term, no disabled event, VALID never cleared, no reset on the
record's gate, the clear taken from bit 1, the release 1.0 load) each failed the fault
run in a scratch simulation that is not one of the project's checks.

Worst paths
===========

From the sign-off's timing tables (``scripts/worst_paths.py``), with the make-up of each
path from ``make worst-paths`` on the sign-off's own extraction. Shift-mode hold gives
the same five paths as func mode in each level, since the flops' data hold does not
depend on ``scan_en``.

Final revision, release 1.0 (run r23) and final_eco1 (run r25). The same endpoints in both;
where the slack differs, both are given.

.. list-table:: Final revision, setup at SS, func
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``srca_data[234]`` to the stage's ``source[234]``
     - ingress stage, source A
     - 21.6 and 21.1
     - the 370 ps input budget, then 244 ps of hold cells on the input
     - hold the port registers on a later clock leaf, so that they need fewer hold cells
   * - sequencer ``at_a[6]`` to landing A entry 0 gate enable
     - landing FIFO A
     - 22.0
     - 473 ps of logic, then the gate's 120 ps clock lead
     - register the entry's write enable a cycle earlier, or hang the gate lower in the tree
   * - sequencer ``at_b[13]`` to ``current_b[22]``
     - sequencer
     - 23.6
     - 614 ps of logic in 17 cells (fanout 25), then 25 ps of wire
     - split the operation-pointer compare, or clone ``at_b[13]``
   * - the same start to ``current_b[21]``
     - sequencer
     - 23.6
     - as above
     - as above
   * - the same start to ``current_b[23]``
     - sequencer
     - 23.7 and 23.6
     - as above
     - as above

.. list-table:: Final revision, setup at SS, shift
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``axi_rst_n`` to its first synchronizer stage
     - AXI reset
     - 669.3
     - the 741 ps reset bound; one delay cell is half of the 45 ps path
     - nothing
   * - ``rst_n`` to its first synchronizer stage
     - core reset
     - 670.7
     - as above
     - nothing
   * - ``op_valid`` to ``op_ready_q``
     - operation decoder
     - 7595.7 and 7595.2
     - the 2 ns shift budget; two hold cells on the input
     - nothing
   * - ``op_valid`` to ``reserved[2]``
     - operation decoder
     - 7598.0 and 7597.5
     - as above
     - nothing
   * - ``scan_in[8]`` to channel B bank 4 ``data_q[0]``
     - channel B
     - 7608.0 and 7607.4
     - the 2 ns shift budget
     - nothing

.. list-table:: Final revision, hold at FF, func and shift
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``g_store[0].entry[224]`` to ``dst_data[152]``
     - egress
     - 2.3
     - 23.0 ps of clock skew: ``dst_data`` hangs on the head gate's branch, about 29 ps after the store's; 40 ps of data in two cells, no hold cell
     - balance the head gate's branch (its buffer adds 39 ps) rather than pad 136 ``dst_data`` bits
   * - ``entry[295]`` to ``dst_data[223]``
     - egress
     - 2.4
     - 24.8 ps of skew, as above
     - as above
   * - ``entry[282]`` to ``dst_data[210]``
     - egress
     - 2.5
     - 23.9 ps of skew
     - as above
   * - ``entry[234]`` to ``dst_data[162]``
     - egress
     - 3.1
     - 22.5 ps of skew
     - as above
   * - ``entry[279]`` to ``dst_data[207]``
     - egress
     - 3.2
     - 24.3 ps of skew
     - as above

Base revision, eco1 (run r25). Release 1.0's paths are the same within 0.1 ps (run r23).

.. list-table:: eco1, setup at SS, func
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``dst_ready`` to the egress head gate's enable
     - egress
     - 17.3
     - the 330 ps input budget, then the gate's 203 ps clock lead
     - hang the head gate lower in the tree, or register ``dst_ready`` first
   * - gather control ``fifo_read_slot`` to ``next_head_b[8]``
     - gather control
     - 21.8
     - 653 ps of logic in 20 cells, then 23 ps of skew
     - restructure the ``next_head_b`` select
   * - the same start to ``next_head_b[19]``
     - gather control
     - 22.0
     - as above
     - as above
   * - landing B ``read_sel[2]`` to width stage ``held[147]``
     - width stage
     - 23.6
     - 601 ps of logic, then 46 ps of wire over a long haul
     - place or clone the read-select buffers nearer ``g_source[1]``
   * - landing B ``read_sel[4]`` to ``held[660]``
     - width stage
     - 24.1
     - 595 ps of logic, then 44 ps of wire
     - as above

.. list-table:: eco1, setup at SS, shift
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - ``rst_n`` to its first synchronizer stage
     - core reset
     - 672.2
     - the 741 ps reset bound
     - nothing
   * - ``axi_rst_n`` to its first synchronizer stage
     - AXI reset
     - 677.5
     - as above
     - nothing
   * - ``dst_ready`` to the egress head gate's enable
     - egress
     - 7606.3
     - the 2 ns shift budget
     - nothing
   * - ``dst_ready`` to ``store_count[2]``
     - egress
     - 7619.3
     - as above
     - nothing
   * - ``op_valid`` to ``reserved[2]``
     - operation decoder
     - 7629.2
     - as above
     - nothing

.. list-table:: eco1, hold at FF, func and shift
   :header-rows: 1
   :widths: 30 12 10 24 24

   * - Start to end
     - Unit
     - Slack (ps)
     - What limits it
     - What to change next
   * - channel B bank 7 ``data_q[60]`` to ``g_counter[3].count[14]`` scan input
     - register block
     - 9.2
     - 11.7 ps of skew on a scan hop between clock leaves
     - order the chain so that this hop stays on one leaf
   * - channel B bank 13 ``data_q[0]`` to bank 4 ``mask_q[7]`` scan input
     - channel B
     - 9.2
     - 11.2 ps of skew on a scan hop
     - as above
   * - channel B bank 0 ``data_q[60]`` to gather lane 3 ``part[3]`` scan input
     - channel B
     - 9.7
     - 11.3 ps of skew on a scan hop
     - as above
   * - gather control ``next_head_b[57]`` to ``head_b[57]``
     - gather control
     - 10.0
     - 15.8 ps of skew
     - none needed at 10 ps
   * - ``axi_wdata[7]`` to ``write_data[7]``
     - AXI slave
     - 10.0
     - 21.2 ps of skew, covered by two hold cells (30 ps)
     - none needed at 10 ps

Not checked
===========

``make signoff-1.0`` was not run at this commit; release 1.0's verdicts are those of run
r23, and both release 1.0 layouts of runs r24 and r25 have r23's DEF byte for byte. The
change's own timing figures come from the project's extraction, which reads about 8%
more wire capacitance than the sign-off's; the sign-off's figures above are the
judgement.
