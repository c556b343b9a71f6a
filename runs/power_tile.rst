.. =============================================================================
   power_tile.rst : workload power of the tile in both grades
   =============================================================================

==============================================================================
Tile workload power: clock leaves, register threshold voltage, power price
==============================================================================

1 Cause
=======

The tile is placed eight times, so its int64 workload power is 29.8 of the
unit's 54.8 mW at 900 MHz and 34.2 of 60.7 mW at 1.0 GHz. Sign-off's own
per-instance power of release 1.1 at 900 MHz (3.721 mW at TT) splits into
registers 1.881 mW, clock network 0.674 mW, logic 1.166 mW and 0.017 mW of
leakage. Almost all register power (1.713 mW internal) is drawn at the clock
pin on every clock edge, and 0.34 mW of the clock network's switching is the
registers' clock-pin capacitance, so neither moves with the tree's shape.
The parts that the layout sets are the cell type of each register, the
strength of the leaf cells that drive them, and the wire and sizes of the
logic.

Three findings from the libraries and the estimator decided the fix:

- The RVT scan flop draws 3.6% less internal power per clock edge and has 3%
  less clock-pin capacitance than the LVT one. All 2,573 flops were LVT,
  although 2,000 of them had more than 60 ps of setup slack at SS on both
  their launch and capture paths after the tree.
- The register's clock-pin power is flat up to a clock slew of about 40 ps
  at TT (+2.3% from 20 to 40 ps), while the tree's cells draw power in
  proportion to their strength (0.23 to 0.25 fJ per unit of drive per edge
  from BUFx4 to BUFx24). Leaves aimed at the libraries' 37.5 ps at SS, which
  is 20 to 25 ps at TT, so the tree was stronger than the registers need.
- Placement and repair priced area and timing only. With the router's power
  price (``tools/pnr_hooks.tcl``) the clock tree and the logic drew 2.3% less
  at the tree stage, and register clustering toward the clock leaves comes
  with that price.

2 Estimator
===========

``make tile_power POWER_STAGE=<stage> POWER_ACTIVITY=<file>`` runs
``flow/common/stage_power.tcl`` on a saved stage database. It reads the TT
views, sets the pin activities of the sign-off activity file on the pins of
the synthesized netlist's own instances, lets the timer propagate activity
through cells that the layout added, and reports the clock network,
registers, logic and leakage. The following table compares it with sign-off
on the two final tiles, each with sign-off's own activity file and TT
extraction.

=======================  ==============  ==============  ==========
Final tile               Estimator (mW)  Sign-off (mW)   Difference
=======================  ==============  ==============  ==========
Release 1.1, 900 MHz     3.730           3.721           +0.2%
This change, 900 MHz     3.516           3.494           +0.6%
=======================  ==============  ==============  ==========

Registers agree to the microwatt and the clock network within 1%. The logic of the new
tile reads 2% high, because its rebuilt cones are named anew and take
propagated activity (16,677 pins against 10,203 on the release tile).

3 Tries at the tree stage
=========================

Each try of the tree's options was laid from the release's placed database,
and each try of placement from its slice placement, through the tree stage
(7_cts). Each was measured with the estimator at TT with the 900 MHz activity,
on placement parasitics. The release tile reads 3.622 mW there, with setup
+26 ps on the stage's estimate. The following table lists the tries in the
order in which they were made.

==================================================  ===========  ==========
Try at 900 MHz                                      7_cts (mW)   Setup (ps)
==================================================  ===========  ==========
Release 1.1                                         3.622        +26
Leaf slew 50 ps                                     3.601        +28
Clusters of 20 registers                            3.639        +28
Cluster diameter 10 um                              3.737        +29
BUFx4 at every leaf                                 3.667        +28
No non-default rule on the tree                     3.620        +24
Tree built without timing                           3.684        +21
Power recovery after the tree's repair              3.622        +26
Router's register clustering alone                  3.622        +26
Placement density 0.74                              3.578        +36
Power price 1                                       3.603        +30
Power price 3                                       3.591        +21
Power price 10                                      3.539        +33
Power price 30                                      3.498        -162
Price 10, workload activity set in the stages       3.517        +25
  and leaf slew 55 ps                               3.487        +25
  and improve_placement after legalizing            3.475        +25
  and RVT registers at the tree stage               3.418        +24
Price 10, leaf slew 55 ps, improve_placement,       3.503        +27
clusters filled to 64 (kept)
==================================================  ===========  ==========

The recovery of power by repair kept none of its moves. The router's register
clustering changed nothing on its own and comes with the power price. Setting
the workload's activity in the stages gained another 0.6%, but it was left
out, since the layout would then depend on a file that an earlier sign-off
wrote. Swapping every flop to RVT would save 0.109 mW at 900 MHz, regardless
of timing.

The kept change moves the registers in the routing stage, on the slack that
the 1.0 GHz grade has after its threshold-voltage stage, so its figure at the
tree stage does not include the registers. At 1.0 GHz the price of 10 left
the tree stage 123 ps short, and the threshold-voltage stage then filled its
20% cap (4,587 cells) before routing. On the routing stage's own extraction
the release reads 4.378 mW, a price of 10 4.185 mW, a price of 3 4.178 mW
with 3,429 SLVT cells and setup +74 ps, and a price of 1 4.207 mW. In
sign-off the prices of 10 and 3 gave 4.075 and 4.077 mW, so a grade with a
swap stage takes 3.

4 Kept change
=============

The flow changes are these:

- Placement prices power (``place_power_price``, 10 at 900 MHz and 3 in a
  grade with a swap stage) through a hook of the router.
- Placement repair ends with ``improve_placement``, which draws registers
  together for their clock leaves under that price.
- The tree aims at 55 ps at SS on the registers and fills each leaf up to 64
  register pins (``clock_max_slew``, ``clock_leaf_fanout``).
- Before global routing, every LVT flop whose launch and capture paths keep
  60 ps of setup slack at SS with the RVT flop takes it
  (``register_vt``, ``register_keep_slack``). Flops that a neighbour's move
  took below 60 ps move back. The report ``register_vt.rpt`` counts them:
  1,872 moved and 284 returned at 900 MHz, 2,169 and 414 at 1.0 GHz.

The hold margin of 6 ps, the outline, slices, pin order, scan chains and the
skew bound are unchanged. The slice registers stand at their scripted sites
(largest move 0 um between 3_slices and the final DEF in both grades).

5 Sign-off
==========

Both grades were run with ``make tile_final`` and ``signoff run
signoff/vdiv_tile.toml --only slack,electrical,clocks,power`` (and the 1.0
GHz configuration). Every check ran and passed in both grades. The power
check ran within that set and asked for no other check. It was not tried
alone. The following table gives the figures before and
after. Release 1.1 is from the whole sign-off runs of the release. Cell area
and counts are taken from the final DEF without fill and taps, which gives
release 1.1's sign-off figures exactly.

=====================================  ==========  ==========  ==========  ==========
Figure                                 900 MHz     900 MHz     1.0 GHz     1.0 GHz
                                       rel. 1.1    this run    rel. 1.1    this run
=====================================  ==========  ==========  ==========  ==========
Workload power (mW)                    3.721       3.494       4.271       4.077
Change                                             -6.1%                   -4.6%
Registers (mW)                         1.881       1.831       2.090       1.994
Clock network (mW)                     0.674       0.584       0.718       0.671
Logic (mW)                             1.166       1.079       1.464       1.412
Leakage (mW)                           0.017       0.010       0.046       0.046
Setup slack, func SS (ps)              +56.0       +32.1       +87.3       +86.2
Hold slack, func FF (ps)               +9.6        +11.5       +6.4        +9.3
Clock insertion delay, SS (ps)         180.7       177.4       181.9       182.2
Clock skew, all registers (ps)         19.3        16.7        15.5        19.7
Port skew, worst corner (ps)           11.9        9.7         7.9         11.6
Clock slew, sign-off figure (ps)       28.4        42.4        35.6        40.4
Cells                                  23,686      23,582      25,079      24,486
Cells LVT / RVT / SLVT                 10,335 /    6,470 /     11,220 /    6,989 /
                                       13,351 / 0  17,112 / 0  11,233 /    14,068 /
                                                               2,626       3,429
Cell area (um2)                        3,133.0     3,116.6     3,251.9     3,192.0
=====================================  ==========  ==========  ==========  ==========

Setup at 900 MHz fell from +56.0 to +32.1 ps, within the +30 ps aim but
close to it. The repairs on routes aim at 0 ps in that grade, so the slack
that the RVT registers and the leaner tree leave is not steered. The 1.0 GHz
tile saves 4.6%, short of the 6% aim, because its registers have less slack
and its threshold-voltage stage puts SLVT cells, which draw more power per
edge, on the paths that the price makes longer.

6 Not run
=========

The whole sign-off, equivalence of the new netlists, the scan-shift
simulation and the top's flow on the new tiles were not run. The tile's
insertion delay moved by -3.3 ps at 900 MHz and +0.3 ps at 1.0 GHz, which
the top's tree takes as the tile's clock latency.
