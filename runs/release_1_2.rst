.. =============================================================================
   release_1_2.rst : release runs of Lijiang-VDIV 1.2
   =============================================================================

==============================================================================
Run release_1_2: clean-checkout builds and release sign-off of commit 32664ae
==============================================================================

Release 1.2 is commit 32664ae, the power and area recovery of both speed
grades (``doc/spec.rst``, section 16). It holds the rows of both grades'
record runs (``runs/signoff_1_2.rst``) in ``runs/signoff.csv``.

Commit 32664ae was checked out twice beside the project's locked files, each
checkout with an empty build folder. In one, ``make signoff
SIGNOFF_FLAGS=--release`` built both levels of the 900 MHz grade from the RTL
to GDS and views, ran the whole sign-off of each level with the release bars
and ran the project's own checks (run ``release_1_2``). In the other,
``make GRADE=1ghz signoff SIGNOFF_FLAGS=--release`` did the same for the
1.0 GHz grade (run ``release_1_2_1ghz``). The two ran side by side on 15
cores and took 92 minutes. Nothing was open: ``signoff/pending`` holds one
row of the project's own, for the fill mutants' proof, which names no
sign-off check.

.. code-block:: text

   900 MHz, make signoff SIGNOFF_FLAGS=--release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile: 28 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top: 30 passed; not applicable: frozen, antenna, rebuilt,
         faults
   checks passed

   1.0 GHz, make GRADE=1ghz signoff SIGNOFF_FLAGS=--release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile_1ghz: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top_1ghz: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults
   checks passed

Both ``make`` commands exited 0. The lock check compared the locked files,
testbench files included, and the record check compared every main figure
with the rows of ``runs/signoff.csv`` from the record runs. The final DEFs
are byte for byte those of the record runs (MD5 26e59e8c... and d190dc9a...
at 900 MHz, efbe0e21... and 34149599... at 1.0 GHz), so every figure of
``runs/signoff_1_2.rst`` holds for the release. The goals of the 1.0 GHz
grade include ``period_ns`` at most 1.000 ns, and it passed at both levels.

A first pair of release runs of 32664ae, from checkouts that lay apart from
the locked files, was stopped once its tiles had passed, because there the
lock check did not apply.

The status lines of the four sign-offs are in
``runs/reports/release_1_2_signoff.txt`` and ``runs/reports/vdiv_*_signoff.txt``,
and the reports of the own checks in ``runs/reports/checks.txt`` (900 MHz)
and ``runs/reports/checks_1ghz.txt`` (1.0 GHz), written by
``scripts/checks_excerpt.sh``. The release runs also gave
``runs/release_1_2_against_1_1.rst`` (``make release_compare``),
``runs/grades.rst`` (``scripts/grade_table.py``), the closing notes
``doc/closing_vdiv_*.rst`` (``make closing_notes``) and the pictures in
``runs/pictures/``.

A CI dry run of 32664ae, ``bash .ci/run`` from a fresh checkout beside the
locked files with an empty HOME and build folder, ran after the release
runs and passed all 14 steps in 971 s (16.2 minutes), with the lock check
passing in both bench steps.
