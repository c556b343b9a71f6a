# vdiv_top: eight tiles, six SRAMs and the top logic
kind = "block"
kit  = "asap7"

# planned size of the top's own logic: 13,000 estimated, corrected to 31,000
# at the first synthesis (queue staging and head registers); the size check
# allows 1.5 times this
cells = 31000

[limits]
# the top's share of the 3% rail limit; the tile has the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
# assumed power of each SRAM macro
macro_mw.fakeram7_64x256 = 2.0

# clocks: ring 200 MHz asynchronous, core 900 MHz, both 100 MHz in shift
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, first match binds
[[timing.port]]
name     = ["res_credit"]
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["op_*"]
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name       = ["ring_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# reset and scan ports in func, every port in shift
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained int64 rate: 36 / engines cycles a beat
[[goal]]
figure = "int64_rate_engine_cycles"
value  = "bench_int64_cycles_per_beat * bench_engines_per_tile"
max    = 36.0

# uncontended latency, acceptance to result valid
[[goal]]
figure = "bench_int64_latency_cycles"
max    = 50

[[goal]]
figure = "bench_int8_latency_cycles"
max    = 22

# die fixed at RTL freeze: 434.16 x 168.75 um, the tile row and the SRAM band
[[goal]]
figure = "die_area_um2"
max    = 73265
