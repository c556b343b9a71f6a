# =============================================================================
# checks.tcl : stage checks on endpoints, placement and supplies
# =============================================================================

# Stops the stage on an unconstrained endpoint or other timing setup fault,
# an unplaced cell, a macro outside the core or a supply pin left open.
proc check_stage {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}

    with_output_to_variable setup { check_setup -verbose }
    if {[string trim $setup] ne ""} {
        lappend faults "timing setup:\n$setup"
    }

    set unplaced 0
    set open_supplies 0
    set stray_macros {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supplies
            }
        }
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                lappend stray_macros [$inst getName]
            }
        }
    }
    if {$unplaced} {
        lappend faults "$unplaced cells unplaced"
    }
    if {$open_supplies} {
        lappend faults "$open_supplies supply pins unconnected"
    }
    if {[llength $stray_macros]} {
        lappend faults "macros outside the core: $stray_macros"
    }

    if {[llength $faults]} {
        error "check_stage: [join $faults {; }]"
    }
    puts "check_stage: endpoints, placement and supplies clean"
}

# -----------------------------------------------------------------------------
# Slack summary
# -----------------------------------------------------------------------------
# Setup at SS and hold at FF, in ns, beside the cell count and utilization.
# The SDC counts in ps.
proc write_slack_summary {file {setup_corner SS} {hold_corner FF}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }

    set report [open $file w]
    puts $report [format "%-20s %10.3f" setup_wns_ns [expr {min(0.0, [worst_slack -max -corner $setup_corner]) / 1000.0}]]
    puts $report [format "%-20s %10.3f" setup_tns_ns [expr {[total_negative_slack -max -corner $setup_corner] / 1000.0}]]
    puts $report [format "%-20s %10.3f" setup_slack_ns [expr {[worst_slack -max -corner $setup_corner] / 1000.0}]]
    puts $report [format "%-20s %10.3f" hold_wns_ns [expr {min(0.0, [worst_slack -min -corner $hold_corner]) / 1000.0}]]
    puts $report [format "%-20s %10.3f" hold_tns_ns [expr {[total_negative_slack -min -corner $hold_corner] / 1000.0}]]
    puts $report [format "%-20s %10.3f" hold_slack_ns [expr {[worst_slack -min -corner $hold_corner] / 1000.0}]]
    puts $report [format "%-20s %10d" cells $cells]
    puts $report [format "%-20s %10.1f" cell_area_um2 $cell_area]
    puts $report [format "%-20s %10.2f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
    close $report
}

# -----------------------------------------------------------------------------
# Routing check
# -----------------------------------------------------------------------------
# The router's own rule check over the finished wiring and fill. Any
# violation stops the stage.
proc check_routing {file} {
    drt::check_drc -output_file $file
    set report [open $file]
    set count [regexp -all {violation type} [read $report]]
    close $report
    if {$count} {
        error "check_routing: $count violations in $file"
    }
    puts "check_routing: no violations"
}
