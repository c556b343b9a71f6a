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
lib  = { slow = "build/vdiv_tile/views/vdiv_tile_SS.lib", typical = "build/vdiv_tile/views/vdiv_tile_TT.lib", fast = "build/vdiv_tile/views/vdiv_tile_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# clk and ring_clk crossings: one four-phase channel and one level
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_crossing.acknowledge", "u_ring_crossing.copy_wanted"]
reason = "request and acknowledge of the four-phase channel and the copy-wanted level, each through vdiv_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_op", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_sequence"]
reason = "request fields are held while the request is up and are read on the clk side only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_crossing.response_data", "u_ring_crossing.response_error", "u_ring_crossing.response_sequence"]
reason = "response fields are held while the acknowledge is up and are read on the ring side only after its synchronized acknowledge"
