==================================================
Run r34: first layouts of the speed grade
==================================================

Run r34 lays out level ``final_1500`` four times at commits 9501464 to e042a64, to try the
flow's new sign-off timing in the tree stage and the routed ECOs and to judge the first
RTL patch. Each trial ran ``make REVISION=final_1500 final`` with 7 threads in the main
build folder; trials 2 and 3 raised the route step's floors on the command line
(``ROUTE_SLACK_FLOOR=-60 ROUTE_OVERFLOW_CEILING=400``) to see the stages after global
routing. None of these layouts is kept.

.. list-table:: Trials
   :header-rows: 1
   :widths: 8 22 14 18 14 24

   * - Trial
     - RTL and flow
     - Placed worst (ps)
     - Global route: setup (ps), edges over
     - Routed after ECOs (ps)
     - Stopped by
   * - 0
     - ``final_lp``'s RTL at 666 ps; the tree's repair with port delays stated as numbers
     - -31.1
     - -15.3, 2,186
     - not reached
     - overflow above 250 edges
   * - 1
     - RTL patch of c125e26; as trial 0
     - -53.4
     - -37.3, 22
     - not reached
     - setup below -37 ps
   * - 2
     - as trial 1; the tree's repair keeps each port's reference register (7d1f710)
     - -53.4
     - -44.5, 251
     - see trial 3
     - setup below -37 ps
   * - 3
     - trial 2's routed database; ECOs extract before the port conditions (e042a64, then
       -for_timing)
     - -53.4
     - -44.5, 251
     - setup -10.6 slow, hold +3.0 fast, +27.6 slow
     - finished the ECOs

Placed and global-route figures are the flow's, at the slow corner with the level's
uncertainty and derates. The routed figures are the ECO sessions' own, on the flow's
extraction with the sign-off's port conditions and the extraction margins of run r29.

Two faults of the new flow settings
===================================

In trial 1 the tree stage's repair, which loads both corners, stated each port delay as
one number: the constraint plus the reference register's arrival, the earliest over both
corners for a minimum delay and the latest for a maximum. The slow corner's hold checks
then counted the inputs from the fast corner's clock, and all source inputs missed hold
by 100 to 234 ps; the repair added hold buffers for them and gave up with 11,139 hold
endpoints at -190 ps. In a two-corner session each port delay now keeps its reference
register and takes only the port margin (7d1f710); the one-corner sessions still state
it as the sign-off does.

In trial 2 the routed ECOs stated the port delays before the design was extracted, so
the reference arrivals carried no wire delay (``clk`` mean 218.5 ps at the slow corner,
357.6 ps once extracted). The slow ECO saw the inputs 119 ps too easy and the outputs as
much too hard, and the fast ECO saw 1,136 source inputs miss hold by 72 ps and added
hundreds of hold buffers. Trial 2's ECO was stopped. The ECO now extracts first when the
level's margins are on (e042a64), and the stage reports of a placed stage estimate wires
first (466d73f). The extraction must reach the timer at once (``-for_timing``), which the
first fix missed; trial 3 ran the corrected ECOs on trial 2's routed database.

::

    signoff_timing: slow, clk reference u_egress.g_store[0].entry[0]$_DFF_P_/CLK, mean 218.5 ps, early 199.5 late 237.4   (before)
    signoff_timing: slow, clk reference u_egress.g_store[1].entry[81]$_DFF_P_/CLK, mean 357.6 ps, early 331.9 late 383.4  (after)
    [INFO RCX-0910] Routed: setup slack -16.929, total -1634.927, hold slack 27.614
    [INFO RCX-0911] Round 1 kept: setup slack -11.699, total -230.116, hold slack 27.614
    [INFO RCX-0910] Routed: setup slack 83.788, total 0.000, hold slack 1.932      (fast)
    [INFO RCX-0910] Routed: setup slack -10.637, total -193.449, hold slack 27.613 (setup ECO)
    [INFO RCX-0910] Routed: setup slack 83.788, total 0.000, hold slack 3.013      (fast, after it)

What it decided
===============

The first RTL patch leaves its worst paths in gather control's next-beat derivation
(``head_a`` to ``rd_row``, -44.5 ps at global route) and the ingress clamp flags, both
logic, so the RTL was worked again before the next layout. With ``final_lp``'s RTL the
tree stage's repair is what overflows global routing (2,186 edges); with the patch the
trial overflow fell to 22 edges. The routed ECOs with the sign-off's port conditions
and margins bring the first patch's layout to -10.6 ps at the slow corner and hold to
+3.0 ps at the fast one, so the flow settings stand. The other sessions of the trials
were not checked against the sign-off; no sign-off ran on any of them.
