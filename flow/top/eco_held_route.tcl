# =============================================================================
# eco_held_route.tcl : routes the ECO's nets with every other net held
# =============================================================================
source flow/common/setup.tcl
source flow/top/settings.tcl

# The router rips up and moves untouched neighbours while it clears its own
# violations, whatever their wire type or dont-touch. Every net but the
# touched ones is therefore made special here, its wiring turned into special
# wires, so that only the touched nets can be routed. This works from a DEF
# in a session of its own, since the conversion on a database read back from
# a checkpoint stops the router.
proc router_top_options {} {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
set_thread_count [flow_env FLOW_THREADS 4]
read_kit_lef
read_lef [flow_env FLOW_PLATFORM]/lef/fakeram7_64x256.lef
read_lef [flow_env FLOW_TILE_LEF]
read_def [flow_env FLOW_ECO_ROUTE_IN]
router_top_options
set_routing_layers -signal [join $top_signal_layers -]

set block [ord::get_db_block]
set touched [dict create]
set names_file [open [flow_env FLOW_ECO_ROUTE_NETS]]
foreach name [split [string trim [read $names_file]] \n] {
    dict set touched $name 1
}
close $names_file

# =============================================================================
# Free windows
# =============================================================================
# Nets whose M1 or M2 metal lies over a touched pin, or in a window where an
# earlier try left violations, stay free, so that the router can reach the
# pin and make room there. Of these, only the nets whose wiring then changes
# are handed back. A margin of 0.2 um around the pins on M1 to M3 freed five
# times as many nets and let the router move 92 of them at 900 MHz.
set window_margin 0
set bucket 5000
set windows [dict create]
proc add_window {x1 y1 x2 y2} {
    set b $::bucket
    for {set i [expr {$x1 / $b}]} {$i <= $x2 / $b} {incr i} {
        for {set j [expr {$y1 / $b}]} {$j <= $y2 / $b} {incr j} {
            dict lappend ::windows "$i $j" [list $x1 $y1 $x2 $y2]
        }
    }
}
proc in_window {x1 y1 x2 y2} {
    set b $::bucket
    for {set i [expr {$x1 / $b}]} {$i <= $x2 / $b} {incr i} {
        for {set j [expr {$y1 / $b}]} {$j <= $y2 / $b} {incr j} {
            if {![dict exists $::windows "$i $j"]} continue
            foreach box [dict get $::windows "$i $j"] {
                lassign $box u1 v1 u2 v2
                if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

foreach name [dict keys $touched] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        add_window [expr {[$box xMin] - $window_margin}] [expr {[$box yMin] - $window_margin}] \
            [expr {[$box xMax] + $window_margin}] [expr {[$box yMax] + $window_margin}]
    }
}
set windows_file [open [flow_env FLOW_ECO_ROUTE_WINDOWS]]
foreach line [split [string trim [read $windows_file]] \n] {
    if {[llength $line] == 4} {
        add_window {*}$line
    }
}
close $windows_file
set free_layers {M1 M2}

proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    set steps {}
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_SHORT} {
            lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_VWIRE} {
            lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            lset steps end [linsert [lindex $steps end] end [[[$decoder getRule] getNonDefaultRule] getName]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend steps [list rect {*}[$decoder getRect]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend steps [list bterm [[$decoder getBTerm] getName]]
        } else {
            error "wire step $op of [[$wire getNet] getName] is not handled"
        }
    }
    return $steps
}

# =============================================================================
# Held nets
# =============================================================================
set held 0
set held_shapes 0
set free [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set bbox [$wire getBBox]
        if {[in_window [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
            set crossing 0
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getName] in $free_layers
                    && [in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    set crossing 1
                    break
                }
            }
            if {$crossing} {
                dict set free [$net getName] [wire_steps $wire]
                continue
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets $held, shapes $held_shapes, free nets [dict size $free]"

# =============================================================================
# Route
# =============================================================================
read_guides [flow_env FLOW_ECO_ROUTE_GUIDES]
detailed_route \
    -output_drc [flow_env FLOW_ECO_ROUTE_DRC] \
    -bottom_routing_layer [lindex $top_signal_layers 0] \
    -top_routing_layer [lindex $top_signal_layers 1]

# =============================================================================
# Wiring of the touched nets and changed free nets
# =============================================================================
# Each net's wire is written as the decoder's steps, which the ECO stage
# encodes again into its own database.
set out [open [flow_env FLOW_ECO_ROUTE_OUT] w]
set changed 0
foreach name [concat [dict keys $touched] [dict keys $free]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the routed DEF"
    }
    set wire [$net getWire]
    set steps [expr {$wire eq "NULL" ? {} : [wire_steps $wire]}]
    if {[dict exists $free $name]} {
        if {$steps eq [dict get $free $name]} continue
        incr changed
    }
    puts $out [list $name $steps]
}
close $out
puts "routed nets [dict size $touched], free nets changed $changed"
