============================================
r31: make ci in a clean clone, and its steps
============================================

``make ci`` took 24.1 minutes (1,446 s) in a clean clone at commit b60f319 on an otherwise
idle machine, in three steps run one after the other: both layouts with the sources'
sign-off checks beside them (988 s), then each layout's checks (261 s), then change 1 on
the base layout (197 s). The base layout was done long before the power-recovery layout,
yet its checks, its early sign-off (164 s) and change 1 waited for it. CI also ran the
early sign-off on the base revision alone, where the requirements ask for it on every
level.

CI now runs as three chains after the base floorplan (``Makefile``, targets ``ci`` and
``ci-*``):

* The base revision: placement, then its layout and checks with its early sign-off beside
  them, then change 1 (``eco1``) with its early sign-off on the changed routed design
  beside the paths through the change, the checks, equivalence and the scan shift.
* The power-recovery revision: synthesis beside the base floorplan, placement, then its
  layout with its early sign-off on the placed design beside it, then three groups side by
  side: the layout figures, the flow gate and checks, and equivalence, the scan shift and
  the four-state reset check on its netlist.
* The sources: the sign-off's lock, design and bench with mutants and coverage on the base
  revision, lock, design and bench on every other level, the property proofs of gather
  control and their selftest, and the early sign-off of ``final`` and ``final_eco1`` on
  their synthesized netlists.

Each step prints its time and its start from the start of CI, and
``scripts/ci_times.py`` writes the table below from the log (it stops on a step line that
it can't read, which was seen once on a changed line).

Run
===

``.ci/run`` in a clean clone at commit 016755b, with an empty build folder and an empty
environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PDK``, on an otherwise idle
machine (15 cores; no other build or sign-off ran, and CI's own load average peaked at
19.7). It passed in 19.5 minutes
(``make ci`` 1,172 s, 19 min 32 s with the tool check). The base, ``eco1`` and ``final_lp``
layouts that it routed are byte for byte run r28's DEF.

.. code-block:: text

   ci: ci-floorplan passed in 18 s
   ci: ci-chains passed in 1154 s
   ci: 2 passed, 0 failed in 1172 s
   real	19m32.486s

Two more clean runs alone, at commit ef85b59 (documents only since 016755b) and at commit
011cd05, which runs the base chain, the sources' chain and ``final_lp``'s early sign-off
at a lower priority (``nice``), took 21.5 minutes (1,292 s) and 21.8 minutes (1,306 s).
Every step was 5 to 15% slower than in the first run, the power-recovery layout 1,048 s
and 1,095 s against 959 s, its detailed routing 526 s against 456 s in the third, so the
machine's own speed moved by that much between the runs, and the lower priority did not
make up for it. The aim of at most 20 minutes alone was met in one of the three runs.

.. list-table:: Three clean runs alone
   :header-rows: 1

   * - Commit
     - make ci (s)
     - final_lp placement (s)
     - final_lp layout (s)
   * - 016755b
     - 1,172
     - 122
     - 959
   * - ef85b59
     - 1,292
     - 133
     - 1,048
   * - 011cd05
     - 1,306
     - 106
     - 1,095

.. list-table:: Steps of make ci
   :header-rows: 1

   * - Start (s)
     - End (s)
     - Chain
     - Step
     - Time (s)
   * - 0
     - 18
     - base revision
     - ``floorplan``
     - 18
   * - 0
     - 10
     - power-recovery revision
     - ``synth``
     - 10
   * - 18
     - 114
     - base revision
     - ``place``
     - 96
   * - 18
     - 140
     - power-recovery revision
     - ``place``
     - 122
   * - 18
     - 192
     - sources
     - ``ci-signoff``
     - 174
   * - 114
     - 305
     - base revision
     - ``ci-early``
     - 191
   * - 114
     - 406
     - base revision
     - ``layout-base``
     - 292
   * - 140
     - 274
     - power-recovery revision
     - ``ci-early``
     - 134
   * - 140
     - 1099
     - power-recovery revision
     - ``layout-final_lp``
     - 959
   * - 192
     - 231
     - sources
     - ``ci-signoff-final``
     - 39
   * - 231
     - 356
     - sources
     - ``ci-signoff-eco``
     - 125
   * - 356
     - 379
     - sources
     - ``proofs``
     - 23
   * - 379
     - 390
     - sources
     - ``proofs-selftest``
     - 11
   * - 390
     - 402
     - revision final
     - ``synth``
     - 12
   * - 402
     - 475
     - revision final
     - ``ci-early-synth``
     - 73
   * - 406
     - 419
     - base revision
     - ``check-flow``
     - 13
   * - 419
     - 452
     - base revision
     - ``layout-figures``
     - 33
   * - 452
     - 462
     - base revision
     - ``checks``
     - 10
   * - 462
     - 509
     - base revision
     - ``equiv``
     - 47
   * - 475
     - 485
     - revision final_eco1
     - ``synth``
     - 10
   * - 485
     - 555
     - revision final_eco1
     - ``ci-early-synth``
     - 70
   * - 509
     - 522
     - base revision
     - ``scan-sim``
     - 13
   * - 522
     - 523
     - base revision
     - ``xcheck``
     - 1
   * - 523
     - 567
     - change level eco1
     - ``final``
     - 44
   * - 567
     - 576
     - change level eco1
     - ``change-paths``
     - 9
   * - 567
     - 767
     - change level eco1
     - ``ci-early``
     - 200
   * - 576
     - 594
     - change level eco1
     - ``checks``
     - 18
   * - 594
     - 648
     - change level eco1
     - ``equiv``
     - 54
   * - 648
     - 713
     - change level eco1
     - ``equiv-change-selftest``
     - 65
   * - 713
     - 727
     - change level eco1
     - ``scan-sim``
     - 14
   * - 1099
     - 1110
     - power-recovery revision
     - ``check-flow``
     - 11
   * - 1099
     - 1156
     - power-recovery revision
     - ``equiv``
     - 57
   * - 1099
     - 1153
     - power-recovery revision
     - ``layout-figures``
     - 54
   * - 1110
     - 1130
     - power-recovery revision
     - ``checks``
     - 20
   * - 1156
     - 1172
     - power-recovery revision
     - ``scan-sim``
     - 16
   * - 1172
     - 1172
     - power-recovery revision
     - ``xcheck``
     - 0

Where the time goes
===================

The power-recovery chain is the longest, and the others end by 767 s. Its layout takes
959 s of the 1,172. The stages below are read from the times of the files that each one
writes in the same run.

.. list-table:: The power-recovery layout in CI (run r31)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis (beside the base floorplan)
     - 10
   * - Floorplan from the base floorplan
     - 29
   * - Scan swap, global and detailed placement
     - 78
   * - Placement reports and pictures
     - 22
   * - Clock tree, of which 118 s choose the port registers' taps by measured arrival
     - 170
   * - Global route with repair
     - 80
   * - Detailed route, to 0 violations
     - 456
   * - Routed ECOs (scan polarity, hold at both corners, setup, hold again)
     - 205
   * - Fill, GDS, extraction and final reports
     - 43
   * - Figures, checks and netlist steps after the layout
     - 73

Detailed routing of ``final_lp`` takes 7.6 minutes against about one for the base
revision, since the router needs some 20 rounds to clear its violations. The tap search
tries up to 16 taps for each of 16 port-register gates, each with a full wire estimate.
Both decide the released layout, and CI must rebuild exactly that layout, so neither was
changed here. Thread counts stay at 7 a layout for the same reason.

Not changed, and not checked
============================

* CI runs mutants and coverage on the base revision's bench only. The sign-off runs them
  on every level that a release ships (run r30 for this release's bench).
* CI leaves out the whole sign-off, the gate-level simulations, the release 1.0 final
  revision's layout and ``final_eco1``'s, the worst paths, the views and the selftests that
  only ``make signoff`` runs.
* The aim of 20 minutes alone is missed in two of three runs, by up to 1.8 minutes. What
  limits it is ``final_lp``'s layout, which CI must rebuild exactly as released. After the
  third run, detailed routing of that layout's global route with 14 threads in place of 7
  gave the same violation count at each of its 83 reports, in 441 s against 526 s, on an
  idle machine. The routed database was not compared, and CI keeps 7 threads. The speed
  grade's layout will take the power-recovery revision's place in CI as the newest level,
  and its own layout time decides the next figure.
* An earlier trial of this structure (at commit 6551cb5) failed when the power-recovery
  figures and checks, run side by side, both rewrote the base floorplan's layers and one
  removed the other's files. Each make now writes them in a scratch folder of its own
  (commit f4fef7a). Two trials beside other work took 21.1 and 21.7 minutes.
