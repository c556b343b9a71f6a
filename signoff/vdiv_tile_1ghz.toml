# vdiv_tile at 1.0 GHz: layouts, modes and the core period of the speed grade
include = ["signoff/vdiv_tile.limits.toml", "signoff/vdiv_tile.common.toml"]

[files]
synth = "build/1ghz/vdiv_tile/synth/vdiv_tile.v"
def   = "build/1ghz/vdiv_tile/final/vdiv_tile.def"
gds   = "build/1ghz/vdiv_tile/final/vdiv_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_tile_func.sdc"]
vars = { VDIV_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_tile_shift.sdc"]

# the workload runs the bench's clock at the grade's period
[power]
workload = "test=workload +period_ns=1.0"

# the grade's clock: the locked func entry bounds the period at 1.111 ns,
# and this goal holds the grade to 1.000 ns
[[goal]]
figure = "period_ns"
max    = 1.000
