# =============================================================================
# recover.tcl : unneeded SLVT cells of the routed top returned
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/vt_swap.tcl
source flow/common/vt_recover.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# The aim is the routed repairs' 50 ps, as in the tile, so that the ECO's
# repair, which the top's hold misses start, buys none of it back. Sign-off
# read the top's worst path of release 1.1 (a tile's scan_out to the top's
# port) at +106.4 ps, where the routing stage had +73.9 ps. The hold floor
# is the top's hold repair margin.
set recover_slack_ps      50.0
set recover_window_ps     10.0
set recover_hold_floor_ps $top_hold_margin
set recover_rounds        40

set swap_vts [flow_env FLOW_VT_SWAP]
if {[llength $swap_vts] != 1} {
    error "recover: FLOW_VT_SWAP must name one threshold voltage, not '$swap_vts'"
}
set fast_tag [vt_tag $swap_vts]
set out [flow_env FLOW_OUT]

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
# TT is loaded beside SS and FF for the leakage figures alone, with the
# tile's TT view and the SRAM's typical view.
set ::clock_tree_built 1
open_checkpoint 5_route [flow_env FLOW_SDC] {SS FF TT}
read_top_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $top_signal_layers -]
read_spef $out/5_route.spef
set before [vt_level_figures $fast_tag TT]

# -----------------------------------------------------------------------------
# Return by rounds
# -----------------------------------------------------------------------------
set result [vt_recover $swap_vts $recover_slack_ps $recover_window_ps $recover_hold_floor_ps \
    $recover_rounds $out/4_cts.def]

# -----------------------------------------------------------------------------
# Fill, checks and checkpoint
# -----------------------------------------------------------------------------
remove_fillers
filler_placement $top_filler_cells
global_connect
check_placement
check_stage
save_checkpoint 5_recover

# -----------------------------------------------------------------------------
# Extraction and report
# -----------------------------------------------------------------------------
# The ECO stage reads this SPEF, which names each cell's new master.
extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
write_spef $out/5_recover.spef
read_spef $out/5_recover.spef
vt_recover_report [report_file vt_recover.rpt] $swap_vts \
    [dict create \
        setup_aim_ps   $recover_slack_ps \
        window_ps      $recover_window_ps \
        hold_floor_ps  $recover_hold_floor_ps \
        rounds_allowed $recover_rounds] \
    $result $before [vt_level_figures $fast_tag TT] [vt_kept_units $fast_tag]
write_slack_summary [report_file recover_wns.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded > [report_file recover_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > [report_file recover_hold.rpt]
