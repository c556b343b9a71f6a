# =============================================================================
# recover.tcl : unneeded SLVT cells of the routed tile returned
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/vt_swap.tcl
source flow/common/vt_recover.tcl
source flow/tile/settings.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# The aim is the routed repairs' 50 ps, so that an ECO repair, which runs
# whenever any check misses, finds no path under its own aim to buy back.
# Sign-off read the routed tile of release 1.1 better than this stage's
# extraction does: +87.3 ps against +86.0 ps on its worst path (scan_en to
# the normalizer's gate), and no register path under +94.7 ps where the
# routing stage had the engines at +80.8 ps. The aim so leaves sign-off
# about 20 ps over its 30 ps bar. The hold floor is the repairs' margin.
set recover_slack_ps      50.0
set recover_window_ps     10.0
set recover_hold_floor_ps $hold_margin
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
# TT is loaded beside the repair corners for the leakage figures alone.
set ::clock_tree_built 1
open_checkpoint 8_route [flow_env FLOW_SDC] [concat $repair_corners TT]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
read_spef $out/8_route.spef
set before [vt_level_figures $fast_tag TT]

# -----------------------------------------------------------------------------
# Return by rounds
# -----------------------------------------------------------------------------
set result [vt_recover $swap_vts $recover_slack_ps $recover_window_ps $recover_hold_floor_ps \
    $recover_rounds $out/7_cts.def]

# -----------------------------------------------------------------------------
# Fill, checks and checkpoint
# -----------------------------------------------------------------------------
remove_fillers
filler_placement $filler_cells
global_connect
check_placement
check_stage
check_routing [report_file recover_check.rpt]
save_checkpoint 8_recover

# -----------------------------------------------------------------------------
# Extraction and report
# -----------------------------------------------------------------------------
# The ECO stage reads this SPEF, which names each cell's new master.
extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
write_spef $out/8_recover.spef
read_spef $out/8_recover.spef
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
