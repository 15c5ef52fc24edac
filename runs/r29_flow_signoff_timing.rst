============================================================
r29: the flow's timing against the sign-off's on final_lp
============================================================

Run r28 left two gaps between the flow's timing and the sign-off's on the routed
``final_lp`` layout of release 2.0. In shift mode ``flow/worst_paths.tcl`` put three
``scan_out`` outputs at 7587.9 ps, where the sign-off gives 7626.1 ps, and the sign-off's
extraction read the five worst hold paths at the fast corner 4 to 9 ps thinner than the
flow's. This run traced both on that database alone, with the layout tool's own sessions
(``flow/worst_paths.tcl``, ``flow/stage_report.tcl`` and ``flow/extraction_dump.tcl``) on
the flow's extraction and on the sign-off's, and with OpenROAD on the sign-off's own
database and libraries to see the sign-off's timer. No layout was made.

Port conditions
===============

The output gap is the timer, not the constraints. Both read the same SDC, driver
(``BUFx4_ASAP7_75t_L``) and load (4 fF). The layout tool times an output delay from its
reference register at the opposite edge of that register's clock window (early for
setup, late for hold) and gives credit for the shared clock path. The sign-off's timer
takes the reference register at the same edge as the data and gives none. On
``scan_out[5]`` in shift mode at the slow corner:

.. code-block:: text

   layout tool  10327.5  u_ingress.u_width_stage.g_source[1].held[94]$_DFF_P_/CLK (early)
                  16.1   clock reconvergence pessimism            slack 7587.9
   sign-off     10381.7  u_ingress.u_landing_a.g_entry[1].held[94]$_DFF_P_/CLK (late)
                   0.0   clock reconvergence pessimism            slack 7626.1

.. list-table:: Causes at the ports
   :header-rows: 1
   :widths: 46 27 27

   * - Cause
     - Slow corner (setup)
     - Fast corner (hold)
   * - Edge of the output delay's reference register, and the credit
     - 38.2 ps on ``scan_out[5]``, 28.8 ps on ``dst_data[0]``
     - 21.9 ps on ``dst_data[0]``, 6.7 ps on ``axi_awready``
   * - Reference register chosen by the sign-off's helper in the layout tool (mean 354.30
       against 354.52 ps)
     - 0.2 ps
     - 0.5 ps on ``srca_data[27]``
   * - Reference register chosen before the wires are read (final report and ECO sessions)
     - none on the worst path (+3.6 either way)
     - 2.2 ps on the worst hold (+3.5 against +5.7)
   * - Driver delay at the input ports (same cell, two timers)
     - 0.3 ps
     - 0.25 ps
   * - Load on the outputs
     - none
     - none

Every output reads thinner in the flow, so the flow has over-repaired them, never under.
``flow/signoff_timing.tcl`` picks each reference register on extracted wires and states
every port delay again as a number at the sign-off's edge. On the sign-off's extraction it
then gives ``scan_out[5]`` 7625.5 ps (sign-off 7626.1) and ``dst_data[0]`` hold 81.0 ps
(80.5). The 0.5 ps left come from the reference register, which the layout tool's helper
picks among the rising-edge registers only.

Extraction
==========

The sign-off extracts once for all corners with the PDK's rules, a via resistance per cut
and coupling under 0.1 fF grounded. The layout tool's extraction reads the same rules but
cuts the wires into other pieces. In lane 0 of ``u_landing_a``, net ``clknet_0__012860_``
(40.2 fF in the flow, 41.7 fF in the sign-off) keeps one 905.9 ohm piece on the way to
``clkbuf_2_0__f__012860_`` in the sign-off's network, and the Elmore delay to that pin is
17.0 ps against 11.8 ps. At the fast corner the stage reads 37.4 ps against 32.0 ps, and
the capture clock of ``source[27]`` comes 7.7 ps later, 6.4 ps of it below the lane gate.

``flow/extraction_dump.tcl`` timed every stage (driver inputs to each load, 311,585 of
them), every register clock pin split at its gate, and the 5,000 worst paths on both
extractions. Positive is later in the sign-off.

.. list-table:: Sign-off against flow extraction, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Net class
     - Mean per register branch or path (SS / FF)
     - 99th percentile (SS / FF)
     - Margin (setup SS / hold FF)
   * - Clock nets below clock gates, branch per register
     - -0.8 / 0.0
     - early -2.4 / late +4.8 (worst +7.5)
     - 2.5 / 5.0
   * - Other clock nets, branch per register
     - -0.9 / +0.3
     - early -2.6 / late +1.8 (worst +1.9)
     - 3.0 / 2.0
   * - Signal nets, data per path
     - -16.9 / -0.5
     - -7.1 / -1.7 (worst -3.1)
     - 0 / 2.0
   * - Port nets, data per port path
     - -5.3 / -0.6
     - +3.9 / -1.4 (worst -2.0)
     - 4.0 / 1.5

At the slow corner the sign-off reads 99% of the 2,000 worst setup paths faster (14.7 ps on
the mean), which is why the flow's +3.6 ps became +18.3 ps at the sign-off. At the fast
corner the worst hold paths that the sign-off's extraction thinned were port paths into
the landing lane registers (up to 9.0 ps, 2.5 ps on the mean) and gated registers (up to
8.1 ps). The TT corner was not compared, since the flow extracts only the slow and fast
corners. The margins stand as ``SIGNOFF_MARGIN_*`` in the Makefile.

Before and after
================

The flow alone on the r28 ``final_lp`` database, with its own extraction. The switch is
``SIGNOFF_TIMING``. The sign-off's figures are run r28's.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Switch off
     - Port conditions
     - With margins
     - Sign-off
   * - Setup at SS, func (final report)
     - +3.6
     - +3.6
     - +1.7
     - +18.3
   * - Hold at FF, func (final report)
     - +3.5
     - +5.7
     - -4.2
     - +2.5
   * - Worst ``scan_out`` in shift at SS
     - 7584.3 (``scan_out[13]``)
     - out of the worst five (7602.9)
     - out of the worst five (7598.9)
     - 7626.1 (``scan_out[5]``)
   * - Worst landing input hold at FF (``srcb_data[334]``)
     - 6.3
     - 6.3
     - -4.2
     - thinnest five 2.5 to 3.9

The column with margins was taken with the other clock nets' setup margin at 0, before
it became 3.0 ps (below), so its setup figure would now read up to 3 ps lower. With the
margins the fast-corner hold reads -4.2 ps at the landing inputs, so the hold ECO
of a new level repairs them to its own 3 ps above that. With the switch off,
``flow/stage_report.tcl`` on a copy gave ``timing_slow.rpt``, ``timing_fast.rpt``, both
SPEF files and every report line exactly as run r28, and ``make -n`` gave the same
commands before and after the change for ``final``, ``route-eco`` and ``worst-paths`` of
all five released levels (the report stamp lists no new file). A port margin of -1.5 ps
stopped the session (``SIGNOFF_MARGIN_PORT_FAST must be a margin in ps``), and
``make REVISION=final_lp signoff-timing-selftest`` on the r28 database reported that
refusal.

Not checked
===========

* No level was laid out with the switch on, so what the margins cost in hold cells and
  whether they close the gap at the sign-off is left to the 1,500 MHz speed grade.
* The slow-corner hold and setup ECOs and the repairs after the tree and in routing do not
  take the settings, since that needs a change to the ECO script that every released
  level runs.
* The margins rest on one layout. ``make REVISION=final_lp extraction-margins`` now takes
  the four dumps of ``flow/extraction_dump.tcl`` and writes the margin table with
  ``scripts/extraction_margins.py``, which compares the sign-off's 2,000 worst paths of
  each corner with the flow's path to the same endpoint. On the r28 database and the
  sign-off's extraction of run r28 it took 30 s and gave the percentiles and worst figures
  of the table above, and every margin but one. The mean of the other clock nets at the
  slow corner reads -0.9 ps on the early arrivals that its percentile uses (-1.0 on the
  late ones). The column headed per stage holds means per register branch and per path.
  The means per stage are -0.7 / -0.3, -0.9 / -0.3, -1.6 / -0.6 and -0.4 / -0.1 ps in the
  order of the table. The port setup margin rests on the 8 port paths among the 2,000.
  ``make REVISION=final_lp extraction-margins-selftest`` saw the table fail on an unparsed
  line, a missing net class and an empty dump. The target first failed on one margin:

  .. code-block:: text

     other clock nets, branch per register  ...  early -2.6  late +1.8  ...  3.0 / 2.0
     extraction_margins: SIGNOFF_MARGIN_CLOCK_SLOW DIFFERS, table 3.0 ps, in use 0 ps

  An early capture clock costs setup, and the same rule gives the gated clock nets their
  2.5 ps from early -2.4 ps, so the setup margin of the other clock nets is 3.0 ps by the
  rule stated with the margins. ``SIGNOFF_MARGIN_CLOCK_SLOW`` is now 3.0 ps, the table
  above gives it, and the target run again on the same inputs ended with
  ``extraction_margins: PASS, every margin agrees``. No level has taken the margins yet,
  so no layout changes.
* The TT corner was not compared.
