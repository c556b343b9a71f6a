.. =============================================================================
   release_1_0.rst : release run of Lijiang-VDIV 1.0
   =============================================================================

==============================================================================
Run release_1_0: clean-checkout build and release sign-off of commit c9799ab
==============================================================================

Release 1.0 is commit c9799ab. Its figures were recorded in
``runs/signoff.csv`` by the runs ``signoff_tile_5`` and ``signoff_top_5`` on
commit 1fcb008, whose design, constraints and flow are the same. The later
commits up to c9799ab added the mutant proofs and simulations, the closing
note generator, records and documents.

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of c9799ab with
an empty build folder. It built both levels from the RTL to GDS and views,
ran the whole sign-off of each level with the release bars, and ran the
project's own checks. Nothing was open: ``signoff/pending`` holds one row of
the project's own, for the fill mutants' proof, which names no sign-off
check. Both levels ended in SIGNOFF PASS, and every own check passed.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile: 28 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vdiv_top: 30 passed; not applicable: frozen, antenna, rebuilt,
         faults

The layouts are those of runs 16 and 30 again, and every figure equals that
of ``signoff_tile_5`` and ``signoff_top_5``, which the record check confirms
within its 2%. At a release only the design's own testbench counts, so the
tile's extra bench does not, and the tile's control mutants read 16 of 20
(80%, against 70%) where ``signoff_tile_5`` read 17 of 20.

The main figures are listed below. The closing notes of both levels,
``doc/closing_vdiv_tile.rst`` and ``doc/closing_vdiv_top.rst``, were generated
from this run by ``make closing_notes RUN=release_1_0 COMMIT=c9799ab``.

==============================  ==================  ==================
Figure                          vdiv_tile           vdiv_top
==============================  ==================  ==================
Verdict, release bars           PASS, 28 checks     PASS, 30 checks
Setup slack, SS, func           +56.0 ps            +118.9 ps
Hold slack, FF, func            +9.6 ps             +1.0 ps
Power, workload                 3.72 mW             54.8 mW
Mutants, all                    28 of 30            29 of 30
Mutants, control                16 of 20            19 of 20
==============================  ==================  ==================

A dry run of CI (``bash .ci/run`` with an empty HOME) from a fresh clone of
c9799ab then passed all 14 steps in 993 seconds, 16.6 minutes, on the same
15 cores. The worst port hold before repair that it prints is -30.85 ps, as
in run 30.
