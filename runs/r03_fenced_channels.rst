=============================================
r03: fenced channels and the leaner read side
=============================================

Placement with the bank channels' cells fenced between their columns during global
placement (commit 9124bb9), on the netlist of commit 328ef66 (nine shared candidates a
channel, compact selects, channel B's partial beat merged in channel A). For comparison,
the same fences were also tried on the older RTL of r02.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (no fences)
     - fences, r02 RTL
     - fences, 328ef66
   * - Synthesized cells
     - 72,078
     - 72,078
     - 63,772
   * - Nets across column 1 / 2 / 3
     - 2,846 / 2,760 / 2,568
     - 3,704 / 2,681 / 2,673
     - 2,044 / 2,077 / 2,049
   * - Global-route overflow, total (M6)
     - 47,345 (34,194)
     - 116,258 (36,704)
     - 23,038 (8,541)
   * - Setup WNS at the global-route estimate
     - -353 ps
     - not judged
     - -141.9 ps

Fences alone made things worse on the old RTL: with channel A's cells held in channel A,
every one-hot select and partial-beat net from the west crosses column 1. With the leaner
read side the crossings fell by a quarter and M6 overflow by three quarters.

A first try with a region for every unit stopped in global placement (GPL-0303): the
placer closes any region to cells outside its group, and about 38,500 synthesized cells
carry no unit name, so no rows were left for them. Only the two channel modules are
fenced, and the fences are released before legalization so that clock-tree and repair
buffers, which join no group, can sit in the channels.

Remaining overflow was vertical (west region beside the pins, channel middles) and
horizontal over the columns on M6. Next: the plan's 1.5 um gaps between stacked macros.
