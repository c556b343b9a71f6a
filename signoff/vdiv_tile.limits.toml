# vdiv_tile: the lane tile, hardened once and placed eight times
kind = "block"
kit  = "asap7"

# planned size; the size check allows 1.5 times this
cells = 23000

[limits]
# the tile's share of the 3% rail limit; the top has the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# core clock: 900 MHz in func, 100 MHz scan shift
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

# outline fixed at RTL freeze: die 50.355 x 100.710 um, 2:1, 58% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 5071.0
max    = 5071.5
