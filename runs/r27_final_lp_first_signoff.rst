==================================================
r27: power-recovery revision, first whole sign-off
==================================================

``signoff run signoff/pzu_final_lp.toml`` in the main build, on the layout of run r26's last
trial (run 9: the flow of commit d841219), without ``--record``, 48 minutes and 30 checks
passed. The verdict was SIGNOFF FAIL on the record check alone, which had no row of the
level in ``runs/signoff.csv`` to compare with, as expected of a run without ``--record``;
every other check passed, the eleven faults and the frozen table among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - final_eco1 (release 1.1, run r25)
     - final_lp (this run)
   * - Power at SS on the workload (goal 160 mW)
     - 343.8 mW
     - 136.7 mW
   * - Staging macros (their Liberty plus the assumed 2.5 mW each)
     - 317.1 mW
     - 110.7 mW
   * - Setup at SS, func
     - +21.1 ps
     - +18.3 ps
   * - Hold at FF, both modes
     - +2.3 ps (egress store into the output registers)
     - +2.5 ps (``srca_data[27]`` into its landing register)
   * - Port-register skew (limit 37.05 ps)
     - 34.7 ps
     - 33.6 ps (``u_landing_b`` source register 385, early)
   * - Static IR drop, VDD and VSS
     - 1.55%, 1.41%
     - 1.52%, 1.47%
   * - Mutants, all and control (bars 85% and 70%)
     - 28 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - Faults caught by the bench
     - none configured
     - 11 of 11

The macros' power in the sign-off's instance list is 0.93 to 1.02 mW each, against
7.40 to 7.42 mW in run r25, where every macro clock pin saw every edge. A gate held on
puts its macro's pin back on every edge, about 3.6 mW more on that one macro, and leaves
the function as it was; this is how such a fault shows, and no fault entry can plant it
without a new layout.

The egress store-to-output paths, release 1.1's thinnest hold, are no longer among the
worst: the extra margin under the head gate in the fast-corner ECO lifted them. The thinnest
hold is now on the source port inputs (2.5 ps), where the flow's ECO aims for 3 ps on its
own extraction. The mutants that survived:

* ``pzu_gather_ctrl.sv`` lines 161 and 470, the two survivors of release 1.0;
* ``wrote_q`` inverted in one bank, and in another (control draw) ``wrote_q`` inverted or
  stuck at 1. These change which idle edges reach the write clock. Only two equal writes
  to one row exactly two cycles apart, with an idle cycle between, show it at the macro
  model's check, and the locked bench has no such pair;
* the write gate's clock pin inverted in one bank, which moves the macro's write to the
  falling edge. In the bench's zero-delay simulation the write data is stable over the
  whole cycle, so only timing can see it.

The bench is locked, so these stay as listed weaknesses.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 274 s
   PASS  power        4 of 4 items passed, 601 s
   PASS  clocks       16 of 16 items passed, 2190 s
   PASS  faults       11 of 11 items passed, 274 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF FAIL pzu_final_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
