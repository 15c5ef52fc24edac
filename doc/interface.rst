=======================
Hornet-PZU interface
=======================

The block ``pzu`` has one port for decoded operations, two ports for source beats, one
port for destination beats, an AXI4-Lite slave, scan ports, two clocks and two resets.
Every port except the clocks, the resets and the scan ports uses a valid and ready
handshake. This document gives what you see at these ports and registers. The design
behind them is described in the Hornet-PZU specification.


Ports
=====

The ports are listed in the order of the top module. Budgets are the external delays of
the ``func`` mode, taken against the mean clock arrival at the port registers. Every
minimum external delay is 0. In ``shift`` mode every port has 2.0 ns in and out. Every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 6 7 10 42 15

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, 741 ps
     -
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 1,482 ps, divided 2:1 from ``clk`` outside the block. Its rising edges
       coincide with every other rising edge of ``clk``.
     -
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, the reset of the whole vector unit
     - asynchronous
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - AXI reset, active low
     - asynchronous
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - an operation is offered
     - in 260 ps
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - the block can take an operation
     - out 260 ps
   * - ``op_kind``
     - in
     - 3
     - ``clk``
     - kind K (section Operations)
     - in 260 ps
   * - ``op_signed``
     - in
     - 1
     - ``clk``
     - elements are signed
     - in 260 ps
   * - ``op_sew_src``, ``op_sew_dst``
     - in
     - 2 each
     - ``clk``
     - source and destination element width codes, S = 8 << ``op_sew_src`` and
       D = 8 << ``op_sew_dst`` bits
     - in 260 ps
   * - ``op_grp_a``, ``op_grp_b``, ``op_grp_d``
     - in
     - 4 each
     - ``clk``
     - group sizes GA, GB and GD, in registers
     - in 260 ps
   * - ``op_vs_a``, ``op_vs_b``, ``op_vd``
     - in
     - 5 each
     - ``clk``
     - first registers VA, VB and VD of the groups
     - in 260 ps
   * - ``op_cnt_a``, ``op_cnt_b``
     - in
     - 13 each
     - ``clk``
     - element counts na and nb
     - in 260 ps
   * - ``op_shamt``
     - in
     - 6
     - ``clk``
     - shift amount of NARROW_FXP, not read in the base revision
     - in 260 ps
   * - ``srca_valid``, ``srcb_valid``
     - in
     - 1 each
     - ``clk``
     - a source beat is offered
     - in 370 ps
   * - ``srca_ready``, ``srcb_ready``
     - out
     - 1 each
     - ``clk``
     - the block can take a source beat
     - out 370 ps
   * - ``srca_data``, ``srcb_data``
     - in
     - 512 each
     - ``clk``
     - source beat
     - in 370 ps
   * - ``dst_valid``
     - out
     - 1
     - ``clk``
     - a destination beat is offered
     - out 330 ps
   * - ``dst_ready``
     - in
     - 1
     - ``clk``
     - the write port takes the beat
     - in 330 ps
   * - ``dst_data``
     - out
     - 512
     - ``clk``
     - destination beat
     - out 330 ps
   * - ``dst_be``
     - out
     - 64
     - ``clk``
     - byte enables of the beat
     - out 330 ps
   * - ``dst_idx``
     - out
     - 8
     - ``clk``
     - register (bits 7:3) and beat within the register (bits 2:0)
     - out 330 ps
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1 each
     - ``axi_clk``
     - AXI4-Lite handshakes
     - in 590 ps
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1 each
     - ``axi_clk``
     - AXI4-Lite handshakes
     - out 590 ps
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 12 each
     - ``axi_clk``
     - byte address, bits 1:0 ignored
     - in 590 ps
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
     - in 590 ps
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - write strobes, only bit 0 is used
     - in 590 ps
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2 each
     - ``axi_clk``
     - response, OKAY (0b00) or SLVERR (0b10)
     - out 590 ps
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
     - out 590 ps
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in ``func``
     - in 260 ps
   * - ``scan_in``
     - in
     - 16
     - per chain
     - chain inputs, one chain on ``axi_clk`` and 15 on ``clk``
     - in 260 ps
   * - ``scan_out``
     - out
     - 16
     - per chain
     - chain outputs, tied to 0 in the RTL and connected in layout
     - out 260 ps

The resets are taken only by their synchronizers.


Handshakes
==========

A transfer takes place at a rising edge at which valid and ready are both high. The
block's ready outputs never depend on valid inputs of the same cycle, so a sender may
raise and drop valid as it likes. ``op_ready``, ``srca_ready``, ``srcb_ready``,
``dst_valid``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` come from registers ANDed with the inverse of their domain's reset.
``dst_data``, ``dst_be``, ``dst_idx``, ``axi_rdata``, ``axi_rresp`` and ``axi_bresp``
come straight from registers.

Once the block raises ``dst_valid``, it holds it, with ``dst_data``, ``dst_be`` and
``dst_idx`` unchanged, until the transfer. The same holds for ``axi_bvalid`` with
``axi_bresp`` and ``axi_rvalid`` with ``axi_rdata`` and ``axi_rresp``. Only a reset of
the domain ends an offer without a transfer.

``dst_ready`` is the only input that acts in the same cycle: it advances the output
buffer at the edge of the transfer.

``op_ready`` rises at edge Q + 2 of a core reset (section Resets). From then on it is
high in every cycle in which the four-entry operation queue holds fewer than four
operations, and low while it is full. The queue holds an operation from the edge at
which it is accepted until it leaves, once the width stage has taken its last beat of
each source. The exact edge at which it leaves is not specified, except for an operation
that owes no source beats (below).

A source raises its ready only for a beat that an accepted operation still owes and when
its two-entry landing FIFO has room. The first beat of an operation is therefore
transferred no earlier than the edge after the one at which the operation is accepted.

An operation that owes no source beats (na = nb = 0, a count fault) leaves the queue at
the sixth edge after the one at which it is accepted, when every earlier operation has
already left. Such operations presented back to back from idle are accepted at four
consecutive edges. ``op_ready`` is then low for three cycles, and the fifth and sixth are
accepted at the seventh and eighth edges after the first.


Operations
==========

Fields
------

An operation transferred on the operation port is described by its kind K, the flag
``op_signed``, the widths S and D, the group sizes GA, GB and GD, the first registers
VA, VB and VD and the counts na and nb (see the table Ports). E = 512/S is the number of
elements in a source beat. A quotient such as j/8 or p/64 below is rounded down.

Each element is converted to D bits. When D < S its low D bits are kept. When D > S it
is extended, with its sign when ``op_signed`` is 1 and with zeros otherwise. When D = S
it passes unchanged. A' and B' are the converted elements of source A and source B.

.. list-table:: Kinds
   :header-rows: 1
   :widths: 7 14 43 18 18

   * - K
     - Name
     - Destination element sequence
     - nd
     - Widths
   * - 0
     - NARROW
     - A'[0..na) followed by B'[0..nb)
     - na + nb
     - D = S/2
   * - 1
     - WIDEN
     - A'[0..na) followed by B'[0..nb)
     - na + nb
     - D = 2S
   * - 2
     - ZIP
     - A'[0], B'[0], A'[1], B'[1] and so on
     - na + nb
     - D = S/2, S or 2S
   * - 3
     - UNZIP_EVEN
     - elements 0, 2, 4 ... of C = A'[0..na) followed by B'[0..nb)
     - ceil((na + nb)/2)
     - D = S or 2S
   * - 4
     - UNZIP_ODD
     - elements 1, 3, 5 ... of C
     - floor((na + nb)/2)
     - D = S or 2S
   * - 5
     - NARROW_FXP
     - reserved in the base revision, section Final revision
     - na + nb
     - D = S/2 in the final revision
   * - 6, 7
     - reserved
     - none
     - na + nb
     - none

Beats
-----

For every operation, legal or not, source A carries beats_a = ceil(na x S / 512) beats
and source B carries beats_b = ceil(nb x S / 512) beats. Source beat i carries elements
[iE, (i + 1)E) of its source, element iE + e at bits [e x S, (e + 1) x S). Elements past
the count are ignored.

A legal operation writes nd_beats = ceil(nd x D / 512) destination beats. Destination
element e occupies bits [e x D, (e + 1) x D) of the destination byte stream, and byte p
of the stream is byte p mod 64 of beat p/64. Beat j goes to register VD + j/8, beat
j mod 8, so ``dst_idx`` = {VD + j/8, j mod 8}. Bit k of ``dst_be`` is 1 when
64j + k < nd x D/8. Bytes whose enable is 0 carry no defined value.

Legality
--------

An operation with any reason bit set is illegal.

.. list-table:: Reason bits
   :header-rows: 1
   :widths: 6 18 76

   * - Bit
     - Reason
     - Set when
   * - 0
     - count
     - na = 0 or nb = 0, or K = 2 and na differs from nb
   * - 1
     - source size
     - 1 <= GA <= 8 and na x S > GA x 4,096, or 1 <= GB <= 8 and nb x S > GB x 4,096
   * - 2
     - group size
     - GA, GB or GD is 0 or greater than 8
   * - 3
     - past register 31
     - VA + GA > 32, VB + GB > 32 or VD + GD > 32
   * - 4
     - destination size
     - nd x D > GD x 4,096
   * - 5
     - overlap
     - GD > 0 and [VD, VD + GD) shares a register with [VA, VA + GA) (GA > 0) or with
       [VB, VB + GB) (GB > 0)
   * - 6
     - widths
     - K is 0 to 4 (0 to 5 in the final revision) and (S, D) is not allowed for K in the
       table Kinds
   * - 7
     - reserved kind
     - K is 5, 6 or 7 (6 or 7 in the final revision)
   * - 8
     - disabled
     - bit K of CONTROL is 1

An illegal operation is accepted and consumes exactly beats_a and beats_b source beats,
but it writes no destination beat. It sets STATUS.ILLEGAL when any of bits 0 to 7 is
set and STATUS.DISABLED when bit 8 is set, and it loads FAULT when the rule of section
Registers lets it. Both are updated at the
third core edge after the edge at which the operation is accepted. That edge is called
the event edge below.

Order
-----

Each source sends the beats of the accepted operations in the order of acceptance,
exactly beats_a (or beats_b) per operation. The two sources are independent. One source
can be ahead of the other by one legal operation, and by any number of illegal
operations within the four that the block holds.

Each destination beat of a legal operation is transferred exactly once. The beats of
one operation may leave in any order, and ``dst_idx`` tells them apart. Every beat of
an operation leaves before any beat of a later operation.

With both sources streaming a beat per cycle and ``dst_ready`` high, back-to-back NARROW
operations from 16 to 8 bits with na = nb = 2,048 (two 8-register groups) take 64 cycles
each.

Latency
-------

Latency is counted from E0, the edge at which the first source beat of an operation is
transferred. The figures below hold when you present the operation from idle or after a
core reset in the same cycle as its first source beats, when both sources then send a
beat in every cycle, and when ``dst_ready`` stays high.

The first destination beat is the first beat of the operation to be transferred,
whatever its index. It is transferred exactly 9 cycles after E0 when some destination
beat needs no more than the first beat of each source, and exactly 10 cycles after E0
otherwise. In WIDEN a beat that needs B' slots counts as needing a second beat, because
each pass takes all 16 lanes and source B's first pass is written a cycle after source
A's. Beat 0 may leave a cycle after another beat that becomes ready with it.

Beat j needs needA(j) slots of A' and needB(j) slots of B', as given in the Hornet-PZU
specification, section Scoreboard. For ZIP it needs needA(j) destination slots, and both
sources write each of them. One source beat fills spb slots.

.. list-table:: Slots per source beat
   :header-rows: 1
   :widths: 50 50

   * - Kind and widths
     - spb
   * - NARROW
     - 4
   * - WIDEN
     - 16
   * - UNZIP with D = S, D = 2S
     - 4, 8
   * - ZIP with D = S/2, D = S, D = 2S
     - 8, 16, 32

For example, a NARROW from 16 to 8 bits with na = nb = 256 needs 8 A' slots in beat 0
and 8 B' slots in beat 4, the first beat of B', and every other beat needs more. Two
beats of a source hold 8 slots, so its first beat leaves 10 cycles after E0. A WIDEN
from 16 to 32 bits with the same counts needs 8 A' slots in beat 0, which its first A
beat holds, and its first beat leaves after 9 cycles.

An operation boundary costs no cycle. An operation that follows an illegal one meets the
same figures if you present it as soon as ``op_ready`` is high and its source beats
follow those of the illegal operation without a gap. Where the illegal operation owes one
source more beats than the other, E0 is the later of the operation's first beats on the
two sources, and the first destination beat leaves no later than these figures.


Registers
=========

The registers are 32 bits wide at word addresses. Bits 1:0 of the address are ignored,
so 0x001 reaches REVISION. Fields not listed read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 12 8 14 8 50

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - REVISION
     - AXI
     - RO
     - 0x101, 0x102 or 0x103
     - [7:0] revision, 1 in the base revision, 2 in the final revision and 3 in its
       1,500 MHz part;
       [15:8] metal level, 1 from metal-only change 1 (0 in release 1.0)
   * - 0x004
     - CONTROL
     - AXI
     - RW
     - 0
     - [7:0] DISABLE, bit K disables kind K
   * - 0x008
     - STATUS
     - core
     - W1C
     - 0
     - [0] ILLEGAL, [1] DISABLED, [2] SATURATED (final revision, reads 0 in the base
       revision)
   * - 0x00C
     - FAULT
     - core
     - RO
     - 0
     - [2:0] kind, [7:3] VD, [16:8] reason bits 0 to 8, [31] VALID
   * - 0x010
     - STALL_SRCA
     - core
     - RO, write clears
     - 0
     - [31:0] cycles with ``srca_valid`` 1 and ``srca_ready`` 0
   * - 0x014
     - STALL_SRCB
     - core
     - RO, write clears
     - 0
     - [31:0] cycles with ``srcb_valid`` 1 and ``srcb_ready`` 0
   * - 0x018
     - STALL_DST
     - core
     - RO, write clears
     - 0
     - [31:0] cycles with ``dst_valid`` 1 and ``dst_ready`` 0
   * - 0x01C
     - STALL_HALF
     - core
     - RO, write clears
     - 0
     - [31:0] cycles in which a legal operation has a source beat at the head of a
       landing FIFO and cannot write it because an earlier operation, still filling or
       draining, holds its buffer half

STATUS bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves it. FAULT
holds the first illegal operation after a core reset or after the last clear of
FAULT.VALID: an illegal operation (any reason bit set, bit 8 included) loads its kind,
VD and reason bits and sets VALID if VALID is 0 before its event edge, or if a write of 1
to STATUS.ILLEGAL acts at that edge. Any other illegal operation still sets
STATUS.ILLEGAL or STATUS.DISABLED and leaves FAULT as it stands. A write of 1 to STATUS.ILLEGAL (bit 0, with ``axi_wstrb[0]`` 1) also clears
FAULT.VALID at the core edge at which the write acts, so that the next illegal operation
loads FAULT again; the other FAULT fields keep their value until then. Writing 1 to
STATUS.DISABLED or STATUS.SATURATED alone leaves FAULT as it stands, so after a disabled
operation software writes 1 to bit 0 to let FAULT load again. A core reset clears FAULT,
VALID and every field. In release 1.0 (REVISION bits 15:8 read 0), FAULT kept the last
illegal operation and no write cleared it (section Metal-only change 1 of the Hornet-PZU
specification). The counters count core cycles, wrap modulo 2^32 and do not count while
the core is in reset. A stall cycle is counted at the core edge after the one that ends
it.

Writes to CONTROL and STATUS take effect only when ``axi_wstrb[0]`` is 1, and then use
``axi_wdata[7:0]``. A write to a counter clears it whatever the strobes and data hold.
Writes to REVISION and FAULT are ignored and answer OKAY, except that a write to FAULT
answers SLVERR during a core reset, as every core-domain register does. Every other
mapped access answers OKAY. Addresses 0x020 to 0xFFF answer SLVERR, a read there returns 0 and a
write has no effect.


AXI4-Lite behaviour
===================

The slave holds at most one write and one read, and the two are independent. Each
``axi_clk`` edge is also a ``clk`` edge. Below, an edge is an ``axi_clk`` edge unless
it is called a core edge.

Writes
------

``axi_awready`` and ``axi_wready`` are high while their channel holds nothing. AW and W
are taken independently and in either order. Let A be the edge of the later of the two
handshakes, or of both when they meet.

* A core-domain register (STATUS or a counter) is written at the core edge one core
  cycle after A, and at no other edge.
* CONTROL takes its new value at edge A + 1.
* ``axi_bvalid`` rises at edge A + 1 with ``axi_bresp``.
* ``axi_awready`` and ``axi_wready`` are high again from the edge of the B handshake, so
  the next AW or W can be taken at the edge after it.

Reads
-----

Let R be the edge of the AR handshake. ``axi_arready`` is low from R until the edge of
the R handshake and high again after it, so the next AR can be taken at the edge after
that. At edge R + 1 the read value is sampled into ``axi_rdata`` and ``axi_rresp`` and
``axi_rvalid`` rises. An AXI-domain register is read as it stood before edge R + 1. A
core-domain register is read as it stood after the core edge one core cycle before
R + 1.

Core-domain registers during a core reset
-----------------------------------------

A write to a core-domain register answers SLVERR and has no effect when the core domain
is in reset in the core cycle that ends at edge A. A read of a core-domain register
answers SLVERR with data 0 when the core domain is in reset in the core cycle that ends
at edge R + 1. REVISION and CONTROL answer normally throughout a core reset.


Meeting requests
================

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Destination beats of one operation
     - The order is free, and each beat leaves exactly once.
   * - Destination beats of two operations
     - Every beat of the earlier operation leaves first.
   * - Source beats of the next operation while the current one drains
     - They are taken and written to the other buffer half. If that half still holds an
       earlier operation, the beat waits at the head of its landing FIFO, and the cycles
       count in STALL_HALF.
   * - One source ahead of the other
     - A source can take beats of the next legal operation while the other still owes
       beats of the current one. It cannot go further until the current operation has
       issued its last destination beat.
   * - An operation and its first source beat offered in the same cycle
     - The operation is taken first. The beat is taken at the next edge at the earliest.
   * - AXI read and write of one register with AR and the later of AW and W at one edge
     - A read of CONTROL returns the old value. A read of a core-domain register returns
       the new value. In general a read at R returns CONTROL as written by a write with
       A < R, and a core-domain register as written by a write with A <= R.
   * - STATUS write of 1 and a status event of that bit
     - If the event edge is the core edge at which the write acts, the bit stays set. An
       event at an earlier edge is cleared, and an event at a later edge sets the bit again.
   * - Counter write and a stall cycle
     - The counter is 0 after the core edge at which the write acts. A stall cycle that
       ends at that edge is counted at the next core edge, and one that ended earlier is
       dropped.
   * - CONTROL write and an operation decode
     - An operation accepted more than two core cycles before the edge at which CONTROL
       takes its new value is decoded with the old value, and one accepted more than two
       core cycles after it with the new value. For an operation accepted within two core
       cycles of that edge the order is free. The same holds around the edge at which an
       AXI reset clears CONTROL.
   * - Two illegal operations
     - FAULT holds the earlier one if VALID is 0 before its event edge, and otherwise
       keeps what it held. Each sets its STATUS bit. (FAULT held the later one in
       release 1.0.)
   * - STATUS write of 1 to ILLEGAL and an illegal operation
     - If the operation's event edge is the core edge at which the write acts, FAULT
       loads that operation and VALID is 1 after the edge, whatever VALID was before;
       STATUS.ILLEGAL stays set if the operation sets it. An operation whose event edge
       is earlier is treated by the FAULT rule as it stands then, and the write then
       clears VALID (its fields stay). The first operation whose event edge is later
       loads FAULT, since VALID is 0 by then.
   * - FAULT read and STATUS write of 1 to ILLEGAL
     - A read at R shows VALID as cleared by a write with A <= R, unless an illegal
       operation's event edge lies between the core edge at which the write acts and
       the core edge at which the read samples. A read with R < A shows VALID as it was.
   * - STATUS write of 1 to ILLEGAL and a core reset
     - When the core domain is in reset in the core cycle that ends at edge A, the write
       answers SLVERR and has no effect (section AXI4-Lite behaviour), and the reset
       clears FAULT. A reset whose edge P + 1 (section Resets) is edge A of the write, or
       the core edge after it, lets the write answer OKAY. The write's clear and the reset
       then meet at that core edge or the next one, and FAULT is 0 when the reset ends.
       A read in between answers SLVERR. After the reset the first illegal operation
       loads FAULT.
   * - STATUS write of 1 to ILLEGAL and an AXI reset
     - A write whose edge A is at or before P of the AXI reset (section Resets) acts at
       the core edge one core cycle after A, and clears FAULT.VALID with STATUS.ILLEGAL.
   * - Access to a core-domain register during a core reset
     - SLVERR, read data 0, no effect (section AXI4-Lite behaviour).
   * - Core reset that begins at edge A of a core-domain write, or one core cycle later
     - The write answers OKAY and has no lasting effect, because the reset clears the
       register at the edge at which the write acts.
   * - AXI reset during a transaction
     - Its response is never given. A core-domain write whose edge A is at or before P
       (section Resets) acts at the core edge one core cycle after A. No write handshake
       completes after edge P.


Resets
======

Each reset pin is sampled by two flops on its own domain's clock. The second flop's
output is the domain reset. Let P be the first edge of the domain's clock at which the
pin is sampled low, and Q the first later edge at which it is sampled high. A pin that
changes close to an edge may be taken one edge later.

* The domain is in reset in the cycles from edge P + 1 to edge Q + 1, and its registers
  are cleared at every edge from P + 2 to Q + 1.
* The domain's handshake outputs are low from edge P + 1. They can rise at edge Q + 2 at
  the earliest, so the first transfer can take place at edge Q + 3.
* ``rst_n`` must stay low for at least 4 ``clk`` cycles, and ``axi_rst_n`` for at least
  4 ``axi_clk`` cycles.

In the core domain the handshake outputs are ``op_ready``, ``srca_ready``,
``srcb_ready`` and ``dst_valid``, and in the AXI domain ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``. Data outputs carry no defined value
while their valid is low.

A core reset drops every operation, source beat and destination beat held in the block,
including those transferred at edge P + 1. Because ``rst_n`` is the reset of the whole
vector unit, the issue queue and the register-file ports drop their outstanding
operations and beats with it. The first source beat after the reset belongs to the first
operation accepted after it. After a core reset, STATUS, FAULT and the counters are 0 and
both buffer halves are free. The AXI domain keeps running, and CONTROL keeps its value.

An AXI reset drops any AXI transaction in flight and clears CONTROL to 0, which enables
every kind. The core keeps running and keeps its operations, beats and registers.

The two resets may be asserted together or in any order. Each acts on its own domain as
described above.


Final revision
==============

The final revision differs at the ports only as described here. Outline, pins and every
other rule stay as in the base revision.

Kind 5 (NARROW_FXP) is legal with D = S/2 and otherwise follows the rules of NARROW.
Reason bit 6 is set for K = 5 when (S, D) is not (16, 8), (32, 16) or (64, 32), and
reason bit 7 is set only for kinds 6 and 7. ``op_shamt`` is read only by NARROW_FXP and
is ignored by every other kind. All 64 values are legal.

Each source element x of a NARROW_FXP operation, signed when ``op_signed`` is 1 and
unsigned otherwise, is replaced by x divided by 2 to the power ``op_shamt`` and rounded
to the nearest integer, with ties to the even integer. The result is saturated to the
D-bit range, signed (-2^(D-1) to 2^(D-1) - 1) or unsigned (0 to 2^D - 1) as
``op_signed`` says, and placed like a NARROW element. For example, at 16 to 8 bits signed
with ``op_shamt`` 1, 253 gives 126, -3 gives -2, and 255 gives 128, which saturates to
127. A shift of S or more is defined the same way, so unsigned 0x8001 at 16 to 8 bits with
``op_shamt`` 16 gives 1.

STATUS.SATURATED is set when an element of a legal NARROW_FXP operation is saturated.
Elements past na or nb in a last source beat are not elements of the operation and
never set it, and an illegal or disabled operation never sets it. The event edge of a
saturation is the second core edge after the edge at which the source beat that holds
the element is transferred. A STATUS write that acts at that edge leaves SATURATED set,
as for the other status events. A core reset clears SATURATED, and an AXI reset keeps it.
REVISION reads 2 in bits 7:0, so 0x102 from metal-only change 1 (0x002 in release 1.0).

Every source beat passes one more register stage in the final revision, whatever the
kind, so every latency figure of section Latency is one cycle longer. The first
destination beat is transferred exactly 10 cycles after E0 when some destination beat
needs no more than the first beat of each source, and exactly 11 otherwise, by the rules
of section Latency. The source ready still allows one beat in every cycle.

Speed grade at 1,500 MHz
========================

The 1,500 MHz part (level ``pzu_final_1500``) has the ports, pins, registers and rules of
the final revision with metal-only change 1, with ``clk`` at 666 ps and ``axi_clk`` at
1,332 ps, and differs from the 1,350 MHz part only as described here.

REVISION reads 0x0000_0103 (3 in bits 7:0), at reset, after a write and in a core reset,
so that software tells the two parts apart.

Every source beat passes one more register stage ahead of the landing FIFO, so every
latency figure of section Latency is one cycle longer than in the final revision. The
first destination beat is transferred exactly 11 cycles after E0 when some destination
beat needs no more than the first beat of each source, and exactly 12 otherwise, by the
rules of section Latency. The issue queue schedules dependent operations on these
figures. A source's ready still allows one beat in every cycle, and the ready counts the
added stage as one more landing place, so a source whose beats are not popped takes four
beats before its ready falls, not three, and the source's stall counter counts one cycle
less for that stall. The two-source narrowing
of two 8-register groups still takes 64 cycles at 16 lanes.
