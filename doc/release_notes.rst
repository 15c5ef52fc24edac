========================
Hornet-PZU release notes
========================

``pzu`` is delivered in two revisions in one outline and one set of pins. The base
revision is built from the checkout. The final revision adds fixed-point narrowing
(NARROW_FXP) and is a patch in ``eco/`` that make applies to a copy. Release 1.1 replaces
both with metal-only change 1, made with spare cells on their routed release 1.0
databases (levels ``eco1`` and ``final_eco1``). Release 2.0 keeps ``eco1`` for the base
revision and ships the power-recovery revision ``final_lp`` for the final one: the final
revision with change 1, laid out again with each staging macro's clocks gated by its
enables. Each release is a commit at which ``make signoff``, run in a clean clone from an
empty build folder, passed at every level that it ships, and the earlier releases stay
buildable with make targets of their own.

Release 3.0, not yet released
=============================

Release 3.0 is to add ``final_1500``, the power-recovery revision closed again at 666 ps
for cores at 1,500 MHz, beside ``eco1`` and ``final_lp``, which keep their release 2.1
layouts. No commit is named yet: the level's sign-off (run r36, commit 50613a6) passes
every check but two that stand open on listed rows, ``dst_ready`` into the egress head
gate's enable 3.2 ps short at the slow corner and one bench fault the locked bench cannot
catch, and its frozen table ran apart because the build lacked its start DEF. ``make
signoff`` for the three levels has not been run whole. CI now also judges the level's
sources, bench and synthesized netlist, and still lays out ``final_lp`` (20.2 minutes,
run r36).

The level adds one ingress stage, so every latency is a cycle longer (first beat 11 or
12 cycles) and REVISION reads 0x0000_0103. It draws 142.1 mW at the slow corner on the
workload, holds its port registers within 31.0 ps of the mean and has 8.8 ps of hold at
the fast corner (run r36). Its utilization and chain length miss the plan's figures in
the frozen outline and are listed. The flow adds the sign-off's timing to the tree
stage's repair and the slow-corner ECOs for the level, a routed violation ECO for every
laid-out level, a port-register skew check in the layout figures, an endpoint table of a
routed database, and flow gate rows of each level's own in the pending list (runs r33 to
r36).

The interface now says at which core edge a stall cycle is counted, which beat the first
destination beat is, what E0 is after an illegal operation that owes the two sources
different beat counts, that STALL_HALF also counts while an earlier operation still fills
its half, that a write to FAULT answers SLVERR during a core reset, and when ``op_ready``
is high. These rules hold at every level, ``eco1`` and ``final_lp`` of release 2.1
included. The integration notes give the skew between the ``clk`` and ``axi_clk`` pins
that each level tolerates (run r37).

Release 2.1
===========

Release 2.1 is commit f37a8c6. Run r32, ``make signoff`` in a clean clone beside the main
checkout at that commit, from an empty build folder, rebuilt the layouts of release 2.0
byte for byte (DEF, and GDS apart from its dates) and gave SIGNOFF PASS for ``eco1`` and
``final_lp`` with the new bench (``runs/r32_release_2_1.rst``). No layout changed, so the
layout figures are release 2.0's.

The release answers every mutant that survived release 2.0 (run r30). A macro clock
check, bound into every staging macro of ``final_lp``, judges each macro clock edge by
the gating rule of the specification's section Power-recovery revision. It catches the
inverted and stuck ``wrote_q`` and the write gate clocked on the falling edge, and the
sign-off now plants a write gate and a read gate held on as faults (13 of 13 caught). The
two gather control mutants that survive at every level change nothing that a port, a
register or a macro pin in use can show, and property proofs answer them
(``make proofs``). Mutants stand at 28 of 30 and 20 of 20 at all five levels.

The flow can now time a layout on the sign-off's port conditions with margins for the
sign-off's extraction by net class (run r29, ``SIGNOFF_TIMING``). Levels laid out from now
on take these settings, the released ones do not. The README is short, and the history
of each release is in these notes. CI runs as three chains, with the early sign-off on
every level and the proofs, in 19.5 to 21.8 minutes alone (run r31, 24.1 before).

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - eco1
     - final_lp
   * - Layout (DEF) against run r28
     - byte for byte
     - byte for byte
   * - Mutants, all and control
     - 28 of 30, 20 of 20 (unchanged)
     - 28 of 30, 20 of 20 (26 of 30, 18 of 20)
   * - Faults caught
     - none planted
     - 13 of 13 (11 of 11)
   * - Sign-off checks passed
     - 29 (29)
     - 30 (30)

Release 2.0
===========

Release 2.0 is commit 83d05e9. Run r28, ``make signoff`` in a clean clone beside the main
checkout at that commit, from an empty build folder, rebuilt both release 1.0 layouts (byte
for byte those of run r23), made change 1 on the base revision and laid out the
power-recovery revision anew, and gave SIGNOFF PASS for ``eco1`` (29 checks passed)
and for ``final_lp`` (30 checks passed), and every one of the project's own checks passed on
both (``runs/r28_release_2_0.rst``). The base level ``eco1`` is release 1.1's, rebuilt byte
for byte; ``make views`` built the hand-off views of all five levels from that run. Later
commits change documents, records, the flow gate's selftest and the way make checks a
stage's stamp, none of which changes a layout. ``final_lp`` is the
final revision with change 1, with each staging macro's write and read clocks gated by
their enables (specification, section Power-recovery revision), and supersedes
``final_eco1`` as the final revision's product. Its function, REVISION (0x0000_0102),
outline and pins are those of ``final_eco1``; the bench is the one released in 1.1.

.. image:: ../runs/images/r28_final_lp_gates.png
   :width: 200

The picture shows the power-recovery revision's staging macros with their 64 clock gates,
each beside its macro's clock pin, the nets from the gates to the pins and the branch that
clocks the gates; every other cell and wire is left out.

.. list-table:: Release 2.0 targets and results (run r28)
   :header-rows: 1

   * - Target
     - final_lp
     - final_eco1 (release 1.1, run r25)
   * - SIGNOFF PASS at the release 1.1 limits
     - 30 checks passed
     - 29 checks passed
   * - Workload power at SS at most 160 mW
     - 136.7 mW (staging macros 110.7 mW with the assumed 80 mW)
     - 343.8 mW (317.1 mW)
   * - Setup at SS (func, shift)
     - +18.3 ps, +673.6 ps
     - +21.1 ps, +669.3 ps
   * - Hold at FF, SS and TT
     - +2.5, +15.0, +7.8 ps
     - +2.3, +15.7, +8.9 ps
   * - Macro input hold at FF at least 10 ps, with the branch's lead beside it
     - 26.2 ps (floor 10 ps), lead 59.5 ps from the latest pin, 69.9 ps on the mean
     - 24.7 ps (release 1.0 layout), lead 54.4 ps
   * - Port-register skew within 37.05 ps, static IR drop within 3%
     - 33.6 ps, 1.52%
     - 34.7 ps, 1.55%
   * - Outline, ports, pins and pin order of the final revision's release 1.0 layout
     - frozen table passed (0 changes each)
     - the same
   * - Every macro clock pin on its own gate beside its macro
     - 64 of 64, farthest gate 5.3 um (flow gate)
     - n/a
   * - Bench, coverage, mutants (85%, control 70%), faults
     - 16 of 16, 100% and 100%, 26 of 30 and 18 of 20, 11 of 11 faults caught
     - 16 of 16, 100% and 100%, 28 of 30 and 20 of 20, none
   * - Spare clusters within 10 um on the routed layout
     - passed: 73 clusters, 949 cells
     - missed: gather control 01 spans 17.5 um
   * - Equivalence, scan shift, four-state reset check, flow gate
     - passed (flow gate 29 of 29)
     - passed

Closed for release 2.0: the power-recovery revision in the specification, with the plan's
review rows P1 to P3 and an independent review's rows P4 to P6; the gates as a patch in
``eco/final_lp`` on the final revision's sources with change 1, behind a wrapper of their
own with ``scan_en`` as test enable; the flow's detach and branch steps that find the gates
by query and hang their clock pins on the early macro branch, with a flow gate item that
fails when a macro clock pin is not on its own gate (and its selftest); the macro input
hold floor of 10 ps at the fast corner with the lead reported beside it (and its
selftest); eleven sign-off faults (three gate faults of the plan, a write gate without the
extra edge, a read gate on the inverted enable and the six edits of change 1's record), all
caught by the bench; the layout on new base layers in the final revision's outline and
pins; the west-edge port registers held at their pins, which took the first-route overflow
from 3,743 to 1,367 edges (run r26); spare clusters held after legalization and added at
the register block, sequencer, operation decoder and egress (73 clusters, all within
10 um on the routed layout); release 1.1's egress hold mended (its store-to-output paths
now start at 8.9 ps); the level's hand-off views (``make views``); CI with the level's lock,
design and bench and its routed layout and checks. Releases 1.0 and 1.1 stay buildable as
they were (``make signoff-1.0``, ``make signoff-1.1``); run r28 rebuilt their four
databases byte for byte.

Open for release 2.0:

* Power and IR drop rest on the staging macro's typical-only model and the assumed
  2.5 mW a macro. A compiled SRAM with chip enables draws far less clock power when idle
  than the model charges, so in silicon the saving would be smaller than 344 to 137 mW.
* Hold at FF has 2.5 ps in hand, now on the source port inputs of landing A lanes 0 and 1,
  where the flow's fast-corner ECO aims for 3 ps on its own extraction and reads these
  paths 7 to 12 ps. A 42 fF clock net below lane 0's gate is slower in the sign-off's
  extraction than in the flow's.
* Port-register skew is 33.6 ps against 37.05 ps (34.7 in release 1.1). The taps by
  measured arrival replaced the counted levels, but they are chosen one gate at a time at
  the tree, and landing B lane 6 came out about 20 ps earlier than its tap had measured
  once the other gates loaded the same branch net.
* Four of the sign-off's 30 mutants survive (26 of 30, the bar), and two of 20 in control
  logic. Besides release 1.0's two in gather control, ``wrote_q`` inverted or stuck in one
  bank changes only which idle edges reach the write clock, which the macro model's check
  shows only for two equal writes of one row two cycles apart; and a write gate's clock
  pin inverted moves the macro's write to the falling edge, which only timing sees. The
  bench is locked as released in 1.1, so no test was added; they stay listed here.
* A gate held on changes only the power, so no sign-off fault can plant it without a new
  layout. Its figure is the macro's own line in the sign-off's power list: 0.93 to 1.02 mW
  a macro gated, against 7.41 mW with every edge (run r25).
* The level's worst setup paths (+18.3 ps) lie inside the landing stages, where
  ``u_landing_b.u_stage.last`` and a lane shift register drive loads 200 um apart.
* ``make ci`` takes 24 minutes alone and took 29 with a sign-off beside it, close to CI's
  half hour.
* REVISION reads 0x0000_0102 on both final-revision layouts (``final_eco1`` and
  ``final_lp``); the integration notes say to tell them apart by the chip's own
  identification.

Release 1.1
===========

Release 1.1 is commit ea16d99. Run r25, ``make signoff`` in a clean clone beside the main
checkout at that commit, from an empty build folder, rebuilt both release 1.0 layouts
(byte for byte those of run r23), made metal-only change 1 on each and gave SIGNOFF PASS
for both change levels (``runs/r25_release_1_1.rst``). The change makes FAULT keep the
first illegal operation, lets a write of 1 to STATUS.ILLEGAL re-arm it, and reads the
metal level in REVISION bits 15:8 (0x101 and 0x102), as the specification's section
Metal-only change 1 gives. Every one of the project's own checks passed on both levels,
the final level's routed spare check as a miss listed in ``signoff/pending`` (below), and
``make views`` built the hand-off views of all four levels from that run.

.. image:: ../runs/images/r25_final_eco1_change.png
   :width: 320

The picture shows the final revision's change alone: the new nets of its fourteen spare
gates over the cells of the register block and the tops of two macro columns.

.. list-table:: Release 1.1 targets and results (run r25)
   :header-rows: 1

   * - Target
     - eco1 (base revision)
     - final_eco1 (final revision)
   * - SIGNOFF PASS at the release 1.0 limits
     - 29 checks passed
     - 29 checks passed
   * - Metal layers alone: no cell added, removed, resized or moved, fill as it was
     - 0, 0, 0, 0; base layers, ports, pins, pin order and outline unchanged; 30 nets
       routed
     - 0, 0, 0, 0; the same; 37 nets routed
   * - Spare cells only, from the nearest clusters
     - 13 gates from channel A 20 and 19; no spare flop
     - 14 gates from gather control 03, channel B 17 and channel A 18; no spare flop
   * - Setup at SS (func, shift)
     - +17.3 ps, +672.2 ps
     - +21.1 ps, +669.3 ps
   * - Hold at FF, SS and TT
     - +9.2, +21.3, +15.4 ps
     - +2.3, +15.7, +8.9 ps
   * - Every path through the change clear of its limit (``make change-paths``)
     - setup +76.1 ps, hold +16.0 ps
     - setup +26.4 ps, hold +21.2 ps
   * - Port-register skew within 37.05 ps, static IR drop within 3%
     - 19.1 ps, 1.55%
     - 34.7 ps, 1.55%
   * - Equivalence of the changed layout with the changed RTL
     - sign-off equiv and rtl passed; own check proved
     - the same
   * - Scan shift through every chain, four-state reset check
     - passed
     - passed
   * - Bench, coverage, mutants (85%, control 70%)
     - 15 of 15, 100% and 100%, 28 of 30 and 20 of 20
     - 16 of 16, 100% and 100%, 28 of 30 and 20 of 20
   * - Spare clusters within 10 um on the routed layout
     - passed
     - missed: gather control 01 spans 17.5 um, listed in ``signoff/pending``

Closed for release 1.1: the change in the specification and interface, reviewed (rows C1
to C12 of the design review); RTL, model, bench and cases as patches in ``eco/eco1`` on
top of each revision's sources, with a fault run that times the clear against the event
edge and a core reset; the scripted metal-only stage, the report of its spares and nets,
the paths through it and a picture of it; both levels' sign-off and own checks; the
hand-off views of all four levels (``make views``); CI with the change levels' bench and
the base change. Release 1.0 stays buildable as it was (``make signoff-1.0``).

Open for release 1.1, besides what stays open from release 1.0 below:

* The final revision's release 1.0 layout has one spare cluster (gather control 01)
  spread to 17.5 um by the legalization after the clock tree, against the
  specification's 10 um. The routed spare check shows it, and a metal-only change cannot
  mend it, so it is listed in ``signoff/pending``.
* None of the sign-off's 30 mutants of either level fell in the changed register logic.
  The change rests on the fault run, equivalence and the sign-off's gate-level
  simulation of the changed RTL's synthesized netlist; six edited
  copies of the register block failed the fault run in a scratch simulation that is not
  one of the project's checks.
* The project's own equivalence of a change goes through the changed RTL's synthesized
  netlist, since the checker gave no verdict on the layout against the RTL in 600 s
  (run r24). The sign-off's equiv and rtl checks compare the layout with both directly.
* The final level's worst setup path (an input path into the ingress stage) is 0.5 ps
  lower than in release 1.0, and the cause was not traced.
* The register block, the AXI slave, the sequencer, the operation decoder and egress lie
  15 to 28 um from their nearest spare cluster (medians), so a change there runs nets of
  about 40 um, as this one did; a cluster beside the register block is the input to a
  later spare plan.

Release 1.0
===========

Release 1.0 is commit 728220f. Run r23, ``make signoff`` in a clean clone beside the main
checkout at that commit, from an empty build folder, rebuilt both revisions to GDS,
compared the lock and gave SIGNOFF PASS for the base revision (28 checks passed) and for
the final revision (29 checks passed, the frozen table among them), and every one of the
project's own checks passed on both (``runs/r23_release.rst``). The hand-off views of
both revisions were built from that run's layouts with ``make views``.

Targets and results
-------------------

Both revisions pass the sign-off at the specification's limits, in the same outline and
pins. The figures are those of run r23 unless the table names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Base revision
     - Final revision
     - Runs
   * - Core clock 741 ps, setup at SS with 5% OCV
     - +17.3 ps (func), +672.2 ps (shift)
     - +21.6 ps (func), +669.3 ps (shift)
     - r23
   * - Hold at SS and FF
     - +9.2 ps at FF, both modes
     - +2.3 ps at FF, +15.7 ps at SS, both modes
     - r23
   * - Narrowing of two 8-register groups in 64 cycles
     - 64 cycles
     - 64 cycles (NARROW and NARROW_FXP)
     - r23
   * - First destination beat within 12 cycles (final revision planned at 11)
     - 10 cycles worst
     - 11 cycles worst
     - r23
   * - Static IR drop 3% per rail at SS, 2.5 mW a macro
     - 1.55% VDD, 1.42% VSS
     - 1.55% VDD, 1.41% VSS
     - r23
   * - SLVT at most 35% of cells
     - 15.7% of 84,878 cells
     - 20.7% of 107,000 cells
     - r23, ``make layout-figures``
   * - Outline 122.85 x 245.70 um, pins the same in both revisions
     - 30,184 um2, frozen
     - the same die, rows, pins, macros and grid, read from the base database; frozen
       ports, pins, pin order and outline passed
     - r23
   * - Utilization 53.5% (base), about 58% (final)
     - 53.60% (routed 63.06%, spares 0.38% more)
     - 58.63% (routed 65.52%, spares 0.35% more)
     - r23
   * - About 80,000 placed cells, 32 macros
     - 85,567 placed cells with taps and 689 spares
     - 107,638 placed cells with taps and 637 spares, more than planned, since the synthesis takes the small xp cells
     - r23
   * - Signal layers M1 to M7, no router or DRC violation
     - 0 and 0; highest use over a macro column 75.7% of the free M6 tracks
     - 0 and 0; highest use over a macro column 70.6% of the free M6 tracks
     - r23
   * - Macro branch at least 45 ps ahead of the bank registers at FF
     - 47.3 ps from the latest macro pin
     - 54.4 ps from the latest macro pin
     - r23, ``make layout-figures``
   * - Port-register skew within 5% of the period (37.05 ps)
     - 19.1 ps
     - 34.7 ps
     - r23
   * - Coverage 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
     - r23
   * - Mutants 85% (26 of 30) and 14 of 20 in control logic
     - 28 of 30 (93%); the two survivors are listed below
     - 28 of 30 (93%), 20 of 20 in control logic; the two survivors are listed below
     - r23

.. image:: ../runs/images/r14_routed_small.png
   :width: 160

The picture is the routed base revision (run r14, repeated in run r23), in the same
outline.

Closed and open
---------------

Closed for the base revision: the specification, reference model and directed cases;
the full RTL at LANES = 16; the bench; constraints for ``func`` and ``shift``; the flow
from synthesis to GDS with fenced channels, an early macro clock branch, scan chains
ordered by clock leaf after the tree, a scan enable tree built on the final places, 53
clusters of spare cells, repair at both corners and a hold ECO at the fast corner; the
scan-shift simulation, the four-state reset check and equivalence with the RTL; the
hand-off views; RTL freeze and the outline, compared with the locked limits.

Closed for the final revision: the review of its plan (``doc/design_review.rst``, rows F1
to F8) and the specification's section Final revision; the RTL, model, bench and cases as
patches, applied by make to a copy; a floorplan, macro places, pins and power grid read
from the base revision's database and checked line for line against it; the stage that
shifts each lane once (runs r17 and r18), synthesized with the small ``xp`` cells; the
routed layout with the scan_out polarity ECO (run r22) and its sign-off with the frozen
table; equivalence of its synthesized and final netlists with its RTL, the scan-shift
simulation of its final netlist and the four-state reset check (run r23); the hand-off
views and the integration notes.

In release 1.0 ``signoff/pending`` was empty, since nothing failed; release 1.1 lists one
row, the final level's routed spare check, and release 2.0 adds none. No locked file was found to misstate
the requirements.

Open:

* Two mutants of each revision survive, and stay listed as misses. In the base revision
  (run r14), a B' row bit in the read plan changes the macros' read row only while their
  read enable is low, which no port shows and no rule of the specification restricts,
  and a reset value of a shuffle-stage byte count is only read after it has been loaded
  again. An equivalence proof of the second stopped twice without a verdict (372 s and
  1,098 s). The final revision keeps the same two in the gather control (lines 161 and
  470 of ``pzu_gather_ctrl.sv``), by the same reasoning, which is not a proof.
* The turnaround of operations without source beats (interface, section Handshakes) is
  timed only by the final revision's bench, whose illegal run presents six such
  operations from idle. The base revision's bench, which stays as signed off, does not
  check it; one scratch simulation of the base RTL gave the same acceptance edges.
* Hold at FF has 2.3 ps in hand in the final revision, on the gather control's beat
  registers into the egress output registers, and 9.2 ps in the base revision.
* Thin margin: the macro branch leads the bank registers by 47.3 ps at FF in the base
  revision, which passes its goal of at least 45 ps by 2.3 ps.
* The final revision's port registers sit 34.7 ps from the mean clock arrival, against
  the sign-off's 37.05 ps. The stage's lane gates hang at several depths of the tree,
  and the 1,024 stage registers on the source ports need hold padding of 25 to 45 ps at
  the fast corner, which crowds the west region.
* The final revision's layout is sensitive to small changes ahead of routing. One cell
  added at the tree stage (run r20) or one more repair after global routing (run r21)
  moved the ingress paths by 40 to 70 ps, because each incremental route reroutes the
  nets around the west region's overflow. Any change to the final revision's netlist or
  flow ahead of routing must be judged again at global route.
* Power and IR drop rest on the staging macro's typical-only model and the assumed
  2.5 mW a macro, so they are estimates.
