.. =============================================================================
   signoff_top_5.rst : whole sign-off of vdiv_top, from a clean checkout
   =============================================================================

==============================================================================
Run signoff_top_5: vdiv_top with pin gate taps and balanced scan chains
==============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
1fcb008 with an empty build folder. After the tile's run ``signoff_tile_5``
on the same tile GDS, the top was signed off as a whole against the
restated limits (planned 31,000 cells, die area at most 73,265 um2). Its
layout is that of run 30 (``runs/route_top_4.rst``), with a final DEF
identical to the scratch build of that run. The sign-off ended in SIGNOFF
PASS with 29 checks passed, and the whole target, from the empty build
folder to the last own check, took 83 minutes. The summary is in
``runs/reports/vdiv_top_signoff.txt`` and the own checks' excerpts in
``runs/reports/checks.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vdiv_top: 29 passed; not applicable: frozen, antenna, rebuilt,
         faults, record

The figures of this run and of the last whole run are compared below. The
SRAM paths rest on the macro's typical-only view, derated by 10%, so every
figure that touches an SRAM is an estimate.

==============================  ==================  ==================
Figure                          signoff_top_4       signoff_top_5
==============================  ==================  ==================
Synthesized top cells           31,211              31,211
Size check bound                39,000              46,500
Die area                        73,264.5 um2        73,264.5 um2 (goal met)
Setup slack, SS, func           +118.8 ps           +118.9 ps
Hold slack, FF, func            +2.4 ps             +1.0 ps
Clock arrival, SS / TT / FF     338 / 250 / 201 ps  329 / 242 / 194 ps
Clock skew, port skew           32.9 ps, 15.6 ps    41.5 ps, 19.4 ps
Power, workload                 55.2 mW             54.8 mW
IR drop, VDD / VSS              0.61% / 0.78%       0.67% / 0.77%
Mutants, all                    29 of 30            29 of 30
Mutants, control                19 of 20            19 of 20
Top cell area                   7,410.8 um2         7,363.2 um2
Placed top cells                44,040              43,648
==============================  ==================  ==================

Hold keeps 1.0 ps in hand at FF. Its worst ends are inside the operand queue,
from the dispatch word to a head entry, and not at the ports. The pin
registers are now the farthest port registers from the mean, 19.4 ps ahead
of it at SS, against the bound of 55.5 ps. The operand SRAMs took 0.52 mW
each and the result SRAMs 0.13 mW each over the workload, within the 2 mW
taken for IR drop.

The project's own checks passed on the same layouts: flat timing of the whole
chip gave setup +47.2 ps at SS and hold +2.4 ps at FF, the two levels' IR
drops add to 0.93% (VDD) and 1.00% (VSS) against 3%, no cell is SLVT, the
slice registers lie on their sites (0.000 um), and the scan-shift simulation
shifted all nine chains of the final netlists (4,122 or 4,123 flip-flops in
each clk chain, 121 in the ring chain, 33,103 in all) with the scan_en rule
met. The hand-off views timed alone gave setup +129.5 ps and hold +2.4 ps
(``runs/handoff_sdc.rst``).

The two survivors are those of ``signoff_top_4``: the equivalent int32 mask
compare (mutant 29), now proved equal by ``make mutant_proof_mask``, and the
operand queue's empty flag held at 1 out of reset (mutant 101), which
``make operand_queue`` checks over 200,000 cycles (``runs/mutants_survivors.rst``).
The DRC check ran the kit's deck on 150 of the die's 748 windows, and 84,945
markers in 14 rules that stock blocks also break were not judged.
