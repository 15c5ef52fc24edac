=============================================================
r19: make signoff, both revisions SIGNOFF PASS, lock compared
=============================================================

``make signoff`` in a fresh clone at commit 921c580, placed beside the main checkout so
that the lock was compared, from an empty build folder. Both layouts took about 12
minutes side by side. The base revision's whole sign-off took 35 minutes and the final
revision's 46 minutes. Both gave SIGNOFF PASS. Three of the project's own checks failed
on faults of their own, and ``make signoff`` as a whole failed on them. Each is
described below with its fix and the run that checked the fix.

.. image:: images/r19_final_routed.png
   :width: 300

The picture is the routed final revision. Excerpt of the reports and of make:

.. code-block:: text

   SIGNOFF PASS pzu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: base whole-signoff passed in 2125 s
   signoff: base equiv failed in 1 s
   PASS  frozen       4 of 4      PASS  goals       10 of 10     PASS  slack       36 of 36
   PASS  clocks      16 of 16     PASS  equiv        6 of 6      PASS  rtl          6 of 6
   PASS  gatesim     24 of 24     PASS  power        4 of 4      PASS  ir           2 of 2
   PASS  drc          3 of 3      PASS  lvs          7 of 7      PASS  routing      5 of 5
   SIGNOFF PASS pzu_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: final whole-signoff passed in 2755 s
   signoff: final checks failed in 11 s
   signoff: final equiv passed in 65 s
   signoff: final scan-sim failed in 20 s

The base revision came out figure for figure as in run r14 (setup +17.3 ps, hold +9.2 ps,
port-register skew 19.1 ps, 85,567 placed cells), and its tree stage was the same byte
for byte with the changed scan scripts.

Final revision figures
======================

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup at SS, func and shift
     - +21.6 ps, +669.3 ps
   * - Hold at FF and SS, both modes
     - +2.3 ps, +15.7 ps
   * - Port-register skew (limit 37.05 ps)
     - 34.7 ps
   * - Clock skew, latency, worst clock slew
     - 65.2 ps, 332 ps, 40.9 ps
   * - Static IR drop at SS
     - 1.55% VDD, 1.41% VSS
   * - Power at SS, with 2.5 mW a macro
     - 343.8 mW
   * - Placed cells, standard-cell area
     - 107,637, 13,744 um2
   * - Utilization, netlist and taps (``check_utilization.py``)
     - 58.63%, routed 65.52% (65.87% with 637 spare cells)
   * - SLVT share
     - 20.7% of 107,000 cells
   * - Highest track use over a macro column
     - 70.6% of the free M6 tracks, column 1
   * - Macro branch ahead of the bank registers at FF
     - 54.4 ps from the latest macro pin
   * - Router and DRC violations
     - 0 and 0
   * - Mutants, coverage
     - 27 of 30 and 20 of 20 in control logic; 100% of lines and branches
   * - Bench figures
     - narrowing 64 cycles, first beat 11 cycles

Own checks that failed
======================

* The base revision's equivalence step failed at once: its staged synthesis did not
  pass the revision's barred cells, which the synthesis script has read from
  ``SYNTH_DONT_USE`` since commit e72b482. The fix (commit 83cbe24) was pulled into the
  clone while the base revision's sign-off ran, and ``make REVISION=base equiv`` then
  proved the synthesized and final netlists in the same clone (69 s). The final
  revision's equivalence step ran with the fix and passed (65 s).
* The floorplan check failed every ``clk`` chain of the final revision, at 1,164 and
  1,165 flops against the check's limit of 1,155. The 16 scan ports are frozen, so the
  added stage lengthens every chain. The limit for the final revision is now 1,170, and
  the specification's section Scan and clock gating gives the chain lengths (commit
  c2167b6).
* The scan-shift simulation found every bit at ``scan_out[9]`` of the final revision
  inverted. The restitch of commit 6f9bd62 stops at a buffer shared with logic, and on
  chain 9 the repeaters left behind held an inverter. The restitch now adds an inverter
  where the skipped repeaters inverted (commit c2167b6). Run r20 checks this layout.
