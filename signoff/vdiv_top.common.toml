# vdiv_top: implementation settings that both speed grades and the ECO share,
# included by signoff/vdiv_top.toml (900 MHz), signoff/vdiv_top_1ghz.toml
# (1.0 GHz) and the ECO's signoff/vdiv_top_eco*.toml
patience = 3

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold   = { scan_en = 0, "vdiv_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; each clk chain passes through the top's flip-flops before it enters its tile, so the tiles' scan inputs are rewired too and are held at 0 here: with scan_en low, which the top passes to every tile, a tile never reads them (its own sign-off proves it equal to its RTL with scan_en at 0)"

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

# supply bumps of the core grid, written by scripts/bump_sources.py from the top's final DEF
[power]
sources.VDD = [
  ["M9", 8.280, 2.775],
  ["M9", 8.280, 8.775],
  ["M9", 8.280, 14.775],
  ["M9", 51.480, 2.775],
  ["M9", 51.480, 8.775],
  ["M9", 51.480, 14.775],
  ["M9", 94.680, 2.775],
  ["M9", 94.680, 8.775],
  ["M9", 94.680, 14.775],
  ["M9", 137.880, 2.775],
  ["M9", 137.880, 8.775],
  ["M9", 137.880, 14.775],
  ["M9", 181.080, 2.775],
  ["M9", 181.080, 8.775],
  ["M9", 181.080, 14.775],
  ["M9", 224.280, 2.775],
  ["M9", 224.280, 8.775],
  ["M9", 224.280, 14.775],
  ["M9", 267.480, 2.775],
  ["M9", 267.480, 8.775],
  ["M9", 267.480, 14.775],
  ["M9", 310.680, 2.775],
  ["M9", 310.680, 8.775],
  ["M9", 310.680, 14.775],
  ["M9", 353.880, 2.775],
  ["M9", 353.880, 8.775],
  ["M9", 353.880, 14.775],
  ["M9", 397.080, 2.775],
  ["M9", 397.080, 8.775],
  ["M9", 397.080, 14.775],
  ["M9", 29.880, 45.975],
  ["M9", 29.880, 51.975],
  ["M9", 29.880, 57.975],
  ["M9", 73.080, 45.975],
  ["M9", 73.080, 51.975],
  ["M9", 73.080, 57.975],
  ["M9", 116.280, 45.975],
  ["M9", 116.280, 51.975],
  ["M9", 116.280, 57.975],
  ["M9", 159.480, 45.975],
  ["M9", 159.480, 51.975],
  ["M9", 159.480, 57.975],
  ["M9", 202.680, 45.975],
  ["M9", 202.680, 51.975],
  ["M9", 202.680, 57.975],
  ["M9", 245.880, 45.975],
  ["M9", 245.880, 51.975],
  ["M9", 245.880, 57.975],
  ["M9", 289.080, 45.975],
  ["M9", 289.080, 51.975],
  ["M9", 289.080, 57.975],
  ["M9", 332.280, 45.975],
  ["M9", 332.280, 51.975],
  ["M9", 332.280, 57.975],
  ["M9", 375.480, 45.975],
  ["M9", 375.480, 51.975],
  ["M9", 375.480, 57.975],
  ["M9", 418.680, 45.975],
  ["M9", 418.680, 51.975],
  ["M9", 418.680, 57.975],
  ["M9", 8.280, 89.175],
  ["M9", 8.280, 95.175],
  ["M9", 8.280, 101.175],
  ["M9", 51.480, 89.175],
  ["M9", 51.480, 95.175],
  ["M9", 51.480, 101.175],
  ["M9", 94.680, 89.175],
  ["M9", 94.680, 95.175],
  ["M9", 94.680, 101.175],
  ["M9", 137.880, 89.175],
  ["M9", 137.880, 95.175],
  ["M9", 137.880, 101.175],
  ["M9", 181.080, 89.175],
  ["M9", 181.080, 95.175],
  ["M9", 181.080, 101.175],
  ["M9", 224.280, 89.175],
  ["M9", 224.280, 95.175],
  ["M9", 224.280, 101.175],
  ["M9", 267.480, 89.175],
  ["M9", 267.480, 95.175],
  ["M9", 267.480, 101.175],
  ["M9", 310.680, 89.175],
  ["M9", 310.680, 95.175],
  ["M9", 310.680, 101.175],
  ["M9", 353.880, 89.175],
  ["M9", 353.880, 95.175],
  ["M9", 353.880, 101.175],
  ["M9", 397.080, 89.175],
  ["M9", 397.080, 95.175],
  ["M9", 397.080, 101.175],
  ["M9", 29.880, 132.375],
  ["M9", 29.880, 138.375],
  ["M9", 29.880, 144.375],
  ["M9", 73.080, 132.375],
  ["M9", 73.080, 138.375],
  ["M9", 73.080, 144.375],
  ["M9", 116.280, 132.375],
  ["M9", 116.280, 138.375],
  ["M9", 116.280, 144.375],
  ["M9", 159.480, 132.375],
  ["M9", 159.480, 138.375],
  ["M9", 159.480, 144.375],
  ["M9", 202.680, 132.375],
  ["M9", 202.680, 138.375],
  ["M9", 202.680, 144.375],
  ["M9", 245.880, 132.375],
  ["M9", 245.880, 138.375],
  ["M9", 245.880, 144.375],
  ["M9", 289.080, 132.375],
  ["M9", 289.080, 138.375],
  ["M9", 289.080, 144.375],
  ["M9", 332.280, 132.375],
  ["M9", 332.280, 138.375],
  ["M9", 332.280, 144.375],
  ["M9", 375.480, 132.375],
  ["M9", 375.480, 138.375],
  ["M9", 375.480, 144.375],
  ["M9", 418.680, 132.375],
  ["M9", 418.680, 138.375],
  ["M9", 418.680, 144.375]
]
sources.VSS = [
  ["M9", 5.080, 24.375],
  ["M9", 5.080, 30.375],
  ["M9", 5.080, 36.375],
  ["M9", 48.280, 24.375],
  ["M9", 48.280, 30.375],
  ["M9", 48.280, 36.375],
  ["M9", 91.480, 24.375],
  ["M9", 91.480, 30.375],
  ["M9", 91.480, 36.375],
  ["M9", 134.680, 24.375],
  ["M9", 134.680, 30.375],
  ["M9", 134.680, 36.375],
  ["M9", 177.880, 24.375],
  ["M9", 177.880, 30.375],
  ["M9", 177.880, 36.375],
  ["M9", 221.080, 24.375],
  ["M9", 221.080, 30.375],
  ["M9", 221.080, 36.375],
  ["M9", 264.280, 24.375],
  ["M9", 264.280, 30.375],
  ["M9", 264.280, 36.375],
  ["M9", 307.480, 24.375],
  ["M9", 307.480, 30.375],
  ["M9", 307.480, 36.375],
  ["M9", 350.680, 24.375],
  ["M9", 350.680, 30.375],
  ["M9", 350.680, 36.375],
  ["M9", 393.880, 24.375],
  ["M9", 393.880, 30.375],
  ["M9", 393.880, 36.375],
  ["M9", 26.680, 67.575],
  ["M9", 26.680, 73.575],
  ["M9", 26.680, 79.575],
  ["M9", 69.880, 67.575],
  ["M9", 69.880, 73.575],
  ["M9", 69.880, 79.575],
  ["M9", 113.080, 67.575],
  ["M9", 113.080, 73.575],
  ["M9", 113.080, 79.575],
  ["M9", 156.280, 67.575],
  ["M9", 156.280, 73.575],
  ["M9", 156.280, 79.575],
  ["M9", 199.480, 67.575],
  ["M9", 199.480, 73.575],
  ["M9", 199.480, 79.575],
  ["M9", 242.680, 67.575],
  ["M9", 242.680, 73.575],
  ["M9", 242.680, 79.575],
  ["M9", 285.880, 67.575],
  ["M9", 285.880, 73.575],
  ["M9", 285.880, 79.575],
  ["M9", 329.080, 67.575],
  ["M9", 329.080, 73.575],
  ["M9", 329.080, 79.575],
  ["M9", 372.280, 67.575],
  ["M9", 372.280, 73.575],
  ["M9", 372.280, 79.575],
  ["M9", 415.480, 67.575],
  ["M9", 415.480, 73.575],
  ["M9", 415.480, 79.575],
  ["M9", 5.080, 110.775],
  ["M9", 5.080, 116.775],
  ["M9", 5.080, 122.775],
  ["M9", 48.280, 110.775],
  ["M9", 48.280, 116.775],
  ["M9", 48.280, 122.775],
  ["M9", 91.480, 110.775],
  ["M9", 91.480, 116.775],
  ["M9", 91.480, 122.775],
  ["M9", 134.680, 110.775],
  ["M9", 134.680, 116.775],
  ["M9", 134.680, 122.775],
  ["M9", 177.880, 110.775],
  ["M9", 177.880, 116.775],
  ["M9", 177.880, 122.775],
  ["M9", 221.080, 110.775],
  ["M9", 221.080, 116.775],
  ["M9", 221.080, 122.775],
  ["M9", 264.280, 110.775],
  ["M9", 264.280, 116.775],
  ["M9", 264.280, 122.775],
  ["M9", 307.480, 110.775],
  ["M9", 307.480, 116.775],
  ["M9", 307.480, 122.775],
  ["M9", 350.680, 110.775],
  ["M9", 350.680, 116.775],
  ["M9", 350.680, 122.775],
  ["M9", 393.880, 110.775],
  ["M9", 393.880, 116.775],
  ["M9", 393.880, 122.775],
  ["M9", 26.680, 153.975],
  ["M9", 26.680, 159.975],
  ["M9", 26.680, 165.975],
  ["M9", 69.880, 153.975],
  ["M9", 69.880, 159.975],
  ["M9", 69.880, 165.975],
  ["M9", 113.080, 153.975],
  ["M9", 113.080, 159.975],
  ["M9", 113.080, 165.975],
  ["M9", 156.280, 153.975],
  ["M9", 156.280, 159.975],
  ["M9", 156.280, 165.975],
  ["M9", 199.480, 153.975],
  ["M9", 199.480, 159.975],
  ["M9", 199.480, 165.975],
  ["M9", 242.680, 153.975],
  ["M9", 242.680, 159.975],
  ["M9", 242.680, 165.975],
  ["M9", 285.880, 153.975],
  ["M9", 285.880, 159.975],
  ["M9", 285.880, 165.975],
  ["M9", 329.080, 153.975],
  ["M9", 329.080, 159.975],
  ["M9", 329.080, 165.975],
  ["M9", 372.280, 153.975],
  ["M9", 372.280, 159.975],
  ["M9", 372.280, 165.975],
  ["M9", 415.480, 153.975],
  ["M9", 415.480, 159.975],
  ["M9", 415.480, 165.975]
]
