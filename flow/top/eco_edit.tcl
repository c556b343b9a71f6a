# =============================================================================
# eco_edit.tcl : netlist, placement and scan edits of a routed ECO
# =============================================================================

set ::eco_new_insts {}
set ::eco_new_registers {}
set ::eco_touched [dict create]
set ::eco_all_touched [dict create]
set ::eco_routed_insts 0
set ::eco_targets [dict create]
set ::eco_lost_loads {}

# -----------------------------------------------------------------------------
# Names and nets
# -----------------------------------------------------------------------------
# The database keeps the brackets of register names escaped, as synthesis
# wrote them.
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed database"
    }
    return $inst
}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] $net
        dict set ::eco_all_touched [$net getName] 1
    }
}

proc eco_connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# A patch word: {new NAME}, {pin INSTANCE PIN}, {port NAME} or {net NAME}
proc eco_net {word} {
    set block [ord::get_db_block]
    lassign $word kind first second
    switch -- $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
            }
        }
        pin {
            set iterm [[eco_inst $first] findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[string map {[ _ ] _ . _ $ _} $first]_$second"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} {
                error "eco: no port $first"
            }
            set net [$bterm getNet]
        }
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                error "eco: no net $first in the routed database"
            }
        }
        default {
            error "eco: unknown patch word $word"
        }
    }
    return $net
}

# -----------------------------------------------------------------------------
# Patch commands
# -----------------------------------------------------------------------------
proc eco_cell {name master_name connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin word} $connections {
        eco_connect [$inst findITerm $pin] [eco_net $word]
    }
    lappend ::eco_new_insts $inst
    return $inst
}

# Synthesis gives a DFFHQN, which the layout takes as its scan twin
proc eco_register {name master_name d_word qn_word clock_word} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> size tag]} {
        error "eco: register $name is a $master_name"
    }
    set inst [eco_cell [eco_db_name $name] SDFHx${size}_ASAP7_75t_$tag [list D $d_word QN $qn_word]]
    lappend ::eco_new_registers [list $inst $clock_word]
    return $inst
}

proc eco_sink {name pin word} {
    set iterm [[eco_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_lost_loads $old
    }
    eco_connect $iterm [eco_net $word]
}

proc eco_port {name word} {
    error "eco: the patch changes output port $name, which this stage does not take"
}

# Start cells left with no load by a changed end, and the cones behind them
proc eco_sweep {} {
    set removed {}
    set queue $::eco_lost_loads
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[$net getBTerms] ne ""} continue
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|vdiv_tile|fakeram|TAP|FILLER)} $master]} continue
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                eco_touch $input
                lappend queue $input
            }
        }
        lappend removed [list [$inst getName] $master]
        odb::dbInst_destroy $inst
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
    }
    return $removed
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
proc eco_cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

proc eco_is_new {inst} {
    return [expr {[lsearch -exact $::eco_new_insts $inst] >= 0}]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell stands at the mean of the cells that drive its inputs, taken
# in order from the start cells on, so that logic sits by what it reads and a
# new register by the logic that it samples. Nets of more than 40 pins (clock,
# reset, scan enable) do not count, nor do scan and clock pins. A cell inside a
# loop is placed by those of its inputs that are known.
proc eco_input_sources {inst} {
    set sources {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [list inst [$other getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set driver [list point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        if {$driver ne ""} {
            lappend sources $driver
        }
    }
    return $sources
}

proc eco_place_targets {} {
    set position [dict create]
    foreach inst $::eco_new_insts {
        dict set position $inst ""
    }
    set waiting $::eco_new_insts
    set relaxed 0
    while {[llength $waiting]} {
        set next {}
        set progress 0
        foreach inst $waiting {
            set points {}
            set unknown 0
            foreach source [eco_input_sources $inst] {
                lassign $source kind object
                if {$kind eq "point"} {
                    lappend points $object
                } elseif {![dict exists $position $object]} {
                    lappend points [eco_centre $object]
                } elseif {[dict get $position $object] ne ""} {
                    lappend points [dict get $position $object]
                } else {
                    incr unknown
                }
            }
            if {($unknown && !$relaxed) || ![llength $points]} {
                lappend next $inst
                continue
            }
            dict set position $inst [eco_mean $points]
            set progress 1
        }
        if {!$progress} {
            if {$relaxed} {
                error "eco: [llength $next] new cells have no placed input"
            }
            set relaxed 1
        } else {
            set relaxed 0
        }
        set waiting $next
    }
    foreach inst $::eco_new_insts {
        lassign [dict get $position $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set ::eco_targets $inst [$inst getLocation]
    }
}

# Legalizes the new cells. A cell that lands farther than the limit from its
# start point, because the rows around it are full, goes back there, and the
# window of filler taken out around it doubles, for up to three passes.
# Returns the filler taken out.
proc eco_legalize_near {window_um rows limit_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $::eco_new_insts {
        if {![dict exists $::eco_targets $inst]} {
            dict set ::eco_targets $inst [$inst getLocation]
        }
    }
    set out [eco_free_sites $window_um $rows]

    # A free site on each side of a new cell eases the router's way into its
    # pins. Without it the router ripped up and routed again 235 nets beside
    # the 922 that the ECO touched at 1.0 GHz, and 129 with it; two sites
    # gave 146.
    set_placement_padding -instances [lmap inst $::eco_new_insts {get_cells [string map {\\ ""} [$inst getName]]}] -left 1 -right 1
    detailed_placement
    for {set pass 0} {$pass < 3} {incr pass} {
        set far {}
        foreach inst $::eco_new_insts {
            if {![dict exists $::eco_targets $inst]} continue
            if {[eco_displacement $inst] > $limit_um * $dbu} {
                lappend far $inst
            }
        }
        if {![llength $far]} break
        set window_um [expr {$window_um * 2}]
        set rows [expr {$rows * 2}]
        foreach inst $far {
            $inst setLocation {*}[dict get $::eco_targets $inst]
        }
        lappend out {*}[eco_free_sites $window_um $rows $far]
        detailed_placement
    }
    return $out
}

proc eco_displacement {inst} {
    lassign [dict get $::eco_targets $inst] x0 y0
    lassign [$inst getLocation] x y
    return [expr {abs($x - $x0) + abs($y - $y0)}]
}

proc eco_mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $points]
    return [list [expr {round(double($sum_x) / $count)}] [expr {round(double($sum_y) / $count)}]]
}

# Filler within the window of each new cell is taken out, so that the
# legalizer finds free sites beside it. Returns name, cell, place and
# orientation of each filler taken out.
proc eco_free_sites {window_um rows {insts ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half_x [expr {round($window_um * $dbu)}]
    set row_height [[lindex [$block getRows] 0] getSite]
    set half_y [expr {$rows * [$row_height getHeight]}]
    set boxes {}
    if {$insts eq ""} {
        set insts $::eco_new_insts
    }
    foreach inst $insts {
        lassign [eco_centre $inst] x y
        lappend boxes [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
    }
    set out {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} continue
        lassign [eco_centre $inst] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend out [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $out
}

proc eco_lock_start_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_new $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Start cells, restored filler included, return to PLACED
proc eco_unlock {start_cells} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Filler taken out goes back under its own name wherever no new cell now
# stands. Returns the names put back.
proc eco_restore_fill {fill_out} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set boxes {}
    foreach inst $::eco_new_insts {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set back {}
    foreach entry $fill_out {
        lassign $entry name master_name location orient
        if {[$block findInst $name] ne "NULL"} continue
        set master [$db findMaster $master_name]
        lassign $location x0 y0
        set x1 [expr {$x0 + [$master getWidth]}]
        set y1 [expr {$y0 + [$master getHeight]}]
        set clear 1
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus LOCKED
        lappend back $name
    }
    return $back
}

# -----------------------------------------------------------------------------
# Clock and scan enable
# -----------------------------------------------------------------------------
# Nets of a buffer tree below a net that drive anything but a buffer or an
# inverter. Clock gates end the walk.
proc eco_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set ends 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                incr ends
            }
        }
        if {$ends} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc eco_distance {inst net} {
    lassign [eco_centre $inst] x y
    set best inf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        lassign [eco_centre [$iterm getInst]] other_x other_y
        set best [expr {min($best, abs($x - $other_x) + abs($y - $other_y))}]
    }
    return $best
}

proc eco_nearest_net {inst nets} {
    set best NULL
    set best_distance inf
    foreach net $nets {
        set distance [eco_distance $inst $net]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Each new register takes a leaf net under its clock: the clock port's tree,
# or the tree below its group's clock gate. Of the leaves within the reach,
# the one with the latest arrival at SS is taken, because the lane flags
# sample pin registers that are clocked late behind their gates. Where no
# leaf lies within the reach, the nearest is taken. A tap farther than
# near_um from the leaf's sinks gave clock pins 69 ps of slew at TT against
# the 60 ps limit, so such a register moves to its leaf.
proc eco_clock_new_registers {reach_um near_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set taps {}
    foreach entry $::eco_new_registers {
        lassign $entry inst word
        lassign $word kind first second
        if {$kind eq "port"} {
            set root [[[ord::get_db_block] findBTerm $first] getNet]
        } else {
            set root [[[eco_inst $first] findITerm $second] getNet]
        }
        set leaves [eco_register_leaves [eco_leaf_nets $root]]
        lassign [eco_nearest_net $inst $leaves] leaf distance
        if {$leaf eq "NULL"} {
            error "eco: no leaf net under [$root getName] for [$inst getName]"
        }
        set latest [eco_leaf_arrival $leaf]
        foreach candidate $leaves {
            set candidate_distance [eco_distance $inst $candidate]
            if {$candidate_distance > $reach_um * $dbu} continue
            set arrival [eco_leaf_arrival $candidate]
            if {$arrival > $latest} {
                set leaf $candidate
                set latest $arrival
                set distance $candidate_distance
            }
        }
        eco_connect [$inst findITerm CLK] $leaf
        lappend taps [list [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}]]

        # A register far from its leaf's flip-flops moves next to the nearest
        # of them, so that its clock pin sees the slew of the leaf's own.
        lassign [eco_nearest_sink $inst $leaf] target sink_distance
        if {$sink_distance > $near_um * $dbu} {
            $inst setLocation {*}$target
            dict set ::eco_targets $inst $target
        }
    }
    return $taps
}

# Leaves that clock flip-flops, whose clock pins sign-off holds to the slew
# limit. A leaf that drives only clock gates may spread far, and a register
# hung on it saw 68 ps at TT.
proc eco_register_leaves {leaves} {
    set kept {}
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
                lappend kept $net
                break
            }
        }
    }
    return $kept
}

proc eco_nearest_sink {inst net} {
    lassign [eco_centre $inst] x y
    set best ""
    set best_distance inf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        set sink [$iterm getInst]
        if {![regexp {^SDFH} [[$sink getMaster] getName]]} continue
        lassign [eco_centre $sink] sink_x sink_y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$distance < $best_distance} {
            set best [$sink getLocation]
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Clock arrival at SS at the first flip-flop on a leaf net
proc eco_leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {CLK} || ![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        return [rise_arrival_ps [string map {\\ ""} [$inst getName]]/$pin SS]
    }
    return -1
}

proc eco_scan_enables {port} {
    set leaves [eco_leaf_nets [[[ord::get_db_block] findBTerm $port] getNet]]
    foreach entry $::eco_new_registers {
        set inst [lindex $entry 0]
        eco_connect [$inst findITerm SE] [lindex [eco_nearest_net $inst $leaves] 0]
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# A chain is walked from its scan_in port through scan inputs, and through the
# buffers and delay cells of hold repair, to the first pin of a tile or to
# its scan_out port. Each link is the flop and the pin or port that its
# output feeds on the chain.
proc eco_trace_chains {{only ""}} {
    set block [ord::get_db_block]
    set chains {}
    foreach chain [expr {$only eq "" ? {0 1 2 3 4 5 6 7 8} : $only}] {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while 1 {
            lassign [eco_chain_step $net] kind target first
            if {[llength $flops]} {
                lset flops end 1 [expr {$kind eq "port" ? [list port $target] : [list pin $first]}]
            }
            if {$kind ne "flop"} break
            lappend flops [list $target ""]
            set net [[$target findITerm QN] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

# The next element of a chain after a net: the scan input of a flop, a tile's
# scan input or a scan_out port, reached directly or through buffers and
# inverters, whichever is nearest. Returns its kind, the flop, tile or port,
# and its pin. A new flop goes in right at that pin, because a buffer on
# the way may drive functional loads of the flop before as well.
proc eco_chain_step {net} {
    set queue [list [list $net "" 0]]
    set port ""
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current first depth
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDFH} $master] && $pin eq "SI"} {
                return [list flop $inst $iterm]
            }
            if {$master eq "vdiv_tile" && [string match scan_in* $pin]} {
                return [list tile $inst $iterm]
            }
        }
        foreach bterm [$current getBTerms] {
            if {$port eq "" && [string match scan_out* [$bterm getName]]} {
                set port [list port $bterm $first]
            }
        }
        if {$depth >= 8} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$first eq "" ? $iterm : $first}] [expr {$depth + 1}]]
            }
        }
    }
    if {$port ne ""} {
        return $port
    }
    error "eco: a scan chain ends at net [$net getName]"
}

# New clk flops are dealt to chains 0 to 7 in x order, as many to each as
# keep the chains' top flop counts equal; new ring_clk flops go to chain 8.
# Each goes in after the nearest flop of its chain, or before it where that
# flop ends the chain at a port.
proc eco_insert_in_chains {chains} {
    set clk_flops {}
    set ring_flops {}
    foreach entry $::eco_new_registers {
        lassign $entry inst word
        if {[lindex $word 0] eq "port" && [lindex $word 1] eq "clk"} {
            lappend clk_flops [list $inst [lindex [eco_centre $inst] 0]]
        } elseif {[lindex $word 0] eq "port"} {
            error "eco: new register [$inst getName] on clock [lindex $word 1]"
        } else {
            set gate [eco_inst [lindex $word 1]]
            set gate_clock [[[$gate findITerm CLK] getNet] getName]
            if {[string match *ring_clk* $gate_clock]} {
                lappend ring_flops [list $inst 0]
            } else {
                lappend clk_flops [list $inst [lindex [eco_centre $inst] 0]]
            }
        }
    }
    set counts {}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend counts [llength [lindex $chains $chain]]
    }
    set total [expr {[tcl::mathop::+ {*}$counts] + [llength $clk_flops]}]
    set base [expr {$total / 8}]
    set extra [expr {$total % 8}]
    set needs {}
    set order [lsort -integer -index 1 [lmap chain {0 1 2 3 4 5 6 7} {list $chain [lindex $counts $chain]}]]
    set targets [lrepeat 8 $base]
    foreach pair [lrange $order 0 [expr {$extra - 1}]] {
        lset targets [lindex $pair 0] [expr {$base + 1}]
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        set need [expr {[lindex $targets $chain] - [lindex $counts $chain]}]
        if {$need < 0} {
            error "eco: chain $chain would have to lose flops to stay balanced"
        }
        lappend needs $need
    }
    set assignment {}
    set sorted [lsort -integer -index 1 $clk_flops]
    set index 0
    for {set chain 0} {$chain < 8} {incr chain} {
        for {set taken 0} {$taken < [lindex $needs $chain]} {incr taken} {
            lappend assignment [list [lindex $sorted $index 0] $chain]
            incr index
        }
    }
    foreach entry $ring_flops {
        lappend assignment [list [lindex $entry 0] 8]
    }

    set insertions {}
    foreach entry $assignment {
        lassign $entry inst chain
        set links [lindex [eco_trace_chains $chain] 0]
        set best ""
        set best_distance inf
        foreach link $links {
            lassign $link member downstream
            lassign [eco_centre $member] mx my
            lassign [eco_centre $inst] x y
            set distance [expr {abs($x - $mx) + abs($y - $my)}]
            if {$distance < $best_distance} {
                set best $link
                set best_distance $distance
            }
        }
        lassign $best member downstream
        if {[lindex $downstream 0] eq "port"} {
            set si_net [[$member findITerm SI] getNet]
            eco_connect [$inst findITerm SI] $si_net
            eco_connect [$member findITerm SI] [[$inst findITerm QN] getNet]
            set where before
        } else {
            set downstream_iterm [lindex $downstream 1]
            set link_net [$downstream_iterm getNet]
            eco_connect $downstream_iterm [[$inst findITerm QN] getNet]
            eco_connect [$inst findITerm SI] $link_net
            set where after
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lappend insertions [list [$inst getName] $chain $where [$member getName] [expr {$best_distance / double($dbu)}]]
    }
    return $insertions
}

# -----------------------------------------------------------------------------
# Repair of the touched nets
# -----------------------------------------------------------------------------
# Every start cell is kept from resizing and removal while the repairs run,
# so that they size new cells and buffer nets instead.
# Start nets are kept from buffering as well: a start net that only gained
# a load keeps its own buffers, and a repair buffer on it would be placed by
# the repair far from the new load.
proc eco_guard_start_cells {} {
    set guarded {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_is_new $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend guarded $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        if {[string match eco_* [$net getName]]} continue
        $net setDoNotTouch 1
        lappend guarded $net
    }
    return $guarded
}

proc eco_unguard {guarded} {
    foreach object $guarded {
        $object setDoNotTouch 0
    }
}

# A start net that gained new loads far from its driver, or more than a few,
# hands them to a buffer of their own beside the driver, so that its own
# loads keep their timing and only new nets need the repairs. Scan inputs
# count as loads too: a flag's scan link runs up to 133 um, and unbuffered
# it broke the slew limit at 900 MHz once its route was held to the free
# tracks. Returns the buffers added.
proc eco_split_new_loads {reach_um most_loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set buffers {}
    foreach name [lsort [dict keys $::eco_all_touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [string match eco_* $name]} continue
        set driver ""
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [eco_is_new [$iterm getInst]] &&
                      [[$iterm getMTerm] getName] ni {CLK SE}} {
                lappend new_loads $iterm
            }
        }
        if {$driver eq "" || ![llength $new_loads]} continue
        lassign [eco_centre $driver] x y
        set far 0
        foreach iterm $new_loads {
            lassign [eco_centre [$iterm getInst]] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $reach_um * $dbu} {
                set far 1
            }
        }
        if {!$far && [llength $new_loads] <= $most_loads} continue
        set index [llength $buffers]
        set buffer [odb::dbInst_create $block $master "eco_split_$index"]
        set split_net [odb::dbNet_create $block "eco_split_net_$index"]
        eco_connect [$buffer findITerm A] $net
        eco_connect [$buffer findITerm Y] $split_net
        foreach iterm $new_loads {
            eco_connect $iterm $split_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::eco_new_insts $buffer
        lappend buffers [list [$buffer getName] $name [llength $new_loads]]
    }
    return $buffers
}

# Cells that a repair added join the new cells. Returns them.
proc eco_adopt_new_cells {start_cells} {
    set adopted {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [eco_is_new $inst]} continue
        if {[[$inst getMaster] isFiller]} continue
        lappend ::eco_new_insts $inst
        lappend adopted $inst
    }
    return $adopted
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------
# Each end of a path that starts or ends at a new register and keeps less
# than the margin of hold at FF, and each other end that misses hold, gets
# delay cells in front of its pin, one HB4xp67 for each 25 ps short and one
# more. They stand beside the pin in sites freed of filler, with every other
# cell locked. Returns the ends and cells added.
proc eco_hold_ends {margin_ps} {
    set new_names [dict create]
    foreach entry $::eco_new_registers {
        dict set new_names [string map {\\ ""} [[lindex $entry 0] getName]] 1
    }
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner FF -slack_max $margin_ps -group_path_count 400 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set end_cell [string range $end 0 [expr {[string last / $end] - 1}]]
        set start_cell [string range $start 0 [expr {[string last / $start] - 1}]]
        set aim [expr {[dict exists $new_names $end_cell] || [dict exists $new_names $start_cell] ? $margin_ps : 0.0}]
        if {$slack < $aim} {
            lappend ends [list $end $slack $aim]
        }
    }
    return $ends
}

proc eco_hold_cells {round ends} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    set added {}
    set number 0
    foreach end $ends {
        lassign $end pin_name slack aim
        set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
        set pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [eco_inst $inst_name]
        }
        set iterm [$inst findITerm $pin]
        set count [expr {int(($aim - $slack) / 25.0) + 1}]
        lassign [eco_centre $inst] x y
        for {set index 0} {$index < $count} {incr index} {
            set name "eco_hold_${round}_$number"
            incr number
            set cell [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "eco_hold_net_${round}_$number"]
            eco_connect [$cell findITerm A] [$iterm getNet]
            eco_connect $iterm $net
            eco_connect [$cell findITerm Y] $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend ::eco_new_insts $cell
            lappend added [list $name $pin_name $slack]
        }
    }
    return $added
}

# -----------------------------------------------------------------------------
# Routing and report
# -----------------------------------------------------------------------------
# Nets touched since the last routing, and those of cells added since
proc eco_touched_nets {} {
    foreach inst [lrange $::eco_new_insts $::eco_routed_insts end] {
        foreach iterm [$inst getITerms] {
            eco_touch [$iterm getNet]
        }
    }
    set ::eco_routed_insts [llength $::eco_new_insts]
    set nets [dict values $::eco_touched]
    set ::eco_touched [dict create]
    return $nets
}

# -----------------------------------------------------------------------------
# Routes from the held-net session
# -----------------------------------------------------------------------------
proc eco_layer_rule {layer rule} {
    set ndr [[ord::get_db_block] findNonDefaultRule $rule]
    if {$ndr eq "NULL"} {
        error "eco: no routing rule $rule in the database"
    }
    return [$ndr getLayerRule [[ord::get_db_tech] findLayer $layer]]
}

# Junction numbers are those of the routing session's wires, so each is
# mapped to the number that the encoder gives the same step here.
proc eco_load_routes {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    set loaded [dict create]
    set routes [open $path]
    while {[gets $routes line] >= 0} {
        lassign $line name steps
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: routed net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set loaded $name 1
        if {![llength $steps]} continue
        set junctions [dict create]
        $encoder begin [odb::dbWire_create $net]
        foreach step $steps {
            set args [lrange $step 1 end]
            switch [lindex $step 0] {
                path {
                    lassign $args layer type rule
                    if {$rule eq ""} {
                        $encoder newPath [$tech findLayer $layer] $type
                    } else {
                        $encoder newPath [$tech findLayer $layer] $type [eco_layer_rule $layer $rule]
                    }
                }
                junction {
                    lassign $args junction layer type rule
                    if {$rule eq ""} {
                        $encoder newPath [dict get $junctions $junction] $type
                    } else {
                        $encoder newPath [dict get $junctions $junction] $type [eco_layer_rule $layer $rule]
                    }
                }
                short {
                    lassign $args junction layer type rule
                    $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
                }
                virtual {
                    lassign $args junction layer type rule
                    $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
                }
                point {
                    lassign $args junction x y
                    dict set junctions $junction [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $args junction x y extension
                    dict set junctions $junction [$encoder addPoint $x $y $extension]
                }
                tech_via {
                    lassign $args junction via
                    dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
                }
                via {
                    lassign $args junction via
                    set block_via [$block findVia $via]
                    if {$block_via eq "NULL"} {
                        error "eco: net $name uses via $via, which the database lacks"
                    }
                    dict set junctions $junction [$encoder addVia $block_via]
                }
                rect {
                    $encoder addRect {*}$args
                }
                iterm {
                    lassign $args inst_name pin
                    $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $args 0]]
                }
                default {
                    error "eco: net $name has an unknown wire step $step"
                }
            }
        }
        $encoder end
    }
    close $routes
    return $loaded
}

proc eco_write_report {path start_cells chains_before chains_after removed fill_out fill_back taps insertions touched hold_cells} {
    set block [ord::get_db_block]
    set added 0
    set added_fill 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            if {[[$inst getMaster] isFiller]} {
                incr added_fill
            } else {
                incr added
            }
            continue
        }
        lassign [dict get $start_cells $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {$location ne [$inst getLocation]} {
            incr moved
        }
    }
    set report [open $path w]
    puts $report [format "%-32s %8d" cells_added $added]
    puts $report [format "%-32s %8d" fill_added $added_fill]
    puts $report [format "%-32s %8d" cells_removed [llength $removed]]
    set taken_out [lsort -unique [lmap entry $fill_out {lindex $entry 0}]]
    set put_back [lsort -unique $fill_back]
    puts $report [format "%-32s %8d" fill_taken_out [expr {[llength $taken_out] - [llength $put_back]}]]
    puts $report [format "%-32s %8d" hold_cells [llength $hold_cells]]
    puts $report [format "%-32s %8d" cells_resized $resized]
    puts $report [format "%-32s %8d" cells_moved $moved]
    puts $report [format "%-32s %8d" registers_added [llength $::eco_new_registers]]
    set dbu [$block getDbUnitsPerMicron]
    set moves [lmap inst [dict keys $::eco_targets] {expr {[eco_displacement $inst] / double($dbu)}}]
    puts $report [format "%-32s %8.2f" new_cell_displacement_max_um [tcl::mathfunc::max 0 {*}$moves]]
    puts $report [format "%-32s %8.2f" new_cell_displacement_mean_um [expr {[tcl::mathop::+ 0 {*}$moves] / max(1, [llength $moves])}]]
    puts $report [format "%-32s %8d" nets_touched $touched]
    puts $report [format "%-32s %8d" nets_moved_by_router [dict size $::eco_moved_nets]]
    for {set chain 0} {$chain < 9} {incr chain} {
        puts $report [format "%-32s %8d %8d" scan_chain${chain}_top_flops_before_after \
            [llength [lindex $chains_before $chain]] [llength [lindex $chains_after $chain]]]
    }
    for {set chain 0} {$chain < 9} {incr chain} {
        puts $report [format "scan_chain%d_top_flops %d" $chain [llength [lindex $chains_after $chain]]]
    }
    foreach entry $removed {
        puts $report "removed   [join $entry]"
    }
    foreach entry $taps {
        lassign $entry name leaf distance
        set pin [string map {\\ ""} $name]/CLK
        set arrival_ss [rise_arrival_ps $pin SS]
        set arrival_ff [rise_arrival_ps $pin FF]
        puts $report [format "clock     %-48s %-24s %6.2f um  SS %6.1f ps  FF %6.1f ps" $name $leaf $distance $arrival_ss $arrival_ff]
    }
    foreach entry $insertions {
        lassign $entry name chain where member distance
        puts $report [format "scan      %-48s chain %d %-6s %-48s %6.2f um" $name $chain $where $member $distance]
    }
    foreach entry $hold_cells {
        lassign $entry name pin slack
        puts $report [format "hold      %-24s %-56s %7.1f ps" $name $pin $slack]
    }
    foreach name $taken_out {
        if {$name ni $put_back} {
            puts $report "fill_out  $name"
        }
    }
    close $report
}

# Rising clock arrival at a pin in one corner, midway between early and
# late, in ps
proc rise_arrival_ps {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no rising clock arrival at $pin in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}
