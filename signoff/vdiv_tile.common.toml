# vdiv_tile: implementation settings that both speed grades share, included
# by signoff/vdiv_tile.toml (900 MHz) and signoff/vdiv_tile_1ghz.toml (1.0 GHz)
design  = "designs/vdiv_tile.json"
patience = 2

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# port budgets: feeder registers of the top in, collection registers out
[[timing.port]]
name      = ["fd_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["rs_*"]
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the tile alone, because the top leaves its rs_valid unconnected
[[extra_bench]]
top       = "vdiv_tile_tb"
files     = ["tb/vdiv_ref_pkg.sv", "tb/vdiv_tile_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"
