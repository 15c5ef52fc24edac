=========================================================
r30: answers to the surviving mutants, and the new bench
=========================================================

Release 2.0's sign-off (run r28) caught 26 of 30 drawn mutants of ``final_lp`` and 18 of
20 in control logic, exactly its bars, and 28 of 30 and 20 of 20 of ``eco1``. The release
1.0 and 1.1 levels were drawn again with the bench as it stood (commit 6de6d3b), each with
``signoff run signoff/LEVEL.toml --only mutants`` and its own ``--out``. Every level keeps
two survivors in gather control, and ``final_lp`` four more at its macro clock gates.

.. list-table:: Mutants before (caught of those drawn, less any proved equal)
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
     - Survivors
   * - ``base``
     - drawn again
     - 28 of 30
     - 20 of 20
     - 1, 19
   * - ``final``
     - drawn again
     - 28 of 30
     - 20 of 20
     - 1, 26
   * - ``eco1``
     - r28
     - 28 of 30
     - 20 of 20
     - 1, 19
   * - ``final_eco1``
     - drawn again
     - 28 of 30
     - 20 of 20
     - 1, 26
   * - ``final_lp``
     - r28
     - 26 of 30
     - 18 of 20
     - 1, 6, 15, 27; control 99, 102

How each was answered
=====================

.. list-table::
   :header-rows: 1
   :widths: 34 16 26 24

   * - Mutant
     - Numbers
     - Answer
     - Shown by
   * - ``wrote_q`` inverted (``pzu_sram_bank``, banks B15 and B11)
     - ``final_lp`` 6, 99
     - macro clock check, "write clock edge without a write in this cycle or the last"
     - the first run (``test=reset_core``) fails, and so does every other
   * - ``wrote_q`` stuck at 1 (bank A5)
     - ``final_lp`` 102
     - the same check and message
     - the same
   * - write gate's clock pin inverted (bank A5), so the macro writes on the falling edge
     - ``final_lp`` 15
     - macro clock check, "write clock edge off the phase of the first judged edge"
     - every run fails
   * - bit 3 of the B' row sum stuck at 0 in the A stream's read plan
     - 1 at every level
     - property proof ``read_row`` (gather control, specification section Property
       proofs)
     - proved by induction in 3 s, its case reached by a cover run in 5 s
   * - bit 3 of ``e5_a_bytes``'s reset value inverted
     - ``base`` and ``eco1`` 19, ``final`` and ``final_eco1`` 26, ``final_lp`` 27
     - property proof ``select_reset``
     - proved by equivalence from reset in 10 s

The macro clock check (``tb/pzu_macro_clock_check.sv``, added by
``eco/final_lp/02_bench.patch``) is bound into every staging macro of ``final_lp`` and
judges each macro clock edge by the table Gates of a macro of the specification. The
sign-off's design check refused it among the bench's files, as a bench that reaches
inside the design, so the level's sign-off configuration lists it with the macro's model.
Each mutant's own ``mutants/runs/NUMBER.log.cmd`` was run with all twelve of the level's
runs: each fails with its mutant and passes without it. The two gather control mutants
change nothing that a port, a register or a macro pin in use can show (the record of the
proofs, ``tests/proofs/README.rst``, gives the reasons), so ``make proofs`` answers them,
and ``make proofs-selftest`` sees both proofs fail on a change that does matter. Gather
control is the same file at every level, so one proof serves all five.

A directed case with two equal writes of one row two cycles apart was sought first for
the ``wrote_q`` mutants, since the macro model's repeated-write check shows them only
then. No legal input makes one: row bit 5 is the
buffer half, consecutive operations alternate halves, and an operation takes a half only
after the previous owner's last destination beat has issued, some five cycles before its
own first write. Within an operation each slot is written once, and a ZIP slot's two
writes have complementary masks. A monitor on the base bench found equal rewrites of a
row only in the workload run, at least 36 cycles apart. No case was added, and the clock
check answers those mutants.

After
=====

The new bench was judged on every level that a release ships, by the sign-off's function
group (``--only design,bench,gatesim,coverage,mutants``) at commit 016755b on run r28's
synthesized netlists and DEF for ``base``, ``final`` and ``final_eco1``, and by release
2.1's whole sign-off (run r32) for ``eco1`` and ``final_lp``. The mutant draws are those
of the runs before.

.. list-table:: Mutants and bench after
   :header-rows: 1

   * - Level
     - Run
     - Bench, gate-level runs
     - Lines, branches
     - All
     - Control
   * - ``base``
     - r30
     - 14 of 14, 20 of 20
     - 799 of 799, 251 of 251
     - 28 of 30
     - 20 of 20
   * - ``final``
     - r30
     - 16 of 16, 24 of 24
     - 864 of 864, 276 of 276
     - 28 of 30
     - 20 of 20
   * - ``final_eco1``
     - r30
     - 16 of 16, 24 of 24
     - 869 of 869, 280 of 280
     - 28 of 30
     - 20 of 20
   * - ``eco1``
     - r32
     - 15 of 15, 22 of 22
     - 804 of 804, 255 of 255
     - 28 of 30
     - 20 of 20
   * - ``final_lp``
     - r32
     - 16 of 16, 24 of 24
     - 871 of 871, 280 of 280
     - 28 of 30
     - 20 of 20

The sign-off's faults check of ``final_lp`` caught 13 of 13 (422 s), the eleven of release
2.0 and a write gate and a read gate held on, which the clock check now fails. No new test
fails on a released level.

Not reached, and not checked
============================

* The bars were aimed at 30 of 30 and 20 of 20. Every level stands at 28 of 30 and 20 of
  20: the two gather control mutants stay survivors in the sign-off's count, answered by
  proofs since no test can show them.
* The clock check sees no core clock, since a file listed with the macro's model can't
  name the bench. It takes the period from the run's ``period_ns`` and the phase from the
  first edge it judges, and judges from the eighth core cycle on. It has no ``scan_en``
  term, and the bench never raises ``scan_en``.
* In the project's own simulator (``tools/README.rst``), a failed check prints its
  message but the run goes on to its last line, which can still read BENCH PASS. The
  sign-off runs the bench in Verilator, where the run stops and fails.
* The read row proof runs on the open formal tools, since equivalence left it undecided
  after 253 s (``tools/README.rst``). A selftest on the mutant's own bit in the B stream
  fails only after about 200 s and is kept out of ``make proofs-selftest``.
