# =============================================================================
# vt_swap.tcl : threshold-voltage swap by slack
# =============================================================================
# Synthesis and repair choose cells from FLOW_VT alone. This stage then moves
# cells on setup-critical paths to a faster threshold voltage of the kit
# (FLOW_VT_SWAP) with the same footprint, by swapping the master in place:
# no cell moves and no wire changes.
#
# Which cells: every logic cell that has a twin in the faster voltage, on
# no clock network, whose output lies on a path with less setup slack at SS
# than vt_swap_slack_ps, and whose output keeps at least vt_hold_guard_ps of
# hold slack at FF. Flip-flops, clock gates, taps and fill keep their
# voltage. Cells are taken worst slack first.
#
# Kept: a swapped cell is marked dont-touch, because later repair may not
# choose the faster voltage and would otherwise resize the cell back to a
# slower one. In the first 1.0 GHz run the routing stage's repair did so to
# 724 of 1,116 swapped cells. Repair still buffers the cell's nets.
#
# How many: at most vt_swap_cap_pct of the level's cells, fill, tap and
# decap cells left out, as the specification counts its cap. Later stages
# only add cells of FLOW_VT, so the share can only fall after this stage.
#
# The fast corner: a faster cell takes hold slack. The stage runs with the
# clock tree built, so the guard reads hold at FF with the tree's real
# skew, and cells on paths with little hold slack stay as they are. The
# stage reports hold at FF before and after, and the routing stage repairs
# hold as before, with the faster voltage barred.
#
# The swap runs in rounds, worst paths first. Each round takes only the
# candidates within vt_swap_window_ps of the worst slack, swaps them and
# times the design again, so a cell is swapped only while its path is still
# among the worst and below the target after the swaps of the rounds before.
# Taking every cell below the target at once would also swap cells on paths
# that the first swaps already lift.

# The faster twin of a master, or "" when the kit has none
proc vt_twin {master_name to_tag} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to_tag]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Cells that the cap counts: fill, tap and decap cells and macros left out
proc vt_counted_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr count
    }
    return $count
}

# Cells of a threshold voltage, by the kit's name suffix
proc vt_cell_count {block tag} {
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[string match *_ASAP7_75t_$tag $name]} {
            incr count
        }
    }
    return $count
}

# The unit that a swapped cell serves: the first level of the name of the
# endpoint of its worst setup path at SS, such as u_eng[2] in the tile or
# u_dispatch at the top. Synthesis flattens each level, so the cell's own
# name tells nothing. Endpoints outside any u_ unit are the level's own
# registers and ports.
proc vt_unit {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set path [lindex [find_timing_paths -through $pin -path_delay max -corner SS] 0]
        if {$path eq ""} continue
        set endpoint [string map {\\ ""} [get_full_name [$path pin]]]
        if {[regexp {^(u_[A-Za-z0-9_]+(\[[0-9]+\])?)[./]} $endpoint -> unit]} {
            return $unit
        }
        return "level registers and ports"
    }
    return "not traced"
}

# Whether an instance drives or loads a net of a clock tree. The tree
# builder marks its nets as clock nets; the timer's is_clock property of a
# pin is no guide here, since it let 36 of the tile's clock buffers through
# in an early run.
proc vt_on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Worst setup and hold slack through the outputs of an instance (ps)
proc vt_output_slacks {inst} {
    set setup ""
    set hold ""
    if {[vt_on_clock_net $inst]} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_clock]} {
            return {}
        }
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        if {$setup eq "" || $pin_setup < $setup} { set setup $pin_setup }
        if {$hold eq "" || $pin_hold < $hold} { set hold $pin_hold }
    }
    if {$setup eq "" || ![string is double -strict $setup] || ![string is double -strict $hold]} {
        return {}
    }
    return [list $setup $hold]
}

# vt_swap TO_VT SLACK_PS WINDOW_PS CAP_PCT HOLD_GUARD_PS ROUNDS REPORT
# Returns the number of cells swapped.
proc vt_swap {to_vt slack_ps window_ps cap_pct hold_guard_ps rounds report_path} {
    set block [ord::get_db_block]
    set to_tag [vt_tag $to_vt]
    set counted [vt_counted_cells $block]
    set already [vt_cell_count $block $to_tag]
    set cap [expr {int(floor($counted * $cap_pct / 100.0))}]

    set setup_before [worst_slack -max -corner SS]
    set tns_before [total_negative_slack -max -corner SS]
    set hold_before [worst_slack -min -corner FF]

    set swapped {}
    set held_by_hold 0
    set round_counts {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set room [expr {$cap - $already - [llength $swapped]}]
        if {$room <= 0} break
        set worst [worst_slack -max -corner SS]
        if {$worst >= $slack_ps} break
        set bound [expr {min($slack_ps, $worst + $window_ps)}]
        set candidates {}
        set held_by_hold 0
        foreach inst [$block getInsts] {
            set twin [vt_twin [[$inst getMaster] getName] $to_tag]
            if {$twin eq ""} continue
            set slacks [vt_output_slacks $inst]
            if {![llength $slacks]} continue
            lassign $slacks setup hold
            if {$setup >= $bound} continue
            if {$hold < $hold_guard_ps} {
                incr held_by_hold
                continue
            }
            lappend candidates [list $setup $inst $twin]
        }
        if {![llength $candidates]} break
        set chosen [lrange [lsort -real -index 0 $candidates] 0 [expr {$room - 1}]]
        foreach entry $chosen {
            lassign $entry setup inst twin
            if {![$inst swapMaster $twin]} {
                error "vt_swap: [$inst getName] cannot take [$twin getName]"
            }
            $inst setDoNotTouch 1
            lappend swapped [$inst getName]
        }
        lappend round_counts $worst [llength $candidates] [llength $chosen] $held_by_hold
    }

    set setup_after [worst_slack -max -corner SS]
    set tns_after [total_negative_slack -max -corner SS]
    set hold_after [worst_slack -min -corner FF]
    foreach name $swapped {
        if {[vt_on_clock_net [$block findInst $name]]} {
            error "vt_swap: $name, on a clock net, was swapped"
        }
    }
    set total_fast [vt_cell_count $block $to_tag]
    if {$total_fast > $cap} {
        error "vt_swap: $total_fast $to_vt cells pass the cap of $cap"
    }

    set units [dict create]
    foreach name $swapped {
        dict incr units [vt_unit [$block findInst $name]]
    }

    set report [open $report_path w]
    puts $report "# Threshold-voltage swap to $to_vt, written by flow/common/vt_swap.tcl"
    puts $report [format "%-32s %12s" to_vt $to_vt]
    puts $report [format "%-32s %12.1f" swap_slack_ps $slack_ps]
    puts $report [format "%-32s %12.1f" swap_window_ps $window_ps]
    puts $report [format "%-32s %12d" rounds_allowed $rounds]
    puts $report [format "%-32s %12.1f" hold_guard_ps $hold_guard_ps]
    puts $report [format "%-32s %12.1f" cap_pct $cap_pct]
    puts $report [format "%-32s %12d" counted_cells $counted]
    puts $report [format "%-32s %12d" cap_cells $cap]
    set index 0
    foreach {worst found chosen kept} $round_counts {
        incr index
        puts $report [format "%-32s %12.1f" round${index}_setup_wns_ps $worst]
        puts $report [format "%-32s %12d" round${index}_in_window $found]
        puts $report [format "%-32s %12d" round${index}_kept_for_hold $kept]
        puts $report [format "%-32s %12d" round${index}_swapped $chosen]
    }
    puts $report [format "%-32s %12d" last_round_kept_for_hold $held_by_hold]
    puts $report [format "%-32s %12d" swapped_cells [llength $swapped]]
    puts $report [format "%-32s %12d" ${to_vt}_cells $total_fast]
    puts $report [format "%-32s %12.2f" ${to_vt}_share_pct [expr {100.0 * $total_fast / $counted}]]
    puts $report [format "%-32s %12.1f" setup_wns_SS_before_ps $setup_before]
    puts $report [format "%-32s %12.1f" setup_wns_SS_after_ps $setup_after]
    puts $report [format "%-32s %12.1f" setup_tns_SS_before_ps $tns_before]
    puts $report [format "%-32s %12.1f" setup_tns_SS_after_ps $tns_after]
    puts $report [format "%-32s %12.1f" hold_wns_FF_before_ps $hold_before]
    puts $report [format "%-32s %12.1f" hold_wns_FF_after_ps $hold_after]
    foreach unit [lsort [dict keys $units]] {
        puts $report [format "%-32s %12d" "unit $unit" [dict get $units $unit]]
    }
    close $report
    return [llength $swapped]
}
