========
Run records
========

Each row is a run that decided something. Times are in ps at the slow corner with 5% OCV
and the specification's uncertainty; before the clock tree, clocks are ideal. Area is
the standard-cell area after the scan swap.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 8758fb5
     - synthesis
     - -85.6 (estimate)
     - -10,666
     - n/a
     - n/a
     - n/a
     - 12,631
     - r01_trial_synthesis.rst
   * - r02
     - 8758fb5
     - placement, global-route estimate
     - 0 (GR -353)
     - 0 (GR -8,000)
     - +10.9
     - 47,345
     - not routed
     - 13,373 placed
     - r02_first_placement.rst
