.. =============================================================================
   route_top.rst : top routing, ECO stage and timing subset
   =============================================================================

==============================================================================
Run route_top
==============================================================================

1 Routing
=========

The top was routed on M1 to M7 after the clock-tree stage, with a further hold
repair before detailed routing. Global routing left 43 tracks over the
adjusted capacity on 43 gcell edges (58 in the first pass), all with free
tracks. Detailed routing converged to no violation::

    Number of violations = 5072.
    Number of violations = 1436.
    Number of violations = 588.
    Number of violations = 261.
    Number of violations = 162.
    Number of violations = 0.

The ECO stage found no miss to mend in either pass, and the GDS was written
with 127 cell layouts. The route report of the second pass reads::

    hold_buffers                             2372
    sram_hold_inputs                            0
    overflow_tracks                            43
    drc_markers                                 0

2 Figures
=========

The routed figures of both passes are listed below. Areas and cells include
the eight tiles and the six SRAMs.

==============================  ==============  ==============
Figure                          First pass      Second pass
==============================  ==============  ==============
Worst setup slack, SS           +118 ps         +121 ps
Worst hold slack, FF            +6 ps           +7 ps
Global routing overflow         58 tracks       43 tracks
Routing violations              0               0
Hold cells added at routing     2,226           2,372
SRAM inputs buffered            0               0
Cells                           52,961          53,155
Cell area                       57,206.2 um2    57,264.1 um2
Clock insertion, SS             319.2 ps        322.4 ps
Clock insertion, FF             192.2 ps        194.1 ps
==============================  ==============  ==============

After routing every SRAM is still clocked ahead of its drivers, by 23.6 to
36.8 ps at FF and 47.8 to 63.6 ps at SS. The tile clock pins are reached
178 to 194 ps before the band registers at SS (run 8's tile has 165 ps of
its own insertion delay).

3 Sign-off subset
=================

The sign-off command was run on the first pass with only its checks of slack,
clocks, electrical rules, SDC, constraints and exceptions, and a typical tile
view beside the slow and fast ones. All six checks passed, and the run ended
PARTIAL because the others were not run. Its main lines were::

    setup/func/SS  0.12353 ns (at least 0),
        u_dispatch.remaining[0][0]$_DFFE_PP_/QN to
        u_ring_crossing.busy_cycles[29]$_DFF_P_/D
    hold/func/FF  0.005004 ns (at least 0), rst_n to tile_rst_n[4]$_DFF_P_/D
    port_skew/func/SS/clk  0.012003 ns (at most 0.05555), ...;
        0 of 1576 port registers over
    note: paths that touch fakeram7_64x256 are estimates: the timing views
        are typical only
    note: timed by the project's Liberty views as given, not flat: vdiv_tile

It timed 56,418 endpoints in both modes at SS, TT and FF, with 10 exceptions
covering 328 endpoints, and found a worst clock slew of 30.7 ps.

4 Estimates and gaps
====================

All slack figures above are estimates, because the SRAM paths are timed with
the macro's typical-only view, and the tiles are timed through their Liberty
views and not flat. The layout uses the tile outline and views of run 8 in
``runs.rst``, and must be made again on the tile of run 10. The following
were not run on the top: a whole sign-off, DRC and LVS by the sign-off deck,
IR drop, the power run with the workload activity, and a completed flat
timing check across the hierarchy.
