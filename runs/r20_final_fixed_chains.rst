===========================================================
r20: final revision with the scan_out polarity fix, rebuilt
===========================================================

``make REVISION=final final`` in the main build at commit c2167b6, from the clock tree
on, since only the scan restitch changed. The restitch added one inverter, at the tail of
chain 9, and the stages after it moved accordingly.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (commit 921c580)
     - This run (commit c2167b6)
   * - Setup at global route
     - -20.4 ps
     - -40.5 ps, on ``u_landing_b.u_stage.source[5]`` into ``g_entry[1].held[6]``
   * - Detailed routing
     - 0 violations after 3 passes
     - 0 violations after about 45 passes, routed setup -50.6 ps
   * - Scan-shift simulation of the tree-stage netlist
     - chain 9 inverted at ``scan_out``
     - SCAN SHIFT PASS, chain 9 without a mismatch
   * - Floorplan check with the final revision's chain limit of 1,170
     - failed at 1,155
     - PASS

The global-route slack missed the flow's floor of -37 ps, so the route was run with the
floor lifted on the command line (``ROUTE_SLACK_FLOOR=-60``). A floor of -45 ps for the
final revision, set in commit 3f0160d from r19's gain of 42 ps between global routing and
sign-off, is taken back, since this layout lost 10 ps instead.

Detailed routing reached 0 violations after about 45 passes, where r19's layout did after
three. The routed layout then read -50.6 ps of setup at the slow corner, with 15 pins at
or over a limit, and six rounds of repair on the routed database brought it only to
-49.8 ps with 5 pins over. The run was stopped there, before the hold ECO, the GDS and the
sign-off. The one added inverter moved the tree stage's legalization and repair enough
that the stage path into the landing FIFO, which r19 closed with +21.6 ps at sign-off,
missed by 40 to 50 ps, so the final revision at commit c2167b6 and later is not signed
off. The layout that passed the sign-off is r19's, at commit 921c580. The scan-shift
simulation and the floorplan check above ran on this run's tree stage only.

.. code-block:: text

   route: setup slack -40.5 ps at global route
   [INFO RCX-0910] Routed: setup slack -50.556, total -3180.009, hold slack 9.568, pins at or over limits 15.
   [INFO RCX-0911] Round 6 kept: setup slack -49.767, total -2800.485, hold slack 9.568, pins at or over limits 5.
