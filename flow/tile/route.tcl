# =============================================================================
# route.tcl : tile global route, repair, detailed route and fill
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl

set sdc [flow_env FLOW_SDC]
set ::clock_tree_built 1
open_checkpoint [flow_env FLOW_CLOCKED 7_cts] $sdc $repair_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
set_wire_rc -clock -layer M5

# =============================================================================
# Register threshold voltage
# =============================================================================
# A register moves to the slower flop when its launch and capture paths
# hold the kept slack with it, and moves back where a neighbour's move took
# that slack. The flops share footprint and pins, so the scan chains and
# slice sites stay.
estimate_parasitics -placement

proc register_slack {inst pin} {
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$pin"] slack_max]
    return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

set db       [ord::get_db]
set fast_tag [vt_tag [lindex [flow_env FLOW_VT] 0]]
set slow_tag [vt_tag $register_vt]
set moved    {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^SDF\\w+_${fast_tag}\$" [[$inst getMaster] getName]]} continue
    if {[register_slack $inst QN] < $register_keep_slack || [register_slack $inst D] < $register_keep_slack} continue
    lappend moved [list $inst [$inst getMaster]]
}
foreach entry $moved {
    lassign $entry inst fast
    $inst swapMaster [$db findMaster [regsub "_${fast_tag}\$" [$fast getName] _${slow_tag}]]
}

set returned 0
foreach entry $moved {
    lassign $entry inst fast
    if {[register_slack $inst QN] < $register_keep_slack || [register_slack $inst D] < $register_keep_slack} {
        $inst swapMaster $fast
        incr returned
    }
}
set report [open [report_file register_vt.rpt] w]
puts $report [format "%-20s %10d" registers_moved [expr {[llength $moved] - $returned}]]
puts $report [format "%-20s %10d" registers_returned $returned]
puts $report [format "%-20s %10.1f" keep_slack_ps $register_keep_slack]
close $report

# =============================================================================
# Global route
# =============================================================================
set_global_routing_layer_adjustment [join $tile_signal_layers -] $route_adjustment
global_route -congestion_report_file [report_file congestion.rpt]

# =============================================================================
# Repair on global routes
# =============================================================================
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [flow_env FLOW_ROUTE_MARGIN 0]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# =============================================================================
# Antennas
# =============================================================================
# The kit's technology LEF has no antenna rules, so this count stays zero
# and no diode is ever placed. A non-zero count stops the stage.
set antennas [check_antennas -report_file [report_file antenna.rpt]]
if {$antennas > 0} {
    error "route: $antennas antenna violations on global routes"
}

# =============================================================================
# Detailed route
# =============================================================================
detailed_route \
    -output_drc [report_file route_drc.rpt] \
    -bottom_routing_layer [lindex $tile_signal_layers 0] \
    -top_routing_layer [lindex $tile_signal_layers 1]

# =============================================================================
# Fill and checkpoint
# =============================================================================
filler_placement $filler_cells
global_connect
check_placement
check_stage
check_routing [report_file route_check.rpt]
save_checkpoint 8_route

# =============================================================================
# Routed timing
# =============================================================================
# Extraction drops the router's patches from the session, so it comes after
# the checkpoint. The ECO stage reads this SPEF.
extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
write_spef [flow_env FLOW_OUT]/8_route.spef
read_spef [flow_env FLOW_OUT]/8_route.spef
write_slack_summary [report_file route_wns.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded > [report_file route_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > [report_file route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file route_electrical.rpt]
