# =============================================================================
# vt_recover.tcl : swapped cells returned to their voltage after routing
# =============================================================================
# The threshold-voltage stage (vt_swap.tcl) swaps cells before routing, on
# slack that routing later moves by tens of picoseconds. This stage runs on
# the routed database with its extracted parasitics and sends each swapped
# cell that the routed timing does not need back to the voltage that it had
# in the clock-tree checkpoint. The twins share their footprint and pins, so
# no wire changes. Only the fill is placed again, because a filler takes
# the implant of its neighbours.
#
# Which cells: every cell of the faster voltage whose master in the
# clock-tree checkpoint had another voltage, on no clock network. Cells that
# already had the faster voltage there, and cells added later, keep theirs.
#
# Order: rounds by setup slack at SS, from the largest down. Each round
# times the design again and takes the candidates within window_ps of the
# largest slack left that are at or above the aim. They are tried one at a
# time: the cell is returned, and the swap is taken back when a pin that the
# cell can slow falls under the aim, or under the hold floor at FF. A cell
# taken back keeps the faster voltage and its dont-touch mark.
#
# Which pins: the cell's outputs and the drivers of its input nets. Every
# path whose delay the return changes passes one of them, the paths through
# the driver's other loads included, because the new input capacitance
# changes the driver's delay and slew. A pin that was already under the aim
# or the floor only must not get worse.

# Instance and master of every component of a checkpoint's DEF
proc vt_checkpoint_masters {def_path} {
    set masters [dict create]
    set channel [open $def_path r]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set masters $name $master
        }
    }
    close $channel
    if {![dict size $masters]} {
        error "vt_recover: no components in $def_path"
    }
    return $masters
}

# Leakage of the level's own cells at a corner (mW), macros left out.
# design_power gives internal, switching, leakage and total power of the
# design, then of each group in turn, macros fifth.
proc vt_level_leakage {corner} {
    set power [sta::design_power [sta::find_corner $corner]]
    return [expr {1000.0 * ([lindex $power 2] - [lindex $power 18])}]
}

# Threshold-voltage count, share, leakage and worst slacks of the level
proc vt_level_figures {fast_tag leakage_corner} {
    set block [ord::get_db_block]
    set fast [vt_cell_count $block $fast_tag]
    set counted [vt_counted_cells $block]
    return [dict create \
        cells         $fast \
        share_pct     [expr {100.0 * $fast / $counted}] \
        leakage_mw    [vt_level_leakage $leakage_corner] \
        setup_ss_ps   [worst_slack -max -corner SS] \
        hold_ff_ps    [worst_slack -min -corner FF]]
}

# Output pins of an instance and the driver pins or ports of its inputs
proc vt_reach_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend pins [get_pins $name]
            continue
        }
        if {![$iterm isInputSignal]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                lappend pins [get_ports [$port getName]]
            }
        }
    }
    return $pins
}

# Setup and hold slack of each pin (ps), an untimed pin as 1e30
proc vt_pin_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup]} { set setup 1e30 }
        if {![string is double -strict $hold]} { set hold 1e30 }
        lappend slacks [list $setup $hold]
    }
    return $slacks
}

# Worst setup slack through the outputs of an instance (ps)
proc vt_output_setup {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set setup [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $setup] && $setup < $worst} {
            set worst $setup
        }
    }
    return $worst
}

# The pin that a return sent under its bound: "setup", "hold" or ""
proc vt_return_fault {before after aim_ps hold_floor_ps} {
    foreach pin_before $before pin_after $after {
        lassign $pin_before setup_before hold_before
        lassign $pin_after setup_after hold_after
        if {$setup_after < min($aim_ps, $setup_before)} {
            return setup
        }
        if {$hold_after < min($hold_floor_ps, $hold_before)} {
            return hold
        }
    }
    return ""
}

# vt_recover FAST_VT AIM_PS WINDOW_PS HOLD_FLOOR_PS ROUNDS EARLIER_DEF
# Returns a dict of the counts of each round and of the whole stage.
proc vt_recover {fast_vt aim_ps window_ps hold_floor_ps rounds earlier_def} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set fast_tag [vt_tag $fast_vt]
    set earlier [vt_checkpoint_masters $earlier_def]

    # Candidates and their earlier twins
    set candidates [dict create]
    set on_clock 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp "^(.*)_ASAP7_75t_${fast_tag}\$" $master_name -> base]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
        set name [$inst getName]
        if {![dict exists $earlier $name]} continue
        if {![regexp {_ASAP7_75t_([A-Z]+)$} [dict get $earlier $name] -> earlier_tag]} continue
        if {$earlier_tag eq $fast_tag} continue
        if {[vt_on_clock_net $inst]} {
            incr on_clock
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_$earlier_tag]
        if {$twin eq "NULL"} {
            error "vt_recover: $name has no ${base}_ASAP7_75t_$earlier_tag"
        }
        dict set candidates $name [list $inst $twin]
    }
    set swapped [dict size $candidates]

    set setup_start [worst_slack -max]
    set hold_start [worst_slack -min]
    set returned [dict create]
    set kept_setup 0
    set kept_hold 0
    set round_counts {}

    for {set round 1} {$round <= $rounds} {incr round} {
        # Ranked by slack, ties by name, so that every run takes one order
        set ranked {}
        foreach name [lsort [dict keys $candidates]] {
            set setup [vt_output_setup [lindex [dict get $candidates $name] 0]]
            if {$setup >= $aim_ps} {
                lappend ranked [list $setup $name]
            }
        }
        if {![llength $ranked]} break
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set largest [lindex $ranked 0 0]
        set bound [expr {max($aim_ps, $largest - $window_ps)}]

        set tried 0
        set round_returned 0
        set round_setup 0
        set round_hold 0
        foreach entry $ranked {
            lassign $entry setup name
            if {$setup < $bound} break
            lassign [dict get $candidates $name] inst twin
            dict unset candidates $name
            incr tried

            set pins [vt_reach_pins $inst]
            set before [vt_pin_slacks $pins]
            set fast_master [$inst getMaster]
            $inst setDoNotTouch 0
            if {![$inst swapMaster $twin]} {
                error "vt_recover: $name cannot take [$twin getName]"
            }
            set fault [vt_return_fault $before [vt_pin_slacks $pins] $aim_ps $hold_floor_ps]

            # Taken back
            if {$fault ne ""} {
                $inst swapMaster $fast_master
                $inst setDoNotTouch 1
                if {$fault eq "setup"} {
                    incr round_setup
                } else {
                    incr round_hold
                }
                continue
            }
            dict set returned $name [$twin getName]
            incr round_returned
        }
        incr kept_setup $round_setup
        incr kept_hold $round_hold
        lappend round_counts $largest $tried $round_returned $round_setup $round_hold
    }

    # Bounds of the whole level
    set setup_end [worst_slack -max]
    set hold_end [worst_slack -min]
    if {$setup_end < min($aim_ps, $setup_start) - 0.01} {
        error "vt_recover: setup slack fell to $setup_end ps, under the aim of $aim_ps ps"
    }
    if {$hold_end < min($hold_floor_ps, $hold_start) - 0.01} {
        error "vt_recover: hold slack fell to $hold_end ps, under the floor of $hold_floor_ps ps"
    }
    foreach name [dict keys $returned] {
        if {[vt_on_clock_net [$block findInst $name]]} {
            error "vt_recover: $name, on a clock net, was changed"
        }
    }

    set by_tag [dict create]
    dict for {name master_name} $returned {
        regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> tag
        dict incr by_tag $tag
    }
    return [dict create \
        swapped      $swapped \
        on_clock     $on_clock \
        returned     [dict size $returned] \
        by_tag       $by_tag \
        kept_setup   $kept_setup \
        kept_hold    $kept_hold \
        untried      [dict size $candidates] \
        rounds       $round_counts]
}

# Units of the endpoints that the cells still on the faster voltage serve
proc vt_kept_units {fast_tag} {
    set units [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$fast_tag $master_name]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
        dict incr units [vt_unit $inst]
    }
    return $units
}

proc vt_report_line {channel name value} {
    if {[string is integer -strict $value]} {
        puts $channel [format "%-32s %12d" $name $value]
    } elseif {[string is double -strict $value]} {
        puts $channel [format "%-32s %12.[expr {abs($value) < 1.0 ? 4 : 1}]f" $name $value]
    } else {
        puts $channel [format "%-32s %12s" $name $value]
    }
}

proc vt_recover_report {path fast_vt settings result before after units} {
    set report [open $path w]
    puts $report "# Threshold-voltage return from $fast_vt, written by flow/common/vt_recover.tcl"
    vt_report_line $report from_vt $fast_vt
    dict for {name value} $settings {
        vt_report_line $report $name $value
    }
    set index 0
    foreach {largest tried returned setup hold} [dict get $result rounds] {
        incr index
        vt_report_line $report round${index}_largest_slack_ps [format %.1f $largest]
        vt_report_line $report round${index}_tried $tried
        vt_report_line $report round${index}_returned $returned
        vt_report_line $report round${index}_kept_for_setup $setup
        vt_report_line $report round${index}_kept_for_hold $hold
    }
    vt_report_line $report swapped_cells [dict get $result swapped]
    vt_report_line $report skipped_on_clock_nets [dict get $result on_clock]
    vt_report_line $report returned_cells [dict get $result returned]
    foreach tag [lsort [dict keys [dict get $result by_tag]]] {
        vt_report_line $report returned_to_$tag [dict get $result by_tag $tag]
    }
    vt_report_line $report kept_for_setup [dict get $result kept_setup]
    vt_report_line $report kept_for_hold [dict get $result kept_hold]
    vt_report_line $report left_untried [dict get $result untried]
    foreach {key prefix suffix format} [list \
        cells       ${fast_vt}_cells       ""    %d \
        share_pct   ${fast_vt}_share       _pct  %.2f \
        leakage_mw  leakage_TT             _mW   %.4f \
        setup_ss_ps setup_wns_SS           _ps   %.1f \
        hold_ff_ps  hold_wns_FF            _ps   %.1f] {
        puts $report [format "%-32s %12s" ${prefix}_before$suffix [format $format [dict get $before $key]]]
        puts $report [format "%-32s %12s" ${prefix}_after$suffix [format $format [dict get $after $key]]]
    }
    foreach unit [lsort [dict keys $units]] {
        vt_report_line $report "kept in $unit" [dict get $units $unit]
    }
    close $report
}
