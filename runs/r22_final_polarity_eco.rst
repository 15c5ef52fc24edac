=====================================================================
r22: final revision with the scan_out polarity restored after routing
=====================================================================

``make REVISION=final final`` in the main build at commit 97f19ad. The tree stage's restitch
is again the one that run r19 signed off (no inverter at the tree stage), and the route
stage's ECO restores the polarity of any inverted scan_out on the routed database before the
hold ECO (``route-eco``).

The flow repeated r19's layout exactly up to detailed routing: the databases of every stage
from synthesis to ``5_2_route`` have the same checksums as in r19 (``4_1_cts``
db88965a7c99, ``5_1_grt`` 734abed4e227, ``5_2_route`` d8c992b222c6).

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (commit 921c580)
     - This run
   * - Setup at global route
     - -20.4 ps
     - -20.4 ps
   * - Polarity ECO
     - none (scan_out[9] left inverted)
     - 1 of 16 scan_out ports inverted; one inverter ahead of the port buffer
       ``output2156`` of ``scan_out[9]``, routed with 0 violations
   * - After the hold ECO at the slow and then the fast corner (the layout tool's own extraction)
     - setup +9.0, hold +3.6 slow; hold +5.2 fast
     - setup +9.0, hold +3.6 slow; hold +5.2 fast
   * - Final stage report, slow corner
     - setup +9.0 ps, hold +3.7 ps
     - setup +9.0 ps, hold +3.7 ps
   * - Final stage report, fast corner
     - setup +142.4 ps, hold +5.2 ps
     - setup +142.4 ps, hold +5.2 ps
   * - Macro branch ahead of the bank registers at FF
     - 54.4 ps
     - 54.4 ps

The polarity ECO was first run on a copy of r19's routed database, where it found
``scan_out[9]`` inverted (the fault that r19's scan-shift simulation reported), inserted the
inverter, routed it with 0 violations and found no port left inverted. The base revision's
chains have no inverted scan_out, so the ECO leaves the base database unwritten. The
sign-off of this layout is run r23.

.. code-block:: text

   eco_scan_polarity: 1 of 16 scan_out ports inverted
   eco_scan_polarity: inverter ahead of output2156 on scan_out[9]
   eco_scan_polarity: routed, overflow 0.0 edges 0 violations 0 setup 8.963729858398438 hold -5.451751708984375 tns 0.0
   route: setup slack -20.4 ps at global route
   stage_report: slow, setup wns 9.0 tns 0.0, hold wns 3.7 tns 0.0
   stage_report: fast, setup wns 142.4 tns 0.0, hold wns 5.2 tns 0.0
