.. =============================================================================
   release_1_4.rst : release runs of Lijiang-VDIV 1.4
   =============================================================================

==============================================================================
Run release_1_4: clean-checkout builds and release sign-off of commit 72151fa
==============================================================================

Release 1.4 is commit 72151fa: the tag counts and the crossing that runs
through a core reset, with the top laid out from the RTL
(``runs/signoff_1_4.rst``). Its ``runs/signoff.csv`` holds the rows of the
record runs of 1ba8976, whose design and flow it shares; the commits between
them change the testbench patch, documents and records only.
``signoff/pending`` holds no row of a sign-off check.

1 Runs
======

Commit 72151fa was checked out twice beside the project's locked files, each
checkout with an empty build folder. In each, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` (with ``GRADE=1ghz`` for the
1.0 GHz grade) built the tile and the top from the RTL to GDS and views,
signed off both with the release bars, ran the project's own checks and
proved the routed top equal to the RTL. The two checkouts ran side by side
on 15 cores.

* 900 MHz (run ``release_1_4``): tile and top SIGNOFF PASS, every own check
  passed, the equivalence was proved, and ``make`` exited 0 after 85 minutes.
* 1.0 GHz (run ``release_1_4_1ghz``): the same, after 92 minutes.

.. code-block:: text

   SIGNOFF PASS vdiv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdiv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdiv_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdiv_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``runs/reports/release_1_4_signoff.txt`` has every status line. The record
check passed at all four levels, and the final DEFs are byte for byte those
of the record runs (top MD5 326e90ee... and 53d93fe5...; tile 26e59e8c...
and efbe0e21..., release 1.2's). The top's LEF abstract is byte for byte
release 1.2's at both grades.

2 Mutants
=========

With the per-tag meet sweep in the testbench patch, the top's mutant check
caught 30 of 30 and 19 of 20 in control at both grades. Mutant 100 of the
record runs, in the count of tag 19, is caught. The one survivor is the
operand queue's empty-flag reset (mutant 106), as in earlier releases
(``runs/mutants_survivors.rst``). The tile's survivors are those of release
1.2.

3 CI
====

A dry run of ``bash .ci/run`` from a fresh checkout of 72151fa, with an
empty HOME and build folder, failed one step of 14, bench-tile, in 13.8
minutes: the two bench lanes both ran the recipe that patches the testbench
copy, and the second patch found the copy already patched ("Reversed (or
previously applied) patch detected"). Commit 22206a6 makes the copy once
before the lanes start and builds it in a folder of its own that is moved
into place whole. Its dry run passed all 14 steps in 814 s (13.6 minutes)
on 15 cores, with the lock check passing in both bench steps (the top's
bench 16 of 16 and mutants in 811 s). The step bench-eco of release 1.3 is
gone, since bench-top now runs the patched testbench.

4 Not run
=========

The bound of interface section 6 on a late
dispatch with four engines, and the silicon figures of section 10.1, are
not checked by any run: the testbench runs three engines and simulation
timing.
