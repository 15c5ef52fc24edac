=====================================================
Run r35: the speed grade's RTL rounds and closure
=====================================================

Run r35 follows run r34. It judges a second round of the speed grade's RTL, lays out the
first round's RTL with two flow changes found from its paths, and times the result with
the sign-off's slack, clocks and electrical checks. Layouts ran with 7 threads, RTL
trials with 4.

Second RTL round
================

The second round (commit cc54517) retimed gather control to step running byte distances,
gave the width stage one of 27 routes that the sequencer registers for both outcomes of
its decision, registered the sequencer's ranks the same way, and copied wide selects per
lane, per channel and per quarter of the egress. Every unit placed at -13.5 ps or better
(against -53.4 ps for the first round), and the bench, 30 of 30 mutants and 100% coverage
passed. Its layout (trial 4) overflowed global routing by 2,895 gcell edges, in the west
region and along the west side of the first macro column, where the channel copies of the
candidate selects, held out of the channel fences, ran to their loads; setup was -58.8 ps
at global route (``u_gather_ctrl.cand_bank[41]`` to channel A's candidates). Forced on
(trial 4b), detailed routing stood above 230 violations after 22 passes and was stopped.
A narrower round on the first RTL that took only gather control's running distances
placed gather control at +34.4 ps but the ingress at -125.1 ps, with 606 edges over in
the trial route; it was not laid out. The level stays on the first round's RTL
(commit c125e26), whose mutants are 29 of 30 and control 20 of 20, coverage 100% and
faults 15 of 16 (the uncaught one is pending).

Flow changes
============

Run r34's trial 3 ended at -10.4 ps with 53 failing endpoints (``make endpoint-table``):
``dst_ready`` into the egress head gate's enable (-10.4 ps), the landing clamp flags
(-9.7 ps, logic), gather control (-4.9 ps) and 28 source inputs (-3.9 ps), which carried
up to 210 ps of hold cells at the slow corner. The port-register skew was 45.8 ps at the
slow corner, on the 584 destination registers below the head gate, against 33.3 ps.
Trial 5 took two changes for the level: the head gate is sized up from ``ICGx1`` to
``ICGx4`` before the tree, so that its subtree is shallower, and the source lanes' gates
are hung 20 ps ahead of the mean instead of 5, so that their inputs need fewer hold cells
and the clamp paths launch earlier.

.. list-table:: Trial 5 against trial 3 (flow's timing with the sign-off's port conditions and margins)
   :header-rows: 1

   * - Figure
     - Trial 3
     - Trial 5
   * - Setup at the tree stage, slow corner
     - -9.1 ps
     - -0.4 ps
   * - Global route: setup, edges over
     - -44.5 ps, 251
     - -21.8 ps, 283
   * - After the routed ECOs: setup at SS, hold at FF
     - -10.4 ps (53 endpoints), +3.8 ps
     - -6.8 ps (6 endpoints), +4.8 ps
   * - Port-register skew at SS (flow's extraction)
     - 45.8 ps (destination registers late)
     - 33.3 ps (a source register early)

Detailed routing of trial 5 left one end-of-line keep-out at a channel A register's pin on
M2, which the new routed violation ECO (``tools/eco_drc.tcl``) cleared by moving the
register two sites and routing its nets again.

Sign-off timing of trial 5
==========================

``signoff run signoff/pzu_final_1500.toml --only slack,clocks,electrical`` on trial 5::

    PASS  electrical   13 of 13 items passed, 308 s
    FAIL  slack        35 of 36 items passed, 309 s
            fail setup/func/SS: -0.003241 ns (at least 0), dst_ready to u_egress.u_head_gate.u_cell/ENA; 1 of 42630 endpoints miss, by 0.003241 ns in all

Every other setup and hold check passes at every corner and mode. The one miss is the
head gate's enable: ``dst_ready`` comes 330 ps after the sign-off's reference register
(377.3 ps), passes a port buffer, a NOR2, an AND2x6 and an INVx11 over about 115 um to the
gate, whose clock arrives at 213.4 ps, and the gate takes 51.2 ps of setup. Sizing the
gate or the enable's cells gained nothing in the layout tool's timer (each within 1 ps,
the wires dominating). Delaying the gate's own clock buffer delays its 584 registers by
more than the gate (BUFx2 in place of BUFx6f: gate +6.2 ps, registers +8.5 ps), so the
gain is bounded by the port-register skew on the destination registers.

Attempts on the head gate's enable
==================================

Three attempts on the routed layout came first, each judged in the layout tool's timer
with the sign-off's port conditions and margins:

.. list-table:: Attempts on ``dst_ready`` into the head gate's enable
   :header-rows: 1
   :widths: 40 20 40

   * - Attempt
     - Enable
     - Destination registers (slow corner, port-register skew)
   * - ``ICGx4`` in place of ``ICGx1`` before the tree (trial 5)
     - -10.4 to -6.8 ps (sign-off -3.2 ps)
     - +25.7 ps, within 33.3
   * - slower buffer on the gate's clock after routing (``BUFx2`` for ``BUFx6f``, trial 6)
     - met (the ECOs ended at -3.2 ps on the clamp flags)
     - +41.4 ps, 287 registers over the limit
   * - gate moved 20 to 50 um toward the pin (probes on trial 5's database)
     - +15 to +32 ps against the unmoved gate
     - 29 to 73 ps later

Every clock-side gain on the enable was paid at least in full on the 584 registers below
the gate, whose subtree is what clocks the gate early. A fourth attempt gave the head one
gate for each quarter of the destination lanes in the RTL (commit da6dcfb; bench 16 of 16,
mutants 29 of 30 and 20 of 20, coverage 100%), each placed at its registers' mean place.
Its layout (trial 7) overflowed only 53 edges, but the bottom quarter's gate stands
208 um from the ``dst_ready`` pin, and its enable ended at -28.8 ps; the new placement
also left 187 source inputs short by up to 21.1 ps, behind up to 218 ps of hold cells.
After the routed ECOs trial 7 stood at -26.4 ps against trial 5's -6.8 ps, so the level
returned to the first RTL with one sized gate (trial 5's configuration, rebuilt as
trial 9), and the enable's 3.2 ps at the sign-off stays a listed miss. A trial of clamp
useful skew on trial 7's RTL (trial 8) was stopped with it.
