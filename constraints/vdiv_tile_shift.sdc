# =============================================================================
# vdiv_tile_shift.sdc : tile constraints, scan shift mode
# =============================================================================
set_units -time ps -capacitance fF

# =============================================================================
# Clock clk
# =============================================================================
create_clock -name clk -period 10000 [get_ports clk]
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
# Mode
# =============================================================================
# Shift holds scan_en high, so every flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================
set data_inputs  [get_ports {rst_n fd_valid fd_engine* fd_opcode* fd_width* fd_a* fd_b*}]
set data_outputs [get_ports {rs_valid rs_data*}]
set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# The tile's timing views are written with tile_views set. A driving cell
# would then be counted into every arc of the model and hide hold at the top.
if {![info exists ::tile_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port takes half the shift period, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 5000 [concat $data_inputs $scan_inputs]
set_input_delay  {*}$outside -min 0    [concat $data_inputs $scan_inputs]
set_output_delay {*}$outside -max 5000 [concat $data_outputs $scan_outputs]
set_output_delay {*}$outside -min 0    [concat $data_outputs $scan_outputs]
