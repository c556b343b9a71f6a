.. =============================================================================
   signoff_tile_3.rst : third whole sign-off of vdiv_tile
   =============================================================================

==============================================================================
Run signoff_tile_3: vdiv_tile with the eleven-run testbench
==============================================================================

The tile is tested through the top testbench, so the new runs
``test=reset_edges`` and ``test=ring_full`` and the changed ring node
(DR-17 to DR-19) are inputs of its bench, coverage and mutant checks. The
tile's own sources, netlist and layout did not change: synthesis, run again,
wrote the same netlist byte for byte, and the layout is that of run 16. The
whole sign-off was run again on the sources of commit eaa1eab and ended in
SIGNOFF PASS with 27 checks passed, in 13 minutes 26 seconds on six cores.
The summary is in ``runs/reports/vdiv_tile_signoff.txt``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 799 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdiv_tile: 27 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults

The record check compared the run's figures with ``runs/signoff.csv`` and
found them within 2%. The figures of the two runs are compared below.

==========================  ==================  ==================
Figure                      signoff_tile_2      signoff_tile_3
==========================  ==================  ==================
Verdict                     PASS                PASS
Bench runs                  9                   11
Setup slack, SS             +56.0 ps            +56.0 ps
Hold slack, FF              +9.6 ps             +9.6 ps
Power, workload             3.72 mW             3.72 mW
IR drop                     0.26%               0.26%
Mutants, all                28 of 30            28 of 30
Mutants, control            15 of 20            15 of 20
==========================  ==================  ==================

The two survivors over all modules are the test enable of one engine's clock
gate inverted, which only stops the gate from ever closing, and one inverted
fill bit of the dividend shift. The draw in control logic set aside two
mutants by rule, each touching only a RAM's idle pins, unused reads, word
order or scan mode, and drew others in their place.

The DRC check ran the kit's deck on a sample of the die's windows, as in the
earlier runs, and the IR-drop check fed each rail over its M6 pin shapes.
