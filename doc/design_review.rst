==========================
Hornet-PZU design review
==========================

The plan was reviewed before design work by working concrete cases through it and
recomputing its budgets. Rows R1 to R15 come from the first reading and rows R16 to
R18 from a second reading of the plan. Rows T1 to T3 are changes that the design made to the
plan, each with the case that called for it. Rows F1 to F8 come from a review of the
final revision's plan (specification and interface, sections Final revision) before its
RTL was written. Rows C1 to C12 come from a review of metal-only change 1 (specification,
section Metal-only change 1, and the interface rows that it changed) by a reader who had
no part in it, with the RTL patches and a release 1.0 layout at hand. Rows P1 to P3 come
from a review of the power-recovery revision's plan (specification, section
Power-recovery revision), and rows P4 to P6 from a review of that section, the RTL patch
and the flow changes by a reader who had no part in them, with the level's first clock tree
at hand. Rows S1 to S5 come from a review of the plan's speed grade at 1,500 MHz, and rows
S6 to S13 from a review of the specification's section Speed grade at 1,500 MHz, the
level's first RTL patch, its bench patch, constraints and flow changes by a reader who had
no part in them, with the level's first tree stage at hand. Every fix is part of the
Hornet-PZU specification, and each row names the test or run that must show that it
holds. Run results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - NARROW 16 to 8 of two 8-register groups. A' slots 0 to 3 and B' slots 0 to 3 need
       the same four lanes in every cycle, so a stream loses data or the operation takes
       128 cycles.
     - high
     - Each bank takes the fixed lane bank mod LANES, B' is placed at a bank offset, and
       the sequencer compares lane sets, which also covers banks.
     - Workload run, figure narrow_cycles (64 at 16 lanes), with every byte checked.
   * - R2
     - Width ratios above 2 miss the latency limit. NARROW 64 to 8 needs 8 A beats and
       leaves its first beat at E16, and UNZIP 64 to 8 at E24.
     - high
     - D is held to S/2, S or 2S, so a first beat needs at most two beats of a source
       and leaves by E10 (E11 in the final revision).
     - Figure first_beat_cycles, the worst over every kind and width pair.
   * - R3
     - A beat that converts to more slots than LANES (WIDEN 8 to 16 at 8 lanes, ZIP with
       D = 2S at 16 lanes) is never accepted, and both streams hang.
     - high
     - The width stage writes such a beat in ceil(slots / LANES) passes and pops it after
       the last.
     - Bench runs of every kind at every legal width pair, run to completion under the
       watchdog.
   * - R4
     - UNZIP_EVEN 8 to 16 with na = 4,000 overflows region A into B'. UNZIP_EVEN 8 to 8
       with na = nb = 100 needs three B' candidates in one gather lane.
     - high
     - The width stage keeps only the selected parity, so UNZIP is stored and gathered
       like NARROW.
     - Directed UNZIP cases with odd na, uneven groups and the largest legal counts.
   * - R5
     - With ZIP disabled, NARROW, ZIP, NARROW, NARROW hangs. The ZIP takes a half that
       no destination beat ever releases.
     - high
     - Illegal and disabled operations take no half and drain exactly their source beats.
     - Bench run with illegal and disabled operations between legal ones, checking
       every later operation and STATUS.
   * - R6
     - An operation that arrives with its first beats on an idle unit leaves its first
       narrowing beat at E12 (E13 in the final revision).
     - medium
     - A source raises its ready only for beats that an accepted operation owes, and
       latency is counted from the first source beat.
     - first_beat_cycles measured with the operation presented with its beats, after
       idle and after reset.
   * - R7
     - Operation k writes v16 to v20 and operation k + 1 writes v19. Beats of k + 1
       overtake those of k, which then overwrite them.
     - medium
     - Beats of the next half issue only after the last beat of the current half has
       issued.
     - Directed case with overlapping consecutive destinations, checked in the order the
       register file sees.
   * - R8
     - The output register's gate is closed with ``dst_ready`` low when ``rst_n`` falls,
       so ``dst_valid`` stays 1 through reset and a stale beat is written after it.
     - medium
     - Every clock gate's enable includes its domain reset.
     - Core reset with ``dst_ready`` low and full landing FIFOs, then an operation in the
       first cycle after reset.
   * - R9
     - A clearing write to STATUS acts on two core edges, so an event at the first of
       them is lost although set wins over clear.
     - medium
     - An AXI write to a core-domain register acts on exactly one core edge.
     - Bench case with a status event at each of the two core edges of a clearing write.
   * - R10
     - ``dst_ready`` taken through a register loses a beat when it drops for one cycle,
       or repeats one when it rises.
     - medium
     - ``dst_ready`` advances the output buffer directly, and gather issue is paced by
       credits.
     - Bench runs with ``dst_ready`` toggled at random every cycle.
   * - R11
     - A macro branch built 50 ps early at the slow corner is only about 27 ps early at
       the fast corner, and the 4,544 macro inputs miss their 50 ps of hold by about
       14 ps.
     - medium
     - The macro branch arrives at least 45 ps early at the fast corner (about 85 ps at
       the slow corner), with no mass hold fixing.
     - Sign-off hold at the fast corner in both modes, with the worst macro input paths
       in the run record.
   * - R12
     - A 17 um channel holds about 2,900 um2 at 64 to 76% before buffers and clock cells.
       Moving the shuffle into channel A puts it at 107% and leaves 66% of M6 used over
       columns 2 and 3.
     - medium
     - Channels sized from their contents (about 20 to 24 um), a partial shuffle in each
       channel, partial beats merged westward, and the M6 budget counted over every
       column.
     - First placement and global route, with the congestion map and the density of
       each region.
   * - R13
     - With cells and macros counted over the core, 8% more logic moves 53.5% to 56.2%,
       not to 58%.
     - medium
     - Utilization is the standard-cell area after scan, taps included, over the core
       less the macros, which gives a core of about 30,900 um2.
     - Utilization measured at placement, and the outline goal added at RTL freeze.
   * - R14
     - 741 - 22 - 59 - 25 = 635 ps leaves out OCV. With 5% it is about 585 ps.
     - low
     - Stages are designed to about 585 ps of logic and wire.
     - Placed timing at the slow corner with OCV, scan flops and clock gates in.
   * - R15
     - The IR drop limit was taken at the typical voltage. At SS, 0.63 V, 3% is 18.9 mV,
       not 21 mV.
     - low
     - Static IR drop is judged at the slow corner.
     - Sign-off IR check with the power corner set to SS.
   * - R16
     - Two output credits cover a loop of six cycles (issue at E4, output buffer at E8,
       transfer at E9, credit free again at E10), so narrowing runs at about a third of
       the required rate.
     - high
     - A six-entry output buffer with one credit per entry, about 3,500 flops, counted
       in the area estimate.
     - Workload run, figure narrow_cycles.
   * - R17
     - A core reset in mid-operation leaves beat 20 of the dropped operation waiting at
       the register-file port, and the block takes it as data of the next operation.
     - high
     - ``rst_n`` is the reset of the whole vector unit. The issue queue and the
       register-file ports drop their outstanding operations and beats with it, so the
       first beat after reset belongs to the first operation accepted after it.
     - Bench run reset_core.
   * - R18
     - At 8 lanes with B' fixed at LANES/2 banks, NARROW 16 to 8 with na = 44 and nb = 20
       needs rows of both regions in banks 4 and 5 for its first destination beat. The
       beat takes three reads and leaves at E12 (E13 in the final revision).
     - medium
     - The B' bank offset boff is chosen per operation, so the B' slots of the mixed
       beat avoid its A' banks at both lane counts.
     - Reference model self-check (no destination beat reads one bank twice, for every
       kind and width pair), and the latency sweep of the workload run.
   * - T1
     - At 16 lanes the plan's fixed B' offset of 8 banks puts B' slots 0 to 8 in banks
       8 to 16. NARROW 16 to 8 with na = nb = 100 has its mixed beat at beat 1. Its A'
       slots 8 to 12 sit in banks 8 to 12 and its B' slots 0 to 3 in banks 8 to 11, so
       the beat needs two rows of four banks.
     - medium
     - boff = 8 when the mixed beat's A' slots start at bank 0 or 24, and 24 when they
       start at bank 8 or 16. The offset stays 8 modulo 16, so lanes keep their
       separation at 16 lanes.
     - Reference model self-check, and the latency sweep of the workload run.
   * - T2
     - With write tables recomputed in each channel, every channel needs both sources'
       descriptors, beat and pass counters, boff and the sequencer's decision, so the
       decision fans out into two copies of the table logic within one cycle.
     - medium
     - Each lane's write control (valid, bank select, row and byte mask, 17 bits) travels
       with its data on the slot bus. This adds 272 nets to each column, about 1,870 of
       3,500 M6 tracks (53%).
     - Global route with the congestion map over the macro columns.
   * - T3
     - A ready register computed before the reset edge stays high for one cycle while the
       FIFO behind it is being cleared, so a transfer is accepted and lost.
     - medium
     - Every handshake output is ANDed with the inverse of its domain reset, so no port
       accepts a transfer once its domain is in reset.
     - Bench reset runs for each domain alone and both together, checking that no
       handshake completes while a domain is in reset.
   * - F1
     - STATUS.SATURATED was set "a fixed number of core cycles" after the source beat, with no number, and no number holds with a stage after the landing FIFO: a clamping beat can wait there about 100 cycles behind a draining buffer half. With the stage before the FIFO but not counted in the ready, a source sends 2 beats in 3 cycles, and the narrowing of two 8-register groups takes 96 cycles.
     - high
     - The stage sits between the source port and the landing FIFO and counts as a third landing place in the registered ready. SATURATED is set at the second core edge after the beat is transferred (interface, section Final revision).
     - Final bench runs fxp_status (clears acting one, two and three edges after a clamping beat) and fxp_workload (figure narrow_cycles, 64).
   * - F2
     - The interface kept the base latencies (9 and 10 cycles) for the final revision, while the specification moved the worst case to E11. If only kind 5 took the stage, NARROW_FXP followed by NARROW would lose a cycle at the boundary.
     - high
     - Every kind passes the stage, and every latency is one cycle longer: 10, or 11 when beat 0 needs a second source beat. The specification gives the final pipeline table.
     - Final bench figure first_beat_cycles over every kind and width pair, and run fxp_mixed (NARROW_FXP and NARROW back to back).
   * - F3
     - Signed 64 to 32 with op_shamt 1 and x = 2^32 - 1 rounds to 2^31 and saturates by the rounding alone. Rounding then saturation in series is about 26 gate levels, 640 to 790 ps, over the 585 ps that the stage has.
     - medium
     - Saturation is tested on the value before rounding, with one term for a bound reached by rounding, in parallel with the increment, and the fill and sticky masks that the shift amount gives are registered a cycle ahead (specification, section Stage timing).
     - Placed and routed timing of the final revision at the slow corner, with the stage's worst path in the run record (runs r17 and r18; sign-off setup +21.6 ps in run r19), and final bench run fxp_round (x = 2^(S/2) - 1, op_shamt 1, at every width pair).
   * - F4
     - An illegal NARROW_FXP (destination overlapping a source) whose first beat arrives one edge after acceptance could set SATURATED before its legality is settled, and an ingress that read CONTROL itself could set both DISABLED and SATURATED.
     - medium
     - SATURATED is set only for an operation that the decoder found legal. The decoder's verdict is registered at the second edge after acceptance, before the flag is set.
     - Final bench run fxp_status: clamping operations with each reason bit 0 to 8 leave SATURATED at 0.
   * - F5
     - The widths reason bit covered kinds 0 to 4 only, so a final-revision NARROW_FXP with D = S set no reason bit and was legal.
     - medium
     - Reason bit 6 covers kind 5 in the final revision (interface, sections Legality and Final revision).
     - Final bench run illegal, with kind 5 over all 16 (S, D) codes.
   * - F6
     - A STATUS write whose AXI edge A is edge P of an AXI reset read two ways, acted on and dropped, since "the edge at which the AXI reset begins" was not tied to P.
     - medium
     - The interface states the rule in terms of P: a core-domain write with A at or before P acts one core cycle after A, and no write handshake completes after P.
     - Final bench run reset_axi, with a STATUS clear at A = P - 1 and A = P.
   * - F7
     - The stage as planned counts 1,180 to 1,610 um2, 10 to 14% of the base logic rather than 8%, which gives 59 to 61% utilization in the frozen core.
     - low
     - The specification states the count and the expected utilization, and the first placement is judged against it. The first RTL came to 2,260 um2 and did not route (runs r15 and r16). The stage now shifts each lane once with fill and sticky masks, and the final revision's synthesis takes the small xp cells (specification, section Area).
     - Utilization of the final revision from the project's own script and the routed layout, in runs r17 and r19 (58.63%, routed 65.52%).
   * - F8
     - The shift and rounding sentence was not limited to kind 5, so a NARROW with a non-zero op_shamt could be read to round.
     - low
     - op_shamt is read only by NARROW_FXP.
     - Final bench run fxp_mixed, with random op_shamt on kinds 0 to 4 and the base results expected.
   * - C1
     - The interface's section Legality still said that every illegal operation loads FAULT, so a reader of that section alone expects the last fault.
     - high
     - It loads FAULT when the rule of section Registers lets it.
     - Change levels' bench run fault: two illegal operations on consecutive edges, then a third, and FAULT keeps the first.
   * - C2
     - The rule "loads only if VALID is 0 before its event edge" contradicted the row for a clear at the event edge, where the RTL loads whatever VALID was.
     - high
     - The rule names both cases: VALID 0 before the event edge, or a write of 1 to STATUS.ILLEGAL acting at that edge.
     - Run fault: the clear against an illegal operation's event edge at W - 2 to W + 2 (W the edge at which the write acts), with VALID 1 and with VALID 0 before, each edge checked by the bench.
   * - C3
     - "FAULT holds the earlier one" is false when VALID was already 1, and "an operation whose event edge is later loads FAULT" holds only for the first such operation.
     - medium
     - Both rows are worded for those cases.
     - Run fault: a third illegal operation with VALID at 1, and two operations after a clear.
   * - C4
     - The specification's race bullet said VALID "stays 1" (it was 0 in one case) and that a write meeting a core reset answers SLVERR, which the interface gives as OKAY for a reset beginning at edge A or one core cycle later.
     - medium
     - VALID is 1 after the edge, and the write answers as section Core-domain registers during a core reset gives.
     - Run fault: the clear against a minimum-length core reset whose pin is first sampled low from A - 6 to A + 1, with the response, FAULT after the reset and the first two illegal operations after it checked.
   * - C5
     - For a reset whose P + 1 is the core edge after A, the write acts and the reset clears FAULT one edge later, not "at the edge at which the write acts"; "begins" and "in a core cycle in reset" were loose.
     - low
     - The row is worded in terms of P + 1 and of the core cycle that ends at edge A, and says that FAULT is 0 when the reset ends and that reads in between answer SLVERR.
     - Run fault, as for C4.
   * - C6
     - No row covered a FAULT read meeting a STATUS write, and none an AXI reset that cuts a clear.
     - medium
     - Rows for both: a read at R sees the clear of a write with A <= R unless an event falls between, and a write with A at or before P of an AXI reset clears VALID with ILLEGAL.
     - Run regs, whose W1C race now reads FAULT after each race, and run reset_min, which reads FAULT in all 36 reset phases.
   * - C7
     - An illegal operation between a FAULT read and the clear leaves no trace in any register, where release 1.0 kept it in FAULT, and software had no sequence to follow.
     - medium
     - The specification gives the read-and-clear sequence and states the window, and the integration notes repeat it.
     - Run fault: an illegal operation at W - 1 and W - 2 before the clear, after which VALID and ILLEGAL read 0.
   * - C8
     - A disabled operation loads FAULT, but only a clear of ILLEGAL re-arms it, so a driver that clears DISABLED alone keeps the first disabled operation for good.
     - low
     - Kept as asked for, since re-arming on bit 1 too is a further change; the trap is stated in the specification and the integration notes.
     - Run fault: a disabled operation first, a DISABLED-only clear, then an illegal operation that leaves FAULT as it stands.
   * - C9
     - Moving FAULT.VALID to the net at its gate's input puts it one buffer above the clock leaves: an estimate without wires gave -0.4 ps of hold at FF on its scan hop to fault_record[2].
     - high
     - FAULT.VALID takes the free leaf of STATUS.ILLEGAL. On the routed change the hop keeps 34.5 ps (base) and the worst path from the flop 33.2 ps (final) at FF.
     - ``make change-paths`` and the sign-off's hold at FF in both modes on both change levels (run r25).
   * - C10
     - The plan had no gate table, the clear is no net of either netlist, and the register block has no spare cluster within 15 um.
     - medium
     - The specification lists the gates, the clusters used and the longest nets of each revision, and the distances from each unit to its nearest cluster.
     - The change's report (``eco/report.txt``) and equivalence of the changed layout with the changed RTL (run r25).
   * - C11
     - "Not in reset" for REVISION bit 8 could be read as the core reset, which the synthesized read decode merges in, and would make REVISION read 0x001 in a core reset.
     - medium
     - The term uses the AXI reset alone, and a core reset has no effect on it.
     - Run reset_core reads REVISION 0x101 (0x102) during a core reset; equivalence of the change with the RTL.
   * - C12
     - The whole REVISION word changes from 1 or 2 to 0x101 or 0x102, so software that compares the word does not recognise the changed block, and the integration notes did not mention the FAULT change.
     - low
     - The integration notes say to compare bits 7:0 alone and describe the FAULT change.
     - Runs regs and fault read REVISION at 0x000 and 0x003.
   * - P1
     - A bank writes row r with data d and mask m, stays idle for some cycles and writes
       row r with d and m again. With its write clock gated by the write enable alone,
       the macro model sees both writes at successive write-clock edges and reports a
       repeated write, although each was asked for.
     - medium
     - The write gate is enabled by the registered write enable or by ``wrote_q``, which
       holds it for one cycle, so it also passes the edge after each write. The edge
       before a write is then the previous cycle's or one with the enable low.
     - The level's bench on its RTL and netlists, and the sign-off fault whose write gate
       takes the write enable alone. Since release 2.1 the macro clock check fails that
       fault in every run, and it also fails a write clock edge off the core clock's rising
       edge or outside a write cycle and the cycle after it (run r30).
   * - P2
     - With the gates in the SRAM wrapper each macro clock pin hangs on a gate's output.
       The release 1.1 detach step stops because a macro clock pin is not on ``clk``, and
       with that check relaxed the branch step reconnects each macro pin to the branch.
       The 64 gates then drive nothing, the power stays near 344 mW and equivalence
       fails.
     - medium
     - The gates' clock pins are detached and hung on the branch instead, the gates being
       found by query as the cells whose output reaches a macro clock pin, and the
       gate-to-macro nets stay as synthesized. The flow fails when a macro clock pin is
       not driven by its own gate.
     - The flow gate's item that fails when a macro clock pin is not driven by its own
       gate, equivalence, and ``power_mw`` against the 160 mW goal.
   * - P3
     - ``ICGx1`` into a 25 fF macro pin takes about 67 ps at the fast corner and 145 ps
       at the slow corner, with a 300 ps slew. The register tree must then be delayed as
       much to keep the lead, and the derates act on the unshared 67 ps on both sides of
       the check, so at a 45 ps lead the macro input hold at the fast corner falls to
       about -4 to +1 ps, with no delay cells on the 4,544 macro inputs.
     - medium
     - One ``ICGx8DC`` per macro pin (about 17 ps at the fast corner) behind a wrapper of
       its own. The floor is the macro input hold at the fast corner with derates, at
       least 10 ps, and the lead is reported beside it.
     - Sign-off hold at the fast corner in both modes, and the macro input hold floor of
       10 ps in the layout figures, with the lead reported beside it.
   * - P4
     - The four-state reset check simulates the RTL with the bench's cell models, which
       hold the weak clock gate alone. The macro gate wrapper instantiates
       ``ICGx8DC_ASAP7_75t_L``, so the check stops on an unknown module, and a
       ``make signoff`` of the level fails at that step.
     - medium
     - A model of the strong gate for the check, made of the weak gate's model, which has
       the same function; the check runs in CI for the level too.
     - The four-state reset check on the level's RTL and synthesized netlist (both pass).
   * - P5
     - Row P1's cover named a write gate held off, which stops every write and fails the
       bench whatever the extra edge does. With the write gate enabled by ``wen`` alone,
       runs widths and fxp_round then fxp_sat report the repeated write; nothing in the
       level's faults tried that.
     - low
     - Faults for the write gate without the extra edge, a read gate on the inverted
       enable and one on the neighbouring bank's enable; P1 names the first.
     - The sign-off faults check (11 of 11 caught in run r28; the gates held on were added
       for release 2.1, run r30).
   * - P6
     - The tree step's clock groups take each macro's clock pins from the registers' query,
       which returns ``rclk`` alone. With a gate of its own on ``wclk`` one row away, the
       write side's lead is neither aimed for nor reported.
     - low
     - Where a gate drives ``wclk``, the pin joins the macro group, so the lead loop and the
       figures cover all 64 pins; the revisions without gates keep their groups.
     - The clock report of the level's tree and routed stages (64 macro clock pins).
   * - S1
     - The first draft scaled the external delays with the period (333, 297, 234 and
       530 ps). The wires across the core do not get faster at the same voltage, so a source
       input has 666 - 370 - 22 - 25 = 249 ps inside, not 286, and a port path could pass
       the limits and fail in the chip by up to 37 ps (60 ps on AXI4-Lite).
     - high
     - The limits keep 370, 330, 260 and 590 ps, and the specification restates the
       inside budgets from them.
     - The level's sign-off timing with the locked limits.
   * - S2
     - A register between gather issue and the output buffer holds each of the six credits
       seven cycles, so the two-source narrowing takes 74 cycles. A stage between the slot
       bus and the array write moves the write onto the read's edge.
     - high
     - The one added stage goes in the ingress ahead of the landing FIFO, counted by the
       registered ready. Nothing is added in the gather or write path.
     - The bench's narrowing figure (64 cycles) and its data checks on the level's RTL and
       netlists.
   * - S3
     - The locked bench checks the first beat's exact cycle, so with one added stage every
       latency case fails although 12 cycles is within the requirements.
     - high
     - A bench patch that raises every expected first beat by the one stage and changes
       nothing else, written from the specification apart from the RTL change; the
       level's first-beat goal is 12.
     - The level's bench run (first beat 12), and row S10's reading of the bench patch
       against the locked bench.
   * - S4
     - The work list's 75 ps rule is wrong for AXI4-Lite paths (150 ps) and port paths, the
       two long paths of run r28 were mixed up, the read stage took no OCV, and the output
       buffer was given two entries where the specification has six.
     - low
     - The work list is the flow's timing at 666 ps (run r33), the paths are given with
       their own figures, the read stage is about 420 ps with OCV, and the macro branch's
       lead is reported at both corners.
     - The level's sign-off timing and the macro branch figures in its run record.
   * - S5
     - With REVISION kept at 0x0000_0102, software cannot tell the 1,500 MHz part, whose
       first beat is a cycle later, from the 1,350 MHz part.
     - low
     - The level reads 0x0000_0103, the bench patch expects it, and the interface and the
       integration notes say how to tell the parts apart.
     - The level's bench (REVISION read at reset, after a write and in a core reset).
   * - S6
     - The tree stage's repair loads both corners, and the flow stated each port delay as
       one number from the reference register's earliest or latest arrival over both. The
       slow corner's hold checks then counted the inputs from the fast corner's clock: all
       1,032 source inputs missed hold by up to 115 ps on release 2.1's database at 666 ps,
       and the level's tree stage ended with 11,139 hold misses at -190 ps.
     - high
     - In a session with both corners each port delay keeps its reference register and
       takes only the port margin; one-corner sessions state it as the sign-off does.
     - Run r34 (trials 1 and 2).
   * - S7
     - ``dst_ready`` ends at the enable of the output buffer's head clock gate, which is
       clocked about 179 ps ahead of the reference register and has 54 ps of setup, so the
       path has about 80 ps inside, not 289: -41.7 ps in run r33 and -18.3 ps after the
       level's first tree stage.
     - high
     - The gate is sized up before the tree (``ICGx4``), which brought the path to
       -3.2 ps at the sign-off. A slower buffer on its clock and a move toward the pin met
       the enable but put the destination registers past the port-register skew limit,
       and a gate for each quarter of the lanes left the farthest gate's enable at
       -28.8 ps (run r35). The miss stands in the pending list with its figure.
     - The level's sign-off timing at the slow corner (section Speed grade at 1,500 MHz,
       run record of the level's sign-off).
   * - S8
     - The level adds about 2,000 flops to the 16 frozen chains, which then run to about
       1,300 flops against the final revision's limit of 1,170 and the plan's 1,100, so
       the floorplan check fails every core-clock chain, and a full shift takes 13 us.
     - medium
     - None in the design, since the chain ports are frozen. The chain length is judged
       apart and its miss stands in the pending list with its figure; the specification
       and the integration notes give the level's chain length and shift time.
     - The floorplan check on the level's tree stage, and the scan shift simulation through
       every chain.
   * - S9
     - The level's netlist with taps fills 63.9% of the free core and 68.3% once placed,
       against 58 +- 3% and at most 63% for the final revision, in the frozen outline.
     - medium
     - None in the outline, which never grows. The miss stands in the pending list with
       its figures, and the specification gives where the area goes.
     - The utilization check on the level's placement.
   * - S10
     - The interface and the integration notes did not name the level: REVISION read 0x101
       or 0x102 and the first beat 10 or 11 cycles. The level's copy of the case notes
       still gives the final revision's latencies.
     - medium
     - The interface has a section on the 1,500 MHz part and the integration notes say how
       to tell the parts apart. The case notes stay as released, because the level's bench
       patch may change only the expected first beat and REVISION.
     - Documents; the bench checks REVISION and every first beat.
   * - S11
     - With each port delay kept on its reference register, the two-corner repair reads
       outputs 26 to 44 ps harder than the sign-off (the layout tool's reference edge),
       so it works on output paths that the sign-off passes.
     - low
     - None; the routed ECOs and the reports, one corner a session, state the outputs as
       the sign-off does.
     - The level's flow timing against its sign-off timing (run record).
   * - S12
     - The specification said every port edge keeps its cycle apart from the first beat,
       but with the hold register a source takes four beats ahead of a stall, not three,
       and every destination beat leaves a cycle later.
     - low
     - The specification and the interface name the figures that move by a cycle.
     - Documents; the bench holds no stall count.
   * - S13
     - The read stage at 741 ps was given without OCV (515 ps) in section Timing budgets and
       with it (495 ps) in the speed grade's section.
     - low
     - Both figures are given on the same basis in the speed grade's section.
     - Documents.
