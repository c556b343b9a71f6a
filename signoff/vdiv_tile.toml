# vdiv_tile at 900 MHz (release 1.0): layouts, modes and the core period
include = ["signoff/vdiv_tile.limits.toml", "signoff/vdiv_tile.common.toml"]

[files]
synth = "build/vdiv_tile/synth/vdiv_tile.v"
def   = "build/vdiv_tile/final/vdiv_tile.def"
gds   = "build/vdiv_tile/final/vdiv_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_tile_func.sdc"]
vars = { VDIV_CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_tile_shift.sdc"]
