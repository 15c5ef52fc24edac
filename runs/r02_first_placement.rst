============================================
r02: first placement on the plan's floorplan
============================================

Run ``make place checks`` at commit 8758fb5 (the netlist of r01). The floorplan script
sized the die from the standard-cell area at 53.5%, placed the 32 banks in four
columns (MY, R0, MY, R0 from west to east), swapped in scan flops, stitched 16 chains
after global placement and placed the design timing-driven.

.. image:: images/r02_placed.png
   :width: 200

.. image:: images/r02_congestion.png
   :width: 200

The second picture is the placer's estimated congestion (RUDY) over the same placement.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 128.52 x 257.04 um, 124.20 x 252.72 um
   * - Utilization (netlist after scan swap and taps)
     - 53.62%
   * - Utilization placed (with repair and scan-enable buffers)
     - 55.96%
   * - SLVT share placed
     - 2.9% of 85,147 cells
   * - Setup WNS / TNS after detailed placement, slow corner, ideal clocks
     - 0 / 0 ps (worst register path +22.6 ps, port paths +70 ps and more)
   * - Hold WNS
     - +10.9 ps
   * - Setup WNS / TNS at the global-route estimate
     - -353 / -8,000 ps
   * - Global-route overflow
     - 47,345 (M6 34,194, M7 4,865, M3 3,815, M5 3,130)

Worst slack into each unit after detailed placement and at the global-route estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Placement (ps)
     - Global route (ps)
   * - u_ingress
     - 22.6
     - -169.6
   * - u_egress
     - 41.4
     - -14.9
   * - u_gather_ctrl
     - 72.1
     - -178.9
   * - u_channel_a
     - 123.8
     - -69.2
   * - u_channel_b
     - 102.4
     - -353.2
   * - u_core_regs
     - 60.9
     - 56.7
   * - u_axi_regs
     - 257.9
     - 252.3

The worst path at placement is a width-stage data register
(``u_ingress.u_width_stage.g_source[1].held[118]``), 672.8 ps into 695.4 ps of budget.
At the global-route estimate the worst paths end on channel B's candidate registers
(``u_channel_b.u_gather.g_lane[3].g_candidate[0].value[18]``, 955 ps arrival).

Density and crossings
=====================

``scripts/region_report.py`` on the placed DEF:

.. code-block:: text

   region        free um2   cells um2  density  largest units (um2)
   west region      11754       6939    59.0%  top 2242, u_channel_a 1937, u_ingress 1377
   channel A         4298       2279    53.0%  u_channel_b 928, top 555, u_channel_a 430
   channel B         4298       1981    46.1%  u_channel_b 1343, top 334, u_gather_ctrl 195
   north strip       3539       2173    61.4%  top 1033, u_ingress 687, u_gather_ctrl 193
   column  x (um)          nets crossing  by first member's unit
        1   54.58- 62.94           2845  top 1682, u_channel_b 632, u_channel_a 505
        2   82.11- 90.47           2760  u_channel_b 1931, top 696, u_channel_a 120
        3   90.47- 98.83           2568  u_channel_b 1658, top 695, u_channel_a 202

Diagnosis
=========

Placed timing meets the period, so the trial target (within about 5% of 741 ps) is met
at placement. The layout is not routable as it stands. The router's tightest spot is
159% at (82.1, 22.8) um, between columns 2 and 3, and M6 carries 72% of the overflow.
The plan's budget of about 1,650 nets a column is exceeded by 60 to 70%, for two
reasons that the region report shows. The placer spread the channels' logic: 1,937 um2
of channel A's cells sit in the west region and 928 um2 of channel B's cells sit in
channel A, so channel nets cross the columns twice. And the read side carried more
than the plan counted: one-hot candidate selects (512 bits) and byte selects (256 bits)
from gather control, and both channels' partial beats (1,024 bits) west to the egress.

Fixes that followed
===================

* RTL (commit 328ef66): nine candidates per channel instead of sixteen, because lane g's
  second candidate is always lane g+1's first; selects sent as bank numbers and byte codes
  and decoded in each channel; channel B's partial beat merged in channel A, so one
  512-bit bus crosses column 1. Synthesis fell from 72,078 to 63,772 cells.
* Floorplan: the channels' cells are fenced into their channels, and gather control is
  kept in the north strip (next run).

Unchecked in this run: clock tree, hold at the fast corner, routing, and the shift mode.
