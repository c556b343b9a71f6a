.. =============================================================================
   route_1ghz.rst : layout runs of the 1.0 GHz grade
   =============================================================================

==============================================================================
Runs 38 to 45: from the 900 MHz flow to the 1.0 GHz layouts
==============================================================================

Each run changed what the report of the run before showed to be the cause of
lost slack. Setup is at SS with 5% OCV, hold at FF, on the router's
extraction unless said otherwise; the tile's runs 39 to 43 were not carried
to the top.

Run 38 (scratch checkout, not kept). Both levels with the core period set to
1,000 ps in the SDCs and nothing else changed: synthesis at 1,000 ps, LVT and
RVT only. The tile routed at +21 ps (placed +50 ps, +29 ps after the tree)
and the top at +52 ps, with hold at +2 ps after the top's ECO. The clock met
without SLVT, but with less margin than the 56 ps of the 900 MHz tile.

Run 39. Threshold-voltage stage after placement, before the tree: cells on
paths under 60 ps, all at once. 1,137 cells swapped, 41.2 to 62.2 ps placed,
but +25 ps after the tree and +33 ps routed. The tree took 37 ps from the
ideal-clock slack of placement, between registers behind different clock
gates (``input_opcode_q`` to ``abs_leading_zeros_q``).

Run 40. Target 90 ps at placement, all at once: 5,831 cells below the
target filled the 20% cap (4,690 cells). +38 ps after the tree and +40 ps
routed: the worst path after the tree was the recurrence loop of an engine
(``pr_sum_q[59]`` to itself) with 3 SLVT cells on it.

Run 41. The stage moved after the tree, timed with the real clock, in rounds
of the cells within 10 ps of the worst slack, target 60 ps: 1,116 cells,
38.8 to 60.9 ps, but +22 ps routed. The routing stage's repair had resized
724 of the swapped cells back to LVT, since SLVT is barred from repair.

Run 42. Swapped cells marked dont-touch: all 1,116 kept, still +22 ps
routed. The repair on global routes, which sizes all cells for slack and
area once some end misses its aim, moved 2,040 cells from LVT to RVT (219
the other way); the worst path (``input_width_q[1]`` to
``abs_leading_zeros_q[8]``) had +89.3 ps before routing and +21.7 ps after.

Run 43. The repairs on routes aim at 50 ps of setup slack: +78 ps routed.
But the netlist synthesized against 1,000 ps had 1.3% more cell area, and
the frozen tile outline started at 58.76% utilization, which
``make check_tile_outline`` fails against the specification's 58%.

Run 44. Both grades synthesize against 1,111 ps, so the grade lays out
release 1.0's netlist (57.98% at the floorplan): tile 15.3 to 60.1 ps with
2,444 cells swapped, +84 ps routed; top 1.8 to 41.1 ps with 42 cells, +74 ps
routed. The sign-off's setup report showed an SLVT leaf buffer in the
tile's clock tree: the timer's ``is_clock`` pin property had let 36 clock
buffers through.

Run 45, kept. Cells on nets that the tree builder marked as clock nets are
skipped, and the stage fails if one is swapped: tile 15.3 to 61.1 ps with
2,626 cells (10.79%), +81 ps and hold +7 ps routed; top 13.8 to 47.6 ps with
255 cells, +74 ps and hold +1 ps after its ECO (39 hold buffers on 78
nets). Flat timing +87.5 ps setup, +0.9 ps hold. These are the layouts of
``signoff_1ghz_1.rst``.
