# vdiv_top at 900 MHz after the divide-by-zero ECO (release 1.3): the patched
# RTL and testbench, the ECO's layout and its frozen start
include = ["signoff/vdiv_top.limits.toml", "signoff/vdiv_top.common.toml"]
design  = "eco/design.json"

[files]
synth = "build/vdiv_top_eco/synth/vdiv_top.v"
def   = "build/vdiv_top_eco/final/vdiv_top.def"
gds   = "build/vdiv_top_eco/final/vdiv_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_top_func.sdc"]
vars = { VDIV_CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_top_shift.sdc"]

[[macro]]
name = "vdiv_tile"
lef  = "build/vdiv_tile/views/vdiv_tile.lef"
gds  = "build/vdiv_tile/final/vdiv_tile.gds"
lib  = { slow = "build/vdiv_tile/views/vdiv_tile_SS.lib", typical = "build/vdiv_tile/views/vdiv_tile_TT.lib", fast = "build/vdiv_tile/views/vdiv_tile_FF.lib" }

# release 1.2's routed top of this grade is the ECO's start
[frozen]
start  = "build/vdiv_top/final/vdiv_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_45744_", "_45745_", "_45746_",
          "divide_beat$_SDFF_PP0_", "u_ring_crossing.status[3]$_DFF_P_",
          "u_ring_node.access_data[3]$_DFFE_PP_", "u_ring_node.request_data[3]$_SDFFE_PP0P_",
          "u_zero[*].u_check.zero_found$_DFF_P_"]
reason = "the ECO adds 12 flip-flops, which join the clock tree as sinks on existing leaf nets, and removes the three cells of release 1.2's read value of STATUS bit 3 (two AO32 and an inverter), which the new read path leaves without loads; the filler taken out for new cells is not counted by placement and is listed in the stage's report"

# the ECO's own targets: the new and changed ends' cones of the patched
# synthesis hold 292 cells, 304 with the new flip-flops, fewer than the 458
# by which the whole patched netlist outgrows release 1.2's, and the stage
# touches and routes again 906 nets (build/vdiv_top_eco/patch/patch.rpt and
# reports/eco_dbz.rpt)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 456

[[goal]]
figure = "nets_rerouted"
max    = 996
