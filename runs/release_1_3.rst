.. =============================================================================
   release_1_3.rst : release runs of Lijiang-VDIV 1.3
   =============================================================================

==============================================================================
Run release_1_3: clean-checkout builds and release sign-off of commit 50a4aa1
==============================================================================

Release 1.3 is commit 50a4aa1, the divide-by-zero flag of STATUS made as a
functional ECO on the routed top of both speed grades (``doc/spec.rst``,
section 17). Its ``runs/signoff.csv`` holds the rows of the record runs of
the unchanged tile, of release 1.2's top and of the ECO'd top of both grades
(``runs/signoff_1_3.rst``), and ``signoff/pending`` holds no row of a
sign-off check: its one row is the project's own, for the fill mutants'
proof.

1 Runs
======

Commit 50a4aa1 was checked out twice beside the project's locked files, each
checkout with an empty build folder. In each, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` (with ``GRADE=1ghz`` for the
1.0 GHz grade) built the tile and release 1.2's top from the RTL to GDS and
views, applied the ECO's patches to copies of the RTL and testbench, ran the
ECO stage on release 1.2's routed top and built the ECO'd top's GDS and
views. It then signed off the tile, release 1.2's top and the ECO'd top with
the release bars, the two tops side by side, and ran the project's own
checks on release 1.2's top, the ECO's own checks on the ECO'd top and the
equivalence of the ECO's routed netlist with the patched RTL. The two
checkouts ran side by side on 15 cores.

* 1.0 GHz (run ``release_1_3_1ghz``): all three sign-offs ended in SIGNOFF
  PASS, every own check and ECO check passed, the equivalence checker proved
  the routed netlist equal to the patched RTL, and ``make`` exited 0 after
  171 minutes.
* 900 MHz (run ``release_1_3``): the tile and the ECO'd top ended in SIGNOFF
  PASS, every ECO check passed and the equivalence was proved, but the
  kernel stopped the sign-off of release 1.2's top for lack of memory, about
  ten minutes into it, while the tops of both checkouts and a record run in a
  third checkout shared the machine's 47 GB (that record run was stopped
  at once, and is listed in ``runs/signoff_1_3.rst``, section 2). The IR
  split check, which reads that sign-off's report, then failed for want of
  it, and ``make`` exited 2 after 158 minutes, naming ``vdiv_top`` and
  ``checks``. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` was
  run a second time in the same checkout: make found every layout up to
  date and built nothing, and signed off all three levels again and ran
  every check. All three sign-offs ended in SIGNOFF PASS, every own check
  and ECO check passed, the equivalence was proved again, and ``make``
  exited 0 after 139 minutes.

The status lines of the release sign-offs are below.

.. code-block:: text

   900 MHz, make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5, second run
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 315 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   checks passed
   checks passed
   ECO checks passed

   1.0 GHz, make GRADE=1ghz signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 474 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top_eco_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
   checks passed
   checks passed
   ECO checks passed

2 The builds against the record runs
====================================

The lock check compared the locked files, testbench files included, and the
record check compared every main figure of each sign-off with the rows of
``runs/signoff.csv``. The final DEFs of the tile and of release 1.2's top
are byte for byte those of release 1.2 (MD5 26e59e8c... and d190dc9a... at
900 MHz, efbe0e21... and 34149599... at 1.0 GHz). The ECO stage's reports
give the figures of the record runs: at 900 MHz 335 cells added, 916 nets
touched and 34 moved, 950 rerouted; at 1.0 GHz 349 cells added, 926 nets
touched and 26 moved, 952 rerouted. The 1.0 GHz ECO'd DEF (MD5
f42b065e...) is byte for byte that of a third build, in a checkout of eb6955a
whose design and flow are those of 50a4aa1, which the second record run of
the 1.0 GHz ECO configuration signed off (``runs/signoff_1_3.rst``, section 2).
The ECO'd top's LEF abstract is byte for byte release 1.2's in both release
builds, as ``cmp`` of the two views found.

3 Records
=========

The status lines of the ECO'd tops are in ``runs/reports/vdiv_top_signoff.txt``
and ``runs/reports/vdiv_top_1ghz_signoff.txt``, and those of every release
sign-off in ``runs/reports/release_1_3_signoff.txt``. The reports of the
ECO's own checks are in ``runs/reports/checks_eco.txt`` and
``runs/reports/checks_eco_1ghz.txt`` (``scripts/checks_excerpt.sh``). The
release runs also gave the closing notes of the ECO'd tops
(``doc/closing_vdiv_top.rst`` and ``doc/closing_vdiv_top_1ghz.rst``, ``make
eco_closing_note``) and the pictures of the tops in ``runs/pictures/``.

A CI dry run of 50a4aa1, ``bash .ci/run`` from a fresh checkout beside the
locked files with an empty HOME and build folder, ran after the release runs
and passed all 15 steps in 1,175 s (19.6 minutes), with the lock check
passing in all three bench steps and both early sign-offs. The dry run of
9f2d830 had taken 17.0 minutes for the same 15 steps.
