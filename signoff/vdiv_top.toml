# vdiv_top: implementation settings beside the locked limits
include = "signoff/vdiv_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/vdiv_top/synth/vdiv_top.v"
def   = "build/vdiv_top/final/vdiv_top.def"
gds   = "build/vdiv_top/final/vdiv_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vdiv_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vdiv_top_shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "vdiv_tile"
lef  = "build/vdiv_tile/views/vdiv_tile.lef"
gds  = "build/vdiv_tile/final/vdiv_tile.gds"
lib  = { slow = "build/vdiv_tile/views/vdiv_tile_SS.lib", fast = "build/vdiv_tile/views/vdiv_tile_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
