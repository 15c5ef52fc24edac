============================================
r01: trial synthesis and the choice of LANES
============================================

Run ``make synth`` at commit 8758fb5 (LANES = 16), slow corner, LVT and SLVT libraries,
registers kept, instantiated clock gates kept. The run repeats exactly: a second run
from a fresh clone gave the same netlist figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, total (synthesis)
     - 72,078 (32 macros included)
   * - Registers
     - 17,326
   * - Logic cells (total less registers and macros)
     - 54,720
   * - Standard-cell area
     - 11,368 um2 (12,631 um2 after the scan swap)
   * - Largest units
     - each bank channel 14,420 cells, the rest of the block 43,242
   * - Placed cells (r02, taps and buffers included)
     - 85,179

The planned size is about 80,000 placed cells. At 16 lanes the placed count is
85,179, 6% over. The plan gives about 40% less for 8 lanes, about 51,000, which is
36% under. LANES therefore stays at 16, the planned value.

Not run: a synthesis at LANES = 8. The read side of this implementation is built for
eight gather lanes (one destination beat a cycle), so LANES = 8 does not build as it
stands. The 8-lane figure is the plan's estimate, not a measurement.

The headline slack of the synthesis report (-85.6 ps) is taken with ideal clocks and
fan-out wires before any buffering; placement (r02) is the first figure that counts.
