=================================================================
r18: final revision's first whole sign-off, a scan restitch fault
=================================================================

``make REVISION=final revision-signoff`` in the main build at commit a96d5bf, on r17's
routed layout. The whole sign-off took 44 minutes and failed on five checks, all of them
from one fault in the flow's scan restitch. Every other check passed, among them slack,
clocks, electrical, drc, lvs, routing, frozen, goals, mutants and coverage.

.. code-block:: text

   PASS  slack        36 of 36      PASS  clocks       16 of 16     PASS  electrical  13 of 13
   PASS  drc           3 of 3       PASS  lvs           7 of 7      PASS  routing      5 of 5
   PASS  frozen        4 of 4       PASS  goals        10 of 10     PASS  mutants      2 of 2
   PASS  coverage      3 of 3       PASS  bench       16 of 16      PASS  sdc         21 of 21
   FAIL  gatesim      12 of 24      FAIL  equiv        3 of 6       FAIL  rtl          3 of 6
   ERROR power         0 of 1       ERROR ir           0 of 1
   fail registers: 116 of 17534 registers' next states differ from the synthesised netlist
   fail macros: 1 of 4608 macro inputs differ from the synthesised netlist: u_channel_b.g_bank[5].u_bank.u_macro/wen_in
   SIGNOFF FAIL pzu_final (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir

Cause and fix
=============

The differing points were one lane of a landing entry, a counter bit, a read-data bit
and one macro write enable. The sign-off's equivalence check, run with ``--only equiv``
on DEFs written at each step of the clock-tree stage, passed on the placed design and
after the tree and the port-register gates, and failed right after the scan chains were
restitched by clock leaf. To find the pin that carries a chain's tail to ``scan_out``,
the restitch walked back from the port through every repeater. Repair had buffered some
old tail flops' outputs for their logic and ``scan_out`` together, so the walk stopped
on that shared buffer's input and moved it to the new tail, and the logic behind the
buffer took another flop's value. The walk now stops at a net with other loads (commit
6f9bd62), and the tree stage then passed the same check. The base revision had no such
shared buffer: its tree stage came out byte for byte the same with the fixed script.

Timing figures of this layout
=============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Worst endpoint
   * - Setup, SS, func
     - +6.3 ps
     - ``srca_data[199]`` into the stage register
   * - Setup of the conversion into the landing FIFO
     - +24.4 ps
     - ``u_landing_a.u_stage.source[507]`` to ``g_entry[1].held[487]``
   * - Hold, FF
     - +1.7 ps
     - ``u_gather_ctrl.beat_be[26]`` to ``u_egress.dst_be[26]``
   * - Port-register skew
     - 36.9 ps (limit 37.05)
     - the stage registers of source B, 301 ps against a mean of 338 ps

Two changes for the next layout follow from these figures. The stage's lane gates, hung
two buffers higher through one small buffer, brought their registers 37 ps before the
mean, at the port-register limit, so they now hang through two small buffers. The
placer had buffered the ports with delay cells, which the final revision's flow no
longer bars, and that cost the source ports 15 to 20 ps into the stage, so the ports now
take a real buffer (``BUFFER_PORTS_ARGS``).
