# =============================================================================
# repair.tcl : design repair, detailed placement and placed timing
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl

open_checkpoint 5_stitch [flow_env FLOW_SDC]
set_routing_layers -signal [join $tile_signal_layers -]

# =============================================================================
# Repair
# =============================================================================
# Every switching port gets its own buffer, so the top sees one drive and
# one load at each tile pin.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# =============================================================================
# Legal placement
# =============================================================================
# Under the power price of placement, improve_placement also draws the
# registers together for their clock leaves.
detailed_placement
improve_placement
check_placement
check_stage
save_checkpoint 6_placed

# =============================================================================
# Placed timing at SS
# =============================================================================
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file placed_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_electrical.rpt]
report_design_area > [report_file placed_area.rpt]

# The SDC counts in ps, the summary in ns.
set report [open [report_file placed_wns.rpt] w]
puts $report [format "%-16s %10.3f" setup_wns_ns [expr {min(0.0, [worst_slack -max]) / 1000.0}]]
puts $report [format "%-16s %10.3f" setup_tns_ns [expr {[total_negative_slack -max] / 1000.0}]]
puts $report [format "%-16s %10.3f" worst_slack_ns [expr {[worst_slack -max] / 1000.0}]]
close $report
