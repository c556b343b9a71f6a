# =============================================================================
# eco.tcl : routed timing repair of vdiv_top by incremental routing
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

set out [flow_env FLOW_OUT]
set ::clock_tree_built 1
open_top_checkpoint [flow_env FLOW_ROUTED 5_route] [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $top_signal_layers -]
read_spef $out/[flow_env FLOW_ROUTED 5_route].spef

# Hold counts as missed below the repair margin, because sign-off's
# extraction reads some ends up to 3 ps worse than the routing stage's: a
# route left at +0.0 ps read -0.05 ps at FF in sign-off.
proc routed_misses {} {
    global top_hold_margin
    set misses {}
    if {[worst_slack -max] < 0} {
        lappend misses setup
    }
    if {[worst_slack -min] < $top_hold_margin} {
        lappend misses hold
    }
    with_output_to_variable electrical {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    if {[regexp {VIOLATED} $electrical]} {
        lappend misses electrical
    }
    return $misses
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

set before [routed_misses]
write_slack_summary [report_file eco_before.rpt]
set changed_nets 0
set hold_buffers 0

# =============================================================================
# Repair round
# =============================================================================
# A routed design that meets every check, with the hold margin in hand, is
# written out as it was read.
if {[llength $before]} {
    remove_fillers
    set start [cell_states]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin [flow_env FLOW_ROUTE_MARGIN 0]
    lassign [repair_hold] hold_buffers sram_hold_inputs
    detailed_placement

    # Every net on a new, resized or moved cell is routed again.
    set block [ord::get_db_block]
    set nets [dict create]
    dict for {name state} [cell_states] {
        if {[dict exists $start $name] && [dict get $start $name] eq $state} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set changed_nets [dict size $nets]
    global_route -end_incremental
    detailed_route \
        -output_drc [report_file eco_drc.rpt] \
        -bottom_routing_layer [lindex $top_signal_layers 0] \
        -top_routing_layer [lindex $top_signal_layers 1]
    filler_placement $top_filler_cells
    global_connect
}

# =============================================================================
# Checkpoint and final database
# =============================================================================
check_placement
check_stage
save_checkpoint 6_eco

set final $out/final
file mkdir $final
write_db $final/vdiv_top.odb
write_def $final/vdiv_top.def
write_verilog -remove_cells [concat $top_tap_cell $top_filler_cells] $final/vdiv_top.v

set after $before
if {$changed_nets} {
    extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
    write_spef $out/6_eco.spef
    read_spef $out/6_eco.spef
    set after [routed_misses]
}
write_slack_summary [report_file eco_after.rpt]
set report [open [report_file eco.rpt] w]
puts $report [format "%-20s %s" misses_before [expr {[llength $before] ? [join $before ,] : "none"}]]
puts $report [format "%-20s %s" misses_after [expr {[llength $after] ? [join $after ,] : "none"}]]
puts $report [format "%-20s %d" nets_rerouted $changed_nets]
puts $report [format "%-20s %d" hold_buffers $hold_buffers]
close $report
