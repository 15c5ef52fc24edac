================================================
r32: release 2.1, make signoff at commit f37a8c6
================================================

``make signoff`` in a clean clone beside the main checkout at commit f37a8c6, with an empty
build folder and an environment of ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and a
fresh ``HOME``: the base revision's floorplan, then the two release 1.0 layouts and
``final_lp``'s side by side, then ``eco1`` and ``final_lp`` in turn, each with its whole
sign-off (``--record``) and the project's own checks. It took 99 minutes (5,946 s), and
make ended with exit 0.

.. code-block:: text

   SIGNOFF PASS pzu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco1 whole-signoff passed in 1635 s
   signoff: eco1 failed: none
   PASS  faults       13 of 13 items passed, 274 s
   SIGNOFF PASS pzu_final_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff: final_lp whole-signoff passed in 2780 s
   signoff: final_lp failed: none
   signoff: revisions failed: none

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Sign-off time
     - Own checks, all passed
   * - ``eco1`` (base revision with change 1)
     - SIGNOFF PASS, 29 passed
     - 27 minutes
     - flow gate, checks, figures, paths through the change, equivalence, scan shift,
       four-state reset check
   * - ``final_lp`` (power-recovery revision)
     - SIGNOFF PASS, 30 passed
     - 46 minutes
     - flow gate, checks, figures with the macro input hold floor (26.2 ps, floor 10),
       worst paths, equivalence, scan shift, four-state reset check

The run's own checks are those of run r28. Afterwards, in the same clone,
``make REVISION=final_eco1 final`` rebuilt release 1.1's final level in 63 s, and
``make views`` built the hand-off views of all five levels.

Layouts against release 2.0
===========================

Every layout is byte for byte run r28's DEF, and its GDS the same record for record apart
from the library and structure dates (``scripts/gds_compare.py``).

.. list-table::
   :header-rows: 1

   * - Level
     - DEF (SHA-1, the same in runs r28 and r32)
     - GDS records, equal apart from dates
   * - ``base``
     - 2a1cf32c3a49413193f5e795f4bcc0b782ca6451
     - 18,071,017
   * - ``final``
     - a1a6846bce89507e5e59d2680930d70a673c1a40
     - 23,199,014
   * - ``eco1``
     - 1a70b9c82d7c7f784014fcbf1a79510e0dffd6ee
     - 18,073,500
   * - ``final_eco1``
     - cf761b549191fb484391015d601cd584f94664d4
     - 23,204,012
   * - ``final_lp``
     - 4f8929e6018a9628fd289485d88629963fd8cf30
     - 22,586,816

Figures against release 2.0
===========================

``scripts/figure_table.py --differ`` compared every figure of each level's sign-off report
with run r28's. Only the bench's figures moved: ``final_lp``'s mutants, since the macro
clock check caught its four survivors, and the simulation time of the bench's runs.

.. list-table:: Figures that differ from run r28
   :header-rows: 1

   * - Level
     - Figures (of 104)
     - Figure
     - r28
     - r32
   * - ``eco1``
     - 103 equal, 1 differs
     - ``rtl_simulation_s``
     - 0.705
     - 0.629
   * - ``final_lp``
     - 101 equal, 3 differ
     - ``mutants_percent``
     - 86.6667
     - 93.3333
   * -
     -
     - ``control_mutants_percent``
     - 90
     - 100
   * -
     -
     - ``rtl_simulation_s``
     - 2.123
     - 2.717

Every other figure, timing, power, IR drop, skew and size included, equals run r28's, so
``runs/signoff.csv`` stands as it was and the release 2.0 tables of
``runs/r28_release_2_0.rst`` hold for release 2.1 as well.

.. list-table:: The bench at sign-off
   :header-rows: 1

   * - Level
     - Bench, gate-level runs
     - Lines, branches
     - Mutants, all and control
     - Survivors
   * - ``eco1``
     - 15 of 15, 22 of 22
     - 804 of 804, 255 of 255
     - 28 of 30, 20 of 20
     - 1, 19 (gather control, answered by proofs)
   * - ``final_lp``
     - 16 of 16, 24 of 24
     - 871 of 871, 280 of 280
     - 28 of 30, 20 of 20
     - 1, 27 (gather control, answered by proofs)

``final_lp``'s faults check caught 13 of 13, the eleven of release 2.0 and a write gate and
a read gate held on.

Not run
=======

``make signoff-1.0`` and ``make signoff-1.1`` were not run whole. Their layouts were
rebuilt here byte for byte (``base`` and ``final`` as parents, ``eco1``, and
``final_eco1``), and run r30 judged ``base``, ``final`` and ``final_eco1`` by the
sign-off's function group with the benches of this checkout, which for those levels are
release 2.0's. Their other checks were last run whole in runs r23 and r25.
