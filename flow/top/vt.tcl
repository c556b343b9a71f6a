# =============================================================================
# vt.tcl : threshold-voltage swap of the top with its clock trees
# =============================================================================
# Runs in a speed grade with FLOW_VT_SWAP, between the clock tree stage and
# routing, so that setup at SS and the hold guard at FF are timed with the
# built trees and their taps. The rule and its settings are in
# flow/common/vt_swap.tcl and flow/top/settings.tcl. The tiles are macros
# here and keep their own swap.
source flow/common/setup.tcl
source flow/common/vt_swap.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

set swap_vts [flow_env FLOW_VT_SWAP]
if {[llength $swap_vts] != 1} {
    error "vt: FLOW_VT_SWAP must name one threshold voltage, not '$swap_vts'"
}
set ::clock_tree_built 1
open_top_checkpoint 4_cts [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $top_signal_layers -]
set_wire_rc -clock -layer $top_clock_layer
estimate_parasitics -placement

vt_swap $swap_vts $top_vt_swap_slack_ps $top_vt_swap_window_ps $top_vt_swap_cap_pct $top_vt_hold_guard_ps \
    $top_vt_swap_rounds [report_file vt_swap.rpt]

check_placement
save_checkpoint 4_vt

# =============================================================================
# Placed timing after the swap, with the trees
# =============================================================================
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > [report_file vt_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 5 > [report_file vt_hold.rpt]
write_figures [report_file vt.rpt] [corner_slacks]
