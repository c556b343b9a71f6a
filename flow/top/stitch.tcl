# =============================================================================
# stitch.tcl : top scan chains through the tiles, one clock each
# =============================================================================

# =============================================================================
# Clock of a flop
# =============================================================================
# The clock port that reaches an instance pin, through clock gates (CLK),
# buffers and inverters (A).
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Flops within a few gates of a data pin, upstream or downstream. A
# synchronous reset puts one or two gates between synchronizer stages.
proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc fanin_flops {iterm depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
        return {}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} {
        return {}
    }
    set flops {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend flops {*}[fanin_flops $input [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $flops]
}

proc fanout_flops {net depth} {
    set flops {}
    if {$net eq "NULL"} {
        return $flops
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        } elseif {$depth > 0 && ![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend flops {*}[fanout_flops [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $flops]
}

# =============================================================================
# Domains and synchronizers
# =============================================================================
proc scan_domains {} {
    set domain [dict create]
    foreach inst [scan_flops] {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni {clk ring_clk}} {
            error "scan_domains: [$inst getName] is clocked from '$root'"
        }
        dict set domain $inst $root
    }
    return $domain
}

# Synchronizer pairs: a flop loaded from the other clock whose output
# reaches exactly one flop, of its own clock. Data held across a crossing
# is loaded the same way but feeds wider logic, and stays unpaired.
proc synchronizer_pairs {domain} {
    set second_of [dict create]
    set seconds [dict create]
    foreach inst [dict keys $domain] {
        set own [dict get $domain $inst]
        set foreign [lmap source [fanin_flops [$inst findITerm D] 3] {
            expr {[dict get $domain $source] ne $own ? $source : [continue]}
        }]
        if {![llength $foreign]} continue
        set followers [fanout_flops [[$inst findITerm QN] getNet] 3]
        if {[llength $followers] != 1} continue
        set follower [lindex $followers 0]
        if {$follower eq $inst || [dict get $domain $follower] ne $own || [dict exists $seconds $follower]} continue
        dict set second_of $inst $follower
        dict set seconds $follower 1
    }
    return $second_of
}

# =============================================================================
# Stitching
# =============================================================================
# Chain k (k < lanes) runs from scan_in[k] through the clk flops of lane k's
# strip of the band and then into scan_in[0] of lane k's tile, whose own
# chains carry it on to scan_out[k]. The ring chain takes every ring_clk flop
# from its scan_in to its scan_out.
#
# A synchronizer's first stage is followed in its chain by its own second
# stage. No chain then ends on a first stage, and no first stage feeds any
# flop but its second stage, even in shift.
proc top_scan_stitch {tiles ring_chain} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set lanes [dict size $tiles]

    set domain [scan_domains]
    set second_of [synchronizer_pairs $domain]
    set seconds [dict create]
    foreach second [dict values $second_of] {
        dict set seconds $second 1
    }

    # Strips by lane
    # Every tile adds the same chains behind its strip, so strips of equal
    # flop counts give chains of equal length. The flops are taken in x
    # order, and each strip ends where its share is reached, so a strip
    # stays beside its own tile give or take a few microns.
    set members [dict create]
    set ordered {}
    dict for {inst root} $domain {
        if {[dict exists $seconds $inst]} continue
        if {$root eq "ring_clk"} {
            dict lappend members $ring_chain $inst
            continue
        }
        set weight 1
        set follower $inst
        while {[dict exists $second_of $follower]} {
            set follower [dict get $second_of $follower]
            incr weight
        }
        lappend ordered [list [lindex [inst_centre $inst] 0] [$inst getName] $inst $weight]
    }
    set total [tcl::mathop::+ {*}[lmap item $ordered {lindex $item 3}]]
    set lane 0
    set taken 0
    foreach item [lsort -real -index 0 [lsort -index 1 $ordered]] {
        lassign $item x name inst weight
        if {$lane < $lanes - 1 && $taken >= ($lane + 1) * $total / double($lanes)} {
            incr lane
        }
        dict lappend members $lane $inst
        incr taken $weight
    }

    # Chains
    set band [expr {round(2.16 * $unit)}]
    set lengths [dict create]
    for {set chain 0} {$chain <= $ring_chain} {incr chain} {
        if {![dict exists $members $chain]} {
            error "top_scan_stitch: chain $chain has no top flops"
        }
        set order {}
        foreach inst [serpentine [dict get $members $chain] $band 1] {
            lappend order $inst
            while {[dict exists $second_of $inst]} {
                set inst [dict get $second_of $inst]
                lappend order $inst
            }
        }

        set in_bterm [$block findBTerm "scan_in\[$chain\]"]
        set previous [$in_bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_bterm connect $previous
        }
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Hand over to the tile, or end at the ring chain's scan_out
        if {$chain < $lanes} {
            set tile_input [[dict get $tiles $chain] findITerm "scan_in\[0\]"]
            $tile_input disconnect
            $tile_input connect $previous
        } else {
            drop_tie_net $block [connect_port $block "scan_out\[$chain\]" $previous]
        }
        dict set lengths $chain [llength $order]
    }
    set stitched [tcl::mathop::+ {*}[dict values $lengths]]
    if {$stitched != [dict size $domain]} {
        error "top_scan_stitch: $stitched of [dict size $domain] flops stitched"
    }
    return [list $lengths $second_of]
}

# =============================================================================
# Order by clock arrival
# =============================================================================
# The flops of a chain and the net that feeds its first scan input, from
# scan_in on through the buffers and inverter pairs of repair, with the tile
# pin or port where it ends.
proc chain_walk {start_net} {
    set flops {}
    set first_net ""
    set net $start_net
    set end ""
    set visited [dict create]
    while {$end eq "" && $net ne "NULL" && ![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        set next ""
        set queue [list $net]
        while {$next eq "" && $end eq "" && [llength $queue]} {
            set queue [lassign $queue hop]
            foreach iterm [$hop getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                    set next $inst
                    if {$first_net eq ""} {
                        set first_net $hop
                    }
                } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                    set end $iterm
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
            if {$end eq ""} {
                foreach bterm [$hop getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        set end $bterm
                    }
                }
            }
        }
        if {$next ne ""} {
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        } elseif {$end eq ""} {
            break
        }
    }
    if {$end eq ""} {
        error "chain_walk: chain from [$start_net getName] ends nowhere after [llength $flops] flops"
    }
    return [list $flops $first_net $end]
}

# After the tree, each clk chain is stitched again leaf by leaf: the flops
# on one leaf clock net stay together in serpentine order, and the leaves
# follow each other from the latest clock arrival at the fast corner to the
# earliest. A flop then seldom shifts into one clocked later than itself,
# which would need hold buffers on its scan input. A synchronizer's first
# stage keeps its own second stage behind it.
proc reorder_chains_by_clock {lanes} {
    set block [ord::get_db_block]
    set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
    set second_of [synchronizer_pairs [scan_domains]]
    set seconds [dict create]
    foreach second [dict values $second_of] {
        dict set seconds $second 1
    }

    set moved 0
    for {set chain 0} {$chain < $lanes} {incr chain} {
        set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
        lassign [chain_walk $start] flops first_net end

        # Leaves and their arrival
        set leaves [dict create]
        foreach flop $flops {
            if {[dict exists $seconds $flop]} continue
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set ranked {}
        dict for {leaf members} $leaves {
            set arrival [rise_arrival [[lindex $members 0] getName]/CLK FF]
            lappend ranked [list $arrival $leaf]
        }
        set order {}
        foreach item [lsort -real -decreasing -index 0 $ranked] {
            foreach flop [serpentine [dict get $leaves [lindex $item 1]] $band 1] {
                lappend order $flop
                while {[dict exists $second_of $flop]} {
                    set flop [dict get $second_of $flop]
                    lappend order $flop
                }
            }
        }
        if {[llength $order] != [llength $flops]} {
            error "reorder_chains_by_clock: chain $chain has [llength $flops] flops, [llength $order] reordered"
        }

        # Stitch again
        set previous $first_net
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        $end disconnect
        $end connect $previous
        incr moved [llength $order]
    }

    # Buffers and inverters left without loads by the new order go.
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
    return $moved
}
