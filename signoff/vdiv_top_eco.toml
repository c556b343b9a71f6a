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
