==========================================================================
r23: make signoff at commit 728220f, both revisions pass, release 1.0
==========================================================================

``make signoff`` in a fresh clone at commit 728220f, beside the main checkout so that the
lock was compared, from an empty build folder. It took 80 minutes: both layouts side by
side, the base revision's whole sign-off (28 minutes), the final revision's (38 minutes),
and each revision's own checks. Every step passed and ``make`` exited 0. ``make views``
then built the hand-off views of both revisions from the same build folder. This run
makes release 1.0.

.. image:: images/r23_final_routed_small.png
   :width: 200

The picture is the routed final revision. Excerpt of the reports and of make:

.. code-block:: text

   SIGNOFF PASS pzu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: base whole-signoff passed in 1682 s
   signoff: base check-flow passed in 10 s
   signoff: base equiv passed in 40 s
   signoff: base scan-sim passed in 12 s
   signoff: base failed: none
   PASS  frozen       4 of 4 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 375 s
   SIGNOFF PASS pzu_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: final whole-signoff passed in 2272 s
   flow gate: 28 passed, 0 failed
   equivalence: build/pzu_final/final/pzu.v, exit 0, 21 s
   SCAN SHIFT PASS
   signoff: final failed: none

Both layouts repeat the earlier ones. The base revision's figures are those of runs r14
and r19. The final revision's layout is r19's up to detailed routing (the same database
checksums through ``5_2_route``), with one inverter added by the routed ECO ahead of
``scan_out[9]``'s port buffer (run r22). ``runs/signoff.csv``, which the sign-off's
``--record`` wrote, came out identical to r19's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
   * - Setup at SS, func and shift
     - +17.3 ps, +672.2 ps
     - +21.6 ps, +669.3 ps
   * - Hold at FF, SS and TT, both modes
     - +9.2 ps, +21.4 ps, +15.3 ps
     - +2.3 ps, +15.7 ps, +8.9 ps
   * - Port-register skew (limit 37.05 ps)
     - 19.1 ps
     - 34.7 ps
   * - Clock skew, latency, worst clock slew
     - 36.3 ps, 310 ps, 33.4 ps
     - 65.2 ps, 332 ps, 40.9 ps
   * - Static IR drop at SS (worst rail)
     - 1.55%
     - 1.55%
   * - Power at SS, with 2.5 mW a macro
     - 344.2 mW
     - 343.8 mW
   * - Placed cells, standard-cell area
     - 85,567, 13,230 um2
     - 107,638, 13,744 um2
   * - Utilization, netlist and taps
     - 53.60%
     - 58.63%
   * - SLVT share
     - 15.7% of 84,878 cells
     - 20.7% of 107,001 cells
   * - Highest track use over a macro column
     - 75.7% of the free M6 tracks
     - 70.6% of the free M6 tracks, column 1
   * - Macro branch ahead of the bank registers at FF
     - 47.3 ps
     - 54.4 ps
   * - Mutants
     - 28 of 30, 20 of 20 in control logic
     - 28 of 30 (one more proved equivalent by the sign-off), 20 of 20 in control logic
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Bench figures
     - narrowing 64 cycles, first beat 10 cycles
     - narrowing 64 cycles, first beat 11 cycles

The final revision's mutant count rose from 27 to 28 of 30 against r19: the sequencer
mutant that stuck the no-beats term of ``stay_b``'s done flag at 0 is now caught by the
illegal run, which times six back-to-back operations without source beats (commit
728220f, rule under Handshakes in the interface). The two survivors left are in the
gather control (``pzu_gather_ctrl.sv`` lines 161 and 470) and are listed in the
Hornet-PZU release notes, section Release 1.0.

A first ``make signoff`` at commit 97f19ad stopped in the base revision's route ECO,
because the polarity script ended with a ``return`` at the top level, which the layout
tool refuses. It was fixed in bf6576f and not recorded further. A second one at bf6576f
was stopped in the base revision's sign-off, since commit 728220f added the test above,
and this run was started from it instead.

The hand-off views were checked only for presence and for one arc: the fast corner's
timing model gives ``dst_valid`` a clock-to-output of 293 to 407 ps, against 521 to
761 ps in the slow one, so each corner's view carries its own delays.
