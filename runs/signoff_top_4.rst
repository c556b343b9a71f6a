.. =============================================================================
   signoff_top_4.rst : whole sign-off of vdiv_top with hold on failing ends
   =============================================================================

==============================================================================
Run signoff_top_4: vdiv_top with fewer hold cells and the new reset trials
==============================================================================

The top of ``runs/route_top_3.rst`` (run 25: sources of commit 64090ce, hold
repair of commit 5c8b9ca) was signed off as a whole with ``--record`` and the
testbench of commit 8be8d86, after the tile's run ``signoff_tile_4`` on the
same tile GDS. It ended in SIGNOFF PASS with 29 checks passed, in 68 minutes
on six cores. The summary is in ``runs/reports/vdiv_top_signoff.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1259 s
   PASS  ir           2 of 2 items passed, 2375 s
   PASS  drc          3 of 3 items passed, 3718 s
   PASS  mutants      2 of 2 items passed, 4070 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vdiv_top: 29 passed; not applicable: frozen, antenna, rebuilt,
         faults, record

The figures of this run and of the last whole run are compared below. The
SRAM paths rest on the macro's typical-only view, derated by 10%, so every
figure that touches an SRAM is an estimate.

==============================  ==================  ==================
Figure                          signoff_top_3       signoff_top_4
==============================  ==================  ==================
Synthesized top cells           31,211              31,211
Setup slack, SS, func           +117.5 ps           +118.8 ps
Hold slack, FF, func            +7.2 ps             +2.4 ps
Clock arrival, SS / TT / FF     337 / 250 / 201 ps  338 / 250 / 201 ps
Clock skew, port skew           31.4 ps, 15.5 ps    32.9 ps, 15.6 ps
Power, workload                 55.2 mW             55.2 mW
IR drop                         0.77% (5.4 mV)      0.78% (5.4 mV)
Mutants, all                    28 of 30            29 of 30
Mutants, control                19 of 20            19 of 20
Top cell area                   7,527.8 um2         7,410.8 um2
==============================  ==================  ==================

Hold keeps 2.4 ps in hand at FF, against 7.2 ps before, because the hold
repair no longer pads ends that already meet its margin. Flat timing of the
whole chip on this layout gave setup +47.2 ps at SS and hold +3.1 ps at FF.
With the tile's 0.26% from ``signoff_tile_4``, the rails drop 0.87% (VDD) and
1.00% (VSS) in all against 3% (``make check_ir_split``).

The new reset trials catch the inverted guard of the ring crossing (mutant
6, the DR-15 guard): with it, the first reset copy after a core reset has no
effect and ``op_ready`` rose 10.2 to 10.9 ``ring_clk`` cycles after a
one-cycle reset, against the bound of 6. Two mutants survive. Over all
modules, one inverts bit 0 of the element mask in the tile's comparison
``3'(j) <= mask`` for byte index 6 (``3'h6 <= {mask[2:1], mask[0] ^ on}`` in
the mutated netlist). The masks 0, 1, 3 and 7 become 1, 0, 2 and 6, for which
the comparison gives the same answers, so no output can change, although
the check's proof did not decide it in time. In control logic, one holds the
operand queue's empty flag at 1 out of reset. It matters only in a cycle
with the queue head empty, no read pending, beats waiting and a pin beat
present, which needs dispatches in the three cycles before it and one in it.
With three engines, each busy for at least six cycles, no engine is free for
that, and a 155 us stress of 17,533 beats passed on a copy of the RTL with
this change. The draw set aside one mutant in each group by rule and drew
another.

The DRC check ran the kit's deck on 150 of the die's 748 windows, and the
IR-drop check fed each rail at the 120 bump points of ``[power]``.
