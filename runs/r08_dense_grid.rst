=========================================
r08: dense grid and the fast-corner ports
=========================================

``make final`` at commit 005c560: the power grid of r07's trials (M7 at 7.2 um, M8 at
5.4 um, M9 at 10.8 um, macro M5 at 1.08 um) and repair with 10% in hand for slew and
load. RTL 29b7602.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 layout
     - r08
   * - Setup WNS slow, after the tree / at global route / routed
     - not recorded / not recorded / +18.9 ps
     - +10.3 / -17.6 / +14.8 ps
   * - Hold WNS fast, routed
     - +2.8 ps
     - -5.9 ps (TNS -239.4 ps)
   * - ``clk`` register arrival spread, fast, tree / routed
     - not recorded / 30.4 ps
     - 16.5 / 47.0 ps
   * - Macro branch lead at the fast corner, routed
     - 52.0 ps
     - 74.7 ps
   * - Macro input hold, fast, routed
     - 13.3 ps
     - 32.6 ps
   * - Hold buffers after the tree / after global route
     - not counted
     - 13,625 / 4,419

The grid cost no routing: detailed routing ended with no violation after 88 s.

Hold at the fast corner
=======================

Every failing path runs from a source-beat input (``srca_data``, ``srcb_data``) into a
landing register, whose clock arrives about 49 ps after the fast corner's mean on
extracted wires. The route stage's repair had reported hold +7.0 ps, and so did a
session that loaded both corners and the same extraction. In a session with the fast
corner alone, as the sign-off times it, the same paths missed by 5.9 ps.

The port budgets count from a reference register that the sign-off's constraint helper
picks: with one corner loaded, the register nearest that corner's mean; with two, the
register that is nearest both means at once. That register was
``u_ingress.u_landing_a.g_entry[0].held[448]``, 199.3 ps at the fast corner against a
mean of 183.5 ps, so every input port looked 16 ps later than the sign-off sees it.

Fix: a hold ECO on the routed database in a session with the fast corner alone, before
the fill cells are laid again (``make route``, commits fd47c0e and bd8c117).

Seen but not mended here: 6,162 scan inputs and 1,996 data inputs end chains of hold
buffers (18,000 buffers in all). Most of them mend the scan paths between neighbouring
flops of a chain that sit on different clock leaves.
