# vdiv_top at 1.0 GHz: layouts, modes, the tile's views and the core period of the speed grade
include = ["signoff/vdiv_top.limits.toml", "signoff/vdiv_top.common.toml"]
design  = "design.json"

[files]
synth = "build/1ghz/vdiv_top/synth/vdiv_top.v"
def   = "build/1ghz/vdiv_top/final/vdiv_top.def"
gds   = "build/1ghz/vdiv_top/final/vdiv_top.gds"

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
