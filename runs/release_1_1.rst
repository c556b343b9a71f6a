.. =============================================================================
   release_1_1.rst : release runs of Lijiang-VDIV 1.1
   =============================================================================

==============================================================================
Run release_1_1: clean-checkout builds and release sign-off of commit 8f6983a
==============================================================================

Release 1.1 is commit 8f6983a. It holds two speed grades of the same RTL and
the same synthesized netlist: the 900 MHz build of release 1.0 and the
1.0 GHz grade (``doc/spec.rst``, section 15).

Commit 8f6983a was cloned twice, each clone with an empty build folder. In
one, ``make signoff SIGNOFF_FLAGS=--release`` built both levels of the
900 MHz grade from the RTL to GDS and views, ran the whole sign-off of each
level with the release bars and ran the project's own checks. In the other,
``make GRADE=1ghz signoff SIGNOFF_FLAGS=--release`` did the same for the
1.0 GHz grade. The two ran side by side, on 15 cores. Nothing was open:
``signoff/pending`` holds one row of the project's own, for the fill
mutants' proof, which names no sign-off check.

The final DEFs of the 900 MHz grade are byte for byte those of release 1.0
(MD5 322a8241... for the tile, b078b839... for the top), and those of the
1.0 GHz grade are those of runs 45 to 47 (824273db... and c4989a04...).

.. code-block:: text

   900 MHz, make signoff SIGNOFF_FLAGS=--release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile: 28 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top: 30 passed; not applicable: frozen, antenna, rebuilt,
         faults
   checks passed

   1.0 GHz, make GRADE=1ghz signoff SIGNOFF_FLAGS=--release
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile_1ghz: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top_1ghz: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults
   checks passed

Both ``make`` commands exited 0. The record check compared every main
figure with ``runs/signoff.csv``: the 900 MHz levels with the rows of
``signoff_tile_5`` and ``signoff_top_5``, and the 1.0 GHz levels with those
of ``signoff_1ghz_1.rst``, whose top power was renewed by its ``--only
power,ir --record`` run. The goals of the 1.0 GHz grade include
``period_ns`` at most 1.000 ns, and it passed at both levels. Excerpts of
both logs are in ``runs/reports/release_1_1_signoff.txt``, and the reports
of the own checks in ``runs/reports/checks.txt`` (900 MHz) and
``runs/reports/checks_1ghz.txt`` (1.0 GHz), written by
``scripts/checks_excerpt.sh``.

A CI dry run of 8f6983a, ``bash .ci/run`` from a fresh clone with an empty
HOME and build folder, ran after the release runs and passed all 14 steps in
1,074 s (17.9 minutes), under the 20-minute aim.

The mutant checks read as in release 1.0 at both grades, since RTL and bench
are the same: tile 28 of 30 and 16 of 20 control mutants, top 29 of 30 and 19
of 20, with the survivors listed in ``runs/mutants_survivors.rst``.

The main figures are listed below; ``runs/grades.rst`` sets every figure of
both grades side by side, generated from these runs by
``scripts/grade_table.py`` (``make grade_table``). The closing notes were
generated from these runs by ``make closing_notes RUN=release_1_1
COMMIT=8f6983a`` and ``make GRADE=1ghz closing_notes RUN=release_1_1_1ghz
COMMIT=8f6983a``: ``doc/closing_vdiv_tile.rst``,
``doc/closing_vdiv_top.rst``, ``doc/closing_vdiv_tile_1ghz.rst`` and
``doc/closing_vdiv_top_1ghz.rst``.

=============================  ============  ============  ============  ============
Figure                         Tile 900 MHz  Top 900 MHz   Tile 1.0 GHz  Top 1.0 GHz
=============================  ============  ============  ============  ============
Verdict, release bars          PASS, 28      PASS, 30      PASS, 28      PASS, 30
Period                         1.111 ns      1.111 ns      1.000 ns      1.000 ns
Setup slack, SS, func          +56.0 ps      +118.9 ps     +87.3 ps      +106.4 ps
Hold slack, FF, func           +9.6 ps       +1.0 ps       +6.4 ps       +0.9 ps
Flat timing, setup / hold                    +47.2 / +2.4                +87.5 / +0.9
SLVT share                     0%            0%            10.47%        0.56%
SLVT share, whole unit                       0%                          8.65%
Workload power                 3.72 mW       54.8 mW       4.27 mW       60.7 mW
Leakage power (TT)             0.017 mW      0.82 mW       0.046 mW      0.82 mW
IR drop, VDD / VSS             0.26 / 0.23%  0.67 / 0.77%  0.27 / 0.28%  0.59 / 0.71%
=============================  ============  ============  ============  ============

The top's workload power is that of the whole unit, with each tile counted
at the power of its own run. Its leakage is the figure of sign-off's power
check at the top, in which the tiles and SRAMs count as macros; the tiles'
own leakage is in the tile columns.

Worst paths of the 1.0 GHz grade (``runs/signoff_1ghz_1.rst`` explains each):
the tile's setup from ``scan_en`` to the normalizer's clock gate (+87.3 ps)
and hold on the scan link ``norm_amount_q[3]`` to
``u_eng[1].u_engine.amount_q[6]`` (+6.4 ps); the top's setup from a tile's
``scan_out`` to the top's ``scan_out`` port (+106.4 ps) and hold inside the
operand queue, ``u_operand[2].u_slice.dispatch_word[3]`` to
``u_feed[2].u_feeder.first_word[3]`` (+0.9 ps).
