===============================================================
r21: final revision, setup repair after the last global reroute
===============================================================

``make REVISION=final route`` in the main build, at commit 24a8549 with one trial change that
was not committed: a hook after global routing (``POST_GLOBAL_ROUTE_TCL``) that repaired setup
once more on global-route parasitics after the flow's last incremental reroute, routed the
changed nets again and reported the stage afresh for the route gate. The floorplan, placement
and tree stages came out byte for byte as in r20 (same database checksums up to the tree
stage, which holds r20's scan_out inverter).

Cause read from r20's global-route log before the trial: the repair after global routing met
setup (+15.5 ps), then padded 1,070 hold misses at the stage's port registers
(``u_stage.source[*]``, up to -52 ps at the fast corner) with 556 hold buffers, which left the
worst setup slack at -9.8 ps; the incremental route that follows then rerouted the nets
around an overflow of 10,666 tracks in the west region, and the stage's conversion path
read -40.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (commit c2167b6)
     - This run
   * - Setup after the flow's repair, before the reroute
     - -9.8 ps
     - -9.8 ps
   * - Setup after the added repair, before its reroute
     - n/a
     - +1.6 ps
   * - Overflow left by the incremental route, then rerouted
     - 10,666 tracks
     - 11,274 tracks
   * - Setup at global route (the gate's figure)
     - -40.5 ps, stage conversion path
     - -67.2 ps, ``srcb_data[252]`` into ``u_landing_b.u_stage.source[252]``

The added repair did what it was asked, but its own reroute around the overflow moved other
nets by as much again: each incremental route in the congested west region shifts the
ingress paths by 30 to 60 ps, so repair on global-route parasitics does not converge there.
The hook was withdrawn. The next run (r22) keeps the layout that r19 signed off by moving the
scan_out polarity fix out of the tree stage, where one added cell reshuffled the whole
ingress, into an ECO on the routed database.

.. code-block:: text

   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 1.620 to -9.842.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 11274. Rerouting them with the nets around the congestion, in up to 50 passes.
   route: setup slack -67.2 ps at global route
