# vdiv_top at 1.0 GHz after the divide-by-zero ECO (release 1.3): the patched
# RTL and testbench, the ECO's layout and its frozen start
include = ["signoff/vdiv_top.limits.toml", "signoff/vdiv_top.common.toml"]
design  = "eco/design.json"

[files]
synth = "build/1ghz/vdiv_top_eco/synth/vdiv_top.v"
def   = "build/1ghz/vdiv_top_eco/final/vdiv_top.def"
gds   = "build/1ghz/vdiv_top_eco/final/vdiv_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_top_func.sdc"]
vars = { VDIV_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_top_shift.sdc"]

[[macro]]
name = "vdiv_tile"
lef  = "build/1ghz/vdiv_tile/views/vdiv_tile.lef"
gds  = "build/1ghz/vdiv_tile/final/vdiv_tile.gds"
lib  = { slow = "build/1ghz/vdiv_tile/views/vdiv_tile_SS.lib", typical = "build/1ghz/vdiv_tile/views/vdiv_tile_TT.lib", fast = "build/1ghz/vdiv_tile/views/vdiv_tile_FF.lib" }
# the tile's own sign-off of this grade, which the levels check reads
report = "build/signoff/vdiv_tile_1ghz/report.json"

# the workload runs the bench's clock at the grade's period
[power]
workload = "test=workload +period_ns=1.0"

# the grade's clock: the locked func entry bounds the period at 1.111 ns,
# and this goal holds the grade to 1.000 ns
[[goal]]
figure = "period_ns"
max    = 1.000

# release 1.2's routed top of this grade is the ECO's start
[frozen]
start  = "build/1ghz/vdiv_top/final/vdiv_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_46068_", "_46069_", "_46070_",
          "divide_beat$_SDFF_PP0_", "u_ring_crossing.status[3]$_DFF_P_",
          "u_ring_node.access_data[3]$_DFFE_PP_", "u_ring_node.request_data[3]$_SDFFE_PP0P_",
          "u_zero[*].u_check.zero_found$_DFF_P_"]
reason = "the ECO adds 12 flip-flops, which join the clock tree as sinks on existing leaf nets, and removes the three cells of release 1.2's read value of STATUS bit 3 (an OR2, an OA331 and an inverter), which the new read path leaves without loads; the filler taken out for new cells is not counted by placement and is listed in the stage's report"

# the ECO's own targets: the grade's patched synthesis has 288 cells more
# than release 1.2's, fewer than the 308 of the new and changed ends' cones
# with the new flip-flops, and the stage touches and routes again 920 nets
# (build/1ghz/vdiv_top_eco/patch/patch.rpt and reports/eco_dbz.rpt)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 432

[[goal]]
figure = "nets_rerouted"
max    = 1012
