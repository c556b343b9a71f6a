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
