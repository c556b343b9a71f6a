# =============================================================================
# vdiv_tile_func.sdc : tile constraints, functional mode
# =============================================================================
set_units -time ps -capacitance fF

# =============================================================================
# Clock clk
# =============================================================================
# The core period is the speed grade's, in ps: 1111 at 900 MHz, 1000 at
# 1.0 GHz. The build (flow/grade.mk) and the sign-off configurations set it.
if {![info exists ::env(VDIV_CLK_PERIOD_PS)]} {
    error "vdiv_tile_func.sdc: VDIV_CLK_PERIOD_PS is not set; give the grade's core period in ps"
}
set clk_period $::env(VDIV_CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Port environment
# =============================================================================
set data_inputs  [get_ports {rst_n fd_valid fd_engine* fd_opcode* fd_width* fd_a* fd_b*}]
set data_outputs [get_ports {rs_valid rs_data*}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# The tile's timing views are written with tile_views set. A driving cell
# would then be counted into every arc of the model and hide hold at the top.
if {![info exists ::tile_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Feeder and result links
# -----------------------------------------------------------------------------
# Inputs come from the top's second feeder stage and outputs go to its
# collection registers, both in the band under the tile. Outside, a path is a
# clock-to-output, about 70 um of wire with one repeater and the skew between
# the two trees, some 200 ps at SS. Inside, every port has a register at the
# pin. The top is given 450 ps in both grades, and the tile keeps 631 ps
# after uncertainty at 900 MHz and 520 ps at 1.0 GHz, so both sides have room.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 450 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 450 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# scan_en stays free here, so capture and the enable's own paths are timed at
# speed. Scan ports take half the period (555 ps at 900 MHz), as at the top's
# scan pins.
set scan_half [expr {$clk_period / 2}]
set_input_delay  {*}$outside -max $scan_half $scan_inputs
set_input_delay  {*}$outside -min 0          $scan_inputs
set_output_delay {*}$outside -max $scan_half $scan_outputs
set_output_delay {*}$outside -min 0          $scan_outputs
