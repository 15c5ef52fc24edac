==============================
Hornet-PZU integration notes
==============================

These notes are for the team that places ``pzu`` in the core tile. The block is one
flat hard macro of 122.85 um x 245.70 um in ASAP7, with its pins on the west and north
edges and its supply pins on M8 and M9. Both revisions have the same outline, pins and
power grid, so either can stand in the same slot. What the ports do is given in the
Hornet-PZU interface. The design behind them is in the Hornet-PZU specification.


Outline and pins
================

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 122.85 um x 245.70 um, origin at the south-west corner
   * - Core
     - 2.16 um inside the die on every side
   * - Signal layers used
     - M1 to M7. M8 and M9 carry only the power grid.
   * - Staging macros
     - 32, in four columns, each with its own M5 grid

.. list-table:: Pins by edge and layer
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - West
     - M4
     - ``srca_data``, ``srcb_data``, ``dst_data``, ``dst_be``, ``dst_idx`` and the
       source and destination handshakes, 1,614 pins
     - south to north, the three data bits of one index next to each other, each byte's
       ``dst_be`` after its byte, then ``dst_idx`` and the six handshakes at the north end
   * - North
     - M5
     - ``op_*``, ``scan_*``, ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n`` and ``axi_*``,
       212 pins
     - west to east in that order
   * - Top of the block
     - M8, M9
     - ``VDD`` and ``VSS``: 90 shapes on M8 and 22 on M9
     - straps across the whole block

The pins stand evenly over their edge on the layer's tracks. ``make views`` writes their
exact shapes in the abstract LEF and the DEF. The east and south edges carry no pins, so
the tile may abut other blocks there.


Clocks and resets
=================

``clk`` runs at 741 ps (1.35 GHz) and ``axi_clk`` at 1,482 ps. Both come from one source
outside the block, 2:1, with the rising edges of ``axi_clk`` on every other rising edge
of ``clk``. The block's crossings between them are synchronous and rely on that
relation. The core registers reach the AXI read data and responses, and the write
request, write data and CONTROL reach the core, with no synchronizer, and these paths are
timed with both clocks aligned at the block's pins. The tile must therefore deliver the
two clocks to the pins within the skew in the table below. A divider flop clocked by the
core clock, for example, delivers ``axi_clk`` later than ``clk`` by its clock-to-output
delay unless the tile balances that out.

.. list-table:: Skew between the ``clk`` and ``axi_clk`` pins that each level tolerates (run r37)
   :header-rows: 1

   * - Level
     - ``axi_clk`` later than ``clk``
     - ``axi_clk`` earlier than ``clk``
   * - ``eco1``
     - 21 ps, hold of a stall counter into the AXI read data
     - 36 ps, hold of the AXI write data into FAULT
   * - ``final_lp``
     - 31 ps, hold of a stall counter into the AXI read data
     - 45 ps, hold of the AXI write's register index into a stall counter
   * - ``final_1500``
     - 29 ps, hold of FAULT into the AXI read data
     - 27 ps, hold of CONTROL into the decoder

Each figure is the lesser of two slacks in functional mode, rounded down to the
picosecond: a later ``axi_clk`` takes the hold slack at the fast corner of the paths from
``clk`` to ``axi_clk`` and the setup slack at the slow corner of the paths back, and an
earlier one the other two. Hold sets every figure, since the setup slacks of these paths
are 88 ps or more. The sign-off's clock uncertainty (8 ps for hold and 22 ps for setup)
stays in hand beyond them. The figures of ``final_1500`` come from a layout that is not
signed off.

Each clock has its own tree inside the block. The ``axi_clk`` tree is delayed to meet
``clk`` at the register block. The staging macros hang on an early branch of ``clk``,
which leads the bank write registers at the fast corner so that the macro inputs meet
their hold time without delay cells.

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is synchronized by
two flops on its own clock inside the block. Each must stay low for at least 4 cycles
of its own clock. The interface, section Resets, gives the edges at which each domain
enters and leaves reset and what it clears.


Port budgets
============

The budgets are the external delays of the ``func`` mode, taken against the mean clock
arrival at the block's port registers, so the tile times its own side to the same
reference. Every minimum external delay is 0, every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table:: Port budgets (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``op_*`` inputs and ``op_ready``
     - ``clk``
     - 260 ps
   * - ``srca_*``, ``srcb_*``
     - ``clk``
     - 370 ps
   * - ``dst_*`` and ``dst_ready``
     - ``clk``
     - 330 ps
   * - ``axi_*``
     - ``axi_clk``
     - 590 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 15 on ``axi_clk``
     - 260 ps

In ``shift`` mode both clocks run at 10 ns and every port has 2.0 ns in and out. The
sign-off holds the port registers within 37 ps of their clock's mean arrival, so the
budgets above stand within that spread.


Power
=====

The block takes ``VDD`` and ``VSS`` on its M8 and M9 straps (M8 at a 5.4 um pitch,
M9 at 10.8 um, 1.6 um wide). The tile's grid must land on the M9 straps. The block's
own static IR drop, fed from its M9 pin shapes with ideal supplies, was 1.55% on VDD and
1.42% on VSS at the slow corner in run r14 (base revision). That share of the
specification's 3% per rail is the block's, and the tile's grid must keep its own drop
to the block's pins within the rest. The figure assumes 2.5 mW for each staging macro,
as the specification states, and the activity of the bench's workload run. The power at
the slow corner was 344 mW in run r14. The final revision's drop was 1.55% on VDD and
1.41% on VSS, at 344 mW (runs r19 and r23). All these figures are estimates, since the staging
macro has only a typical-corner model.


Scan
====

Every flop except the spare flops is on a scan chain. There are 16 chains. Chains 0 to
14 run on ``clk`` with 1,055 or 1,056 flops each in the base revision, and chain 15 runs on
``axi_clk`` with 71 flops. In the final revision the ingress stage's flops lengthen the
``clk`` chains to 1,164 or 1,165 flops each. ``scan_en`` selects shift for every chain
and every clock gate's test enable.
The chains are stitched in layout, so their order is in the chain list that the flow
writes (``build/pzu/cts/scan_chains.txt``, and ``build/pzu_final/cts/scan_chains.txt``
for the final revision). The shift mode is timed at 10 ns (100 MHz) on both clocks. Each
chain shifts from ``scan_in[i]`` to ``scan_out[i]``. The scan flop has only an inverting
output, so a bit is inverted at each flop that it passes, and ``scan_out[i]`` carries the
last flop's output with no further inversion. In the final revision, chain 9's restitched
tail would have inverted ``scan_out[9]``; an inverter added on the routed database ahead
of its port buffer keeps the rule (run r22).


Views and how to rebuild them
=============================

``make views`` builds the hand-off views of both revisions, each in its own folder:
``build/pzu/views`` for the base revision and ``build/pzu_final/views`` for the final
revision.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``pzu.gds``
     - the layout, with the staging macros as black boxes (their layout comes from the
       macro's own view)
   * - ``pzu.def``
     - the routed database
   * - ``pzu.lef``
     - abstract LEF with pins, obstructions and supply pins
   * - ``pzu_slow.lib``, ``pzu_fast.lib``
     - timing models at the slow and fast corners, each written in a session with only
       that corner loaded, from constraints without input drivers
   * - ``pzu_slow.spef``, ``pzu_fast.spef``
     - extracted parasitics at each corner
   * - ``pzu.v``
     - the netlist without physical cells
   * - ``pzu_func.sdc``, ``pzu_shift.sdc``
     - the constraints of each mode. They read the sign-off's SDC helpers, which set
       each port's budget against the mean clock arrival at the port registers.

Every view rests on the staging macro's typical-only model, so its timing and power
figures are estimates. The views are rebuilt from a clean checkout with ``make views``,
which runs the flow of each revision first if needed. The views of release 1.0 were
built from the layouts of run r23 (commit 728220f), after both revisions passed the
sign-off.


What differs between the revisions
==================================

The final revision adds fixed-point narrowing (NARROW_FXP, kind 5), its ingress stage
and the STATUS.SATURATED bit, and REVISION reads 2 in bits 7:0. Every latency is one cycle
longer.
The outline, pins, macro places, power grid, clocks, resets, port budgets and scan
ports are the same. The final revision's netlist is larger, so its utilization, cell
count, hold buffers and power differ, and each revision has its own views.

The final revision's synthesis and flow also use the small ``xp`` cells, which the base
revision bars, and its port buffers and hold repairs are mostly delay cells. Its clock
tree uses the same buffer kinds as the base revision's, and the stage's clock gates hang
two buffers higher than the base revision's landing gates (run r17).


Metal-only change 1
===================

Release 1.1 replaces each revision of release 1.0 with its metal-only change 1 (levels
``eco1`` and ``final_eco1``). The base layers, outline, pins, port budgets and scan
chains are those of release 1.0, so the abstract LEF keeps its size and pins, and only its
routing obstructions follow the change's new wires. The GDS differs in the metal and via
layers alone. Take the new GDS, netlist, SPEF
and timing models from ``make views``. Software sees two changes:

* REVISION bits 7:0 give the revision (1 base, 2 final) and bits 15:8 the metal level
  (0 in release 1.0, 1 after this change), so the word reads 0x101 or 0x102. Compare
  bits 7:0 alone to find the revision.
* From metal level 1, FAULT keeps the first illegal operation, and a write of 1 to
  STATUS.ILLEGAL re-arms it (Hornet-PZU interface, section Registers). Clearing
  STATUS.DISABLED alone does not re-arm it.


Power-recovery revision
=======================

Release 2.0 holds ``eco1`` for the base revision and ``final_lp`` for the final
revision, and ``final_lp`` supersedes ``final_eco1``. It has the function, outline,
pins, port budgets, supply pins and scan ports of ``final_eco1``, and is laid out again on
new base layers with the staging macros' clocks gated by their enables, so that it draws
less power (Hornet-PZU specification, section Power-recovery revision). Its power at the
slow corner on the workload is 136.7 mW in the sign-off of run r28 (343.8 mW for
``final_eco1``), against a goal of 160 mW; the plan's estimate was about 141 mW. Every layer of its
layout is new, so take all of its views from ``make views`` (``build/pzu_final_lp/views``),
its scan chain order from ``build/pzu_final_lp/cts/scan_chains.txt``, and its measured
power and IR drop from the run record of its sign-off.

REVISION reads 0x0000_0102 on both layouts of the final revision, ``final_eco1`` of
release 1.1 and ``final_lp`` of release 2.0, because their function is the same.
Software therefore cannot tell them apart by REVISION, and must use the chip's own
identification for that.

Speed grade at 1,500 MHz
========================

Release 3.0 adds ``final_1500``, the power-recovery revision closed again for cores at
1,500 MHz (Hornet-PZU specification, section Speed grade at 1,500 MHz). It stands in
the same slot as ``final_lp``, with the same outline, pins, supply pins, macro places,
power grid and scan ports, and ``final_lp`` stays the 1,350 MHz part.

.. list-table:: The two final parts
   :header-rows: 1

   * - Figure
     - ``final_lp``
     - ``final_1500``
   * - ``clk``, ``axi_clk``
     - 741 ps, 1,482 ps
     - 666 ps, 1,332 ps (2:1, rising edges aligned)
   * - External delays at the ports
     - 370, 330, 260, 590 ps
     - the same
   * - First destination beat after E0 (interface, section Latency)
     - 10, or 11 when every destination beat needs a second source beat
     - 11, or 12 when every destination beat needs a second source beat
   * - Beats a stalled source gives before its ready falls
     - 3
     - 4
   * - REVISION
     - 0x0000_0102
     - 0x0000_0103
   * - Workload power at SS
     - 136.7 mW (run r28)
     - 142.1 mW (run r36)
   * - Core-clock scan chains
     - 1,164 to 1,165 flops, 11.7 us a full shift at 100 MHz
     - 1,259 to 1,260 flops, 12.6 us

The issue queue schedules dependent operations on the first-beat figure, so it must
know which part it drives. Tell the parts apart by REVISION bits 7:0 (2 for ``final_lp``,
3 for ``final_1500``). The inside budgets of the ports at 666 ps are in the specification's
section, and ``dst_ready``, which reaches a clock gate's enable, has the least of them.
Take the level's views from ``make views`` (``build/pzu_final_1500/views``), its scan
chain order from ``build/pzu_final_1500/cts/scan_chains.txt``, and its timing, power and
IR drop from the run record of its sign-off (run r36). The sign-off of run r36 left
``dst_ready`` into the head gate's enable 3.2 ps short at the slow corner, a listed miss.

Estimates and open items
========================

* Every timing, power and IR-drop figure that involves the staging macros rests on the
  macro's typical-only model, derated by 10% in each direction at the other corners.
* The final revision's hold at the fast corner has 2.3 ps in hand, and its port
  registers sit 34.7 ps from the mean clock arrival, against the 37.05 ps that the port
  budgets allow (run r23, release 1.0). A skew between the block's clock pins eats into the
  paths between the two clocks by as much as the skew (section Clocks and resets).
* The final revision has about 108,000 placed cells, more than the planned 80,000,
  because its synthesis takes the small ``xp`` cells.
