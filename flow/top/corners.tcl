# =============================================================================
# corners.tcl : two-corner sessions and figures of vdiv_top
# =============================================================================

# Both corners are loaded for repair, with the macros' views from
# FLOW_MACRO_LIBS_SS and FLOW_MACRO_LIBS_FF. The SRAM has a typical view
# only, which both take.
proc open_top_checkpoint {name sdc} {
    open_checkpoint $name $sdc {SS FF}
    router_top_options
    read_top_parasitics
}

# Setup at SS and hold at FF, in ns. The SDC counts in ps.
proc corner_slacks {} {
    return [list \
        setup_wns_ns [expr {[worst_slack -max -corner SS] / 1000.0}] \
        setup_tns_ns [expr {[total_negative_slack -max -corner SS] / 1000.0}] \
        hold_wns_ns  [expr {[worst_slack -min -corner FF] / 1000.0}] \
        hold_tns_ns  [expr {[total_negative_slack -min -corner FF] / 1000.0}]]
}

proc write_figures {file figures} {
    set report [open $file w]
    foreach {name value} $figures {
        if {[string is integer -strict $value]} {
            puts $report [format "%-32s %12d" $name $value]
        } elseif {[string is double -strict $value]} {
            puts $report [format "%-32s %12.4f" $name $value]
        } else {
            puts $report [format "%-32s %12s" $name $value]
        }
    }
    close $report
}

# Buffers, sinks and the largest fanout of the buffer tree under a net
proc buffer_tree {net} {
    set buffers 0
    set sinks 0
    set widest 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    return [list $buffers $sinks $widest]
}

proc count_cells {block} {
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
    }
    return $cells
}

# The instance that drives each SRAM input pin
proc sram_input_drivers {srams} {
    set block [ord::get_db_block]
    set drivers {}
    foreach macro $srams {
        foreach iterm [[$block findInst $macro] getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [[$candidate getInst] getName]
                    }
                }
            }
            dict set drivers $macro/[[$iterm getMTerm] getName] $driver
        }
    }
    return $drivers
}

# Router options of its own, when the make include names a hook file
set router_hold_options {}
proc router_top_options {} {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Hold repair with the kit's delay cells allowed. Returns the cells it
# added and the SRAM inputs that it gave a new driver.
proc repair_hold {} {
    global top_hold_cells top_hold_margin top_hold_percent router_hold_options
    set block [ord::get_db_block]
    set srams [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [$inst getName] : [continue]}
    }]
    unset_dont_use [get_lib_cells $top_hold_cells]
    bar_swap_vts
    set cells_before [count_cells $block]
    set drivers_before [sram_input_drivers $srams]

    repair_timing -hold -hold_margin $top_hold_margin -max_buffer_percent $top_hold_percent {*}$router_hold_options

    set sram_inputs 0
    dict for {pin driver} [sram_input_drivers $srams] {
        if {[dict get $drivers_before $pin] ne $driver} {
            incr sram_inputs
        }
    }
    return [list [expr {[count_cells $block] - $cells_before}] $sram_inputs]
}
