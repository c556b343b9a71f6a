# =============================================================================
# vt.tcl : threshold-voltage swap of the tile with its clock tree
# =============================================================================
# Runs in a speed grade with FLOW_VT_SWAP, between the clock tree stage and
# routing, so that setup at SS and the hold guard at FF are timed with the
# built tree: its clock slews and the skew between gated branches took 40
# to 50 ps from the ideal-clock slack of placement in the first runs of the
# 1.0 GHz build. The rule and its settings are in flow/common/vt_swap.tcl
# and flow/tile/settings.tcl.
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/vt_swap.tcl
source flow/tile/settings.tcl

set swap_vts [flow_env FLOW_VT_SWAP]
if {[llength $swap_vts] != 1} {
    error "vt: FLOW_VT_SWAP must name one threshold voltage, not '$swap_vts'"
}
set ::clock_tree_built 1
open_checkpoint 7_cts [flow_env FLOW_SDC] $repair_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

vt_swap $swap_vts $vt_swap_slack_ps $vt_swap_window_ps $vt_swap_cap_pct $vt_hold_guard_ps $vt_swap_rounds \
    [report_file vt_swap.rpt]

check_placement
check_stage
save_checkpoint 7_vt

# =============================================================================
# Placed timing after the swap, with the tree
# =============================================================================
estimate_parasitics -placement
write_slack_summary [report_file vt_wns.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded > [report_file vt_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > [report_file vt_hold.rpt]
