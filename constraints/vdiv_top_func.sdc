# =============================================================================
# vdiv_top_func.sdc : functional mode constraints of the top
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================
# The core period is the speed grade's, in ps: 1111 at 900 MHz, 1000 at
# 1.0 GHz. The build (flow/grade.mk) and the sign-off configurations set it.
if {![info exists ::env(VDIV_CLK_PERIOD_PS)]} {
    error "vdiv_top_func.sdc: VDIV_CLK_PERIOD_PS is not set; give the grade's core period in ps"
}
set clk_period      $::env(VDIV_CLK_PERIOD_PS)
set ring_period     5000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
set clk_half    [expr {0.5 * $clk_period}]

set op_inputs   [get_ports {op_valid op_a[*] op_b[*] op_opcode[*] op_width[*] op_tag[*]}]
set op_outputs  [get_ports op_ready]
set res_outputs [get_ports {res_valid res_data[*] res_tag[*]}]

# Operand link
set_input_delay  {*}$clk_outside -max 440 $op_inputs
set_input_delay  {*}$clk_outside -min 0   $op_inputs
set_output_delay {*}$clk_outside -max 440 $op_outputs
set_output_delay {*}$clk_outside -min 0   $op_outputs

# Result link
set_output_delay {*}$clk_outside -max 440 $res_outputs
set_output_delay {*}$clk_outside -min 0   $res_outputs
set_input_delay  {*}$clk_outside -max 500 [get_ports res_credit]
set_input_delay  {*}$clk_outside -min 0   [get_ports res_credit]

# Reset
set_input_delay  {*}$clk_outside -max $clk_half [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0         [get_ports rst_n]

# Scan chains 0 to 7
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_outside -max $clk_half $clk_scan_in
set_input_delay  {*}$clk_outside -min 0         $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_half $clk_scan_out
set_output_delay {*}$clk_outside -min 0         $clk_scan_out

# =============================================================================
# Configuration ring, ring_clk
# =============================================================================
set ring_outside [at_mean_arrival ring_clk]
set ring_half    [expr {0.5 * $ring_period}]

# ring_node_id is a static strap tied at the core boundary. It keeps the ring
# budget because the node compares it with packets in the ring_clk domain.
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max $ring_half $ring_inputs
set_input_delay  {*}$ring_outside -min 0          $ring_inputs
set_output_delay {*}$ring_outside -max $ring_half $ring_outputs
set_output_delay {*}$ring_outside -min 0          $ring_outputs

# Scan chain 8
set_input_delay  {*}$ring_outside -max $ring_half [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0          [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_half [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0          [get_ports {scan_out[8]}]

# =============================================================================
# Scan enable, both clocks
# =============================================================================
set_input_delay {*}$clk_outside  -max $clk_half  [get_ports scan_en]
set_input_delay {*}$clk_outside  -min 0          [get_ports scan_en]
set_input_delay {*}$ring_outside -max $ring_half [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0          [get_ports scan_en] -add_delay

if {[info exists ::SIGNOFF_MODE]} {
    # Sign-off times the scan paths in shift mode, so its func mode holds
    # the enable low, as in mission mode.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow leaves the enable free, so that hold repair also sees the
    # scan paths. The enable changes only between shift and capture and is
    # given two clk cycles to settle, so its setup counts two cycles.
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold  -from [get_ports scan_en]

    # The enable is timed once against each clock that it reaches. Its clk
    # delay means nothing at ring_clk registers, so that pairing is cut.
    set_false_path -from [get_clocks clk]      -through [get_ports scan_en] -to [get_clocks ring_clk]
    # Its ring_clk delay means nothing at clk registers either.
    set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# =============================================================================
# Clock crossings
# =============================================================================
# Every crossing is a four-phase request and acknowledge through vdiv_sync,
# with its data held while the request is up. Core to ring is bounded to one
# clk period, so the data settles before the synchronized request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check on it, because the data never changes near the capturing edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core takes the same bound, one clk period, for the same reason.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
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
