# =============================================================================
# views.tcl : tile timing view and parasitics at one corner
# =============================================================================
source flow/common/setup.tcl
source flow/tile/settings.tcl

# One corner a session, so that the FF view cannot take the SS
# clock-to-output. The SDC leaves out its driving cell under tile_views.
set corner [flow_env FLOW_CORNER]
set views [flow_env FLOW_VIEWS]
set ::clock_tree_built 1
set ::tile_views 1
open_checkpoint 9_eco [flow_env FLOW_SDC] $corner
set_propagated_clock [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================
# The kit has one set of extraction rules, so both corners get the same
# parasitics and differ only in their cells.
file mkdir $views
extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
write_spef $views/${tile_level}_$corner.spef
read_spef $views/${tile_level}_$corner.spef

# =============================================================================
# Timing model
# =============================================================================
write_timing_model -library_name ${tile_level}_$corner -cell_name $tile_level $views/${tile_level}_$corner.lib

set report [open [report_file views_$corner.rpt] w]
puts $report [format "%-24s %10.1f" clock_insertion_ps [mean_clock_arrival clk]]
puts $report [format "%-24s %10.3f" setup_slack_ns [expr {[worst_slack -max] / 1000.0}]]
puts $report [format "%-24s %10.3f" hold_slack_ns [expr {[worst_slack -min] / 1000.0}]]
close $report

# =============================================================================
# Stand-alone constraints
# =============================================================================
source flow/common/handoff_sdc.tcl
write_handoff_sdcs $tile_level tile_views $views $corner
