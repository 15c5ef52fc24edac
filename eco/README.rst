=====================
Revisions and changes
=====================

The final revision adds fixed-point narrowing (NARROW_FXP) to the frozen base revision.
Its RTL, reference model, testbench and cases are kept as patches against the base
revision's files, so that the base revision's sources stay as they were signed off and
``make`` still rebuilds its database.

.. list-table:: Patches, applied in name order
   :header-rows: 1

   * - Patch
     - Contents
   * - ``final/01_rtl.patch``
     - RTL of the ingress stage and NARROW_FXP, and the design file's list of sources
   * - ``final/02_bench.patch``
     - reference model, testbench, cases and the design file's bench runs

``make REVISION=final source`` copies ``rtl``, ``model``, ``tb``, ``tests`` and
``design.json`` into ``build/pzu_final/src`` and applies the patches with ``patch -p1``.
It then points the copy's design file and the bench's case paths at the copy, since the
sign-off runs the bench from the project's root.
Every other target takes ``REVISION=final`` the same way, for example
``make REVISION=final final`` for the layout. The final revision's floorplan, macro places,
pin shapes and power grid are read from the base revision's floorplan database, and its
sign-off configuration is ``signoff/pzu_final.toml``.

To change the final revision, apply the patches to a checkout of the base revision, edit,
and write each patch again with ``git diff`` over its own folders.

Metal-only change 1
===================

Metal-only change 1 (specification, section Metal-only change 1) is made to both
revisions of release 1.0. Its sources are patched once more, on top of each parent's.

.. list-table:: Change levels
   :header-rows: 1

   * - Level
     - Sources
     - Layout
     - Sign-off
   * - ``eco1``
     - base sources with ``eco1/base/*.patch``
     - the base revision's routed database with the change
     - ``signoff/pzu_eco1.toml``
   * - ``final_eco1``
     - base sources with ``final/*.patch``, then ``eco1/final/*.patch``
     - the final revision's routed database with the change
     - ``signoff/pzu_final_eco1.toml``

In each folder, ``01_rtl.patch`` holds the RTL and ``02_bench.patch`` the reference
model, testbench, cases and the design file's bench runs. ``make REVISION=eco1 final``
builds the parent revision's layout if it is missing, synthesizes the changed RTL (the
sign-off compares the change with it), finds the change's gates in the parent's routed
netlist (``scripts/eco1_recipe.py``), makes them of spare cells on the parent's final
database and writes DEF, GDS and netlist under ``build/pzu_eco1``. ``eco/report.txt``
there lists the spares used and the nets routed again. ``make REVISION=eco1`` with
``change-paths``, ``checks``, ``equiv``, ``scan-sim`` and ``xcheck`` runs the project's
own checks on the change, and the release 1.0 revisions build as before.

Power-recovery revision
=======================

The power-recovery revision (specification, section Power-recovery revision) is level
``final_lp``. Unlike the change levels it is laid out again on new base layers, and its
sources are those of ``final_eco1`` patched once more.

.. list-table:: Power-recovery level
   :header-rows: 1

   * - Level
     - Sources
     - Layout
     - Sign-off
   * - ``final_lp``
     - base sources with ``final/*.patch``, then ``eco1/final/*.patch``, then
       ``final_lp/*.patch``
     - new base layers on the base revision's floorplan database, as for the final
       revision
     - ``signoff/pzu_final_lp.toml``

.. list-table:: Patches of the power-recovery level, applied in name order
   :header-rows: 1

   * - Patch
     - Contents
   * - ``final_lp/01_rtl.patch``
     - the macro clock gate wrapper, the two gates in each SRAM wrapper, ``scan_en`` into
       each bank, and the gate wrapper in the design file's list of sources
   * - ``final_lp/02_bench.patch``
     - the macro clock check (``tb/pzu_macro_clock_check.sv``), which the level's sign-off
       configuration lists with the macro's model, so that every simulation of the bench
       binds it into each macro

The rest of the level's bench, model and cases are those of ``final_eco1``. The sign-off's
faults of the level patch its RTL after both patches. ``make REVISION=final_lp final``
brings the base revision's floorplan up to date and writes the layout under
``build/pzu_final_lp``. Its frozen table is checked against the final revision's release
1.0 DEF (``build/pzu_final/final/pzu.def``), which ``make REVISION=final final`` builds.

Speed grade at 1,500 MHz
========================

The speed grade (specification, section Speed grade at 1,500 MHz) is level
``final_1500``, the power-recovery sources patched once more for a 666 ps clock. It is
laid out as ``final_lp`` is, with its own functional constraints
(``constraints/func_1500.sdc``).

.. list-table:: Patches of the speed grade, applied in name order after those of ``final_lp``
   :header-rows: 1

   * - Patch
     - Contents
   * - ``final_1500/01_rtl.patch``
     - the second ingress stage and the retiming of section Speed grade at 1,500 MHz,
       REVISION 0x0000_0103, and the design file's clocks at 666 and 1,332 ps
   * - ``final_1500/02_bench.patch``
     - every expected first beat one cycle later and the expected REVISION

The sign-off's faults of the level add ``final_1500/90_*.patch`` after both patches.
``make REVISION=final_1500 final`` writes the layout under ``build/pzu_final_1500``, and
its sign-off configuration is ``signoff/pzu_final_1500.toml``.
