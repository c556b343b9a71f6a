.. =============================================================================
   power_top_clock.rst : clock tree power of vdiv_top at 900 MHz
   =============================================================================

==============================================================================
Run power_top_clock: buffer list and cluster size of the top clock tree
==============================================================================

1 Cause
=======

With synthesis clock gates at the top (296 new gates of 4 to 10 registers,
342 gates in all), the scratch sign-off power run of the 900 MHz top gave
2.565 mW of clock network out of 9.00 mW of the top's own logic. That run
reported 491 BUFx8 (1.183 mW), 75 BUFx12f (0.604 mW), 400 BUFx4 (0.492 mW),
47 BUFx16f (0.148 mW) and 342 clock gates (0.138 mW).

The clock cells were priced again by position in the tree. The figure is the
internal power of each clock buffer and gate plus the switching power of its
output net, at TT with the workload's activity, where a buffer behind a gate
takes the gate's output activity. It reproduces sign-off's 2.565 mW on the
routed layout, and reads 2.644 mW on the clock-tree checkpoint of the same
run, whose wires are estimated. The table below gives the split of that
checkpoint in microwatts, without the ring clock's 7 cells (17 uW).

==============================  =====  ========  =========  ============
Part of the tree                Cells  Internal  Switching  Register pins
==============================  =====  ========  =========  ============
Ungated trunk                     116     437.5      635.4             0
Ungated leaf buffers               57     131.1      250.8           681
Clock gates                       342     120.0       18.9           483
Leaf buffers behind gates         770     307.4      567.7        11,189
Trunk buffers behind gates         63      55.5       98.6             0
==============================  =====  ========  =========  ============

The ungated trunk is the largest part that layout decides. The band
registers are clocked about 180 ps after the tiles' clock pins, whose Liberty
insertion delay the tree balances against, so the trunk pads delay at the
full clock rate. The tree built that padding mostly from BUFx12f, which take
5.3 uW each of internal power at full rate against 3.5 uW for BUFx8 and
1.8 uW for BUFx4, and present 2.4 fF of input against 0.9 and 0.55 fF. The
342 gates' clock inputs (2.1 fF each, 0.73 pF in all) sit on the trunk at the
full rate too, and cost about 0.32 mW that the tree cannot change.

The 296 new gates mostly got two BUFx4 behind them, each driving three
registers (361 tree nets of fanout 3). These 312 buffers cost only 62 uW,
because they run at the gated rate. The switching of the leaf nets behind the
gates is mostly the registers' own clock pins.

2 Tries
=======

Each try rebuilt the tree from the same placement with the clock-tree stage,
repairs included, and was judged by its report and by the estimate above. The
table lists the settings that differ from those before (buffers BUFx4, BUFx8
and BUFx12f, root BUFx16f, clusters of 24), the estimate in mW, the clock
buffers of both trees, the hold cells that repair added, and the largest
slew at a register at SS with the tree's latency at SS.

=====  ====================================  ========  =======  ====  ========  ===============
Try    Settings                              Estimate  Buffers  Hold  Slew, ps  Latency, ps
=====  ====================================  ========  =======  ====  ========  ===============
0      settings before                       2.644     1,021    1459  45.0      160.7 to 375.3
1      BUFx4, BUFx8                          2.449     1,159    1688  38.4      216.7 to 409.6
2      clusters of 32                        2.620     876      1125  45.1      205.3 to 406.0
3      gates of 10 loads or fewer as leaves  2.708     761      1150  387.1     159.5 to 382.0
5      BUFx4, BUFx8, clusters of 32          2.384     993      1351  43.5      216.0 to 420.3
6      as 5, slew aim 50 ps                  2.458     1,004    1706  50.5      221.2 to 435.6
7      BUFx2 to BUFx8, clusters of 32        2.200     942      1509  43.9      190.2 to 397.2
8      as 7, root BUFx12f                    2.382     1,063    1595  44.2      214.8 to 417.0
9      BUFx2 to BUFx8, clusters of 40        2.289     930      2255  50.5      215.5 to 418.6
10     BUFx2 to BUFx8, clusters of 24        2.338     1,138    1043  38.7      204.2 to 403.1
11     BUFx2 to BUFx12f, clusters of 32      2.847     1,188    1461  38.4      195.2 to 396.8
12     as 7, register gates as leaves        2.208     628      2283  92.4      195.3 to 401.9
13     BUFx2, BUFx4, clusters of 32          2.057     1,080    2479  72.4      243.1 to 452.0
14     BUFx2 to BUFx8, clusters of 28        2.371     1,226    1417  39.8      196.3 to 401.2
15     as 7, clusters at most 30 um wide     2.260     1,006    2324  44.1      194.1 to 394.7
=====  ====================================  ========  =======  ====  ========  ===============

Leaving the small gated clocks without buffers (tries 3 and 12, where the
gates were named as leaves of the tree) removed those buffers, but the tree
then balanced the gates by padding in front of them, at the full rate. In
try 3 the ungated trunk grew from 116 to 173 buffers and the estimate rose.
Try 3 also caught the SRAM gates, whose macro clock pins then saw 387 ps of
slew, and try 12, which kept to gates of registers alone, still left 92 ps at
a register and nearly 800 more hold cells. Neither was carried further.

The BUFx12f is the cell that costs power here. Dropping it (try 1) saved
0.20 mW, and adding it back to the best list (try 11) cost 0.65 mW. In
try 7 the ungated trunk is 51 buffers with 157 uW of internal power, against
116 buffers and 438 uW before. BUFx2 takes about half the internal power of
BUFx4, and 323 of the 350 BUFx2 drive the small gated clocks. Without BUFx8 (try 13) the leaves behind the large gates
reached 72 ps at SS and the hold cells grew by 1,000, so the list keeps it.
A larger slew aim (try 6), clusters of 40 (try 9) or a limit of 30 um on
the width of a cluster (try 15) cost hold cells and gained nothing. The results around the kept setting are not smooth (clusters
of 24, 28, 32 and 40 give 2.34, 2.37, 2.20 and 2.29 mW), so part of the gain
of clusters of 32 belongs to this placement.

3 Kept setting
==============

Try 7 was kept. ``flow/top/settings.tcl`` builds the top tree from BUFx2,
BUFx4 and BUFx8 in clusters of up to 32 registers, with the root on BUFx16f
as before. The clock-tree stage reports the following against the settings
before.

==========================  ==============  ==============
Figure, clock-tree stage    Before          Try 7
==========================  ==============  ==============
Setup slack, SS             +84.3 ps        +90.7 ps
Hold slack, FF              +1.2 ps         +0.6 ps
Clock buffers               1,021           942
Hold cells added            1,459           1,509
Cells                       34,884          34,701
Latency of clk, SS          160.7-375.3 ps  190.2-397.2 ps
Largest slew at a register  45.0 ps         43.9 ps
Clock wire                  26,963 um       25,906 um
==========================  ==============  ==============

The tiles' clock pins are now reached later against the band registers.
After routing, at SS, the mean band register is clocked 149.2 to 168.5 ps
after the tile pins, against 172.7 to 181.9 ps before, while the tile's
Liberty gives 176.6 to 219.6 ps of insertion by input slew. The tile
registers are therefore clocked about 20 ps later against the band than
before. The sign-off timing below includes this.

4 Sign-off
==========

The routed layout of try 7 was measured with ``signoff run
signoff/vdiv_top.toml -j 4 --only power`` and ``--only slack,electrical``,
with the tile's report of release 1.1. The figures before are those of
scratch runs of power and of slack and clocks on the layout built with the
settings before. The power figures are in mW at TT on the workload.

==========================  ===========  =========  ========
Figure                      Before       Try 7      Change
==========================  ===========  =========  ========
Clock network               2.565        2.134      -0.432
Sequential                  4.477        4.488      +0.011
Combinational               1.956        1.970      +0.014
Top's own logic             8.999        8.592      -0.407
Total with tiles and SRAMs  23.312       22.905     -0.407
Setup slack, SS             +103.8 ps    +158.4 ps  +54.6 ps
Hold slack, FF              +1.3 ps      +1.0 ps    -0.3 ps
==========================  ===========  =========  ========

Slack and electrical passed all 49 items, with the worst slew at a register
input 0.227 ns at SS against 0.32 ns. The clock cells of the routed layout
are 350 BUFx2 (0.057 mW), 78 BUFx4 (0.426 mW), 460 BUFx8 (1.339 mW),
49 BUFx16f (0.171 mW) and 342 gates (0.141 mW). Hold cells rose from 1,547
to 1,809 (0.127 to 0.147 mW).

5 Gaps
======

The sign-off clock check (clock slew at TT and skew at the port registers)
was not run on try 7. Before, it gave 30.3 ps of slew at TT and 25.7 ps of
port skew at SS, against 60 ps and 55.6 ps. Timed at TT on the routed layout
of try 7 with the power run's parasitics, the worst clock slew at a register
is 30.2 ps, against 30.5 ps in the same reading of the layout before. At the clock-tree stage the operand pin
registers of slice 1 are 11 ps late against the mean at FF in place of 10 ps
early, and the port hold paths still pass at sign-off. The 1.0 GHz grade reads
the same settings and was not rebuilt. SRAM figures rest on the macro's
typical-only view and are estimates.
