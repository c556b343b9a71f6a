# =============================================================================
# clock_taps.tcl : clock arrivals and early SRAM clock taps
# =============================================================================

# Rising arrival at a pin in one corner, midway between early and late, in ps.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_taps: no rising clk arrival at $pin in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock arrival at the earliest of the registers that launch the most
# critical hold paths into an SRAM, and at the SRAM's own clock pin.
proc sram_latencies {macro corner} {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    with_output_to_variable text {
        report_checks -to $inputs -path_delay min -scenes $corner -format full \
            -group_path_count 40 -endpoint_path_count 1 -digits 3
    }
    set launch {}
    foreach {match register} [regexp -all -inline {Startpoint: (\S+)} $text] {
        lappend launch [rise_arrival $register/CLK $corner]
    }
    if {![llength $launch]} {
        error "clock_taps: no hold path into $macro in $corner"
    }
    return [list [tcl::mathfunc::min {*}$launch] [rise_arrival $macro/clk $corner]]
}

# Lead of each SRAM's clock on its earliest driver at both corners
proc write_sram_leads {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-40s %-6s %12s %12s %10s" sram corner drivers_ps macro_ps lead_ps]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        foreach corner {SS FF} {
            lassign [sram_latencies [$inst getName] $corner] launch capture
            puts $report [format "%-40s %-6s %12.1f %12.1f %10.1f" [$inst getName] $corner \
                $launch $capture [expr {$launch - $capture}]]
        }
    }
    close $report
}

# Clock arrival at each tile's clock pin against the mean at the top's own
# registers. The difference should match the tile's insertion delay.
proc write_tile_clocks {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-24s %-6s %12s %12s %12s" tile corner pin_ps registers_ps early_ps]
    foreach inst [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "vdiv_tile" ? [$inst getName] : [continue]}
    }]] {
        foreach corner {SS FF} {
            set pin [rise_arrival $inst/clk $corner]
            set mean [mean_clock_arrival clk $corner]
            puts $report [format "%-24s %-6s %12.1f %12.1f %12.1f" $inst $corner $pin $mean [expr {$mean - $pin}]]
        }
    }
    close $report
}

# =============================================================================
# Candidate taps
# =============================================================================
# Nets of the tree above the registers, that is nets driven by a clock
# buffer or by the clk port, with the location of their driver in microns.
proc tree_nets {root_net} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set found {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set child [$output getNet]
            if {$child eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend found [list $child [$inst getName]/Y [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
            lappend queue $child
        }
    }
    return $found
}

# Cost of a tap that clocks the gate this many ps after the aim
proc tap_cost {late} {
    return [expr {$late > 0 ? $late : -0.5 * $late}]
}

# Moves an SRAM's clock gate to the tree net that best gives the macro the
# clock ahead of its drivers by the given lead. Only nets within reach of
# the gate are taken.
proc tap_early {macro lead corner reach} {
    global top_tap_tolerance
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set sram [$block findInst $macro]

    # The tree may have put a buffer between the gate and the macro, which
    # stays: the gate alone drives the macro's clock pin too slowly.
    set gate ""
    set net [[$sram findITerm clk] getNet]
    while {$gate eq "" && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $driver
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$gate eq ""} {
        error "clock_taps: $macro has no clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    set gate_name [$gate getName]

    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {double($gate_x) / $unit}]
    set gate_y [expr {double($gate_y) / $unit}]
    set candidates {}
    foreach candidate [tree_nets [$block findNet clk]] {
        lassign $candidate net driver x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance <= $reach} {
            lappend candidates [list $net $driver $distance]
        }
    }

    # The gate's own delay moves with its new wire, so the choice is
    # measured again and corrected twice at most. A lead short of the aim
    # costs twice what the same excess costs, because the write data has
    # setup slack to spare and a short lead costs hold buffers.
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        lassign [sram_latencies $macro $corner] launch capture
        set shortfall [expr {$capture - ($launch - $lead)}]
        if {abs($shortfall) < $top_tap_tolerance} break
        set wanted [expr {[rise_arrival $gate_name/CLK $corner] - $shortfall}]
        set best ""
        set best_cost [tap_cost $shortfall]
        foreach candidate $candidates {
            lassign $candidate net driver distance
            if {$net eq [$gate_clock getNet]} continue
            # Each 10 um of new wire costs about a picosecond at the gate.
            set arrival [expr {[rise_arrival $driver $corner] + $distance / 10.0}]
            set cost [tap_cost [expr {$arrival - $wanted}]]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        if {$best eq ""} break
        $gate_clock disconnect
        $gate_clock connect $best
        estimate_parasitics -placement
    }
    lassign [sram_latencies $macro $corner] launch capture
    return [list $macro [expr {$launch - $capture}] [[$gate_clock getNet] getName]]
}

# =============================================================================
# Operand pin registers
# =============================================================================
# The clock gate above a register's clock pin, through the buffers that
# the tree put below the gate.
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clock gates of the registers that the named input buses load first,
# each with its registers.
proc port_register_gates {patterns} {
    set block [ord::get_db_block]
    set gates [dict create]
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        foreach flop [fanout_flops [$bterm getNet] 2] {
            set gate [clock_gate_above [$flop findITerm CLK]]
            if {$gate eq ""} {
                error "clock_taps: [$flop getName] has no clock gate"
            }
            dict lappend gates [$gate getName] [$flop getName]
        }
    }
    dict for {gate flops} $gates {
        dict set gates $gate [lsort -unique $flops]
    }
    return $gates
}

proc mean_register_arrival {flops corner} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [rise_arrival $flop/CLK $corner]}]
    }
    return [expr {$sum / [llength $flops]}]
}

# Moves each pin register gate to the tree net that clocks its registers
# the given lead ahead of the mean arrival of all registers. The input
# budgets count from that mean, so a pin register clocked later than it
# loses the difference and both derates from its hold check.
proc tap_pin_gates {patterns lead corner reach} {
    global top_tap_tolerance
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set tree [tree_nets [$block findNet clk]]

    set moves {}
    dict for {gate_name flops} [port_register_gates $patterns] {
        set gate [$block findInst $gate_name]
        set gate_clock [$gate findITerm CLK]
        lassign [$gate getLocation] gate_x gate_y
        set gate_x [expr {double($gate_x) / $unit}]
        set gate_y [expr {double($gate_y) / $unit}]
        set before [mean_register_arrival $flops $corner]
        set mean_before [mean_clock_arrival clk $corner]

        # Measured again after each move, since the gate's delay changes
        # with its new wire and the mean moves with the registers.
        for {set attempt 0} {$attempt < 3} {incr attempt} {
            set shortfall [expr {[mean_register_arrival $flops $corner] - ([mean_clock_arrival clk $corner] - $lead)}]
            if {abs($shortfall) < $top_tap_tolerance} break
            set wanted [expr {[rise_arrival $gate_name/CLK $corner] - $shortfall}]
            set best ""
            set best_cost [expr {abs($shortfall)}]
            foreach candidate $tree {
                lassign $candidate net driver x y
                if {$net eq [$gate_clock getNet]} continue
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$distance > $reach} continue
                # Each 10 um of new wire costs about a picosecond at the gate.
                set cost [expr {abs([rise_arrival $driver $corner] + $distance / 10.0 - $wanted)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $net
                }
            }
            if {$best eq ""} break
            $gate_clock disconnect
            $gate_clock connect $best
            estimate_parasitics -placement
        }
        lappend moves [list $gate_name [llength $flops] $mean_before $before \
            [mean_clock_arrival clk $corner] [mean_register_arrival $flops $corner] [[$gate_clock getNet] getName]]
    }
    return $moves
}
