.. =============================================================================
   route_top_3.rst : top hold repair kept to failing ends
   =============================================================================

==============================================================================
Run route_top_3: vdiv_top with hold repair on failing ends only
==============================================================================

1 Cause
=======

Run 21 (``route_top_2.rst``) added 1,374 hold cells at global route, where
the clock-tree stage had already left every end met. The routing stage's log
of that run shows why. Only two ends missed hold, by 4.2 ps in all, yet the
repair went on until the worst end held 6.2 ps::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
            0 |     0 |     0 |  0 | +0.0% | -4.248 | -4.248 | u_feed[1].u_feeder.first_word[247]/D
        final |   500 |  1374 |  0 | +0.1% |  6.230 |  0.000 | u_ring_node.ring_out_data[26]/D

The router's hold repair pads ends that already meet the hold margin by
default, unless told to keep to the ends that miss. The clock-tree stage
did the same on top of the 1,098 ends that really missed. A session that
opened the run's ``4_cts`` database, routed it globally and timed it on the
global routes found hold at FF met everywhere, by 5.6 ps or more, before any
repair of the routing stage. The padding, not the routed wires, is why most
hold cells of the earlier runs came at routing.

2 Fix
=====

The top's hold repair now keeps to the ends that miss its 1 ps margin. The
option is the router's own, so it is held in the tools folder's hook file
and passed to the stage scripts, which run the plain command when no hook
file is named. The tile keeps its repair as it was, with its 6 ps margin for
flat timing, so its layout and views are those of run 16.

The top was built again from its clock-tree stage on commit 5c8b9ca, in
5 minutes 21 seconds on four threads. A build of the same change in a
scratch checkout gave a byte-identical final DEF.

3 Figures
=========

The table compares the run with run 21, the layout of the last whole
sign-off. Hold cells are those that each stage's repair reports adding, buffers
included. The HB cells are the kit's delay cells in the final netlist, and
those on operand inputs are counted by ``make port_paths``.

==============================  ==============  ==============
Figure                          Run 21          This run
==============================  ==============  ==============
Hold cells, tree                2,579           1,881
Hold cells, routing             1,376           185
Hold cells, ECO                 not recorded    2
HB cells, final netlist         4,388           1,852
HB cells on operand inputs      2,851           1,738
Cells                           51,752          49,893
Cell area                       57,604.7 um2    57,487.6 um2
Worst setup slack, SS (flow)    +111 ps         +114 ps
Worst hold slack, FF (flow)     +7 ps           +3 ps
Global routing overflow         45 tracks       42 tracks
Routing violations              0               0
==============================  ==============  ==============

The routed design met setup and missed hold by 3 ps at one end on the
extracted wires. The ECO stage added two hold cells, rerouted four nets and
ended at +3 ps. ``signoff run --only slack,electrical`` on the same layout
(built in the scratch checkout) passed with setup +118.8 ps at SS and hold
+2.4 ps at FF, and flat timing of the whole chip (``make check_flat_timing``)
gave setup +47.2 ps at SS and hold +3.1 ps at FF. Hold keeps less in hand
than before, and every figure is still met.

``make port_paths`` on the final netlist now reads::

    bus              bits  buffers     hold unbuffered  longest
    op_a              512      540      869          0        3
    op_b              512      541      869          0        3
    res_credit          1        1        1          0        2

The operand inputs take 1.7 hold cells a bit, for the 38.9 ps that the
worst of them misses before repair (``route_top_2.rst``). The feeder and
staging registers, which took about 1,200 padding cells in run 21, now take
almost none. The scan-shift simulation of all nine chains (33,103
flip-flops) and the four-state reset simulation passed on this layout.

4 Same option in the tile
=========================

A trial build in a scratch checkout gave the tile's three hold repairs the
same option, with the tile's 6 ps margin unchanged. The tile kept 327 hold
cells at the clock tree and 59 at routing, against 391 and 253, and ended
with 24,208 cells in place of 24,579. Its routed hold slack fell to +4 ps
and its setup slack to +27 ps, against +9 ps and +46 ps. The tile's 6 ps
margin is kept for flat timing of the top, where hold inside a block can
read 4 to 6 ps worse than the block alone, so a tile at +4 ps could miss
hold in the whole chip. Flat timing was not run on the trial. The change was not kept for the tile, and its layout stays that of
run 16.
