=====================================================
Run r33: the power-recovery layout timed at 666 ps
=====================================================

Run r33 times release 2.1's ``pzu_final_lp`` routed database (run r32) at the speed
grade's clocks, to find what the 1,500 MHz level must change. It ran at commit 9501464
with::

    make REVISION=final_1500 endpoint-table \
        ENDPOINT_DB=<r32 build>/pzu_final_lp/flow/results/asap7/pzu/base/6_final.odb \
        ENDPOINT_SPEF=<r32 build>/signoff/pzu_final_lp/parasitics/SS.spef

The session reads the slow corner's libraries, the sign-off's own extraction of that
layout, and ``constraints/func_1500.sdc``, then the sign-off's port conditions and the
extraction margins of run r29 (``flow/signoff_timing.tcl``). Nothing was laid out.

Result
======

::

    signoff_timing: slow, 3644 port delays stated against the reference registers, port margin 4.0 ps setup
    signoff_timing: slow, setup uncertainty raised at 16123 register clock pins below clock gates by 5.5 ps and at 1548 others by 3.0 ps
    endpoint_table: slow func_1500 setup, 2234 endpoints below 0 ps, worst -62.0 ps

.. list-table:: Failing setup endpoints by path kind and units (``groups.txt``)
   :header-rows: 1
   :widths: 12 12 12 64

   * - Endpoints
     - Worst ps
     - Total ps
     - Kind, from, to
   * - 814
     - -62.0
     - -26,807
     - register to register, landing FIFO A, within
   * - 872
     - -62.0
     - -22,929
     - register to register, landing FIFO B, within
   * - 30
     - -53.5
     - -632
     - register to register, sequencer, within
   * - 6
     - -50.6
     - -168
     - input to register, ``dst_ready``, egress
   * - 70
     - -48.1
     - -1,304
     - register to register, gather control, within
   * - 246
     - -47.8
     - -3,002
     - register to register, landing FIFO A to width stage
   * - 117
     - -46.0
     - -1,616
     - register to register, landing FIFO B to width stage
   * - 4
     - -41.9
     - -151
     - register to register, operation decoder to gather control
   * - 1
     - -41.7
     - -42
     - input to clock gate, ``dst_ready``, egress head gate
   * - 3
     - -40.1
     - -79
     - register to register, operation decoder to landing FIFO B
   * - 2
     - -39.7
     - -69
     - register to clock gate, sequencer to a landing FIFO B gate
   * - 16
     - -30.4
     - -210
     - register to register, egress, within
   * - 2
     - -29.9
     - -32
     - register to register, core registers, within
   * - 33
     - -28.9
     - -302
     - register to register, sequencer to width stage
   * - 8
     - -22.4
     - -112
     - register to register, operation decoder, within
   * - 3
     - -16.7
     - -29
     - register to register, width stage to slot stage
   * - 8
     - -12.7 to -1.0
     - -32
     - six groups between gather control, the gather channels, egress and a port

The worst path of each group, from ``slow_func.rpt``:

::

    landing A: lane_shift[23] -> g_entry[1].held[193], slack -62.0, logic 601.1 ps in 18 cells, then clock skew 58.4 ps; fanout 32 at remap24782/Y
    landing B: u_stage.last -> u_stage.fill_mask[19], slack -62.0, logic 551.1 ps in 17 cells, then clock skew 61.8 ps; runs 233.7 um between ends 214.1 um apart
    sequencer: at_a[13] -> a_first, slack -53.5, logic 652.2 ps in 21 cells; fanout 24
    dst_ready -> u_egress.read_slot[0], slack -50.6, port budget 715.1 ps, then logic 269.2 ps in 8 cells
    gather control: fifo_read_slot -> next_head_a[8], slack -48.1, logic 630.2 ps in 17 cells
    landing A -> width stage: g_entry[1].held[375] -> g_source[0].held[693], slack -47.8, logic 607.7 ps in 14 cells
    operation decoder: push_ptr[1] -> u_gather_ctrl.g_fifo[1].entry[17], slack -41.9, logic 626.3 ps in 15 cells
    dst_ready -> u_egress.u_head_gate ENA, slack -41.7, port budget 715.1 ps, then logic 83.6 ps and wires 33.8 ps

What it decided
===============

Every failing group but the two ``dst_ready`` ones is limited by logic of 550 to 650 ps,
against about 514 ps of logic and wire a stage has at 666 ps, so the layout alone cannot
close them, and the RTL change takes them in the order above. The landing paths also carry
58 to 62 ps of clock skew, the launching clock arriving later than the capturing one; its
cause was not traced in this run, and it is left to the level's clock tree. ``dst_ready``
has about 289 ps inside, of which the head select and the head gate's enable take 270 to
280 ps. The session timed every functional path of both clocks at the slow corner, and no
AXI4-Lite path failed. Shift mode and hold at either corner were not timed here; the
level's own layouts time them.
