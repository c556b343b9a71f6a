.. =============================================================================
   route_tile.rst : tile clock tree, routing and the strap shorts
   =============================================================================

==============================================================================
Run route_tile
==============================================================================

1 Cause
=======

The first detailed route of the tile ended with 47 shorts on M4. All of them
lay under one pair of M5 straps, over the ``pr_sum_q`` columns of engines 0
and 2. The via stacks that join each strap to the M2 rails took the room
that the router needed to reach the pins of the flip-flops below them.

2 Fix
=====

The slice script now moves every register column that falls under a strap
pair to the side of it. Six columns move, by 0.16 to 0.76 um, and the router
then ended with no violation. The current route converged as
follows::

    Number of violations = 3042.
    Number of violations = 911.
    Number of violations = 276.
    Number of violations = 138.
    Number of violations = 63.
    Number of violations = 0.

Global routing left 638 tracks over the adjusted capacity on 622 gcell edges,
all of them with free tracks.

3 Figures
=========

The table below compares the first route, the build after the fix (run 8 in
``runs.rst``, the one signed off in ``signoff_tile_1.rst``) and the build of
the current RTL (run 10).

===============================  ===========  ============  ============
Figure                           First route  Run 8         Run 10
===============================  ===========  ============  ============
Routing violations               47           0             0
Setup slack, SS (flow)                        +33 ps        +46 ps
Hold slack, FF (flow)                         +10 ps        +9 ps
Clock insertion, SS, routed                   165.3 ps      165.1 ps
Clock insertion, FF, routed                   95.8 ps       94.9 ps
Clock buffers                                 87            117
``scan_en`` buffers                           108           95
Cells, with taps                              24,188        24,579
Tap and end cells                             888           893
Cell area                                     3,102.5 um2   3,159.0 um2
Utilization at floorplan                      57.97%        57.98%
Utilization after routing                     67.58%        67.96%
===============================  ===========  ============  ============

The clock insertion is measured from the ``clk`` pin with no driver on it,
and the top takes it as the tile's clock-pin latency. The sign-off run on
run 8 gave a clock skew of 21 ps and a worst clock slew of 33.7 ps. The
register sites report of that build put all 1,296 registers on their sites
(largest distance 0.000 um, limit 2 um).

4 Not checked
=============

The first route's own logs and reports were overwritten by the later builds,
and only its violation count and their place were kept. Run 10 has not been
through sign-off, and the register sites report has not been rerun on it.
