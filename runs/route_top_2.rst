.. =============================================================================
   route_top_2.rst : top rebuilt after the ring node change
   =============================================================================

==============================================================================
Run route_top_2: vdiv_top after the DR-19 fix
==============================================================================

1 Change and rebuild
====================

The ring node now sends a ready answer in the slot of a request for the node
as well as in an empty slot (DR-19). The change is inside the top, so the tile
kept its layout of run 16, and the top was built again from synthesis to GDS
and views with ``make top_final`` on the sources of commit 64090ce. The whole
rebuild took 1 minute 49 seconds on four threads. Synthesis gave 31,225 cells
of the top's own, 43 more than run 17.

The clock-tree stage now writes the worst hold paths from the operand and
credit inputs before hold repair (``cts_port_hold.rpt``). The worst of them
reads::

    253.85 ^ u_operand[3].u_slice.pin_word[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00   261.85   clock uncertainty
      6.23   268.09   library hold time
           -229.19   data arrival time
            -38.89   slack (VIOLATED)

The input delay of 0 counts from a port register's clock pin, reached at
216.5 ps with the early derate, so the 200 ps of insertion delay does not
enter the bound (DR-20). The pin register is reached at 253.9 ps with the late
derate, behind its own clock gate and two more buffer levels. Of the 37 ps
between the two arrivals, about 23 ps is the 5% derate on each side of a
230 ps tree, which common-path credit does not remove for a port path.

2 Hold cells on port paths
==========================

``make port_paths`` counts the cells between each input and its first logic
in the final netlist. The operand buses take 2,851 of the run's 3,945 hold
cells, 2.8 an input bit, and the longest chain from a port has five cells::

    bus              bits  buffers     hold unbuffered  longest
    op_a              512      279     1428          0        5
    op_b              512      282     1423          0        5
    op_valid            1        1        1          0        2
    res_credit          1        1        3          0        4
    all              1088      631     2856          0

Repair resized the port buffers of 467 of the 1,024 operand inputs to hold
cells, so fewer buffers than bits are listed. The operand tag, opcode and width pass through
logic ahead of their registers and need no hold cells.

Traced forward to the first cell that is not a buffer, the 4,386 delay cells
of the final netlist (the resized port buffers included) end at the
registers below. The feeder and staging registers load from registers on
other gated branches with no logic between them.

===================================  ======
First register after the cells       Cells
===================================  ======
Operand pin registers                2,856
Feeder, first stage                    725
Operand staging buffer                 311
Feeder, second stage                   153
Other registers and logic              341
===================================  ======

3 Figures
=========

The table compares this run with run 17 of ``runs.rst``, the layout of the
last whole sign-off. The hold cells of run 17 were not recorded, so those of
run 13 (2,920 at the clock tree and 2,372 at routing) are the nearest figure.

==============================  ==============  ==============
Figure                          Run 17          This run
==============================  ==============  ==============
Synthesized top cells           31,182          31,225
Worst setup slack, SS (flow)    +103 ps         +111 ps
Worst hold slack, FF (flow)     +7 ps           +7 ps
Global routing overflow         36 tracks       45 tracks
Routing violations              0               0
Hold cells, tree and routing    not recorded    2,571 and 1,374
Cells                           51,426          51,752
Cell area                       not recorded    57,604.7 um2
==============================  ==============  ==============

The project's own checks passed on this layout: flat timing of the whole
chip (setup +47.2 ps at SS, hold +7.3 ps at FF), SLVT share 0%, channels,
pin order, tile outline, bit-slice sites, the scan-shift simulation of all
nine chains (33,103 flip-flops) and the four-state reset simulation. The IR
split check was run against the sign-off reports of runs 16 and 20 and is
repeated in ``signoff_top_3.rst``.

4 Delay cells as operand port buffers
=====================================

A trial build in a scratch folder made each operand port buffer an
HB4xp67_ASAP7_75t_R in place of the BUFx2, to take the first 20 ps of the
bound in the port buffer itself. Before hold repair the worst operand port
then read -16.6 ps in place of -38.9 ps, and the clock-tree stage added 1,658
hold cells in place of 2,571. The routing stage, however, added 3,047 in place
of 1,374, so the routed top had 4,705 hold cells and 52,665 cells in all,
against 3,945 and 51,752 here. The operand buses still carried 1,757 hold
cells behind their delay-cell port buffers. The change saved nothing once
routed and was not kept.

Most hold cells of both builds are added at routing, after the tree is
extracted. Why the routed arrivals need so many more than the placement
estimate was not traced in this run.
