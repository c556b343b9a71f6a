# =============================================================================
# route.tcl : global route, repair, detailed route and fill of vdiv_top
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/clock_taps.tcl

set ::clock_tree_built 1
open_top_checkpoint [flow_env FLOW_CLOCKED 4_cts] [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $top_signal_layers -]
set_wire_rc -clock -layer $top_clock_layer

# =============================================================================
# Global route
# =============================================================================
# M8 and M9 carry the core grid alone, so no signal goes above M7.
set_global_routing_layer_adjustment [join $top_signal_layers -] $top_route_adjust
global_route -congestion_report_file [report_file congestion.rpt]

# =============================================================================
# Repair on global routes
# =============================================================================
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [flow_env FLOW_ROUTE_MARGIN 0]
lassign [repair_hold] hold_buffers sram_hold_inputs
detailed_placement
global_route -end_incremental

# =============================================================================
# Antennas
# =============================================================================
# The kit's technology LEF has no antenna rules, so the count stays zero.
# A count above zero stops the stage rather than pass unrepaired.
set antennas [check_antennas -report_file [report_file antenna.rpt]]
if {$antennas > 0} {
    error "route: $antennas antenna violations on global routes"
}

# =============================================================================
# Detailed route
# =============================================================================
detailed_route \
    -output_drc [report_file route_drc.rpt] \
    -bottom_routing_layer [lindex $top_signal_layers 0] \
    -top_routing_layer [lindex $top_signal_layers 1]

# =============================================================================
# Fill and checkpoint
# =============================================================================
filler_placement $top_filler_cells
global_connect
check_placement
check_stage
save_checkpoint 5_route

# =============================================================================
# Routed timing
# =============================================================================
# Extraction drops the router's patches from the session, so it comes after
# the checkpoint. The ECO stage reads this SPEF.
extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
write_spef [flow_env FLOW_OUT]/5_route.spef
read_spef [flow_env FLOW_OUT]/5_route.spef
write_slack_summary [report_file route_wns.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded > [report_file route_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > [report_file route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file route_electrical.rpt]
write_sram_leads [report_file route_sram.rpt]
write_tile_clocks [report_file route_tiles.rpt]

# Tracks over the adjusted global-route capacity, and router markers left
proc report_sum {file pattern} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set total 0
    foreach {match count} [regexp -all -inline $pattern $text] {
        incr total [expr {$count eq "" ? 1 : $count}]
    }
    return $total
}

write_figures [report_file route.rpt] [list \
    hold_buffers          $hold_buffers \
    sram_hold_inputs      $sram_hold_inputs \
    overflow_tracks       [report_sum [report_file congestion.rpt] {congestion:(\d+)}] \
    drc_markers           [report_sum [report_file route_drc.rpt] {violation type()}]]
