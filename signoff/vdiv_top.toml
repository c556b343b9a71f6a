# vdiv_top at 900 MHz (release 1.0): layouts, modes, the tile's views and the core period
include = ["signoff/vdiv_top.limits.toml", "signoff/vdiv_top.common.toml"]
design  = "design.json"

[files]
synth = "build/vdiv_top/synth/vdiv_top.v"
def   = "build/vdiv_top/final/vdiv_top.def"
gds   = "build/vdiv_top/final/vdiv_top.gds"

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
