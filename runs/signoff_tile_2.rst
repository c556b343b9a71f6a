.. =============================================================================
   signoff_tile_2.rst : second whole sign-off of vdiv_tile
   =============================================================================

==============================================================================
Run signoff_tile_2: vdiv_tile signed off
==============================================================================

The tile was built again from synthesis with the two fixes of run
``signoff_tile_1`` (the element-boundary test of the segmented shifters
folded at elaboration, and the scan outputs' old driver chain removed by the
stitch), from the sources of commit fd159a1, and the whole sign-off was run
with ``--record``. It ended in SIGNOFF PASS with 26 checks passed and the rest
not applicable. The figures went to ``runs/signoff.csv``.

The lines of the report that changed from run ``signoff_tile_1`` are
quoted below. The whole summary is in ``runs/reports/vdiv_tile_signoff.txt``.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  rtl          5 of 5 items passed, 375 s
   PASS  mutants      2 of 2 items passed, 945 s
   SIGNOFF PASS vdiv_tile: 26 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults, record

The figures of the two runs are compared below.

==========================  ==================  ==================
Figure                      signoff_tile_1      signoff_tile_2
==========================  ==================  ==================
Verdict                     FAIL                PASS
Synthesized cells           20,966              21,128
Setup slack, SS             +47.2 ps            +56.0 ps
Hold slack, FF              +7.9 ps             +9.6 ps
Power, workload             3.758 mW            3.837 mW
Checks failed               mutants, rtl,       none
                            structure, record
==========================  ==================  ==================

The draw over all modules caught 27 of 30 (bar 26), and the draw in control
logic caught 14 of 20, exactly at its bar. Nine survivors are left for better
tests. Over all modules they are the test enable of one engine's clock gate
inverted (the gate then never stops the clock), one inverted term of the
digit-selection row update and one inverted fill bit of the dividend shift.
In control logic they are three stuck split bits of the sign adder in the
dividend shift, a lost reset of the tile's input valid bit, a busy condition
stuck at 1 in an engine's cycle counter and an inverted reset value of that
counter.

The DRC check ran the kit's deck on 36 of the die's 66 windows. The IR-drop
check fed each rail over its 18 M6 pin shapes with ideal supplies. Neither is
a full-die or bump-fed figure.

The tile was built once more from commit 8903513, with its outline frozen at the
same 893 sites by 357 rows and the GDS written without time stamps. DEF,
netlist, LEF and Liberty were identical to this run's, and the whole
sign-off was repeated on the new GDS with the same verdict, SIGNOFF PASS, and
the same slack figures. Those are the figures in runs/signoff.csv and in
runs/reports/vdiv_tile_signoff.txt.

After the testbench gained the tests of the survivors and the DR-16 sweep,
the tile's whole sign-off was run a third time on the same GDS and RTL, and
ended in SIGNOFF PASS again, with 28 of 30 mutants caught over all modules
(five more proved equivalent) and 15 of 20 in control logic. That run gives
the summary in ``runs/reports/vdiv_tile_signoff.txt`` and the tile's rows of
``runs/signoff.csv``.
