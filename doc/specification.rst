==========================
Hornet-PZU specification
==========================

The pack-and-zip unit (``pzu``) moves vector elements between register groups of
different sizes. Every core of the server processor carries one in its vector unit.
The block takes decoded operations from the issue queue and two 512-bit streams of
source beats from register-file read ports. It converts the element width, stages the
converted elements in 32 SRAM banks and gathers them into 512-bit destination beats,
with byte enables and a register index, for a register-file write port.

The block is built in ASAP7 at 1.35 GHz as one flat level of about 80,000 placed cells
and 32 macros. It is delivered in two revisions with the same outline and pins: the
base revision, and the final revision, which adds fixed-point narrowing.

What you see at the ports and registers, bit by bit and edge by edge, is given in the
Hornet-PZU interface. This document describes the design behind it.


Operations
==========

A vector register holds 4,096 bits, which is 8 beats of 512 bits or 64 slots of 64 bits.
A group is 1 to 8 consecutive registers. Source elements are S bits wide and
destination elements D bits wide, each 8, 16, 32 or 64 bits. Both sources are
converted to D bits before they are placed. A narrower D keeps the low D bits, a wider D
extends the element (with its sign when ``op_signed`` is set), and D = S passes the
element unchanged. The converted sources are called A' and B', and na and nb are the
element counts taken from source A and source B.

.. list-table:: Operations and widths
   :header-rows: 1
   :widths: 8 16 46 30

   * - Kind
     - Name
     - Destination elements
     - Allowed widths
   * - 0
     - NARROW
     - A'[0..na) followed by B'[0..nb)
     - D = S/2
   * - 1
     - WIDEN
     - A'[0..na) followed by B'[0..nb)
     - D = 2S
   * - 2
     - ZIP
     - A'[0], B'[0], A'[1], B'[1] and so on (na = nb)
     - D = S/2, S or 2S
   * - 3
     - UNZIP_EVEN
     - elements 0, 2, 4 ... of A'[0..na) followed by B'[0..nb)
     - D = S or 2S
   * - 4
     - UNZIP_ODD
     - elements 1, 3, 5 ... of the same sequence
     - D = S or 2S
   * - 5
     - NARROW_FXP
     - final revision only (section Final revision), reserved in the base revision
     - D = S/2
   * - 6, 7
     - reserved
     - none
     - none

The width ratio is held to 2. At a ratio of 4 (NARROW from 32 to 8 bits) the first
destination beat needs four source beats and leaves at E12, which the final revision's
extra stage moves to E13, past the latency limit (section Pipeline and latency).

The destination receives nd elements: na + nb for NARROW, WIDEN and ZIP, and
ceil((na + nb)/2) and floor((na + nb)/2) for UNZIP_EVEN and UNZIP_ODD. Source A sends
ceil(na x S / 512) beats, source B sends ceil(nb x S / 512) beats, and the destination
receives ceil(nd x D / 512) beats. The three counts differ, and the sequencer tracks
each of them. The source counts hold for every operation, legal or not, so an illegal
operation with 13-bit counts can still own up to 1,024 beats of a source.

Legality
--------

An operation is checked when it is decoded, and each failed check sets one bit of the
reason field of the fault record: count (bit 0), source size (1), group size (2), past
register 31 (3), destination size (4), overlap of the destination with a source group (5),
widths not allowed for the kind (6), reserved kind (7) and kind disabled in CONTROL (8).
The exact conditions are given in the Hornet-PZU interface, section Legality. An
operation with any bit set is illegal.

An illegal operation is accepted like any other. It takes no buffer half and consumes
exactly its source beats, so that both streams stay in step, but it writes no
destination beat. It sets STATUS.ILLEGAL when any of bits 0 to 7
is set, STATUS.DISABLED when bit 8 is set, and loads the fault record.


Staging buffer
==============

The buffer is 32 ``fakeregfile_64x64`` macros, one per bank. Each has 64 rows of
64 bits, one write port with a bit mask and one read port (16 KB in all). A row across
all banks is 2,048 bits. Row bit 5 selects the buffer half h. Legal operations alternate
between the two halves, so one operation drains while the next one fills. Within a
half, rows 0 to 15 form region A and rows 16 to 31 form region B. A region holds
512 slots, which is 8 registers and the largest destination group.

Layouts
-------

The kind selects one of two layouts.

* Split layout (NARROW, WIDEN, UNZIP). Region A holds A' and region B holds B', each
  in element order from its slot 0. For UNZIP the width stage keeps only the elements
  of the selected parity and packs them, so the regions never hold more than the
  destination needs. Source A keeps element k when k has the parity par_a (0 for EVEN,
  1 for ODD). Source B keeps element k when na + k has that parity, so its own parity
  is par_b = (na + par_a) mod 2. The kept counts are naSel = ceil((na - par_a)/2) and
  nbSel = ceil((nb - par_b)/2), or 0 when nb is not greater than par_b.
* Interleaved layout (ZIP). Region A holds the destination itself, and region B is not
  used. A' element e is written to destination element 2e and B' element e to 2e + 1,
  each under a byte mask. A beat of either source covers the same destination slots, so
  A and B beats of the same index merge into full writes. When only one source advances,
  its bytes are written under the mask and the other source fills the rest later.

.. list-table:: Byte masks of ZIP writes
   :header-rows: 1
   :widths: 20 40 40

   * - D
     - Source A
     - Source B
   * - 8
     - 0x55
     - 0xAA
   * - 16
     - 0x33
     - 0xCC
   * - 32
     - 0x0F
     - 0xF0
   * - 64
     - 0xFF on even slots, 0x00 on odd ones
     - 0x00 on even slots, 0xFF on odd ones

Every other write is a full slot with mask 0xFF. The last slot of a source may be only
partly filled. Its remaining bytes are written with whatever the beat carried and are
never enabled at the output.

Routing tables
--------------

The routing tables are logic indexed by kind, S, D, beat and pass. One source beat fills
spb region slots: 4 for NARROW and for UNZIP with D = S, 8 for UNZIP with D = 2S,
16 for WIDEN, and for ZIP (counted in destination slots) 8, 16 or 32 for D = S/2, S or
2S. A beat is written in P = ceil(spb / LANES) passes of sp = min(spb, LANES) slots.
Pass p of beat i covers region slots [i x spb + p x sp, i x spb + (p + 1) x sp). The
width stage pops the beat after its last pass.

Slots are placed as follows, with h the half of the operation:

* Region A slot s is written to bank s mod 32, row 32h + s/32.
* Region B slot s is written to bank (s + boff) mod 32, row 32h + 16 + s/32.

No two slots of a region share a bank and a row, because two slots in one bank differ
by a multiple of 32 and so fall in different rows.

Each bank takes its write data from one fixed lane of the slot bus, lane = bank mod
LANES, and the lane's 2-bit select (bank / LANES) says which of the banks on that lane
is written. A source pass therefore uses the lanes of its banks, and two passes with
disjoint lane sets also write disjoint banks.

A bank is written only at the edge after the slot bus carried one of its slots. Each
source writes a slot once in an operation, and the two writes of a ZIP slot have
complementary masks, so no bank writes one row with the same data and mask at two
consecutive edges.

B' bank offset
--------------

The offset boff is chosen for each operation by the decoder. Let NAB be the number of
A' bytes (na x D/8 for NARROW and WIDEN, naSel x D/8 for UNZIP), NAS = floor(NAB/8)
the first A' slot that is not full, and o = 8 x floor(NAS/8) mod 32 the first bank of
the destination beat that holds slot NAS. The decoder sets boff to 8 when o is 0 or 24,
and to 24 when o is 8 or 16.

The offset keeps the one destination beat that mixes A' and B' bytes free of bank
conflicts. That beat reads its A' slots from banks o to o + 7 and at most B' slots 0 to 8
(section Gather control). With boff = 8 the B' slots sit in banks 8 to 16, and with
boff = 24 in banks 24 to 31 and 0. For each of the four values of o, the A' banks and
the B' banks are disjoint. Every other beat reads either at most 8 consecutive A' slots
or at most 9 consecutive B' slots, which lie in as many different banks. No beat ever
needs two rows of one bank, so every beat is read in one cycle.

Because boff is 8 modulo 16, at 16 lanes B' slot s uses lane (s + 8) mod 16, eight lanes
away from A' slot s. Two sources that advance together at the same slot index never
meet on a lane. Passes of A' and B' whose slot indexes differ by 8 modulo 16 do meet, and
the leading source then waits a cycle (section Sequencer). At 8 lanes both slots use
lane s mod 8. The sequencer then lets the lagging source go first, and where a pass fills
half the lanes (NARROW, UNZIP with D = S) the two sources run one pass apart and share
the lanes without further conflict.


Pipeline and latency
====================

The core clock period is 741 ps. Edges are counted from E0, the edge at which the first
source beat of an operation is transferred.

.. list-table:: Pipeline of the base revision
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Registered at the edge
   * - E0
     - landing
     - source beat into a two-entry landing FIFO per source (registered ready)
   * - E1
     - width
     - sequencer pops, converted pass of each source (up to LANES slots each) and its
       pass descriptor
   * - E2
     - slot
     - slot bus of LANES lanes, each with data (64), valid, select (2), row (6) and byte
       mask (8), and the written-slot counters
   * - E3
     - bank write
     - per bank enable, address, data and mask beside each macro, in its channel
   * - E4
     - array write, read address
     - the macros write, and gather control loads each bank's read enable and row and
       the beat's selects
   * - E5
     - read
     - the macros read, data valid 218 ps after the edge (estimate, typical view)
   * - E6
     - candidate
     - per channel 9 candidates of 64 bits, each an AND-OR over the channel's 16 banks
   * - E7
     - shuffle
     - per channel a 512-bit partial beat, zero where the other channel supplies the byte
   * - E8
     - output
     - the OR of both partial beats, with its byte enables and index, into the output
       buffer
   * - E9
     - transfer
     - ``dst_valid`` and ``dst_ready`` high

A destination beat whose slots are all written by source beats that landed at E0 leaves
at E9, unless a lane conflict holds one of its passes back a cycle. A first destination
beat needs at most two beats of either source because the width ratio is at most 2.
NARROW from 16 to 8 bits needs two A beats of 4 slots each for its 8 slots, and when the
sources stream one beat per cycle the second lands at E1, so the worst first beat leaves
at E10. The limit is 12 cycles. The final revision adds
one ingress stage and moves the worst case to E11, which leaves one cycle of margin.

These figures hold at 16 lanes. At 8 lanes, A' slot s and B' slot s share a lane, and a
first beat that needs the A beat and two B beats (NARROW with na = 1) loses one cycle to
the lane conflict and leaves at E11 (E12 in the final revision).

A source raises its ready only for beats that an accepted operation still owes. An
operation that arrives in the same cycle as its beats delays the beats, and its latency
is still counted from E0. The workload run measures the worst first beat over every
kind and width pair, after idle and after reset, and the figure is recorded in runs/.


Sequencer
=========

The sequencer makes one decision per cycle, between E0 and E1, on which source passes
to accept. It keeps an operation queue of four entries. Each source has a pointer to its
current operation in the queue, a beat counter and a pass counter. A source wants to go
when the head of its landing FIFO is valid and its operation still has beats.

A beat of an illegal operation is popped without a write. It uses no lanes and no half,
and the source moves on after exactly its beat count.

A pass of a legal operation may go when its operation owns its buffer half and, if both
sources go, when the two lane sets are disjoint. The lane set of a pass is the set of
lanes of its banks, and for ZIP every lane of the pass's slot range. A ZIP pass of A and
a ZIP pass of B with the same operation, beat and pass merge into one write. The data is
selected byte by byte by the masks and the masks are ORed.

On a conflict, the lagging source goes first. That is the source on the older
operation, or on the same operation the one with fewer passes done, and A on a tie.

The lane sets of the current pass and the next one are computed a cycle ahead and held
in registers, so the decision compares two precomputed sets. The decision drives only
valid bits. The data registers of the width stage load every cycle, or are gated by the
state of the FIFO, so the decision never fans out over the data.

Halves
------

A half is taken by the first legal operation that needs it after it was released, and
consecutive legal operations alternate between the halves. The decoder assigns the half.
Illegal operations take none and do not advance the assignment. A source can therefore
run ahead of the other by one legal operation, writing the next operation's half while
the other source finishes the current one. It cannot run further, because the half after
that is released only when the current operation has issued its last destination beat.
Illegal operations between the two do not count, and the four-entry queue bounds the
whole lead.

When a legal operation has a beat at the head of a landing FIFO and its half is still
held by an earlier operation, the beat waits. Those cycles are counted in STALL_HALF.


Gather control
==============

For each legal operation the decoder passes gather control a descriptor: the half h,
VD, nd_beats (1 to 64), NAB, NBB, boff and the ZIP flag. For NARROW and WIDEN,
NBB = nb x D/8, and for UNZIP, NBB = nbSel x D/8. For ZIP, NAB = nd x D/8 (all of
region A in destination order) and NBB = 0. TB = NAB + NBB is the number of
destination bytes.

Lane cases
----------

At 16 lanes the gather network has 8 lanes, one for each slot of a destination beat.
Lane g of beat j builds destination slot
q = 8j + g, which holds destination bytes [8q, 8q + 8). Let NAS = floor(NAB/8) and
m = NAB mod 8. Each lane reads at most two candidate slots, c0 and c1, and picks every
output byte k with a 4-bit select over {c1, c0}, in which 0 to 7 are the bytes of c0
and 8 to 15 the bytes of c1.

.. list-table:: Gather lane cases
   :header-rows: 1
   :widths: 10 22 34 34

   * - Case
     - Condition
     - Candidates
     - Byte select of byte k
   * - A
     - 8q + 8 <= NAB
     - c0 = A' slot q
     - k
   * - J
     - 8q < NAB < 8q + 8
     - c0 = A' slot q, c1 = B' slot 0
     - k when k < m, else 8 + k - m
   * - B
     - 8q >= NAB
     - c0 = B' slot t, c1 = B' slot t + 1, with t = q - NAS - 1 when m > 0, else
       t = q - NAS
     - k + r, with r = (8 - m) mod 8

The c1 of lane g is always the slot that lane g + 1 reads as c0. In case J, B' slot 0 is
the c0 of the next lane, which is in case B with t = 0. A case A lane does not use c1.
A beat therefore has 9 candidates: candidate k is c0 of lane k for k < 8, candidate 8 is
c1 of lane 7, and lane g picks its bytes from candidates g and g + 1. Gather control
sends each channel a bank number and a valid bit for every candidate at E5, and a byte
code {junction, shift} for every lane at E6 (0 and 0 in case A, 0 and r in case B, 1 and
m in case J). Each channel decodes both beside its banks.

Byte k of slot q is enabled when 8q + k < TB. A candidate that no enabled byte uses is
not read. Case J occurs in at most one beat, the mixed beat, and case B in that beat uses
B' slots no higher than 8. No beat needs one bank twice (section Staging buffer), so gather
control loads one read enable and one row per bank at E4.

Scoreboard
----------

The write side keeps two written-slot counters per half, wr_count_a[h] and
wr_count_b[h], with values 0 to 512. Every slot of the region with an index below the
counter has been written, counting writes that sit in the bank-write registers at E3.
For ZIP, wr_count_a[h] counts the destination slots that both sources have written (the
lesser of the two sources' progress) and wr_count_b[h] stays 0. Both counters of a half
are cleared when the half is released.

Beat j needs

* needA(j) = floor(min(64j + 63, NAB - 1)/8) + 1 when 64j < NAB, else 0,
* needB(j) = floor((L - NAB)/8) + 1 when L >= NAB, else 0, with L = min(64j + 63, TB - 1),

and may issue when wr_count_a[h] >= needA(j), wr_count_b[h] >= needB(j) and an output
credit is free.

Beat streams and credits
------------------------

Gather control issues from two streams per operation, each in order. The A stream holds
beats 0 to ceil(NAB/64) - 1 and the B stream the rest. When both have a beat ready they
alternate. A NARROW of two 8-register groups fills half a destination beat of A' and
half of B' each cycle, so alternating the streams gives one destination beat per cycle,
64 cycles per operation. Destination beats of one operation may therefore leave out of
order. Each carries its register and beat number on ``dst_idx``.

Issue is paced by six credits, one per entry of the six-entry output buffer. A credit is
taken at issue (E4) and returned when the beat leaves at a destination transfer. A beat
issued at E4 enters the buffer at E8 and leaves at E9 at the earliest, and its credit can
be used again at E10, so each credit is held for six cycles and six credits sustain one
beat per cycle. The head of the buffer is the register stage that drives ``dst_valid``,
``dst_data``, ``dst_be`` and ``dst_idx``. ``dst_ready`` advances the buffer in the same
cycle, so a drop of ``dst_ready`` never loses or repeats a beat.

Half release
------------

When the last beat of an operation has issued, gather control sends a one-cycle release
pulse for its half to the write side. The next operation's beats issue only after that,
so two operations that write the same register keep their order. The next descriptor
is loaded ahead, so the boundary costs no cycle. Releasing at issue is safe because the
last beat's reads take place at the next edge, and a write of the next operation reaches
the array no earlier than three edges after the sequencer sees the release.

Property proofs
---------------

Some changes to gather control alter nothing that the ports, the registers or a macro pin
in use can show, so no testbench run can catch them. Each such change is answered by a
proof that the unit and a copy with the change agree at every output that counts, for
every sequence of inputs at the unit's ports after a reset of two edges, with ``scan_en``
low. Registers that the reset leaves unset power up alike in both copies. The proofs use
two rules:

* A read row counts only while its read enable is high, because a macro reads at E5 only
  where gather control set that bank's enable at E4. A proof of a change to the read rows
  compares ``rd_row`` of each bank only in cycles in which ``rd_en`` of that bank is high.
* Every other output counts in every cycle, reset cycles included, so a changed reset
  value must never reach one.

``make proofs`` runs every proof and fails unless each one is proved, and
``make proofs-selftest`` shows each proof failing on a change that does reach an output.
The cases and their results are recorded in Gather control proofs, in the tests.


Register block
==============

An AXI4-Lite slave on ``axi_clk`` holds REVISION and CONTROL. CONTROL carries one
disable bit per kind. STATUS (sticky ILLEGAL, DISABLED and, in the final revision,
SATURATED bits, cleared by writing 1), FAULT and four 32-bit stall counters are held in
the core domain and read over the synchronous 2:1 paths. An AXI write to a core-domain
register acts on exactly one core edge, and a status event at that edge stays set. The
register map, the access rules and the exact edges are given in the Hornet-PZU
interface, sections Registers and AXI4-Lite behaviour. Metal-only change 1 (section
Metal-only change 1) changes FAULT and REVISION.


Clocks
======

``clk`` is the core clock with a period of 741 ps. ``axi_clk`` (1,482 ps) is divided 2:1
from it outside the block, and its rising edges coincide with every other edge of
``clk``. The two clocks are timed together as related clocks, and a path between them has
one core period. CONTROL reaches the decoder, core-domain registers reach the AXI read
data, the core reset reaches the AXI responses, and a core-domain write request reaches
the core registers over such paths, without synchronizers.


Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and
asynchronous at the pin. Each passes through two flops clocked by its own domain, and the
second flop gives the domain its active-high reset, which clears the domain's registers
synchronously. Every clock gate includes its domain's reset in its enable, so gated
registers clear as well.

Every handshake output is a register ANDed with the inverse of its domain's reset, so a
port is closed in every cycle in which the logic behind it is in reset, including the
first one.

Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``axi_rst_n`` low for at least
4 ``axi_clk`` cycles. The length covers the two synchronizer stages and one edge of
margin for a pin that changes close to an edge, and keeps the domain reset high for at
least two clearing edges. A core reset of that length spans at least one ``axi_clk``
edge, so the AXI side always sees it.

A core reset alone drops every operation, source beat and destination beat in the
block. ``rst_n`` is the reset of the whole vector unit, so the issue queue and the
register-file ports drop their outstanding operations and beats with it, and the first
source beat after reset belongs to the first operation accepted after it. The AXI domain
keeps running during a core reset. CONTROL keeps its value, and an access to a
core-domain register answers SLVERR, reads 0 and has no effect.

An AXI reset alone drops any AXI transaction in flight and clears CONTROL, which enables
every kind. The core keeps running.


Modes
=====

The design has two modes. In ``func`` both clocks run at speed and ``scan_en`` is 0. In
``shift`` both clocks run at 10 ns and ``scan_en`` is 1. Capture uses the functional
constraints.


Scan and clock gating
=====================

Every flop is a scan flop. There are 16 chains, 15 on ``clk`` and 1 on ``axi_clk``, of
at most about 1,100 flops each in the base revision. The final revision keeps the 16 scan
ports, so its added stage lengthens each ``clk`` chain to 1,164 or 1,165 flops, and a full
shift at 100 MHz takes 11.7 us. They are stitched by location after global placement
and stitched again after the clock tree, clock leaf by clock leaf, so that neighbours in
a chain share a leaf wherever they can and a shift path seldom crosses between leaves.
No chain mixes the clocks or ends on the first stage of a synchronizer. In the RTL,
``scan_out`` is tied to 0 and the chains are connected in layout.

Register groups with an enable are gated through a wrapper of ``ICGx1_ASAP7_75t_L``,
whose test enable is ``scan_en``. The macros, the clock gates and the synchronizers each
sit behind a wrapper module.


Floorplan
=========

Outline
-------

The die is a 2:1 rectangle, twice as tall as it is wide. The register-file ports sit on
the long west edge, and the issue, AXI, scan, clock and reset pins on the north edge.

Utilization is the standard-cell area after scan insertion, taps included, over the
core area less the macros. The core is sized so that it is 53.5% for the base netlist.
The 32 macros take 32 x 8.36 um x 28 um = 7,491 um2. With the standard cells estimated
at 12,500 um2, the core is 12,500 / 0.535 + 7,491 = about 30,900 um2, or about 124 um
by 248 um. The final revision adds about 8% of logic, which puts it at
13,500 / 23,364 = about 58%. The die adds a margin around the core for the boundary and
tap cells, chosen so that the die itself stays at 2:1.

Macros
------

The macros stand in four columns of eight along the east side. Each column is
8 x 28 um = 224 um tall and sits flush with the south edge of the core, which leaves a
strip of about 24 um above the columns. A macro has every pin on one edge, which is west
in orientation R0. The columns face each other in pairs across two bank channels.

.. list-table:: Macro columns, from west to east
   :header-rows: 1
   :widths: 14 16 16 54

   * - Column
     - Orientation
     - Pins
     - Banks and channel
   * - 1
     - MY
     - east
     - banks 0 to 7, channel A
   * - 2
     - R0
     - west
     - banks 8 to 15, channel A
   * - 3
     - MY
     - east
     - banks 16 to 23, channel B
   * - 4
     - R0
     - west
     - banks 24 to 31, channel B

Columns 2 and 3 stand back to back. Each channel holds its 16 banks' write registers,
read registers, candidate selection and the shuffle for the bytes its banks supply. The
write control of each lane travels with its data on the slot bus, so a channel only
registers it beside its banks and recomputes no table. The partial beat of channel B runs west to channel A, where the two are merged by an AND-OR,
and the merged beat runs on to the output buffer. A channel is sized from its contents,
about 20 to 24 um.

Regions
-------

The west region, about 45 um wide, holds the landing FIFOs, the width stage, the slot
stage and the output buffer. Source and destination bits are interleaved by 64-bit lane
along the west edge. The north strip holds the operation decoder, the sequencer, gather
control and the register block, next to the north pins. Across the width the budget is
45 + 4 x 8.36 + 2 x about 22.5 = about 124 um.

M6 budget
---------

The macros block M1 to M4, so a net that runs east and west crosses a column on M6
(224 um / 64 nm = 3,500 tracks), or passes through the north strip (about 1,500
horizontal tracks on M2, M4 and M6). Columns 1 to 3 each carry the slot bus east and a
partial beat west.

.. list-table:: Nets across one macro column on M6
   :header-rows: 1
   :widths: 70 30

   * - Bus
     - Nets
   * - slot data east, 16 lanes x 64 bits
     - 1,024
   * - write control east, 16 lanes x 17 bits (valid, select, row, byte mask)
     - 272
   * - partial beat west
     - 512
   * - reset, scan and other control
     - about 60
   * - total, of 3,500 tracks
     - about 1,870 (53%)

The figure is before the power straps, and it is the floorplan's binding budget. It is
judged at global route with the congestion map. If a column overflows, the next steps
are 1.5 um gaps between stacked macros for M2 and M4 tracks, then moving part of the slot
bus through the north strip, and as a last resort rows of macros with north-south
crossings on M5 and M7.

Spare cells
-----------

The block carries spare cells, so that a late fix can be made in the metal layers alone
once the layout is frozen. They stand in clusters in the regions where such fixes are
most likely: the width stage of the ingress, the two bank channels and gather control.
Each cluster holds 13 LVT cells of 1.50 um2 in all: NAND2, NOR2 and INV of drive 1 and 2,
AOI21, OAI21, AOI22, OAI22 and BUFx2, one DFFHQNx1 flop and one TIELO, which ties every
input of the cluster low. The flop takes ``clk`` and belongs to no scan chain. No output
is connected. A second flop in each cluster is left out, because the 88 extra clock
sinks gave a tree that needed 6,300 more hold buffers (19,500 in all, against 13,150).

A region gets spare area of 1.6% of its own cell area, and at least three clusters.

.. list-table:: Spare cells by region, base revision
   :header-rows: 1

   * - Region
     - Cell area (um2)
     - Clusters
     - Spare area (um2)
   * - width stage
     - 782
     - 8
     - 12.0
   * - channel A
     - 1,941
     - 21
     - 31.5
   * - channel B
     - 1,904
     - 20
     - 30.0
   * - gather control
     - 351
     - 4
     - 6.0
   * - total
     - 4,978
     - 53 (689 cells)
     - 79.6

The 79.6 um2 are 0.67% of the placed standard cells and 0.60% of the routed ones, and
the spares must stay between 0.5% and 1% of the placed cells. The clusters are added after global placement. The region's cells are cut
into bands of equal count along its longer side, and a cluster is set at the middle of
each band, on alternate sides across it. In a channel that puts a cluster about every
11 um of its height. Legalization then places the spares with the other cells, and no
cluster may span more than 10 um.

The gates and tie cells are held with ``set_dont_touch``, so that repair never sizes or
removes them. The flops are left free, because the tree builder must connect them to a
clock leaf. Every spare is named ``spare_<region>_<cluster>_<cell>``. The utilization
and Vt figures leave the spares out and report their area apart.


Power grid
==========

M1 and M2 carry the cell rails. Stripes on M5 and M6 cross the macros and join their
M4 supply straps. Straps on M8 and M9 form the block's supply pins. Signals use M1 to M7
only. The static drop is limited to 3% per rail at the slow corner, which is 18.9 mV of
0.63 V, with 2.5 mW for each macro (80 mW for the 32). Sign-off feeds each rail at its
top-layer pins.

With the workload's activity the block draws about 345 mW at the slow corner (run r07),
which is 11 mW per 1,000 um2 of die on average and about 30 uA/um2 in the bank channels.
Each strap layer that spreads the current sideways adds a drop of about
J x R x P^2 / 8, where J is the current density, R the layer's sheet resistance per net
(the metal's resistance per square times the pitch over the strap width) and P the
distance between the straps that feed it. With M7 and M8 at a pitch of 21.6 um, M7
alone came to about 28 mV in the channels, and the sign-off measured 8.5% (run r07).
The grid is therefore dense above M6, where M8 and M9 carry no signals and M7 gives up
about 15% of its tracks.

.. list-table:: Supply straps, one VDD and one VSS strap in each pitch
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Estimated drop in the channels
   * - M1, M2
     - horizontal, cell rails
     - 0.018
     - 0.54
     - about 1 mV
   * - M5
     - vertical
     - 0.12
     - 5.4 (1.08 over the macros)
     - about 2 mV
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - about 1.4 mV
   * - M7
     - vertical
     - 0.544
     - 7.2
     - about 0.6 mV
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - about 0.6 mV
   * - M9
     - vertical, supply pins
     - 1.6
     - 10.8
     - fed at the pins

The sum, about 6 mV, leaves out the vias and the clock buffers, which draw more than their
share. On the placement of run r07, with only the grid changed, the sign-off's static
analysis gave 9.8 mV (1.6%) at the worst macro and 9.5 mV (1.5%) at the worst standard
cell.


Clock tree
==========

The ``clk`` root enters at the north edge. The tree is balanced over about 15,000 flops
and the 64 macro clock pins (``wclk`` and ``rclk``). The macro inputs need 50 ps of
hold (estimate, typical view). The macro clock pins are therefore on their own branch,
which must arrive at least 45 ps before the clock of the bank-write registers at the
fast corner. Built from buffers, that is about 85 ps at the slow corner. The 4,544 macro
inputs (142 per macro) are not hold-fixed with delay cells. The same offset gives the
read path, the tightest after the macros, that much more time.

``axi_clk`` has its own small tree in the north strip, balanced to ``clk`` at the
registers that cross between the domains.

Hold is repaired after the tree and after routing with both corners loaded, and the
hold buffer cells (``HB1xp67`` to ``HB4xp67``) are allowed there. Port budgets count from
the mean clock arrival of the corner being timed. With both corners in one session the
reference register suits both at once and arrived 16 ps late at the fast corner (run
r08), so a last hold repair on the routed database runs with the fast corner alone,
as the sign-off times it.

The registers that take the source-beat inputs through their port buffers alone miss hold
by about 30 ps at the fast corner, since the ports' minimum budget counts from the
reference register's early arrival and their own clock comes late by the derate. Their
clock gates are therefore hung one buffer higher in the tree, through a small buffer,
which clocks them about 12 ps ahead of the mean at both corners after the tree, and 4 to
6 ps ahead on extracted wires, well inside the port registers' skew limit.

The scan enable tree is built after the clock tree, on the places where the tree builder
has left the clock gates. Its loads are grouped by location, at most 20 pins within 24 um
for each leaf buffer, and the upper levels keep every net within 60 um. A spine of
buffers from the port southwards feeds the top level, one in each band 40 um tall.


Timing budgets
==============

A stage has about 585 ps of logic and wire at the slow corner.

.. list-table:: Stage budget
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 741
   * - setup uncertainty
     - -22
   * - clock to output of the launching flop
     - about -60
   * - setup of the capturing flop
     - about -25
   * - without derate
     - about 635
   * - 5% OCV on the data path and on the clock branches that launch and capture
     - about -50
   * - logic and wire per stage
     - about 585

The macro's only timing view is typical, so it takes a 10% derate, and every figure that
rests on it is an estimate. A read then gives data about 240 ps after ``rclk``. The read
stage has about 741 - 22 - 25 - 240 - 25 = about 430 ps for the AND-OR over 16 banks,
plus the early arrival of the macro branch (about 85 ps at the slow corner), about 515 ps
in all (estimate).

Port paths start or end in a register at the port. The budgets below are taken against
the mean clock arrival at the port registers, before the derate.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay
     - Inside, inputs
     - Inside, outputs
   * - ``srca_*``, ``srcb_*``
     - 370 ps
     - 324 ps
     - 289 ps
   * - ``dst_*``
     - 330 ps
     - 364 ps
     - 329 ps
   * - ``op_*``, ``scan_*``
     - 260 ps
     - 434 ps
     - 399 ps
   * - ``axi_*``
     - 590 ps
     - 845 ps
     - 810 ps

Inside an input is the period less the external delay, the uncertainty and the setup,
and inside an output is the period less the external delay, the uncertainty and the
clock to output. ``dst_ready`` is the one input that is not registered. It advances the
output buffer in the same cycle, so its 364 ps include the buffer's head select and the
credit return. In ``shift``, every port has 2.0 ns in and out. SLVT cells are held to
35% of the cells, and LVT is free.

Flow timing against the sign-off
--------------------------------

The layout tool's timer and extraction read a routed layout differently from the
sign-off's, so a repair or ECO target can mean less at the sign-off than in the flow. With
``make SIGNOFF_TIMING=1``, or for every level named in ``SIGNOFF_TIMING_LEVELS``, the
final report, the worst paths and the fast-corner hold ECO time the layout on the
sign-off's port conditions and add margins for the sign-off's extraction. Levels laid out
from now on take these settings, starting with the 1,500 MHz speed grade. None of the
released levels (``base``, ``final``, ``eco1``, ``final_eco1``, ``final_lp``) takes
them, and their databases rebuild as released.

The port conditions differ in three ways, and you can see each on the ``final_lp``
layout of release 2.0 (run r29):

* The layout tool times an output delay from its reference register at the opposite edge
  of that register's clock window, with credit for the shared clock path. The sign-off
  takes it at the same edge as the data, without credit. Every output reads 22 to 38 ps
  thinner in the flow, for setup at the slow corner and for hold at the fast corner.
* The flow's sessions read the constraints before the extraction, so the reference
  register is chosen without wires. The sign-off chooses it on extracted wires.
* Drivers and loads are the same (``BUFx4_ASAP7_75t_L`` and 4 fF), and the two timers
  differ by under 0.5 ps on the driver's delay.

With the switch on, ``flow/signoff_timing.tcl`` picks each clock's reference register on
extracted wires and states every port delay again as a number at the sign-off's edge. The
extraction margins below are then added, the clock and signal margins as uncertainty at
the register clock pins and the port margin on the port delays. Each is the 99th
percentile of what that net class costs the check at that corner, rounded up to 0.5 ps.
Setup loses nothing on signal nets, since the sign-off reads them faster, and an early
capture clock costs setup on either kind of clock net.

.. list-table:: Extraction margins (make variables ``SIGNOFF_MARGIN_*``)
   :header-rows: 1
   :widths: 40 30 30

   * - Net class
     - Hold, fast corner
     - Setup, slow corner
   * - Clock nets below clock gates (``GATED_CLOCK``)
     - 5.0 ps
     - 2.5 ps
   * - Other clock nets (``CLOCK``)
     - 2.0 ps
     - 3.0 ps
   * - Signal nets (``SIGNAL``)
     - 2.0 ps
     - 0
   * - Port nets (``PORT``)
     - 1.5 ps
     - 4.0 ps

The slow-corner ECO sessions and the repairs of the tree and routing stages do not take
these settings yet.


Sizing parameter
================

LANES is the number of 64-bit slots the bank-write network writes per cycle. It is 8 or
16, and the gather network has LANES/2 lanes. The planned value is 16. At 8 lanes the
throughput halves and the size falls by about 40%. LANES is set after the first
synthesis to the value whose placed cell count is nearest 80,000. You will find the
counts in the run records under runs/.


Final revision
==============

The final revision adds NARROW_FXP (kind 5). Each source element, signed or unsigned as
``op_signed`` says, is divided by 2 to the power ``op_shamt`` and rounded to the nearest
integer, with ties to even. The result is then saturated to the D-bit range, signed or
unsigned. D must be S/2. STATUS.SATURATED is set, and stays set, when any element of a
legal NARROW_FXP operation is clamped. REVISION reads 2 in its revision field. The exact rules are in the
Hornet-PZU interface, section Final revision.

Ingress stage
-------------

The conversion sits in a register stage between each source port and its landing FIFO.
Every beat of every kind passes it, so that an operation boundary costs no cycle, and
the registered ready counts the stage as a third landing place, so that a source still
streams one beat per cycle. Each landing FIFO then holds converted beats, and the width
stage and everything after it are unchanged. For a NARROW_FXP beat the stage writes each
element's D-bit result into the low half of its S-bit field, which the width stage's
NARROW keeps.

.. list-table:: Pipeline of the final revision
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Registered at the edge
   * - E0
     - ingress
     - source beat into the ingress stage, with its operation's kind, widths, sign and
       shift amount, and the element count left in its source
   * - E1
     - landing
     - converted beat into the two-entry landing FIFO, and one clamp flag per 64-bit lane
       of each source (eight per source)
   * - E2 to E10
     - width to transfer
     - as E1 to E9 of the base revision

STATUS.SATURATED is set at E2 from the clamp flags, and only when the operation that owns
the beat is legal. The decoder's verdict is known by then, since a beat is transferred
one edge after its operation is accepted at the earliest, and the verdict is registered
at the second edge after acceptance. Elements past the count in a last beat raise no flag.

The worst first beat leaves at E11, one cycle inside the limit of 12, and the narrowing
of two 8-register groups still takes 64 cycles, since each source streams one beat per
cycle. The output buffer's credit loop starts at E5 and is unchanged, so six entries still
serve one beat per cycle.

Stage timing
------------

The stage has the whole 741 ps cycle after the port register's clock-to-output, about
585 ps of logic. Each 64-bit lane is shifted once, whatever the element width, by one
barrel shifter with an extra position below bit 0. After the shift, the position just
below each element's result holds its guard bit, and a position whose source bit lies
beyond the element's top takes the element's fill (its sign bit when signed, else zero).
The sticky bit of an element is the OR of its source bits below the guard. The fill and
sticky masks depend only on the shift amount and the widths, so they are registered for
each source from the next beat's operation, a cycle ahead, with each lane's copy of the
shift amount.
Each lane's beat and shift registers hang on a clock gate of their own. With one gate for
the whole 512-bit beat, the tree below the gate was three levels deep and the stage
launched about 80 ps after the landing entries that capture its result.

Rounding and saturation are not chained. The saturation test reads the shifted value
before rounding (all bits above D - 1 equal to the sign, or all zero when unsigned), and
a second term catches the one value that reaches the upper bound only by rounding up. A
signed value just below the range that rounds up onto the lower bound is in range and is
not clamped. The test works in parallel with the increment of the D result bits, which
carries byte by byte.

Area
----

The plan counted 1,180 to 1,610 um2 for the stage: 1,060 stage flops (386 um2), the
shifters (370 to 800 um2), guard and sticky bits, the increment, saturation and the
select into the NARROW path. A first RTL with a shifter that filled at every level came to
2,260 um2 and did not route in the frozen core (runs r15 and r16). The single shift with
masks brings a source's stage from 1,255 to 972 um2 when synthesized alone.

The final revision's synthesis also takes the small ``xp`` cells, which the base
revision bars as the platform does. The flow bars them in both revisions, so the clock,
port and repair buffers are of the same kinds. With both changes the final revision's
netlist is 18,268 um2 with the macros, against 17,331 um2 for the base revision and
19,591 um2 for the first RTL. Run r17 gives its utilization and the density of the west
region.

Delivery
--------

The final revision is delivered as a patch that is applied to a copy of the RTL, the
reference model and the testbench. It is implemented from the base revision's floorplan
and has its own sign-off configuration, with the same limits and a frozen table of pins,
pin order and outline.


RTL freeze
==========

The base revision's RTL is frozen at commit 29b7602. The outline is fixed with it and
never grows. Later RTL changes need a reason from a report, a review or a failing test.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 122.85 um x 245.70 um, 30,184 um2
   * - Core
     - 118.53 um x 241.38 um, 28,611 um2
   * - Macros
     - 32 x 234.08 um2 = 7,491 um2
   * - Standard cells after the scan swap, with taps
     - 11,152 um2 + 168 um2 = 11,320 um2
   * - Utilization (standard cells and taps over the core less the macros)
     - 53.6%

The figures come from the synthesized netlist at that commit and its placement (runs r07
and r08). The floorplan script keeps the die width from then on, whatever the netlist
holds, and the sign-off holds the die's width and height as goals. The pins are placed by
script, evenly along their edges of this outline, so they stay where they are while the
port list is unchanged.


Metal-only change 1
===================

Release 1.0 holds both revisions routed and signed off (commit 728220f, run r23). From
then on the base layers of both are frozen: a change to either is made in the metal
layers alone, with the spare cells that the layout carries (section Spare cells). This is
the first such change. It touches the register block, which both revisions share, so it
is made to both, and each release 1.0 revision stays buildable as it was released.

What changes
------------

* FAULT keeps the first illegal operation after a core reset instead of the last. An
  illegal operation loads FAULT only while FAULT.VALID is 0. Later illegal operations
  still set STATUS.ILLEGAL or STATUS.DISABLED and leave FAULT as it stands.
* A write of 1 to STATUS.ILLEGAL also clears FAULT.VALID, at the core edge at which the
  write acts, so that the next illegal operation loads FAULT again. The other FAULT
  fields keep their value until then.
* Where that clear and an illegal operation's event edge meet, FAULT loads the
  operation and VALID is 1 after that edge, as a status event at the edge of a STATUS
  write stays set. Where the clear meets a core reset, the reset clears FAULT, and the
  write answers as the interface gives in section Core-domain registers during a core
  reset.
* REVISION gives the metal level in bits 15:8, which read 1 after this change:
  0x0000_0101 in the base revision and 0x0000_0102 in the final revision. Bits 7:0 keep
  the revision.

Nothing else changes: ports, pins, timing budgets and every other register. The exact
rules and the cases where requests meet are in the Hornet-PZU interface, sections
Registers and Meeting requests.

Software that reads FAULT takes its meaning from REVISION bits 15:8: 0 means the last
illegal operation since reset (release 1.0), 1 the first since reset or since the last
clear. Software that compares the whole REVISION word must compare bits 7:0 alone to
find the revision. To take a fault, read STATUS, and if ILLEGAL or DISABLED is set, read
FAULT, then write 1 to bit 0 together with the other bits that were set, directly after
the read, so that FAULT loads again. An illegal operation whose event edge falls after
the core edge at which the FAULT read samples and before the core edge at which the
write acts is kept in no register (in release 1.0, FAULT still held it). A disabled
operation in that window leaves STATUS.DISABLED set. If you clear DISABLED alone, FAULT
keeps the disabled operation and later illegal operations are not recorded, since only
a write of 1 to bit 0 lets FAULT load again. Re-arming on bit 1 too would cost one more
gate, but the change keeps to the rule as it was asked for.

Why in metal
------------

Both revisions are routed and signed off, and their base layers are frozen. The change
is a few gates in the register block, which the spare cells can make: a new layout
would reopen placement, the clock tree and the final revision's thin hold margin, which
the change does not need.

Logic of the change
-------------------

FAULT.VALID moves from the gated clock of the FAULT record to the free clock leaf of
STATUS.ILLEGAL, since it must now also clear without an illegal operation, while the
record's fields may load only with one. That leaf arrives with the register block's
other flops. The net at the gate's input arrives one buffer higher up the tree, and the
scan hop from FAULT.VALID to the next record flop then keeps too little hold at the fast
corner. With ``ev`` the OR of the decoder's illegal and disabled events, ``clr`` the
write of 1 to STATUS.ILLEGAL at this edge, and ``rst`` the core domain's reset:

* load = ev and (not VALID or clr); the record's clock gate is enabled by load or rst.
* next VALID = not rst and (load or (VALID and not clr)), which equals
  not rst and (ev or (VALID and not clr)).
* REVISION bit 8 of the read data is 1 where the read is mapped, the AXI domain is not
  in reset, and the read takes index 0. A core reset has no effect on it. The register holding ``axi_rdata[8]`` takes the OR of its old input and that
  term.

The FAULT record's fields, the STATUS bits and the read path of every bit but REVISION
bit 8 stay as they were. No state is
added, so no spare flop is used, and the scan chains keep their order: FAULT.VALID
stays in its chain.

Implementation and spares
-------------------------

The change is made on each revision's routed release 1.0 database (for the final
revision, after its scan_out polarity ECO) by one scripted stage. It finds the registers
and nets by name and by function, takes spare gates from the nearest clusters, cuts
their inputs from the cluster's tie net, connects the logic above and routes only the
nets whose pins changed. No cell is added, removed, moved or resized, and fill stays as
it was. The spares used, the routed nets and the spares left are recorded in the run
record of the change.

The register block has no cluster of its own, so the gates come from the clusters of the
channels and of gather control that stand nearest the nets they join. The clear of
STATUS.ILLEGAL is not a net of either netlist, since synthesis folded it into the STATUS
logic, so it is rebuilt from the STATUS write decode and ``write_data[0]``. The final
revision's decode has the other polarity and takes one more inverter.

.. list-table:: Gates of the change
   :header-rows: 1
   :widths: 22 14 64

   * - Net
     - Gate
     - Inputs
   * - ``eco1_status_write_n``
     - INV
     - the STATUS write decode (final revision only)
   * - ``eco1_clear``
     - NOR2
     - inverse STATUS write decode, ``write_data[0]`` QN
   * - ``eco1_kept``
     - NOR2
     - FAULT.VALID QN, ``eco1_clear``
   * - ``eco1_load``
     - AOI21
     - ``ev_illegal`` QN and ``ev_disabled`` QN, ``eco1_kept``
   * - ``eco1_valid_next_n``
     - OAI21
     - ``eco1_load``, ``eco1_kept``, inverse core reset
   * - ``eco1_valid_next``
     - INV
     - ``eco1_valid_next_n``, to FAULT.VALID's D
   * - ``eco1_load_n``
     - INV
     - ``eco1_load``
   * - ``eco1_gate_enable``
     - NAND2
     - ``eco1_load_n``, inverse core reset, to the record gate's enable
   * - ``eco1_index_low``
     - NAND2
     - ``read_index[0]`` QN, ``read_index[1]`` QN
   * - ``eco1_index_high``
     - NAND2
     - ``read_index[2]`` QN, inverse AXI reset
   * - ``eco1_mapped_low``
     - NOR2
     - ``eco1_index_low``, ``read_mapped`` QN
   * - ``eco1_select_high``
     - INV
     - ``eco1_index_high``
   * - ``eco1_read_bit_n``
     - AOI21
     - ``eco1_mapped_low`` and ``eco1_select_high``, the old input of ``axi_rdata[8]``
   * - ``eco1_read_bit``
     - INV
     - ``eco1_read_bit_n``, to ``axi_rdata[8]``'s D

The old enable gate of the record and the old driver of ``axi_rdata[8]``'s input are
left without a load and stay in place.

Reach of the spares
-------------------

.. list-table:: Spares used by the change (runs r24 and r25)
   :header-rows: 1
   :widths: 18 30 20 32

   * - Revision
     - Clusters (gates)
     - Cluster to nets
     - Longest new nets
   * - base
     - channel A 20 (8), channel A 19 (5)
     - 7 um (FAULT), 20 to 25 um (REVISION)
     - ``eco1_read_bit`` 40.5 um, ``_34494_`` 39.0 um, FAULT.VALID QN 41.9 um
   * - final
     - gather control 03 (8), channel B 17 (5), channel A 18 (1)
     - 22 um (FAULT), 19 to 37 um (REVISION)
     - ``eco1_read_bit`` 47.3 um, ``eco1_load_n`` 46.4 um, ``eco1_index_low`` 45.2 um

Every gate came within 40 um of the nets it joins, and the longest new net ran 47 um on
M4 to M7. A cluster holds two inverters, so a group of gates that needs three takes one
from the next cluster, and its nets cross between the two (``eco1_load`` and
``eco1_load_n`` in the final revision, 45 um each).

The spare check on the routed layout of the change found that legalization after the
clock tree had spread cluster gather control 01 of the final revision's release 1.0
layout to 17.5 um, against the 10 um of section Spare cells (run r24). A later spare plan
should hold the clusters with placement blockages or fixed places through the tree
stage.

For a later spare plan, the distance from each cell of a unit to its nearest cluster
(release 1.0 layouts, medians) is 19 to 20 um in the register block and the AXI slave,
15 to 19 um in the operation decoder, 17 to 19 um in the sequencer and 28 um in egress,
against 10 to 11 um in gather control. A cluster beside the register block with three or
four inverters would have held the whole change.


Power-recovery revision
=======================

The power-recovery revision is the final revision with metal-only change 1, laid out
again on new base layers so that it draws less power in the workload. Its level is
``pzu_final_lp`` (``make REVISION=final_lp``). It keeps the function, outline, pins,
macro places, power grid and limits of ``pzu_final_eco1`` and adds one goal,
``power_mw`` at most 160 mW at the slow corner. It supersedes ``pzu_final_eco1`` as the
final revision's product, and the base revision stays at ``pzu_eco1``.

Where the power goes
--------------------

Release 1.1 draws 344.2 mW (``pzu_eco1``) and 343.8 mW (``pzu_final_eco1``) at the slow
corner on the workload (run r25), and two thirds of it is the staging macros' clock. The
macro model charges 1.345 pJ on each edge of ``wclk`` and ``rclk``, rising or falling,
whatever ``wen_in`` and ``ren_in`` say, and both pins see each ``clk`` edge: 32 macros x
2 pins x 2.70e9 edges/s x 1.345 pJ = 232 mW. Yet a bank's registered write enable is
high in only 8.2% of the workload's cycles and its read enable in 8.1%.

.. list-table:: Power of ``pzu_eco1`` at the slow corner on the workload (run r25)
   :header-rows: 1
   :widths: 80 20

   * - Part
     - mW
   * - macro clock pins (``wclk``, ``rclk``)
     - 232.3
   * - macros, other pins and leakage
     - 4.9
   * - standard cells: flops 10.1, clock tree 5.8, combinational 11.1 (of which hold
       buffers 1.6 and repair and port buffers 3.2)
     - 27.0
   * - 2.5 mW assumed for each macro
     - 80.0
   * - total
     - 344.2

Leakage is 6.1 mW of the total, 4.1 mW in the macros and 2.0 mW in the standard cells.

Clock gates of the macros
-------------------------

Each macro's write and read clocks are gated inside the SRAM wrapper (``pzu_sram_bank``),
each through a wrapper of its own (``pzu_macro_clock_gate``) around
``ICGx8DC_ASAP7_75t_L`` with ``scan_en`` as its test enable, so the RTL and the netlist
agree. In ``shift`` the test enable passes every edge and the chains clock the macros as
before.

.. list-table:: Gates of a macro
   :header-rows: 1
   :widths: 10 20 30 40

   * - Port
     - Gate enable
     - Edges passed
     - Reason
   * - ``wclk``
     - ``wen`` or ``wrote_q``
     - each write cycle and the cycle after it
     - The macro writes only with ``wen_in``. The extra edge, with ``wen_in`` low, ends
       the macro model's record of the last write.
   * - ``rclk``
     - ``ren``
     - each read cycle
     - The macro holds its read data while idle.

``wen`` is the bank's registered write enable, ``wrote_q`` a flop in the wrapper that
holds it for one cycle, and ``ren`` the registered ``rd_en`` from gather control. The
macro model flags a write that repeats the row, data and mask of the previous
write-clock edge. With the write clock gated by ``wen`` alone, two equal writes of one
row with idle cycles between them would meet at successive edges and be flagged,
although each was asked for. Both enables come from registers a cycle ahead. A gate
stands on the early branch, so its enable has the cycle less the branch's lead and the
wire from the register, about 55% of the cycle for a read gate fed from gather control,
which is the tightest new path at the tree stage. The macro gates take no reset term,
because the macro holds no state that a reset clears.

The read clock then passes about 8% of the edges and the write clock at most 16% (in run
r25's activity a write enable rises in 7.3% of the cycles, which brings the write gate to
15.6%). The macro clock energy falls to about 28 mW. Taking the other rows of the table as
they are and 1 mW for the 64 gates, the block comes to about 27 + 28 + 5 + 80 + 1 =
141 mW, which leaves 19 mW under the goal for what the estimate misses.

Layout
------

The level reads the base revision's floorplan database for its outline, pins, macro
places and grid, as the final revision does, and is placed and routed anew. Its sign-off
configuration has a frozen table of ports, pins, pin order and outline against the final
revision's release 1.0 DEF.

Each gate is placed beside its macro. Before the clock tree is built, the gates are found
by query as the cells whose output net reaches a macro clock pin, and their clock pins are
taken off ``clk``, while the nets from the gates to the macros stay as synthesized. After
the tree, the gates' clock pins hang on the early macro branch (section Clock tree). Each
gate is the branch's leaf and drives its 25 fF macro pin directly, so the buffer of a pair
of stack rows drives the eight gate clock pins of its four macros (6 fF each), and the
per-macro leaf buffers of the earlier revisions are not built. The branch and the
gate-to-macro nets are held, so that repair never buffers a macro pin. The flow fails
when a macro clock pin is not driven by its own gate.

``ICGx1`` would take about 67 ps into a macro pin at the fast corner, against about 17 ps
for ``ICGx8DC``. The gate's delay lies outside the clock path that the branch shares with
the bank registers, so the derates act on it on both sides of the hold check, and the
lead alone no longer sets the margin. The floor is therefore the macro inputs' hold slack
at the fast corner with derates, at least 10 ps. The branch's lead over the bank-write
registers is reported beside it, and is not held to the 45 ps of section Clock tree. The
macro inputs are still not hold-fixed with delay cells.

Placement, tree and ECOs
------------------------

The final revision's west region, which holds the ingress, egress and gather control at
about 71% utilization, overflowed its vertical layers at global route, and each reroute
moved the ingress paths by 40 to 70 ps. The source registers stood 42 to 63 um (median)
north or south of their pins, so 1,024 port nets ran vertically through the width stage.
In this level every register of a west-edge port (the 1,024 source registers and the 584
destination registers) is held in a column at its pin's height, one column for each of
``srca_``, ``srcb_`` and ``dst_``, through global placement, and each clock gate of these
registers at its registers' mean place, so that the subtree below a lane's gate stays
short. Legalization then takes them as it takes every other cell. Each lane's pins lie in
one 29 um band of the west edge, so its registers and the lane logic behind them follow
the pins (run r26: 1,367 edges over after the first routes, against 3,743 without).

The gates of the port registers hang on the tap of the built tree, with up to three small
buffers, that brings their registers' mean arrival nearest 5 ps before the mean of all
registers at the slow corner, never more than 25 ps from it at either corner. Counting tree
levels, as the final revision does, put them 34 ps early to 22 ps late.

The spare cells are held where legalization first put them, so that later legalizations
move other cells around the clusters, and clusters are added beside the register block,
the sequencer, the operation decoder and the egress (73 clusters and 949 cells in all).
The spare check runs on the routed layout.

After routing, the hold ECO at the fast corner takes 6 ps more hold margin on the 584
registers below the egress head gate, whose branch the sign-off's extraction reads 3.5 to
4.4 ps later than the flow's (run r25). A setup ECO at the slow corner with a 10 ps margin
then wins back what the hold ECOs cost, and the fast-corner hold ECO runs once more. The
route step stops before detailed routing when more than 250 gcell edges stay over the
reserved capacity.

What stays
----------

The function, REVISION (0x0000_0102), ports, pins, outline, port budgets and scan ports
are those of ``pzu_final_eco1``. The level runs the final revision's testbench,
reference model and cases with change 1, as released in 1.1. Its bench patch adds a
clock check that the sign-off configuration lists with the macro's model and that is
bound into every macro. The check judges each macro clock edge by the rule of the table
Gates of a macro. Every ``wclk`` and ``rclk`` edge must come at a rising edge of
``clk``. A ``wclk`` edge with ``wen_in`` low must follow a write exactly one cycle
earlier, a write must be followed by a ``wclk`` edge in the next cycle, and an ``rclk``
edge must come with ``ren_in`` high. The macro sees no core clock, so the check takes
the period from the run's ``period_ns`` and the phase from the first macro clock edge
that it judges. It judges edges from the eighth core cycle on, after the reset at the
start of the run has cleared the enables. A gate enabled by the wrong bank, inverted or
held off must fail that bench as a sign-off fault, and so must the six edits of change
1's logic. A gate held on, or clocked on the falling edge, fails the check in every run,
and the sign-off plants a write gate and a read gate held on as faults too.
The level's measured power, hold, lead and utilization are in the run record of its
sign-off.

Power and IR drop rest on the macro's typical-only model and are estimates. A compiled
SRAM with chip enables draws much less clock power when idle than this model charges, so
in silicon the saving would be smaller.

Speed grade at 1,500 MHz
========================

A faster part of the server processor runs its cores at 1,500 MHz at the same voltage and
corners. The power-recovery revision's sources are closed again at that clock as level
``pzu_final_1500`` (``make REVISION=final_1500``), in the same outline and pins. The level
is a second product beside ``pzu_final_lp``, which stays the 1,350 MHz part, and the base
revision stays at ``pzu_eco1``. Its limits are those of ``pzu_final_lp`` with the clocks
below, a first beat of at most 12 cycles and ``power_mw`` at most 160 mW.

Clocks and budgets
------------------

``clk`` is 666 ps (1,502 MHz) and ``axi_clk`` 1,332 ps, still 2:1 with rising edges
aligned. The uncertainties stay 22 ps for setup and 8 ps for hold, and scan shift stays
at 10 ns. The external delays at the ports are the requirements' 370, 330, 260 and 590 ps,
unscaled, because the wires across the core and the other blocks' clock to output do not
get faster at the same voltage. The level's functional constraints differ from the
power-recovery revision's only in the two periods and the one-cycle bound on the reset
pins (666 ps).

.. list-table:: Stage budget at 666 ps
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 666
   * - setup uncertainty
     - -22
   * - clock to output of the launching flop
     - about -60
   * - setup of the capturing flop
     - about -25
   * - without derate
     - about 559
   * - 5% OCV on the data path and on the launching and capturing branches
     - about -45
   * - logic and wire per stage
     - about 514

The read stage has 666 - 22 - 25 - 240 - 25 = 354 ps before OCV, about 335 ps after it,
plus the macro branch's early arrival at the slow corner (about 85 ps), about 420 ps for
the candidate AND-OR. At 741 ps the same sum with OCV is about 495 ps (section Timing
budgets gives 515 ps without it). The branch's lead is reported at
both corners in the level's run record, since the read stage rests on it.

.. list-table:: Port budgets at 666 ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay
     - Inside, inputs
     - Inside, outputs
   * - ``srca_*``, ``srcb_*``
     - 370 ps
     - 249 ps
     - 214 ps
   * - ``dst_*``
     - 330 ps
     - 289 ps
     - 254 ps
   * - ``op_*``, ``scan_*``
     - 260 ps
     - 359 ps
     - 324 ps
   * - ``axi_*``
     - 590 ps
     - 695 ps
     - 660 ps

The columns are derived as in section Timing budgets. ``dst_ready``, the one input that is
not registered, has about 289 ps for the output buffer's head select and the credit
return where it ends at a register. It also reaches the enable of the output buffer's
head clock gate, which is clocked about 180 ps ahead of the 584 head registers and has
about 54 ps of setup, so that path has about 80 ps inside (about 155 ps at 741 ps). That
path is the level's tightest (run r35). AXI4-Lite paths lose 150 ps of their 1,332 ps period, twice what a core path
loses. The port-register skew must stay within 5% of the period, 33.3 ps.

Work list
---------

The power-recovery revision's routed database, timed at 666 ps on the sign-off's
extraction with the sign-off's port conditions and extraction margins, misses setup at
2,234 endpoints, worst -62.0 ps (run r33, ``make REVISION=final_1500 endpoint-table``
on that database). The largest groups are:

.. list-table:: Failing endpoints at 666 ps, slow corner, by the units a path leaves and reaches (run r33)
   :header-rows: 1
   :widths: 46 14 14 26

   * - Path
     - Endpoints
     - Worst ps
     - What limits it
   * - landing FIFO A and B, within (lane shift register to the entries, ``last`` to ``fill_mask``)
     - 1,686
     - -62.0
     - 17 to 18 cells of logic, the top lane-shift bit driving 32 loads
   * - landing FIFO to width stage
     - 363
     - -47.8
     - logic
   * - sequencer, within, and to the width stage and a landing clock gate
     - 65
     - -53.5
     - logic of the next-beat decision
   * - ``dst_ready`` into the egress and its head gate
     - 7
     - -50.6
     - port budget, then the head select
   * - gather control, within and from the operation decoder
     - 74
     - -48.1
     - logic
   * - operation decoder to landing FIFO B and within, egress, core registers, width to slot stage
     - 32
     - -40.1
     - logic

Every other group misses by less than 13 ps, and no AXI4-Lite path fails. Shift mode and
hold were not timed on that database; the level's own layouts time them.

First beat and REVISION
-----------------------

The function and the interface's cycle behaviour are those of ``pzu_final_lp`` with one
exception: the first destination beat may leave one cycle later, because one stage is
added on the way to it. The worst first beat of the final revision is E11, so at most one
stage fits under the requirements' 12 cycles. It goes in the ingress, ahead of the
landing FIFO, and the registered ready counts it as one more landing place, as it counts
the final revision's ingress stage, so a source still streams one beat per cycle. The
worst first beat is then E12 at 16 lanes. At 8 lanes, the lane conflict of section
Pipeline and latency would take the worst first beat to E13, so the speed grade is built
and judged at 16 lanes only.

No stage is added between the slot bus and the array write, which would move the write
onto the read's edge unless the written-slot counters were delayed by the same cycle, and
none between gather issue and the output buffer, which would hold each of the six credits
a cycle longer and stretch the two-source narrowing from 64 to 74 cycles. Other long
paths are retimed or split across the existing stages. The two-source narrowing still
writes 64 beats in 64 cycles, and the sequencer still decides the next beat in one cycle.

Because its RTL differs, the level's REVISION register reads 0x0000_0103, so that
software and a chip's test program tell the 1,500 MHz part from the 1,350 MHz part
(0x0000_0102). The level's bench patch raises every expected first-beat cycle by the one
added stage and sets the expected REVISION, and changes nothing else.

Stages
------

The stage added is the second half of the ingress. The other long paths of the work list
are retimed within their stages. The port rules of the interface hold as they are, and
three figures move by one cycle: every destination beat leaves a cycle later, a source
takes four beats ahead of a stall instead of three, so its ready falls an edge later, and
a stall counter counts one cycle less for such a stall.

.. list-table:: What moves where at 666 ps
   :header-rows: 1
   :widths: 22 46 32

   * - Unit
     - Change
     - Why
   * - ingress, first stage (E0)
     - The port registers, the lane shift and the range tests of each element. The
       fill and sticky masks are formed from registered fields, and the clamp flags
       stay here, so STATUS.SATURATED keeps its cycle.
     - The lane shift's top bit drove 32 loads, and ``last`` reached ``fill_mask`` through
       17 cells (run r33).
   * - ingress, second stage (E1, added)
     - The increment, the saturation and the unzip parity pick, into a hold register
       ahead of the landing FIFO. The registered ready counts the hold register as a
       fourth landing place, and a held beat enters a full FIFO one edge after a pop.
     - Splits the conversion, which took 550 to 650 ps, and keeps the sequencer's pop
       out of the entry clock-gate enables.
   * - landing FIFO and width stage (E2, E3)
     - The unzip pick is gone from the width stage, which only converts widths and picks
       the window.
     - Landing to width stage missed by up to 47.8 ps.
   * - sequencer
     - ``a_first`` is ranked from the current pass's progress instead of a full
       description of the next pass. The decision still closes in one cycle.
     - The next-beat decision took 652 ps of logic.
   * - operation decoder and gather control
     - The A stream's length and byte total are sized when a queue entry is written, the
       first beats of both FIFO entries are found ahead and picked at the end, and the
       scoreboard is compared per half in parallel.
     - Decoder to gather control and gather control's own paths missed by 42 to 48 ps.
   * - egress
     - The pointers and the count take each move one cycle later from two flags, and the
       head select is a registered one-hot, so only the head, its valid, the store's
       fill and those flags depend on ``dst_ready`` in its cycle. The destination stall
       flag is registered beside its port. The head's one clock gate is sized up
       in the layout (``ICGx4``), so that its subtree is shallower.
     - ``dst_ready`` has about 289 ps inside to a register, and about 80 ps to the enable
       of the gate above all 584 head registers (run r35).
   * - core registers
     - Each stall counter counts its low 8 bits each edge and takes the upper 24 bits'
       increment from a register loaded an edge ahead.
     - A 32-bit increment in one cycle.

The macro clock gates, the staging macros' timing and the gather path from issue to the
output buffer are those of ``pzu_final_lp``.

Area and scan
-------------

The second ingress stage and the registered selects add about 1,400 registers (17,566 to
18,961) and the faster cells about 4% of standard-cell area, so the netlist with taps
fills 61.4% of the free core, and 65.4% once placed, against about 58% for the final
revision (run r35). The outline never grows, so that miss stands in the pending list. The
16 scan ports are frozen as well, so the 15 core-clock chains hold 1,259 to 1,260 flops,
and a full shift takes 12.6 us at 100 MHz.

Power
-----

The standard cells' dynamic power and the macros' Liberty power scale with the clock,
while the 2.5 mW assumed for each macro does not. From ``pzu_final_lp``'s 136.7 mW (run
r28), of which 80 mW are the assumed macro power and about 6 mW leakage, the estimate is
80 + 6 + 50.7 x 741 / 666, about 142 mW, plus a few mW for the added registers, SLVT cells
and repair buffers, about 146 mW against the goal of 160 mW. The level's sign-off measured
142.1 mW (run r36, an estimate on the macro's typical-only model). SLVT cells stay at
most 35% of the cells (20.8% in ``pzu_final_lp``, 21.5% in the level).
