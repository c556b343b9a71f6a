# =============================================================================
# cts.tcl : clock trees, SRAM taps and timing repair of vdiv_top
# =============================================================================
source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/clock_taps.tcl
source flow/common/scan.tcl
source flow/top/stitch.tcl

open_top_checkpoint 3_place [flow_env FLOW_SDC]
set_routing_layers -signal [join $top_signal_layers -]
set_wire_rc -clock -layer $top_clock_layer

set block [ord::get_db_block]

set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [$inst getName] : [continue]}
}]

# =============================================================================
# Trees
# =============================================================================
# Both clocks get buffer trees, ring_clk its own. The tiles' clock pins are
# sinks whose Liberty gives their insertion delay, which the tree takes off
# their arrival so that tile and band registers are clocked together.
set cells_before_tree [count_cells $block]
set_cts_config -buf_list $top_clock_buffers -root_buf $top_clock_root
clock_tree_synthesis -sink_clustering_size $top_clock_cluster
set_propagated_clock [all_clocks]
set clock_buffers [expr {[count_cells $block] - $cells_before_tree}]

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints [flow_env FLOW_SDC]
estimate_parasitics -placement

# =============================================================================
# Operand pin register taps
# =============================================================================
# The operand inputs have a hold bound of zero at the mean arrival. Their
# pin registers' gates take taps higher in the tree, so that the registers
# are clocked a little ahead of that mean.
set pin_taps [tap_pin_gates {op_a* op_b*} $top_pin_clock_lead FF $top_pin_tap_reach]
estimate_parasitics -placement

# =============================================================================
# SRAM taps
# =============================================================================
# The macros want 50 ps of hold on their 264 inputs, and the write data has
# far more setup slack than that. Each SRAM's clock gate moves up the tree
# until the macro is clocked ahead of the registers that drive it, in place
# of a hold buffer on every input.
set sram_before {}
foreach macro $srams {
    lassign [sram_latencies $macro FF] launch capture
    dict set sram_before $macro [expr {$launch - $capture}]
}

set taps {}
foreach macro $srams {
    lappend taps [tap_early $macro $top_sram_clock_lead FF $top_sram_tap_reach]
}
estimate_parasitics -placement

# =============================================================================
# Scan order
# =============================================================================
set reordered [reorder_chains_by_clock $top_lanes]
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
# Setup is repaired at the slow corner and hold at the fast one, with both
# loaded.
repair_design
repair_timing -setup

# Port hold before repair
set operand_inputs [get_ports {op_a* op_b* op_valid op_opcode* op_width* op_tag* res_credit}]
report_checks -path_delay min -scenes FF -from $operand_inputs -group_path_count 5 \
    -format full_clock_expanded > [report_file cts_port_hold.rpt]

# About 1,000 operand pins have a hold bound of zero at the mean clock
# arrival, and many band registers load the next stage's register across
# differently gated branches with no logic between, so hold repair needs
# several thousand cells here.
lassign [repair_hold] hold_buffers sram_hold_inputs

detailed_placement
check_placement

# =============================================================================
# Checkpoint and reports
# =============================================================================
save_checkpoint 4_cts

estimate_parasitics -placement
report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > [report_file cts_setup.rpt]
report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    > [report_file cts_hold.rpt]
report_clock_skew -setup > [report_file cts_skew.rpt]
report_clock_skew -hold >> [report_file cts_skew.rpt]

lassign [buffer_tree [[$block findBTerm $top_scan_enable] getNet]] scan_buffers scan_sinks scan_fanout
set figures [concat [corner_slacks] [list \
    cells              [count_cells $block] \
    clock_buffers      $clock_buffers \
    reordered_flops    $reordered \
    hold_buffers       $hold_buffers \
    sram_hold_inputs   $sram_hold_inputs \
    scan_en_buffers    $scan_buffers \
    scan_en_sinks      $scan_sinks \
    scan_en_fanout     $scan_fanout]]
write_figures [report_file cts.rpt] $figures

write_sram_leads [report_file cts_sram.rpt]
write_tile_clocks [report_file cts_tiles.rpt]
set report [open [report_file cts_pin_taps.rpt] w]
puts $report [format "%-44s %6s %12s %12s %12s %12s  %s" gate flops mean_before_ps regs_before_ps mean_after_ps regs_after_ps tap]
foreach tap $pin_taps {
    lassign $tap gate flops mean_before before mean_after after net
    puts $report [format "%-44s %6d %12.1f %12.1f %12.1f %12.1f  %s" $gate $flops $mean_before $before $mean_after $after $net]
}
close $report

set report [open [report_file cts_taps.rpt] w]
puts $report [format "%-40s %12s %12s  %s" sram tree_lead_ps tap_lead_ps tap]
foreach tap $taps {
    lassign $tap macro lead net
    puts $report [format "%-40s %12.1f %12.1f  %s" $macro [dict get $sram_before $macro] $lead $net]
}
close $report
