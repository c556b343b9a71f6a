.. =============================================================================
   cts_top.rst : top clock trees, SRAM taps and hold repair
   =============================================================================

==============================================================================
Run cts_top
==============================================================================

1 SRAM taps
===========

The SRAMs need about 50 ps of hold on each of their 264 inputs (1,584 in
all), and DR-13 found that an input launched by a flip-flop at FF arrives
about 25 ps inside that bound. The clock-tree stage therefore moves each
SRAM's clock gate up the tree until the macro is clocked at least 30 ps ahead
of the registers that drive it, in place of a hold buffer on each input. The
tree alone had clocked every macro 5.7 to 17.2 ps late, and the taps turned
that into 23.6 to 33.1 ps early, as the tap report shows::

    sram                                     tree_lead_ps  tap_lead_ps
    u_operand\[0\].u_slice.u_sram.u_macro           -13.6         30.4
    u_operand\[1\].u_slice.u_sram.u_macro            -5.7         33.1
    u_operand\[2\].u_slice.u_sram.u_macro           -14.1         26.7
    u_operand\[3\].u_slice.u_sram.u_macro           -15.6         26.7
    u_result\[0\].u_slice.u_sram.u_macro             -9.7         23.6
    u_result\[1\].u_slice.u_sram.u_macro            -17.2         31.4

Three of the six taps fall short of the 30 ps aimed at. Hold repair then
buffered 31 of the
1,584 SRAM inputs (9 in the first pass), and none more were needed after
routing (``route_top.rst``).

2 Tiles and hold
================

Each tile's clock pin is a sink whose Liberty latency is its insertion delay,
so the tree drives it early by that delay. At SS the tile pins are reached
172 to 197 ps after the source and the band registers at 378 ps, that is
181 to 206 ps early, against the 165 ps of the tile's own routed insertion.

Hold repair added 2,920 cells (3,033 in the first pass). About 1,000 operand
pins have a hold bound of zero at the mean clock arrival, and many band
registers load the next stage's register across differently gated branches
with no logic between them. The taps kept hold buffers off 1,553 of the 1,584
SRAM inputs, as DR-13 intended, but the top still needs several thousand hold
cells on its other paths.

3 Figures
=========

The clock-tree report of both passes is summarized below.

==========================  ==============  ==============
Figure                      First pass      Second pass
==========================  ==============  ==============
Worst setup slack, SS       +86.1 ps        +79.2 ps
Worst hold slack, FF        +7.7 ps         +7.7 ps
Cells                       38,574          38,481
Clock buffers               707             707
Hold cells added            3,033           2,920
SRAM inputs buffered        9               31
``scan_en`` buffers         597             615
Flip-flops reordered        12,315          12,315
==========================  ==============  ==============

4 Estimates and gaps
====================

The SRAM hold bound and every figure on an SRAM path rest on the macro's
typical-only view, so they are estimates. The tile latency is that of the
tile of run 8 in ``runs.rst``. The cause of the difference between the two
passes was not recorded.
