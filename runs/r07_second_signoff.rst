==============================================
r07: second whole sign-off and the power grid
==============================================

``signoff run signoff/pzu.toml`` on the layout of ``make final`` at commit 9310f25 (RTL
29b7602), both modes at SS, TT and FF. The run took 34 minutes. Excerpt of the report:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]]: axi_bresp[0], axi_rresp[0]
           fail unread_input: 37 unread inputs not listed under [[allow]]: axi_araddr[0], ...
   FAIL  crossings    3 of 4 items passed
           fail reset/rst_n#2: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst load_slew24275/A 0.3275 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.5019 % (at most 3), 53.6 mV at u_channel_a.g_bank[15].u_bank.u_macro
           fail drop/VSS: 8.0406 % (at most 3), 50.7 mV at u_channel_a.g_bank[15].u_bank.u_macro
   PASS  lock, design, bench, coverage, mutants (27 of 30), equiv, rtl, gatesim, power,
         parasitics, placement, size, grid, macros, corners, slack, clocks, lvs, drc, routing
   SIGNOFF FAIL pzu (not signed off)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack func SS / TT / FF
     - +25.5 / +134.8 / +178.8 ps
   * - Hold slack func SS / TT / FF
     - +17.3 / +10.8 / +4.8 ps (FF: ``srcb_data[221]`` into a landing register)
   * - Clock latency, skew, port-register skew, clock slew (TT)
     - 304.4 ps, 36.2 ps, 15.1 ps (limit 37.05), 34.1 ps
   * - Power at SS with the workload's activity
     - 345.4 mW
   * - Static IR drop
     - 8.50% (53.6 mV)
   * - Die, placed cells, standard-cell area
     - 122.85 x 245.70 um, 88,126, 13,462 um2
   * - Wire length, router and DRC violations
     - 1,231,600 um, 0, 0

Diagnosis and fixes
===================

* Structure: the low address bits, the upper data bytes and strobes that no register
  field uses, the low response bit and the base revision's ``op_shamt`` are listed under
  ``[[allow]]`` with their reasons (commit 7c1b848).
* Crossings: the sign-off searches only the functional mode, so the second reset entry,
  for shift mode, matched nothing. It is dropped (commit 7c1b848).
* Slew: a scan-enable branch at (74, 185) also drives a clock gate at (66, 96), which
  legalization moved away from its group. The repair buffer on that net met the limit in
  the flow and missed it by 2% on the sign-off's extraction. Repair now keeps 10% in hand
  for slew and load (``SLEW_MARGIN``, ``CAP_MARGIN``, commit 005c560).
* IR drop: the drop map had 30 to 35 mV under the standard cells of the bank channels and
  up to 54 mV at the macros, against 5 to 12 mV in the west region. The straps on M7 and
  M8 at 21.6 um were the weak layers (doc/specification.rst, section Power grid).

Grid trials
===========

Each trial rebuilt the grid on the r07 layout and ran the sign-off's own static analysis
script again with only the grid changed (same instance powers, same sources on the M9
pins). They were run by hand and are not repeated by make.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Worst macro / standard cell
   * - r07 (M7, M8, M9 at 21.6 um)
     - 8.50%
     - 53.6 / 35 mV
   * - M8 at 5.4 um
     - 5.44%
     - 34.2 mV at a macro
   * - M7 at 10.8 um, M8 at 5.4 um, M9 at 10.8 um
     - 2.74%
     - 17.2 / 10.5 mV
   * - the same with M9 at 5.4 um
     - 2.62%
     - 16.5 / 10.2 mV
   * - M7 at 10.8 um, M8 at 5.4, M9 at 10.8, macro M5 at 1.08 um
     - 2.37%
     - 14.9 / 10.5 mV
   * - M7 at 5.4 um, M8 at 5.4, M9 at 10.8
     - 1.98%
     - 12.4 mV
   * - M7 at 7.2 um, M8 at 5.4, M9 at 10.8, macro M5 at 1.08 um (chosen)
     - 1.55%
     - 9.8 / 9.5 mV

The chosen grid gives up about 15% of the M7 tracks (commit 005c560). M7 at 5.4 um would
have given up 20% for a smaller gain.

Not fixed here: the run has no row in ``runs/signoff.csv`` (the ``record`` item), which
``make signoff`` now writes with ``--record``.
