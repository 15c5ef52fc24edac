========================
r05: first routed layout
========================

``make final`` (commits up to 0bbca96, RTL 328ef66), from the floorplan to GDS.

Global route
============

A uniform 25% reserve left 20,749 tracks of overflow, none on an edge short of real
tracks. M5 to M7 reach no cell pin, so their reserve was cut to 10% (M4 20%, M2 and M3
25%, flow/global_route_reserve.tcl). Global route then ends at 46 tracks, and after the
stage's repairs 19 gcell edges stay one track over the reserve, none over the real
tracks. Detailed routing absorbed them.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after placement / tree / global-route repair
     - 76,830 / 77,781 / 93,376 (93,453 final)
   * - Standard-cell area final, share of core less macros
     - 13,564 um2, 63.8%
   * - Detailed-route violations by iteration
     - 47,126, 1,515, 556, 193, 12, 0
   * - Wire length, vias
     - 1,322,874 um, 1,302,920

Extracted timing, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - slow, before the routed repair
     - +15.2 ps
     - 0
     - -0.9 ps
     - -0.9 ps
   * - fast, before the routed repair
     - +157.8 ps
     - 0
     - -2.6 ps
     - -4.9 ps
   * - slow, after ``repair_routed_timing`` (hold margin 5 ps)
     - +15.1 ps
     - 0
     - +8.2 ps
     - 0
   * - fast, after ``repair_routed_timing``
     - +157.8 ps
     - 0
     - +5.1 ps
     - 0

The hold misses before the routed repair were scan inputs of candidate and landing
registers. Clocks on extracted wires: ``clk`` 341.1 ps mean with 49.7 ps spread (slow),
206.9 ps and 37.3 ps (fast); macro branch lead 135.8 ps (slow) and 70.9 ps (fast) at
the latest macro pin. The spread grew from 22 ps at the tree to 50 ps on extracted wires.

The placed count (93,453 with taps, buffers and repair) is 17% over the plan's 80,000,
and 64% of the free core area is filled, against the 53.5% at which the die was sized
from the netlist. The utilization target is judged on the netlist after the scan swap, as
the review's R13 defines it.

Open: gather control sits in the north-west of the west region and along column 1, not
in the north strip, which the macro gaps shrank to 7.3 um.
