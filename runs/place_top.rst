.. =============================================================================
   place_top.rst : top floorplan and placement
   =============================================================================

==============================================================================
Run place_top
==============================================================================

1 Floorplan
===========

The top floorplan stands the eight tiles in one row along the north edge and
the six SRAMs in one row in the band below them. It was made with the tile
outline of run 8 in ``runs.rst`` (50.085 x 100.170 um) and gave the report
lines below::

    die_width_um                  430.704
    die_height_um                 168.210
    centre_channel_um               8.235
    cell_area_um2                6319.526
    scan_flops                      12436

The channels between tiles are 2.187 um wide and the centre one 8.235 um, so
the widest is within the 10 um limit. The SRAMs stand at y = 8.64 to
55.44 um, op0, res0 and op1 mirrored (MY) and op2, res1 and op3 in R0, so
that each faces its logic. The tiles stand at y = 66.96 um. The die is
10.7 um wider than the planned 420 um, because the tiles are wider than the
planned 49.14 um.

2 Placement
===========

The first placement pass met setup with +55.5 ps, with ideal clocks and no
timing view of the tile, and its hold was -8 ps at input pins before the
clock tree. The flow now reads the tile's Liberty view at every stage, so
that the paths into and out of the tiles are timed with the tile's own port
timing. Hold is repaired at the clock-tree stage, where the clock arrival at
the port registers is known.

The current placement buffers the ports (1,106 input and 579 output buffers)
and repairs slew, capacitance and long wires with 1,591 buffers. Its first
timing pass had 202 failing endpoints, with a WNS of -135 ps on the write
data of ``u_operand[0]``'s SRAM, and sizing closed them. The report reads::

    setup_wns_ns                   0.1176
    setup_tns_ns                   0.0000
    hold_wns_ns                    0.0173

The figures before and after are listed below.

===========================  ===============  ===============
Figure                       First pass       Current
===========================  ===============  ===============
Worst setup slack            +55.5 ps         +117.6 ps
Worst hold slack             -8 ps            +17.3 ps
Tile timing view             none             tile Liberty
Global placement overflow                     0.0988
===========================  ===============  ===============

The top flip-flops of each scan chain were counted after stitching: 1,059,
1,487, 1,492, 2,192, 2,138, 1,407, 1,549 and 991 on chains 0 to 7, and 121
on the ``ring_clk`` chain 8. Three synchronizer pairs are kept in order, so
that no chain ends on the first stage of a synchronizer.

3 Estimates and gaps
====================

Every path that touches an SRAM is timed with its typical-only view, so the
slack figures are estimates. The tile outline used here is that of run 8,
and the tile of run 10 is 0.27 um wider and 0.54 um taller, so the floorplan
must be made again on it.
