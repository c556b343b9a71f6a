.. =============================================================================
   runs.rst : table of flow and sign-off runs
   =============================================================================

==============================================================================
Lijiang-VDIV runs
==============================================================================

1 Runs
======

Each run that decided something is listed below, in the order in which it was
made, with the record file that gives its cause, fix and report lines. Timing
is at SS with 5% OCV for setup and at FF for hold, in ps. WNS is the worst
negative setup slack (0 when met), with the worst setup slack in parentheses.
Hold is the worst hold slack. Overflow is the number of global-routing tracks
over the adjusted capacity, and DRC is the count of detailed-routing
violations, or of judged sign-off markers for a sign-off run. A dash means
that the run does not produce the figure.

=====  ============================  ==========  ===========  ======  ======  ========  ====  ===============================  ===========================
No.    Run                           Stage       WNS          TNS     Hold    Overflow  DRC   Area                             Record
=====  ============================  ==========  ===========  ======  ======  ========  ====  ===============================  ===========================
1      tile, 3 engines, first RTL    synthesis   not kept     --      --      --        --    20,940 cells, 2,698.3 um2        ``synthesis_first.rst``
2      tile, 2 engines               synthesis   -37          --      --      --        --    14,931 cells, 1,943.8 um2        ``synthesis_first.rst``
3      tile, 4 engines               synthesis   -40          --      --      --        --    26,446 cells, 3,417.0 um2        ``synthesis_first.rst``
4      top, tile as black box        synthesis   not kept     --      --      --        --    28,800 cells, 13,948 um2         ``synthesis_first.rst``
5      tile floorplan                floorplan   --           --      --      --        --    58.05% of 48.222 x 96.390 um     ``floorplan_tile.rst``
6      tile placement                placement   0 (+48)      0       --      --        --    66% utilization                  ``place_tile.rst``
7      tile, first detailed route    routing     --           --      --      --        47    --                               ``route_tile.rst``
8      tile, columns off the straps  ECO, GDS    0 (+33)      0       +10     not kept  0     24,188 cells, 3,102.5 um2        ``route_tile.rst``
9      tile sign-off 1 (of run 8)    sign-off    0 (+47)      0       +7.9    --        0     23,300 cells, 3,076.6 um2        ``signoff_tile_1.rst``
10     tile, after both fixes        ECO, GDS    0 (+46)      0       +9      638       0     24,579 cells, 3,159.0 um2        ``signoff_tile_1.rst``
11     top placement, first pass     placement   0 (+55.5)    0       -8      --        --    --                               ``place_top.rst``
12     top, first full pass          views       0 (+118)     0       +6      58        0     52,961 cells, 57,206.2 um2       ``route_top.rst``
13     top, second full pass         ECO, GDS    0 (+121)     0       +7      43        0     53,155 cells, 57,264.1 um2       ``route_top.rst``
14     top sign-off subset (run 12)  sign-off    0 (+124)     0       +5.0    --        --    --                               ``route_top.rst``
15     tile sign-off 2 (of run 10)   sign-off    0 (+56.0)    0       +9.6    --        0     23,686 cells, 3,133.0 um2        ``signoff_tile_2.rst``
16     tile, outline frozen          sign-off    0 (+56.0)    0       +9.6    --        0     23,686 cells, 3,133.0 um2        ``signoff_tile_2.rst``
17     top on the frozen tile        ECO, GDS    0 (+103)     0       +7      36        0     51,426 cells                     ``signoff_top_1.rst``
18     top sign-off 1 (of run 17)    sign-off    0 (+110.9)   0       +7.2    --        0     7,484.8 um2 of top cells         ``signoff_top_1.rst``
19     top sign-off 2 (of run 17)    sign-off    0 (+110.9)   0       +7.2    --        0     7,484.8 um2 of top cells         ``signoff_top_2.rst``
20     top sign-off 3 (of run 17)    sign-off    0 (+110.9)   0       +7.2    --        0     7,484.8 um2 of top cells         ``signoff_top_2.rst``
21     top after DR-19               ECO, GDS    0 (+111)     0       +7      45        0     51,752 cells, 57,604.7 um2       ``route_top_2.rst``
22     top, delay-cell port buffers  ECO         0 (+136)     0       +6      61        0     52,665 cells, not kept           ``route_top_2.rst``
23     tile sign-off 3 (of run 16)   sign-off    0 (+56.0)    0       +9.6    --        0     23,686 cells, 3,133.0 um2        ``signoff_tile_3.rst``
24     top sign-off 4 (of run 21)    sign-off    0 (+117.5)   0       +7.2    --        0     7,527.8 um2 of top cells         ``signoff_top_3.rst``
25     top, hold on failing ends     ECO, GDS    0 (+114)     0       +3      42        0     49,893 cells, 57,487.6 um2       ``route_top_3.rst``
26     top slack subset (run 25)     sign-off    0 (+118.8)   0       +2.4    --        --    --                               ``route_top_3.rst``
27     tile sign-off 4 (of run 16)   sign-off    0 (+56.0)    0       +9.6    --        0     23,686 cells, 3,133.0 um2        ``signoff_tile_4.rst``
28     top sign-off 5 (of run 25)    sign-off    0 (+118.8)   0       +2.4    --        0     7,410.8 um2 of top cells         ``signoff_top_4.rst``
29     top, balanced chains          ECO, GDS    0 (+88)      0       +2      35        0     49,833 cells, 57,482.2 um2       ``route_top_4.rst``
30     top, pin gate taps            ECO, GDS    0 (+129)     0       +2      61        0     49,501 cells, 57,440.1 um2       ``route_top_4.rst``
31     top slack subset (run 30)     sign-off    0 (+118.9)   0       +1.0    --        --    --                               ``route_top_4.rst``
32     top, scan_en in one cycle     clock tree  -225         -2,358  --      --        --    not kept                         ``route_top_4.rst``
33     top, hold margin 3 ps         ECO, GDS    0 (+142)     0       +2      52        0     49,557 cells, not kept           ``route_top_4.rst``
34     tile sign-off 5 (of run 16)   sign-off    0 (+56.0)    0       +9.6    --        0     23,686 cells, 3,133.0 um2        ``signoff_tile_5.rst``
35     top sign-off 6 (of run 30)    sign-off    0 (+118.9)   0       +1.0    --        0     7,363.2 um2 of top cells         ``signoff_top_5.rst``
36     tile release (of run 16)      release     0 (+56.0)    0       +9.6    --        0     23,686 cells, 3,133.0 um2        ``release_1_0.rst``
37     top release (of run 30)       release     0 (+118.9)   0       +1.0    --        0     7,363.2 um2 of top cells         ``release_1_0.rst``
38     both at 1 GHz, LVT and RVT    ECO, GDS    0 (+21)      0       +7      --        0     tile; top +52, not kept          ``route_1ghz.rst``
39     1 GHz tile, swap at placing   routing     0 (+33)      0       --      --        --    1,137 SLVT, not kept             ``route_1ghz.rst``
40     1 GHz tile, 90 ps, all        routing     0 (+40)      0       --      --        --    4,690 SLVT, not kept             ``route_1ghz.rst``
41     1 GHz tile, swap after tree   routing     0 (+22)      0       +11     --        --    1,116 SLVT, not kept             ``route_1ghz.rst``
42     1 GHz tile, dont-touch        routing     0 (+22)      0       +11     --        --    not kept                         ``route_1ghz.rst``
43     1 GHz tile, 50 ps aim         routing     0 (+78)      0       +10     --        --    58.76% start, not kept           ``route_1ghz.rst``
44     1 GHz, 1,111 ps netlist       ECO, GDS    0 (+84)      0       +10     --        0     clock buffers in SLVT, not kept  ``route_1ghz.rst``
45     1 GHz, clock nets kept        ECO, GDS    0 (+81)      0       +7      --        0     2,626 + 255 SLVT                 ``route_1ghz.rst``
46     1 GHz tile sign-off 1         sign-off    0 (+87.3)    0       +6.4    --        0     3,251.9 um2                      ``signoff_1ghz_1.rst``
47     1 GHz top sign-off 1          sign-off    0 (+106.4)   0       +0.9    --        0     7,428.2 um2 of top cells         ``signoff_1ghz_1.rst``
48     tile release 1.1, 900 MHz     release     0 (+56.0)    0       +9.6    --        0     23,686 cells, 3,133.0 um2        ``release_1_1.rst``
49     top release 1.1, 900 MHz      release     0 (+118.9)   0       +1.0    --        0     7,363.2 um2 of top cells         ``release_1_1.rst``
50     tile release 1.1, 1.0 GHz     release     0 (+87.3)    0       +6.4    --        0     25,079 cells, 3,251.9 um2        ``release_1_1.rst``
51     top release 1.1, 1.0 GHz      release     0 (+106.4)   0       +0.9    --        0     7,428.2 um2 of top cells         ``release_1_1.rst``
52     top, gates, no noise cures    sign-off    --           --      --      --        --    own logic 9.00 mW                ``power_top.rst``
53     top, gate test enables        sign-off    0 (+166.9)   0       +0.8    --        --    unit 53.04 mW                    ``power_top.rst``
54     top clock tree, try 7         sign-off    0 (+158.4)   0       +1.0    --        --    clock network 2.134 mW           ``power_top_clock.rst``
55     tile power, 900 MHz           sign-off    0 (+32.1)    0       +11.5   --        --    3,116.6 um2, 3.494 mW            ``power_tile.rst``
56     tile power, 1.0 GHz           sign-off    0 (+86.2)    0       +9.3    --        --    3,192.0 um2, 4.077 mW            ``power_tile.rst``
57     1.0 GHz SLVT return           sign-off    0 (+57.6)    0       +6.4    --        --    tile 585 SLVT cells              spec 16.6
58     top 900 MHz, hold margin 1    sign-off    0 (+94.1)    0       -0.4    --        --    --                               spec 16.7
59     top 1.0 GHz, hold margin 1    sign-off    0 (+60.7)    0       -1.3    --        --    --                               spec 16.7
60     tile 900 MHz, route aim 40    sign-off    0 (+65.7)    0       +11.3   --        0     3,143.2 um2, not kept            ``signoff_1_2.rst``
61     tile 900 MHz, route aim 20    sign-off    0 (+53.6)    0       +11.5   --        --    3,121.0 um2                      spec 16.5
62     tile record 1.2, 1.0 GHz      sign-off    0 (+56.8)    0       +9.3    --        0     24,486 cells, 3,192.0 um2        ``signoff_1_2.rst``
63     top record 1.2, 1.0 GHz       sign-off    0 (+60.8)    0       +2.3    --        0     6,674.4 um2 of top cells         ``signoff_1_2.rst``
64     tile record 1.2, 900 MHz      sign-off    0 (+53.6)    0       +11.5   --        0     23,632 cells, 3,121.0 um2        ``signoff_1_2.rst``
65     top record 1.2, 900 MHz       sign-off    0 (+157.4)   0       +1.3    --        0     6,644.6 um2 of top cells         ``signoff_1_2.rst``
66     tile release 1.2, 900 MHz     release     0 (+53.6)    0       +11.5   --        0     23,632 cells, 3,121.0 um2        ``release_1_2.rst``
67     top release 1.2, 900 MHz      release     0 (+157.4)   0       +1.3    --        0     6,644.6 um2 of top cells         ``release_1_2.rst``
68     tile release 1.2, 1.0 GHz     release     0 (+56.8)    0       +9.3    --        0     24,486 cells, 3,192.0 um2        ``release_1_2.rst``
69     top release 1.2, 1.0 GHz      release     0 (+60.8)    0       +2.3    --        0     6,674.4 um2 of top cells         ``release_1_2.rst``
70     top ECO, netlist update       ECO         --           --      --      --        --    12,439 registers changed kind    ``eco_dbz.rst``
71     top ECO 1.0 GHz, first place  ECO         -230         -844    0       --        0     386 cells added, not kept        ``eco_dbz.rst``
72     top ECO 900 MHz, subset       sign-off    0 (+150)     0       -0.4    --        --    --                               ``eco_dbz.rst``
73     top ECO 1.0 GHz, subset       sign-off    0            0       --      --        --    equiv, rtl fail                  ``eco_dbz.rst``
74     top ECO, both, subsets        sign-off    0            0       --      --        --    clock slew 69, 70 ps             ``eco_dbz.rst``
75     top ECO 900 MHz, ff1c3dd      sign-off    0 (+157.4)   0       +2.0    --        0     331 cells added                  ``signoff_1_3.rst``
76     top ECO 1.0 GHz, ff1c3dd      sign-off    0 (+61.3)    0       +2.0    --        0     1,157 nets rerouted              ``signoff_1_3.rst``
77     tile record 1.3, 900 MHz      sign-off    0 (+53.6)    0       +11.5   --        0     23,632 cells, 3,121.0 um2        ``signoff_1_3.rst``
78     top 1.2 record 1.3, 900 MHz   sign-off    0 (+157.4)   0       +1.3    --        0     6,644.6 um2 of top cells         ``signoff_1_3.rst``
79     tile record 1.3, 1.0 GHz      sign-off    0 (+56.8)    0       +9.3    --        0     24,486 cells, 3,192.0 um2        ``signoff_1_3.rst``
80     top 1.2 record 1.3, 1.0 GHz   sign-off    0 (+60.8)    0       +2.3    --        0     6,674.4 um2 of top cells         ``signoff_1_3.rst``
81     top ECO 1.0 GHz, nets held    ECO         0 (+56)      0       +3      --        0     1,157 nets rerouted, not kept    ``eco_dbz.rst``
82     top ECO 1.0 GHz, 1-site pad   ECO         0 (+56)      0       +3      --        0     1,049 nets rerouted              ``eco_dbz.rst``
83     top ECO 1.0 GHz, 2-site pad   ECO         0 (+58)      0       +3      --        0     1,065 nets rerouted, not kept    ``eco_dbz.rst``
84     top ECO record, 900 MHz       sign-off    0 (+157.4)   0       +2.0    --        0     327 cells added, 6,679.4 um2     ``signoff_1_3.rst``
85     top ECO record, 1.0 GHz       sign-off    0 (+62.0)    0       +2.7    --        0     1,049 nets rerouted, open        ``signoff_1_3.rst``
86     top ECO 900 MHz, held nets    ECO         0 (+150)     0       0       --        0     987 nets rerouted                ``eco_dbz.rst``
87     top ECO 1.0 GHz, held nets    ECO         0 (+55)      0       +3      --        0     994 nets rerouted                ``eco_dbz.rst``
88     top ECO 900 MHz, 86 record    sign-off    --           --      --      --        --    slew 334 ps, stopped             ``signoff_1_3.rst``
89     top ECO 900 MHz, SI split     ECO         0 (+150)     0       0       --        0     1,004 nets rerouted, not kept    ``eco_dbz.rst``
90     top ECO 900 MHz, M1-M3 pins   ECO         0 (+150)     0       0       --        0     960 nets rerouted, not kept      ``eco_dbz.rst``
91     top ECO record, 900 MHz       sign-off    0 (+157.4)   0       +1.6    --        0     335 cells added, 950 nets        ``signoff_1_3.rst``
92     top ECO record, 1.0 GHz       sign-off    0 (+63.8)    0       +2.2    --        0     349 cells added, 952 nets        ``signoff_1_3.rst``
93     top ECO record 2, 1.0 GHz     sign-off    0 (+63.8)    0       +2.2    --        0     349 cells added, 952 nets        ``signoff_1_3.rst``
94     tile release 1.3, 900 MHz     release     0 (+53.6)    0       +11.5   --        0     23,632 cells, 3,121.0 um2        ``release_1_3.rst``
95     top 1.2 release 1.3, 900 MHz  release     0 (+157.4)   0       +1.3    --        0     6,644.6 um2 of top cells         ``release_1_3.rst``
96     top ECO release 1.3, 900 MHz  release     0 (+157.4)   0       +1.6    --        0     335 cells added, 950 nets        ``release_1_3.rst``
97     tile release 1.3, 1.0 GHz     release     0 (+56.8)    0       +9.3    --        0     24,486 cells, 3,192.0 um2        ``release_1_3.rst``
98     top 1.2 release 1.3, 1.0 GHz  release     0 (+60.8)    0       +2.3    --        0     6,674.4 um2 of top cells         ``release_1_3.rst``
99     top ECO release 1.3, 1.0 GHz  release     0 (+63.8)    0       +2.2    --        0     349 cells added, 952 nets        ``release_1_3.rst``
100    top 1.4 first, 900 MHz        sign-off    0            0       -0.05   70        --    stopped, hold miss at FF         ``signoff_1_4.rst``
101    top 1.4 first, 1.0 GHz        sign-off    --           --      --      --        --    equiv fails on res_tag[1]        ``signoff_1_4.rst``
102    top 1.4 second, 900 MHz       sign-off    0 (+100.0)   0       +2.4    --        --    slack and equiv only             ``signoff_1_4.rst``
103    top 1.4 second, 1.0 GHz       sign-off    0 (+64.0)    0       +0.7    --        --    slack and equiv only             ``signoff_1_4.rst``
104    top 1.4 first again, 1 GHz    equiv       --           --      --      --        --    both checks fail, res_tag[1]     ``signoff_1_4.rst``
105    tile 1.4, 900 MHz             sign-off    0 (+53.6)    0       +11.5   --        0     23,632 cells, 3,121.0 um2        ``signoff_1_4.rst``
106    top 1.4, 900 MHz              sign-off    0 (+100.0)   0       +2.4    --        0     7,410.7 um2 of top cells         ``signoff_1_4.rst``
107    tile 1.4, 1.0 GHz             sign-off    0 (+56.8)    0       +9.3    --        0     24,486 cells, 3,192.0 um2        ``signoff_1_4.rst``
108    top 1.4, 1.0 GHz              sign-off    0 (+64.0)    0       +2.2    --        0     7,404.8 um2 of top cells         ``signoff_1_4.rst``
109    tile release 1.4, 900 MHz     release     0 (+53.6)    0       +11.5   --        0     23,632 cells, 3,121.0 um2        ``release_1_4.rst``
110    top release 1.4, 900 MHz      release     0 (+100.0)   0       +2.4    --        0     7,410.7 um2 of top cells         ``release_1_4.rst``
111    tile release 1.4, 1.0 GHz     release     0 (+56.8)    0       +9.3    --        0     24,486 cells, 3,192.0 um2        ``release_1_4.rst``
112    top release 1.4, 1.0 GHz      release     0 (+64.0)    0       +2.2    --        0     7,404.8 um2 of top cells         ``release_1_4.rst``
113    tile 1.4, channel, 900 MHz    sign-off    0 (+53.6)    0       +11.5   --        0     23,632 cells, 3,121.0 um2        ``signoff_1_4_channel.rst``
114    top 1.4, channel, 900 MHz     sign-off    0 (+100.0)   0       +2.4    --        0     7,410.7 um2 of top cells         ``signoff_1_4_channel.rst``
115    tile 1.4, channel, 1.0 GHz    sign-off    0 (+56.8)    0       +9.3    --        0     24,486 cells, 3,192.0 um2        ``signoff_1_4_channel.rst``
116    top 1.4, channel, 1.0 GHz     sign-off    0 (+64.0)    0       +2.2    --        0     7,404.8 um2 of top cells         ``signoff_1_4_channel.rst``
=====  ============================  ==========  ===========  ======  ======  ========  ====  ===============================  ===========================

The synthesis WNS is taken from the synthesis timing report, which has no
wires or clock tree. By its own estimate of the layout, synthesis met the clock
in rows 2 and 3 with 5 ps and 1 ps to spare. The cell counts of rows 8 and
9 differ in kind, because the sign-off command leaves out the 888 tap and end
cells that the flow's own reports count. The hold figure of row 11 is at the
input pins before the clock tree. The areas of rows 12
and 13 include the eight tiles and six SRAMs. The clock-tree stages of both
levels are covered in ``route_tile.rst`` and ``cts_top.rst``.

2 Estimates
===========

Every timing figure of the top rests on the typical-only Liberty view of
``fakeram7_64x256`` for the paths that touch an SRAM, and those figures are
estimates. Rows 11 to 14 were also made with the tile outline and timing
views of run 8 (50.085 x 100.170 um). The tile of run 10 is 50.355 x
100.710 um, so the top must be built again on it before its figures stand.

3 Not run
=========

The top's figures before run 17 were made on an older tile outline and
are kept as a record only. Runs 17 to 28 stand on the frozen tile of run 16.
Runs 21 to 28 are on the ring node of DR-19, and run 22 was a trial that was
not kept. Runs 25 to 28 keep the top's hold repair to the ends that
miss its margin, and runs 27 and 28 use the testbench of commit 8be8d86.
Runs 29 to 33 were built in scratch checkouts on the frozen tile, and run 30
is the top's final layout. Runs 34 and 35 ran from a clean checkout of
commit 1fcb008 with ``make signoff``, and runs 36 and 37 from a clean
checkout of the release commit c9799ab with the release bars. Their layouts
are those of runs 16 and 30 again. Runs 38 to 47 are of the 1.0 GHz grade:
run 38 in a scratch checkout, runs 39 to 44 in ``build/1ghz`` and not kept,
and run 45 its layouts, which runs 46 and 47 signed off. Runs 48 to 51 ran
from two clean checkouts of the release commit 8f6983a with the release
bars (``release_1_1`` and ``release_1_1_1ghz``); their layouts are those of
runs 16, 30 and 45 again. Runs 52 to 61 are scratch builds and sign-off
subsets of release 1.2's changes: 52 to 54 of the top at 900 MHz with the
release 1.1 tile, 55 and 56 of the tile, 57 on the layouts of the release
1.1 flow, and 58 to 61 on those of release 1.2. Run 60 is the tile of a
900 MHz record run that was stopped. Runs 62 to 65 are the record runs of
release 1.2 from clean checkouts of 010447d (1.0 GHz) and c6e6661
(900 MHz). Runs 66 to 69 ran from two clean checkouts of the release commit
32664ae with the release bars (``release_1_2`` and ``release_1_2_1ghz``);
their layouts are those of runs 62 to 65 again.

Runs 70 to 99 are those of the divide-by-zero ECO of release 1.3 on
release 1.2's routed top. Runs 70 to 74 are ECO stages and sign-off subsets
that found the faults listed in ``runs/eco_dbz.rst``, and runs 75 and 76 the
first record runs of the ECO's configurations, on commit ff1c3dd. Runs 77
to 80 signed off the unchanged tile and release 1.2's top again with the
record check writing their rows, from clones of 7b09ef7 whose build folders
were copies of release 1.2's release builds. Runs 81 to 83 are scratch ECO
stages at 1.0 GHz that tried to bring the rerouted nets under their bound.
Runs 84 and 85 are the record runs of the ECO's configurations on commit
40ba3f1. Runs 86 to 90 are ECO stages and a stopped sign-off of the stage
that holds untouched nets as special wiring, and runs 91 and 92 its record
runs on commit 08368ad (``eco_held`` and ``eco_held_1ghz``); run 92 failed
only on the pending row of the bound that it met. Run 93 signed off the
1.0 GHz ECO again with that row removed (``eco_held_1ghz_2``), on commit
eb6955a, whose design, flow and configurations are those of 50a4aa1. Runs
94 to 99 ran from two clean checkouts of the release commit 50a4aa1 with the
release bars (``release_1_3`` and ``release_1_3_1ghz``); their tile and
release 1.2 top are those of runs 66 to 69 again, and their ECO'd tops those
of runs 91 and 93. Run 95 is the second ``make signoff`` of its checkout,
after the kernel stopped the first sign-off of that top for lack of memory
(``release_1_3.rst``).

Runs 100 to 104 are layouts of the RTL of release 1.4 before it was
committed in full. Run 100 missed hold by 0.05 ps at FF and was stopped, and
led to the routed repair stage's hold margin. Run 101, on the first version
of the crossing fix, failed sign-off's equivalence check because the
router's repair after the clock tree had driven ``res_tag[1]`` from the
wrong register; run 104 made the same layout again in a scratch checkout,
and both equivalence checks failed on it. Runs 102 and 103 ran only the
slack and equivalence checks. Runs 105 to 108 are the record runs of commit
1ba8976 (``signoff_1_4`` and ``signoff_1_4_1ghz``).

Runs 109 to 112 ran from two clean checkouts of the release commit 72151fa
with the release bars (``release_1_4`` and ``release_1_4_1ghz``).

Runs 113 to 116 are the record runs of commit 89ff540 (``signoff_1_4_channel``
and ``signoff_1_4_channel_1ghz``), which adds the exact times of the ring
crossing channel to the testbench patch. Their design and layouts are
release 1.4's, byte for byte, and so are their figures.
