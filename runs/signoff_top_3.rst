.. =============================================================================
   signoff_top_3.rst : whole sign-off of vdiv_top after the ring node change
   =============================================================================

==============================================================================
Run signoff_top_3: vdiv_top signed off after DR-19
==============================================================================

The top of ``runs/route_top_2.rst`` (sources of commit 64090ce, bench of
commit eaa1eab) was signed off as a whole with ``--record``, after the tile's
run ``signoff_tile_3`` on the same tile GDS. It ended in SIGNOFF PASS with 29
checks passed, in 32 minutes on six cores. The summary is in
``runs/reports/vdiv_top_signoff.txt``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 438 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  drc          3 of 3 items passed, 1569 s
   PASS  mutants      2 of 2 items passed, 1918 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vdiv_top: 29 passed; not applicable: frozen, antenna, rebuilt,
         faults, record

The figures of this run and of the last whole run before the change are
compared below. The SRAM paths rest on the macro's typical-only view, derated
by 10%, so every figure that touches an SRAM is an estimate.

==============================  ==================  ==================
Figure                          signoff_top_2       signoff_top_3
==============================  ==================  ==================
Bench runs                      9                   11
Synthesized top cells           31,182              31,211
Setup slack, SS, func           +110.9 ps           +117.5 ps
Hold slack, FF, func            +7.2 ps             +7.2 ps
Clock arrival, SS / TT / FF     335 / 248 / 200 ps  337 / 250 / 201 ps
Clock skew, port skew           42.8 ps, 24.4 ps    31.4 ps, 15.5 ps
Power, workload                 55.0 mW             55.2 mW
IR drop                         0.67%               0.77% (5.4 mV)
Mutants, all                    28 of 30            28 of 30
Mutants, control                19 of 20            19 of 20
Top cell area                   7,484.8 um2         7,527.8 um2
==============================  ==================  ==================

With the tile's 0.26% from ``signoff_tile_3``, the rails drop 0.87% (VDD)
and 1.00% (VSS) in all against 3% (``make check_ir_split``). The port
skew is the spread of the port registers' clock arrival around the mean that
the budgets of the interface, section 12, count from.

Three mutants survived. Over all modules, one inverts the wait for a low
request in the clk side of the ring crossing (the DR-15 guard), which only
the crossing's unit test (``make crossing_unit``) exercises at the phases
that need it, and one inverts a bit of the int32 element mask in the tile.
In control logic, one inverts the reset of the operand queue's empty flag.
The draw set aside one mutant in each group by rule and drew another. These
survivors have no better test yet.

The DRC check ran the kit's deck on 150 of the die's 748 windows, and the
IR-drop check fed each rail at the 120 bump points of ``[power]``.
