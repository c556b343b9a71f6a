.. =============================================================================
   floorplan_tile.rst : tile outline from the synthesized area
   =============================================================================

==============================================================================
Run floorplan_tile
==============================================================================

1 Outline
=========

The floorplan sizes the tile core from the synthesized cell area at 58%
utilization, in whole sites and rows, and adds margins to a die of exactly
twice its width. The first floorplan took the 2,698.3 um2 of
``synthesis_first.rst`` (three engines) and gave a core of 48.222 x 96.390 um,
a die of about 50.4 x 100.7 um and a utilization of 58.05%. DR-8 feared a 2:1
outline near 39% utilization with the engines stacked in one column. With
the engines two side by side the outline holds three engines at the starting
utilization, and the north-east slot is left to the other logic.

The current RTL (2,694.8 um2) gives the figures below, from the floorplan
report::

    core_width_um                  48.222
    core_height_um                 96.390
    die_width_um                   50.355
    die_height_um                 100.710
    utilization_pct                 57.98
    pin_spacing_tracks               4.14

The core is 893 sites by 357 rows, placed at (1.080, 2.160) um in the die.

2 Pins, grid and columns
========================

The 212 signal pins stand on M5 along the south edge, from x = 1.740 um to
46.812 um, at 4.14 tracks a pin on average, and ``clk`` stands at
x = 25.164 um, the centre of the edge. The supply pins are the M6 straps of
the grid (18 shapes each for VDD and VSS). The floorplan placed 179 tap cells
and 714 end cells.

The register columns of each engine are listed below from the slice report.
Engines 0 and 1 stand side by side in the south row of engine slots, and
engine 2 stands in the north-west slot. Each column holds one bit a row with
bit 0 at the south, so a column of 88 rows is 23.76 um tall and one of 64
rows is 17.28 um.

==============  =======  ========================  ==============
Register        Rows     x, engines 0 and 2 (um)   x, engine 1 (um)
==============  =======  ========================  ==============
``dividend_q``  64       2.484                     26.622
``divisor_q``   64       7.344                     31.428
``pr_sum_q``    88       12.366                    35.748
``pr_carry_q``  88       15.012                    39.366
``quot_q``      64       19.386                    43.038
``quot_m_q``    64       23.166                    46.872
==============  =======  ========================  ==============

The columns of engines 0 and 1 begin at y = 32.130 um, and those of engine 2
at y = 68.310 um, so the south strip below the engines is 29.97 um (111
rows) deep against the 24 um planned. The scan swap
found 2,583 flip-flops, which stitching later splits into chains of 645, 646,
646 and 646.

3 Not checked
=============

The column positions above are those of the current build, after the moves of
``route_tile.rst``. The first floorplan's own report was overwritten by the
later builds, and only the figures quoted in section 1 were kept from it.
