# =============================================================================
# vdiv_top_shift.sdc : scan shift mode constraints of the top
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
set shift_period    10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================
# Every scan flip-flop takes its scan input, and clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drivers and loads
# =============================================================================
set_load 5 [all_outputs]
# The top's timing views are written with top_views set. A driving cell
# would then be counted into every arc of the model and hide hold misses
# at the level above.
if {![info exists ::top_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# =============================================================================
# Core interface, clk
# =============================================================================
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set shift_half  [expr {0.5 * $shift_period}]

set clk_inputs  [get_ports {rst_n op_valid op_a[*] op_b[*] op_opcode[*] op_width[*] op_tag[*] res_credit
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {op_ready res_valid res_data[*] res_tag[*]
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_outside -max $shift_half $clk_inputs
set_input_delay  {*}$clk_outside -min 0           $clk_inputs
set_output_delay {*}$clk_outside -max $shift_half $clk_outputs
set_output_delay {*}$clk_outside -min 0           $clk_outputs

# scan_en keeps its budget, although case analysis leaves it nothing to time.
set_input_delay  {*}$clk_outside -max $shift_half [get_ports scan_en]
set_input_delay  {*}$clk_outside -min 0           [get_ports scan_en]

# =============================================================================
# Configuration ring, ring_clk
# =============================================================================
set ring_outside [at_mean_arrival ring_clk]

# ring_node_id is a static strap, timed with the other ring inputs.
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_node_id[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]

set_input_delay  {*}$ring_outside -max $shift_half $ring_inputs
set_input_delay  {*}$ring_outside -min 0           $ring_inputs
set_output_delay {*}$ring_outside -max $shift_half $ring_outputs
set_output_delay {*}$ring_outside -min 0           $ring_outputs

# =============================================================================
# Clock crossings
# =============================================================================
# The vdiv_sync channels of func mode stay the only crossings, because no
# chain mixes the two clocks. Core to ring is bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check on it, because the data is held while the request is up.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core takes the same bound, one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Its data is likewise held, so hold is cut.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM model has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
