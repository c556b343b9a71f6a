# =============================================================================
# cts.tcl : tile clock tree, scan enable tree and repair
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/tile/settings.tcl

set sdc [flow_env FLOW_SDC]
open_checkpoint 6_placed $sdc $repair_corners
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]

# =============================================================================
# Clock tree
# =============================================================================
# The kit's estimate for clock wires is 51 ohm/um, nearly three times that
# of M5, where the long wires of the tree run.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -sink_clustering_size $clock_leaf_fanout
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets count from the mean arrival of the tree from here on.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Repair at both corners
# =============================================================================
# scan_en gets its buffer tree here and in placement repair, because its
# input delay keeps it timed at speed.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
check_stage
save_checkpoint 7_cts

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
write_slack_summary [report_file cts_wns.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded > [report_file cts_setup.rpt]
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded > [report_file cts_hold.rpt]
report_clock_skew -corner SS > [report_file cts_skew.rpt]
report_clock_skew -corner FF >> [report_file cts_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file cts_electrical.rpt]

# Buffers and inverters in the tree that a port drives, through clock gates
proc buffer_tree_size {port} {
    set block [ord::get_db_block]
    set count 0
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName] -> kind]} continue
            if {$kind eq "ICG" && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {$kind ne "ICG"} {
                incr count
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $count
}

# Insertion delay is the mean arrival at the registers, which the top's tree
# takes as the tile's clock pin latency.
source /opt/signoff/sdc.tcl
set report [open [report_file cts_clock.rpt] w]
foreach corner $repair_corners {
    puts $report [format "%-28s %10.1f" insertion_delay_${corner}_ps [mean_clock_arrival clk $corner]]
}
puts $report [format "%-28s %10d" clock_buffers [buffer_tree_size clk]]
puts $report [format "%-28s %10d" scan_enable_buffers [buffer_tree_size $scan_enable_port]]
close $report
