.. =============================================================================
   route_top_4.rst : pin register taps, balanced chains, scan_en timing
   =============================================================================

==============================================================================
Run route_top_4: vdiv_top with pin register taps and balanced scan chains
==============================================================================

1 Operand pin registers
=======================

The top needed 1,852 delay cells in run 25 (``route_top_3.rst``), 1,738 of
them on the operand inputs. The earlier diagnosis put part of the cause in the
clock, with the pin registers behind their own gates on a later branch than
the mean arrival that the input budgets count from. A scratch session opened
run 25's placement, built the tree as the clock-tree stage does and timed it
before any repair. At the fast corner the mean arrival of all clk registers
was 229.2 ps, and the mean arrivals of the four pin gates' registers were
226.4, 222.3, 231.3 and 229.9 ps. The pin registers are clocked at the mean
on average. What they miss comes from the zero minimum input delay with no
logic on the path, the 5% derates on both sides of a tree of about 230 ps,
the 8 ps uncertainty and the 6 ps hold time, and from the spread within each
gate's subtree, whose latest register sets the worst slack.

The same session moved the pin gates to earlier taps and timed the port and
staging paths again. The staging registers load the pin registers with no
logic between, so every picosecond of lead taken at the pins is lost on three
staging paths a bit:

==========================  ===============  ==================
Pin registers' lead, FF     Port to pin      Pin to staging
==========================  ===============  ==================
As built (no move)          -25.9 to -35.7   -15.1 to +2.2
0 ps                        -30.0 to -43.3   -6.8 to +2.8
10 ps                       -20.9 to -24.8   -14.6 to -8.9
20 ps                       -10.9 to -13.2   -25.9 to -13.1
==========================  ===============  ==================

The figures are the worst hold slack before repair in each of the four
operand slices, in ps. A lead of 10 ps gains about 12 ps at the ports and
costs about 8 ps on the staging paths, most of which had slack to spare. A
lead of 20 ps would push every staging path into hold repair. The flow now
moves each pin gate to the tree net that clocks its registers 10 ps ahead of
the mean arrival at the fast corner (``tap_pin_gates`` in
``flow/top/clock_taps.tcl``, settings ``top_pin_clock_lead`` and
``top_pin_tap_reach``). At SS the lead is about 16 ps, well inside the
sign-off bound of 55.5 ps (5% of the period) on port-register skew.

2 Scan chains
=============

Chain k ran through the top flip-flops of lane k's strip of the band, cut at
the middle of the channels between tiles, and then through tile k's four
chains. The strips held 991 to 2,192 top flip-flops, so the chains ran from
3,574 to 4,775 flip-flops with each tile's 2,583. The strips are now cut in x
order at equal counts, a synchronizer's second stage counting with its first.
Every clk chain now holds 1,539 or 1,540 top flip-flops and 2,583 tile
flip-flops, 4,122 or 4,123 in all. The ``ring_clk`` chain keeps its 121.

3 scan_en in one cycle
======================

A trial dropped the two-cycle multicycle on ``scan_en`` from the flow's func
SDC. The clock-tree stage then missed setup by 224.6 ps, with every worst path
from ``scan_en`` to a tile's ``scan_en`` pin::

    555.50  972.49 ^ input external delay
    ...
           1207.85 ^ u_lane[7].u_tile/scan_en (vdiv_tile)
   -277.07  983.24   library setup time
           -224.61   slack (VIOLATED)

The port's budget of 555 ps, the top's buffer tree of about 230 ps and the
tile's own setup of 277 ps at its ``scan_en`` pin add up to more than the
period. The multicycle stays. The scan-shift simulation now stops both
clocks around each change of ``scan_en`` and asserts that no rising edge
comes within two clk periods (2.222 ns) of a change. ``make scan_en_rule_bad``
runs the tile's final netlist with the enable changed 0.5 ns after an edge of
a running clock, and the assertion fails it as it must::

    FAIL scan_en: change at 45500, 500 after a clock edge
    FAIL scan_en: 2 of 2 changes too near a clock edge

4 Figures
=========

Both builds ran ``make top_final`` in scratch checkouts on the frozen tile of
run 16, with four threads. Build A has the balanced chains alone, and build B
adds the pin gate taps. Build B is the one kept. Delay cells are the kit's
HB cells in the final netlist, and those on the operand inputs are counted by
``make port_paths``.

==================================  ============  ============  ============
Figure                              Run 25        Build A       Build B
==================================  ============  ============  ============
Worst port hold before repair, FF   -38.9 ps      -35.8 ps      -30.9 ps
Hold cells, clock-tree stage        1,881         1,918         1,424
Hold cells, routing stage           185           25            56
Delay cells, final netlist          1,852         1,924         1,474
Delay cells on operand inputs       1,738         1,760         1,279
Delay cells a bit, operand inputs   1.70          1.72          1.25
Cells                               49,893        49,833        49,501
Cell area                           57,487.6 um2  57,482.2 um2  57,440.1 um2
Worst setup slack, SS (flow)        +114 ps       +88 ps        +129 ps
Worst hold slack, FF (flow)         +3 ps         +2 ps         +2 ps
Global routing overflow             42 tracks     35 tracks     61 tracks
Routing violations                  0             0             0
==================================  ============  ============  ============

The taps take 483 delay cells off the operand inputs, a quarter of them, and
450 off the whole top. The rest stays, because the staging paths leave no
room for a larger lead and the derates and hold time of a zero-delay input
remain. Hold at the top keeps about 2 ps in hand, as before.

Build B was then timed by ``signoff run --only slack,clocks,electrical``,
which passed with setup +118.9 ps at SS and hold +1.0 ps at FF. The worst
hold ends are inside the operand queue (dispatch word to head entry), not at
the ports. Port-register skew was 13.5 ps at FF and 19.4 ps at SS, against
the bound of 55.5 ps, and the pin registers were the farthest from the mean.

5 Hold margin trial
===================

A third build raised the top's hold margin from 1 to 3 ps. Since the repair
keeps to the ends that miss, ends that already met by less than 3 ps were
left as they were, and the flow's final hold slack stayed at +2 ps. The
build took 33 more delay cells (1,507), and sign-off's slack check read hold
+1.8 ps and setup +149.1 ps. The gain of 0.8 ps did not justify a changed
setting, so the margin stays at 1 ps.
