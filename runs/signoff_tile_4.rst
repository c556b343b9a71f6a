.. =============================================================================
   signoff_tile_4.rst : fourth whole sign-off of vdiv_tile
   =============================================================================

==============================================================================
Run signoff_tile_4: vdiv_tile with the extended core reset run
==============================================================================

The core reset run of the testbench now also drops an int64 beat with a
one-cycle reset at each stage from the pins to the engines, and bounds
``op_ready`` after each one-cycle reset that finds the CTRL channel idle
(commit 8be8d86). The tile's sources and layout did not change, and the
layout is that of run 16, rebuilt on this machine with the same flow figures
(setup +46 ps and hold +9 ps at the ECO stage, 24,579 cells). The whole
sign-off ended in SIGNOFF PASS with 27 checks passed, in 26 minutes 42
seconds on six cores, while the project's own checks ran beside it. The
summary is in ``runs/reports/vdiv_tile_signoff.txt``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 1189 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile: 27 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults

The record check compared the run's figures with ``runs/signoff.csv`` and
found them within 2%. The figures of the two runs are compared below.

==========================  ==================  ==================
Figure                      signoff_tile_3      signoff_tile_4
==========================  ==================  ==================
Verdict                     PASS                PASS
Setup slack, SS             +56.0 ps            +56.0 ps
Hold slack, FF              +9.6 ps             +9.6 ps
Power, workload             3.72 mW             3.72 mW
Mutants, all                28 of 30            28 of 30
Mutants, control            15 of 20            16 of 20
==========================  ==================  ==================

The new reset trials catch the lost reset of the tile's ``input_valid_q``
(mutant 93), which let a dropped beat run on in an engine and join the
result of a later root. Six mutants survive, and none of them changes what
the top's ports show, for the reasons below, which come from reading the RTL
and from scratch copies of it with each change planted in every instance
(all eleven runs passed on each copy, and a planted data fault in the same
copy failed).

* Mutant 4 keeps one engine's datapath clock gate open. The engine's idle
  registers then change, but a new operation loads all of them, and the
  result is read only in its done cycle, so only power changes.
* Mutants 29, 90, 92 and 102 change the fill of the dividend shift during
  the iterations. Those bits reach only the two bits that would be read one
  iteration after the last, and the correction stage overwrites the register
  before a result leaves.
* Mutant 105 resets one engine's ``remaining_q`` to 1, so the engine signals
  done once in the first cycle after a reset. Every beat was dropped by then
  and ``op_ready`` is low, so this shows only on the tile's ``rs_valid``,
  which the top leaves unconnected. A bench of the tile alone could catch
  it, and none exists.

The DRC check ran the kit's deck on a sample of the die's windows, as in the
earlier runs.
