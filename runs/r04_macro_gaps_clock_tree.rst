================================================
r04: macro gaps, two corners and the clock trees
================================================

Commits 76597f6 (1.5 um between stacked macros, for M2 and M4 tracks across the
columns) and 2dea6ec (clock trees with an early macro branch, repair at the slow and fast
corners), RTL 328ef66.

The die is still sized from the standard-cell area, so the taller columns (234.66 um)
leave a north strip of 7.3 um, and the channels come out at 17.55 and 17.01 um at 55%
fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Nets across column 1 / 2 / 3
     - 2,044 / 2,077 / 2,049
     - 2,139 / 2,122 / 2,076
   * - Global-route overflow with a 25% reserve on every layer, total (M6)
     - 23,038 (8,541)
     - 13,132 (2,286)
   * - Setup WNS at placement / at the global-route estimate
     - n/a / -141.9 ps
     - -38.1 / -189.8 ps
   * - Setup / hold WNS after the tree and repair (slow corner)
     - not run
     - +0.2 / +12.2 ps (fast: +165.0 / +2.5 ps)

.. image:: images/r04_congestion.png
   :width: 200

The picture is the placer's estimated congestion (RUDY) of the r04 placement.

Clock trees
===========

The 64 macro clock pins are taken off ``clk`` before the tree is built and, after the
register tree, hang on a 43-buffer branch from near the ``clk`` pin, so they are clocked
early without delay cells at the 4,544 macro inputs (the review's R11). One buffer
behind the port delays the register tree, and nine buffers delay ``axi_clk`` to meet
``clk`` at the register block.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (mean)
     - clk spread
     - axi_clk insertion
     - axi_clk minus clk at the register block
     - macro branch lead (latest pin)
   * - slow
     - 325.9 ps
     - 22.1 ps
     - 325.4 ps
     - +1.2 ps
     - 129.1 ps
   * - fast
     - 198.2 ps
     - 17.7 ps
     - 188.9 ps
     - -5.7 ps
     - 67.0 ps

The macro lead meets the 45 ps asked for at the fast corner. Figures at this stage use
placement parasitics; r05 gives them on extracted wires.

A first attempt stopped in placement: with both corners loaded, repair put a CKINVDC
inverter on ``scan_en``, which the scan-enable tree script took for a sink. Repeaters are
now recognized by their Liberty function (commit 112ca71).
