.. =============================================================================
   synthesis_first.rst : first full-size synthesis of tile and top
   =============================================================================

==============================================================================
Run synthesis_first
==============================================================================

1 Tile and engine count
=======================

The tile was synthesized at full size at SS with LVT and RVT cells, first with
``NUM_ENGINES`` = 3 and then with 2 and 4, with only ``vdiv_pkg`` changed
between the three runs. The synthesis log gave the following line for the run
with four engines::

    26446 cells, 3033 of them registers, area 3417.0; the clock of 1111 ps is
    met with 1 ps to spare, by an estimate of the layout

The counts are listed below.

=============  ======  =========  ==========  ======  =====
NUM_ENGINES    Cells   Registers  Area (um2)  LVT     SLVT
=============  ======  =========  ==========  ======  =====
2              14,931  1,857      1,943.8     29.5%   0
3              20,940  2,445      2,698.3     30.4%   0
4              26,446  3,033      3,417.0     31.1%   0
=============  ======  =========  ==========  ======  =====

One engine adds about 5,750 cells ((26,446 - 14,931) / 2), and an engine
synthesized alone gave 5,792 cells. The planned tile is 23,000 cells. Three
engines fall 2,060 cells short of it and four exceed it by 3,446, so
``NUM_ENGINES`` is set to 3 (DR-8). The review had expected about 16,500
cells for three engines, which would have made four the choice.

The tile is 9% under its planned size with three engines, and the planned
size is corrected to the synthesized count rather than padded. The later RTL
gave 20,966 cells and 2,583 registers. After the fold of the shifters'
boundary tests (``signoff_tile_1.rst``) the current RTL gives 21,128 cells,
2,583 registers and 2,694.8 um2, with 27.0% LVT and no SLVT cells.

2 Top
=====

The top was synthesized with the tile as a black box and the SRAM kit's
view. It gave 28,800 cells, 11,400 registers and 13,948 um2 including the six
SRAMs. The plan had 13,000 cells of top logic, and the review's count of the
registers that the plan names (about 9,100) put it near 19,000 (DR-9). The
planned size is corrected to the synthesized figure, and nothing is padded or
cut. A count of the top without its two-entry head was not made.

The current top RTL synthesizes, against the tile's Liberty view, to the
figures below.

=================================  ===========
Figure                             Value
=================================  ===========
Cells, top logic                   31,219
Cells, with 8 tiles and 6 SRAMs    31,233
Registers                          12,436
LVT share                          40.6%
SLVT cells                         0
=================================  ===========

The locked ceiling of the top is 26,000 planned cells, and the sign-off size
check allows 1.5 times that figure (39,000), so the top passes with 31,219.
Its synthesis estimate missed the clock by 19 ps (1.7%), on the path from
``ring_rst_n`` to ``u_ring_node.u_copy_wanted_sync``. The routed top meets
setup (``route_top.rst``).

3 Not checked
=============

The WNS of the first tile and top runs was not kept. The top count rests on
the tile's Liberty view and not on a flat netlist.
