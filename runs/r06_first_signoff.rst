=============================
r06: first whole sign-off run
=============================

``signoff run signoff/pzu.toml`` on the routed layout of r05 (RTL 328ef66, flow up to
0bbca96), both modes (func, shift) at SS, TT and FF. Excerpt of the report:

.. code-block:: text

   PASS  lock, design, bench, coverage, size, placement, grid, macros, lvs,
         electrical, corners, slack, drc, routing
   N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
   ERROR rtl, structure, crossings, equiv, gatesim (final netlist), power, ir
         yosys exited with 1: final.v:273906: ERROR: Cannot add cell
         `\scan_en_tree_0_100' because a signal with the same name was already created
   FAIL  parasitics  606 of 90991 loaded nets have no or partial parasitics:
         scan_en_tree_0_100, scan_en_tree_0_103, ...
   FAIL  mutants     25 of 30 caught (at least 85%); control mutants 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack func SS / TT / FF
     - +25.6 / +122.2 / +169.6 ps
   * - Hold slack func SS / TT / FF
     - +9.0 / +8.0 / +2.2 ps
   * - Setup / hold slack shift, worst
     - +680.3 / +2.2 ps
   * - Clock latency, skew, port skew, clock slew
     - 343.0 ps, 48.6 ps, 24.3 ps, 47.4 ps
   * - Coverage, lines and branches
     - 100% and 100%
   * - Router violations, DRC violations
     - 0, 0 (67,102 markers in 14 rules that stock blocks also break, not judged)
   * - Die
     - 123.12 x 246.24 um (aspect 2.00)
   * - Placed cells
     - 87,680

Diagnosis and fixes
===================

* Every netlist-reading check stopped on one fault of the flow: the scan-enable tree
  script gave each buffer and its output net the same name, which the written Verilog
  cannot hold. The 606 parasitics misses are the same nets. Fixed by naming the nets
  ``scan_en_branch_*`` (commit 1d52826); the next run repeats the checks.
* Mutants: of the five survivors, three change no output in any cycle (a reset value of
  a pipeline field, a bank's write-enable register stuck at 1, and a B' row bit that only
  A-stream beats use, which never read B' rows above 1). The other two add one cycle to
  a first beat; the bench now checks the exact first-beat latency, which the
  specification states.
* The four-state reset check (``make xcheck``) found ``dst_be`` and ``dst_idx`` unknown
  from reset until the first beat: the beat pipeline's byte enables and index were not
  reset. Fixed in commit 29b7602.

Not judged in this run: power and static IR drop (stopped by the netlist fault), and
equivalence.
