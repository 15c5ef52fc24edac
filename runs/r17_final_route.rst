===================================================
r17: final revision routed in the frozen outline
===================================================

``make REVISION=final route`` in the main build at commit a96d5bf, after four trials in
scratch clones that each changed one thing and are described below. This is the third
attempt at the final revision's layout, after r15 (global route overflow) and r16 (lower
reserves, detailed routing did not converge).

Cause
=====

The first stage RTL took 2,260 um2, and the west region, which holds the ingress, width
stage, egress and gather control beside the pins, reached about 80% at placement. Three
changes brought the netlist back near the plan:

* The stage shifts each 64-bit lane once, with an extra position below bit 0 for the
  guard bits, and replaces the positions beyond an element's top by its fill. The fill and
  sticky masks are registered per source a cycle ahead. Synthesized alone, a source's
  stage fell from 1,255 to 972 um2 (commit a357f48).
* The final revision's synthesis takes the small ``xp`` cells, which the base revision
  bars as the platform does. With the new stage, the netlist is 18,268 um2 with them and
  19,392 um2 without them (commit aa75807).
* Each lane's beat registers hang on a clock gate of their own, and the lane gates hang
  two buffers higher in the tree (commits 959afa8 and a96d5bf).

.. list-table:: Synthesis and placement
   :header-rows: 1

   * - Figure
     - Base (r14)
     - Final, first RTL (r15)
     - Final, this run
   * - Synthesized cells
     - 63,589
     - 83,328
     - 91,079
   * - Registers
     - 15,910
     - 17,296
     - 17,534
   * - Area with macros
     - 17,331 um2
     - 19,591 um2
     - 18,275 um2
   * - Utilization, netlist and taps (``check_utilization.py``)
     - 53.60%
     - 64.78%
     - 58.63% (plan 58 +- 3)
   * - Placed standard cells in the west region (x below 52.96 um)
     - 7,127 um2 (58%)
     - 9,427 um2 (77%)
     - 8,604 um2 (70%), trial 1

Trials
======

.. list-table:: One change each, judged at global route and after routing
   :header-rows: 1

   * - Trial
     - Change
     - Global route overflow
     - Setup at global route
     - Routed
   * - 1
     - new stage, xp cells in synthesis and flow, base reserves
     - 33 tracks
     - -37.1 ps
     - 0 violations, setup -28.3 ps: the stage launched 88 ps after the landing entries
       that capture it, below one gate for 600 registers with a three-level tree
   * - 2
     - one clock gate per lane, xp cells barred in the flow
     - 617, then 169 tracks
     - -53.6, then -32.7 ps
     - 0 violations, setup -137.6 ps: the fast-corner hold ECO put two delay cells on
       an egress byte-enable path
   * - 3
     - one clock gate per lane, xp cells in the flow
     - 20 tracks
     - -32.8 ps
     - 0 violations, setup -38.7 ps at a lane's clamp flag, launched 89 ps after
       capture; the tree builder had used 19 delay cells as clock buffers
   * - this run
     - as 3, lane gates two buffers higher, the base revision's clock buffer kinds
     - 44 tracks
     - -4.7 ps
     - 0 violations, setup +1.7 ps, hold +11.2 ps (slow) and +4.3 ps (fast)

Detailed routing went from 57,900 violations after its first pass to 6,940, 126 and 0,
and took 2 minutes 16 seconds. The whole route stage, with global routing, repair on the
routed database and the hold ECO, took 7 minutes 49 seconds on 7 threads. The routed
layout holds 106,403 cells without taps and fill, with 2,550 hold buffers (182 um2),
against 10,905 in the base revision, since port buffers and hold repair take delay cells.

.. code-block:: text

   [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
   route: setup slack -4.7 ps at global route
   [INFO RCX-0910] Routed: setup slack 141.689, total 0.000, hold slack 4.270, pins at or over limits 0.
   stage_report: slow, setup wns 1.7 tns 0.0, hold wns 11.2 tns 0.0
   stage_report: fast, setup wns 141.7 tns 0.0, hold wns 4.3 tns 0.0

What was not checked in this run
================================

The flow's timing is its own extraction with both corners' libraries. The sign-off of
the final revision is a run of its own (r18).
