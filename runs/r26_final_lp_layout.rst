=============================================================
r26: power-recovery revision, first layouts to a closed route
=============================================================

``make REVISION=final_lp`` through the clock tree and the route, in the main build, nine
times between commits 52004c0 and d841219. The first two runs are at the commits named;
the later ones carried the flow changes of d841219 as uncommitted edits, one step at a time,
and d841219 holds them as the last run (run 9) used them. Each run was judged at the clock
tree or at global route before the next change was made. Times are at the slow corner for
setup and the fast corner for hold, from the flow's own reports.

Macro clock gates
=================

Run 1 (52004c0) stopped in the tree stage: the branch step held the 64 gates
(``set_dont_touch``), and the scan enable tree then could not hang their test pins again
(``ODB-0370 Attempt to disconnect term SE of dont_touch instance
u_channel_a.g_bank[7].u_bank.u_read_gate.u_cell``). Only the gate-to-macro nets are held
since. The same run showed the branch 27.7 ps behind the bank registers at the fast corner
(the final revision starts 44.2 ps ahead), so the tree step added seven delay buffers to the
register tree. Global placement had left the gates up to 92.2 um from their macro pins
(eight of them 53 to 92 um away), pulled by their enable and scan enable nets.

Run 3 (1f26fd2) sets each gate in the first sites beside its macro pin before legalization
and holds it there (``flow/macro_gate_place.tcl``). The branch then started 31.2 ps ahead
and took two delay buffers to 61.2 ps; the farthest gate stands 5.6 um from its pin. The
tree stage gave setup +2.8 ps and hold +7.7 ps, and macro input hold 26.1 ps at the fast
corner.

West region
===========

Run 3 stopped at global route with setup -120.6 ps and hold -63.5 ps, and 3,469 gcell edges
over the reserved capacity after the first routes (the final revision's release 1.0 layout
had 162 at that point). The hold miss was a source port register whose clock came through
the port-register buffers hung on a leaf net with 89.9 fF and 74 ps of wire. The overflow lay
on the vertical layers west of x = 45 um, and the source port nets crossed it 3,022 times in
the worst 45 x 30 um box. The source registers stood 42 to 63 um (median) north or south of
their pins after global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over after first routes
     - Setup at global route
     - Edges over at the end
   * - 3
     - gates beside their macros
     - 3,469
     - -120.6 ps
     - 169
   * - 4
     - port register gates tapped by measured arrival, spares held, four new spare units,
       egress hold margin
     - 3,743
     - -78.4 ps
     - 3,213
   * - 5
     - west-edge port registers held at their pins in three 2 um columns through global
       placement
     - 1,367
     - -42.1 ps
     - 51
   * - 6
     - registers held at their pins' height, left at the placer's x
     - 2,777
     - -115.2 ps
     - 846
   * - 7
     - columns 4 um in from the edge, port registers tapped 20 ps early
     - 1,442
     - -25.3 ps
     - 3,614
   * - 8
     - columns at the edge, the lane gates held at their registers' mean place, taps 5 ps
       early
     - 1,367
     - -31.4 ps
     - 129

Run 4's taps put every lane gate within -15 to +2 ps of the mean at the tree, but the
placement was as congested as run 3's, and an output register 48 ps of wire away from its
``dst_be`` pin set the worst path. Holding the port registers at their pins (run 5) halved the
first-route overflow, and the end state fitted. Run 6 kept the placer's x and lost it again.
Run 7 clocked the port registers earlier: the repair after global routing then met 2,755 hold
misses, inserted 1,666 hold buffers into full rows, and the incremental route was left with
3,614 edges over. Its detailed route ended with 64,802 violations at x 0 to 30 um beside the
register columns (``DRT-9910 64802 violations are left after 6 rounds; this layout does not
close``). The route step now also stops when more than 250 edges stay over (the base
revision's release layout routed clean with 224). In run 5 a lane gate's subtree ran from
the gate, left beside its enable logic, to its register column, and launched the registers
70 ps after the mean; run 8 holds each lane gate and the egress head gate at their registers'
mean place.

Route and ECO
=============

Run 8 routed with no violation. Its hold ECOs left setup at -18.6 ps (``u_landing_a`` source
register into ``clamp[3]``, launch 388 ps and capture 324 ps), hold +3.5 ps and macro input
hold +26.2 ps. A setup ECO on the routed database, with rounds for any gain and a 10 ps
margin, was tried on a copy and took its own figure from -18.5 to +10.6 ps. Run 9 is run 8
with that ECO in the flow (the fast-corner hold ECO runs again after it):

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - Run 8
     - Run 9
   * - Setup, slow corner
     - -18.6 ps
     - +3.6 ps
   * - Hold, fast corner
     - +3.5 ps
     - +3.5 ps
   * - Macro input hold, fast corner (floor 10 ps)
     - +26.2 ps
     - +26.2 ps
   * - Macro branch ahead of the bank registers, fast corner
     - 69.9 ps (mean), 59.5 ps (latest pin)
     - 69.9 ps (mean), 59.5 ps (latest pin)
   * - Router violations
     - 0
     - 0
   * - Spare clusters on the routed layout
     - n/a
     - 73 clusters, 949 cells, check passes

From placement to GDS took 12 minutes at 7 threads. The port registers' clocks at the slow
corner in run 8 lie from -36.1 ps (``u_landing_b`` lane 6) to +4.9 ps of the mean, within
the 37.05 ps limit but close to it: the taps are chosen one gate at a time, and the lane 6
registers moved about 20 ps earlier after the tap step as the other gates loaded the same
branch net. This is listed as open in the sign-off record.

.. code-block:: text

   macro_clock_detach: 64 macro clock gates taken off clk, each keeping its net to one macro clock pin
   macro_clock_branch: 11 buffers in three levels for 64 macro clock gates
   port_register_place: 1608 port registers set at their pins, 38.9 um mean move north or south
   grt_overflow: 129 gcell edges over the reserved capacity at global route, ceiling 250
   [INFO RCX-0911] Round 3 kept: setup slack 3.619, total 0.000, hold slack 9.902, pins at or over limits 0.
   stage_report: slow, setup wns 3.6 tns 0.0, hold wns 9.9 tns 0.0
   stage_report: fast, setup wns 153.9 tns 0.0, hold wns 3.5 tns 0.0
