===================================
r12: make signoff, SIGNOFF PASS
===================================

``make signoff`` in a fresh clone at commit cc75e7c, from an empty build folder, with the
scan enable loads hung again after the tree (r10's fix). The layout took 6 minutes and the
whole sign-off 36. Every step passed. The layout is the same as that of run r11 in the
main build, figure for figure.

.. image:: images/r12_routed.png
   :width: 300

Excerpt of the report:

.. code-block:: text

   PASS  structure    7 of 7      PASS  crossings    3 of 3      PASS  equiv        6 of 6
   PASS  bench       14 of 14     PASS  coverage     3 of 3      PASS  mutants      2 of 2
   PASS  electrical  13 of 13     PASS  slack       36 of 36     PASS  clocks      16 of 16
   PASS  gatesim     20 of 20     PASS  power        4 of 4      PASS  ir           2 of 2
   PASS  lvs          7 of 7      PASS  drc          3 of 3      PASS  routing      5 of 5
   PASS  goals        8 of 8      PASS  sdc         21 of 21     PASS  constrained 19 of 19
   N/A   lock         there is no folder of locked limits beside the checkout, so nothing was compared
   N/A   antenna      the kit has no antenna rules
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pzu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: whole-signoff passed in 2161 s
   signoff: check-flow, checks, layout-figures, equiv, scan-sim and xcheck passed
   signoff: failed: none

The clone stands outside the folder that holds the locked limits, so the lock item did
not run here. It compares only the limits file, which is unchanged since it passed in
run r07 in the main checkout.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack func SS / TT / FF
     - +21.6 / +120.0 / +158.3 ps
   * - Hold slack func SS / TT / FF
     - +16.0 / +9.6 / +5.3 ps (FF: a scan input in gather channel B)
   * - Setup / hold slack shift, worst
     - +676.0 / +5.3 ps
   * - Worst slew at SS
     - 0.3141 ns at ``scan_en_tree_1_14/A`` (limit 0.32)
   * - Clock latency, skew, port-register skew, clock slew (TT)
     - 346.3 ps, 42.5 ps, 16.1 ps (limit 37.05), 39.5 ps
   * - Static IR drop, VDD / VSS
     - 1.55% (9.78 mV at a column 4 macro) / 1.38%
   * - Power at SS, of which leakage
     - 343.4 mW, 6.0 mW
   * - Die, placed cells, standard-cell area
     - 122.85 x 245.70 um, 86,058, 13,119 um2
   * - Wire length, vias
     - 1,240,000 um, 1,232,236
   * - Router and DRC violations
     - 0, 0 (100,812 markers in rules that stock blocks also break, not judged)
   * - Coverage, mutants
     - 100% lines and branches, 27 of 30 (90%)

.. list-table:: Figures of the project's scripts on the same layout
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization, netlist after scan swap and taps (sizing)
     - 53.60%
   * - Routed standard cells over the core less macros
     - 62.91%, 17.4% over the netlist and taps
   * - SLVT share
     - 12.3% of 86,058 cells
   * - Macro input hold, flow, fast corner
     - +31.8 ps
   * - Macro branch ahead of the bank registers, fast / slow
     - 69.3 / 141.7 ps from the latest macro pin
   * - ``clk`` register arrival spread, fast / slow
     - 33.9 / 47.4 ps
   * - Highest signal use of the free tracks over a macro column
     - 75.8%, column 1 on M6 (column 4: 27.0%)
   * - Flow's own worst slack, slow setup / fast hold
     - +13.6 / +3.4 ps

Weak points: hold at FF has 5.3 ps, and the worst slew 6 ps, in hand. The flow's own
figures are the more cautious ones (setup 8 ps and hold 2 ps under the sign-off's).
