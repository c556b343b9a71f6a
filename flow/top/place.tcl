# =============================================================================
# place.tcl : placement, scan stitching and repair of vdiv_top
# =============================================================================
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/stitch.tcl

open_checkpoint 2_floorplan [flow_env FLOW_SDC]

# Router options of its own, when the make include names a hook file
proc router_top_options {} {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
router_top_options
read_top_parasitics
set_routing_layers -signal [join $top_signal_layers -]

set block [ord::get_db_block]

# =============================================================================
# Tiles in the row
# =============================================================================
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vdiv_tile"} continue
    regexp {u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    dict set tiles $lane $inst
}

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -skip_io -density $top_place_density

# =============================================================================
# Scan chains
# =============================================================================
lassign [top_scan_stitch $tiles $top_ring_chain] chain_lengths synchronizers

# =============================================================================
# Port buffers
# =============================================================================
# Every switching port meets a buffer of its own, the scan ports included,
# so the outside sees one small load and one known drive.
buffer_ports -inputs -outputs

# =============================================================================
# Repair and legalization
# =============================================================================
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# =============================================================================
# Checkpoint and reports
# =============================================================================
save_checkpoint 3_place

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > [report_file place_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [report_file place_hold.rpt]

set report [open [report_file place.rpt] w]
puts $report [format "%-24s %12.4f" setup_wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "%-24s %12.4f" setup_tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "%-24s %12.4f" hold_wns_ns  [expr {[sta::worst_slack_cmd min] * 1e9}]]
dict for {chain length} $chain_lengths {
    puts $report [format "%-24s %12d" scan_chain${chain}_top_flops $length]
}
puts $report [format "%-24s %12d" synchronizer_pairs [dict size $synchronizers]]
close $report

set report [open [report_file scan_pairs.rpt] w]
dict for {first second} $synchronizers {
    puts $report "[$first getName] -> [$second getName]"
}
close $report
