.. =============================================================================
   signoff_tile_5.rst : fifth whole sign-off of vdiv_tile, from a clean checkout
   =============================================================================

==============================================================================
Run signoff_tile_5: vdiv_tile against the restated limits
==============================================================================

The locked limits now give the tile's planned size (23,000 cells, which the
size check allows 1.5 times) and its outline as a goal on the die area
(5,071.0 to 5,071.5 um2). The tile gained a testbench of its own, run as an
extra bench of its sign-off, which checks ``rs_valid`` at edge T+N+4 of each
lane and the results against the model through 40 resets in mid-traffic.

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
1fcb008 with an empty build folder. It built both levels from the RTL to
GDS and views, then signed off the tile. The tile's layout came out as that
of run 16 again (final DEF identical to the earlier build on this machine),
with 23,686 placed cells. The whole sign-off ended in SIGNOFF PASS with 27
checks passed in 19 minutes on six cores. The summary is in
``runs/reports/vdiv_tile_signoff.txt``.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 839 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdiv_tile: 27 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, faults, record

The figures of this run and of the last whole run are compared below.

==========================  ==================  ==================
Figure                      signoff_tile_4      signoff_tile_5
==========================  ==================  ==================
Synthesized cells           21,128              21,128
Size check bound            69,000              34,500
Die area                    5,071.25 um2        5,071.25 um2 (goal met)
Setup slack, SS             +56.0 ps            +56.0 ps
Hold slack, FF              +9.6 ps             +9.6 ps
Clock arrival, SS / FF      not recorded        180.7 / 101.7 ps
Clock skew, port skew       not recorded        19.3 ps, 11.9 ps
Power, workload             3.72 mW             3.72 mW
IR drop, VDD / VSS          0.26% / 0.23%       0.26% / 0.23%
Mutants, all                28 of 30            28 of 30
Mutants, control            16 of 20            17 of 20
==========================  ==================  ==================

The tile's own testbench catches mutant 105 (``remaining_q`` of engine 2
reset to 1), so 17 of 20 control mutants are caught. The check notes that
the design's own bench alone, which binds at a release, catches 16 of 20
(80%, against 70%). The survivors are mutants 4 and 29 over all modules and
90, 92 and 102 in control logic; ``runs/mutants_survivors.rst`` gives each
one's answer.

The DRC check ran the kit's deck on 36 of the die's 66 windows, and 10,807
markers in 11 rules that stock blocks also break were not judged. The
``lvs`` check traced the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck, and extracted no device.
