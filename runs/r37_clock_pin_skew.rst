==============================================================
Run r37: interface rules read against the RTL, clock pin skew
==============================================================

Run r37 corrects seven places in the documents where they said something that the
design does not do or left the reader to guess, and gives the skew between the ``clk``
and ``axi_clk`` pins that each level tolerates. No RTL, constraint, bench or layout
changed. The layouts were rebuilt from the committed files at commit a1bc71c on a
machine with an empty build folder, and each level's timing was then run with the
sign-off command's timing group alone.

What was run
============

::

    make REVISION=base floorplan
    make -j3 -k layouts layout-final_lp layout-final_1500
    make REVISION=eco1 final
    signoff run signoff/pzu_LEVEL.toml --only timing --out build/so/LEVEL
    make REVISION=LEVEL clock-pin-skew SIGNOFF_SPEF=build/so/LEVEL/parasitics
    make REVISION=final_1500 clock-pin-skew-selftest

The DEFs of ``base``, ``eco1`` and ``final_lp`` are byte for byte those of release 2.1
(sha1 2a1cf32c, 1a70b9c8 and 4f8929e6), and the release 1.0 final revision's is a1a6846b
as before. ``final_1500``'s DEF (sha1 ac9e1b75) was not hashed in run r36, but its timing
gives the same miss at the same endpoint.

.. list-table:: Timing group of the sign-off, functional mode
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
   * - ``eco1``
     - SIGNOFF PARTIAL, 8 passed
     - +17.3 ps
     - +9.2 ps
   * - ``final_lp``
     - SIGNOFF PARTIAL, 8 passed
     - +18.3 ps
     - +2.5 ps
   * - ``final_1500``
     - SIGNOFF PARTIAL, 7 passed, open: slack
     - -3.2 ps, ``dst_ready`` into the head gate's enable (listed)
     - +8.8 ps

::

    figures: period_ns=0.741 setup_slack_ns=0.017257 hold_slack_ns=0.009173 timed_endpoints=74146 exceptions=6 excepted_endpoints=8 max_delays_ns=0.741
    figures: period_ns=0.741 setup_slack_ns=0.018295 hold_slack_ns=0.002519 timed_endpoints=80934 exceptions=6 excepted_endpoints=8 max_delays_ns=0.741
    figures: period_ns=0.666 setup_slack_ns=-0.003241 hold_slack_ns=0.008764 timed_endpoints=86546 exceptions=6 excepted_endpoints=8 max_delays_ns=1.407
    OPEN  slack        35 of 36 items passed, 474 s
            fail setup/func/SS: -0.003241 ns (at least 0), dst_ready to u_egress.u_head_gate.u_cell/ENA; 1 of 42630 endpoints miss

The figures equal those of runs r32 and r36. The floorplan and the four layouts took 42
minutes with three layouts side by side at 7 threads each, and each timing group 40 to
60 minutes, two or three side by side. ``make ci`` in a clean clone at commit 87b8b87
passed in 1,572 s alone (26.2 minutes, 1,306 s of them for ``final_lp``'s layout), with
the base, ``eco1`` and ``final_lp`` DEFs of release 2.1. A first run at commit b405f30
beside the timing groups passed in 1,826 s.

Paths between the two clocks
============================

The new ``make clock-pin-skew`` finds the worst path each way between the two clocks,
setup at the slow corner and hold at the fast one, on the sign-off's extraction and in
the timer that the sign-off runs. A later ``axi_clk`` pin takes the hold slack from
``clk`` to ``axi_clk`` and the setup slack back, and an earlier one the other two.

.. list-table:: Worst slack between the clocks (ps), functional mode
   :header-rows: 1

   * - Path
     - ``eco1``
     - ``final_lp``
     - ``final_1500``
   * - setup, ``clk`` to ``axi_clk``
     - 136.7
     - 220.2
     - 225.7
   * - setup, ``axi_clk`` to ``clk``
     - 173.7
     - 122.8
     - 88.1
   * - hold, ``clk`` to ``axi_clk``
     - 21.9
     - 31.1
     - 29.9
   * - hold, ``axi_clk`` to ``clk``
     - 36.7
     - 45.7
     - 27.2
   * - ``axi_clk`` may come later by
     - 21.9
     - 31.1
     - 29.9
   * - ``axi_clk`` may come earlier by
     - 36.7
     - 45.7
     - 27.2

::

    clock_pin_skew: hold at the fast corner from clk to axi_clk: 29.9 ps (u_core_regs.fault_record[14]$_DFF_P_/QN to u_axi_regs.axi_rdata[14]$_DFF_P_/D)
    clock_pin_skew: hold at the fast corner from axi_clk to clk: 27.2 ps (u_axi_regs.kind_disable[2]$_DFF_P_/QN to u_ingress.u_op_decode.early[94]$_DFF_P_/D)
    clock_pin_skew: axi_clk may reach its pin up to 29.9 ps after clk and 27.2 ps before it

The limiting paths are a stall counter or FAULT into the AXI read data (later
``axi_clk``), and the AXI write data into FAULT.VALID (``eco1``), the write's register
index into a stall counter (``final_lp``) and CONTROL into the decoder (``final_1500``)
for an earlier one. The integration notes give the figures rounded down to the
picosecond.

The sign-off's own table of endpoints lists one path for each endpoint, its worst. Every
slack above that it lists as such was the same to 0.1 ps. Three were hidden there behind
a worse path of one clock into the same endpoint: ``eco1``'s setup from ``axi_clk``
(173.7 ps into a counter's clock gate enable, against 181.8 listed), ``final_lp``'s hold
from ``axi_clk`` (45.7 against 51.3) and its setup from ``axi_clk`` (122.8 against 123.6).
A first version of the target ran in the layout tool's timer on its routed database. It
read ``final_1500``'s setup from ``axi_clk`` 75.3 ps on the very path that the sign-off
reads 88.1, so the target reads the DEF in the sign-off's timer, and then agreed.
The selftest gives the script the slow corner alone and saw it fail, as it must::

    clock_pin_skew: FAIL, no slack for [('hold', 'clk', 'axi_clk'), ('hold', 'axi_clk', 'clk')]

The rules read against the RTL
==============================

The sources of ``eco1``, ``final_lp`` and ``final_1500`` were made from the patches in a
scratch copy and read for items 1 to 6. A few short simulations of the register block,
the egress and the decoder were run there as well. They are not part of the project,
so nothing in this record rests on them alone.

1. Each stall counter counts a registered copy of its stall flag (``pzu_core_regs``, and
   in ``final_1500`` the destination flag is registered in ``pzu_egress``). A stall cycle
   is counted at the core edge after the one that ends it, and a clear drops the one
   that ended at the edge before it. The interface's sections Registers and Meeting
   requests now say so.
2. Gather control issues the beats of one operation from two streams in index order, A'
   beats and B' beats, one a cycle, and beat 0 can leave after a B' beat. The section
   Latency now counts the first beat transferred, whatever its index, and states each
   beat's need as needA(j) and needB(j). The final revision's and the speed grade's
   sections and the integration notes' table follow it.
3. The sequencer lets the lagging source go first on a lane conflict, and A' and B' passes
   whose slot indexes differ by 8 modulo 16 share lanes at 16 lanes. The interface gives
   E0 after an illegal operation that owes the sources different beat counts, and the
   specification's sections B' bank offset and Pipeline and latency name the conflict.
4. STALL_HALF counts while the half is not yet owned, that is while an earlier operation
   still fills or drains it. The interface's register table and Meeting requests row and
   the specification's section Halves now say "held by an earlier operation".
5. The register block answers SLVERR to any core-domain address, FAULT included, during
   a core reset. The interface's section Registers now says so.
6. ``op_ready`` is a registered test that fewer than four operations are accepted and
   not yet retired, and rises at edge Q + 2 of a core reset. The interface's section
   Handshakes now says when it is high and when an operation leaves the queue.
7. The specification's section Clocks names the core reset into the AXI responses among
   the crossings, and the integration notes give the tolerated skew above.

Misses and what was not checked
===============================

* The locked bench computes its expected first beat from beat 0
  (``first_beat_cycles``) and checks it exactly. It passes because its cases have the
  first beat transferred equal to beat 0's need. The cases where another beat leaves
  first (NARROW from 16 to 8 bits with na = 64 and nb = 3, or na = 16 and nb = 64) and the
  case after an illegal operation that owes the sources different counts are not in the
  bench, and its comment still speaks of beat 0. The bench is locked, so neither changed.
* The order in which beats of one operation leave stays free in the interface. The
  design alternates its two streams when both are ready. It does not send the earliest
  ready beat first.
* Shift mode and the typical corner were not read for the skew between the clock pins.
  ``final_1500``'s figures come from a layout that is not signed off.
