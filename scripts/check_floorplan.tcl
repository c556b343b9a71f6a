# =============================================================================
# check_floorplan.tcl : placed tile against floorplan and scan targets
# =============================================================================
# Run in OpenROAD with CHECK_PLATFORM, CHECK_VT, CHECK_SETTINGS,
# CHECK_FLOORPLAN (DEF after the floorplan) and CHECK_PLACED (placed DEF).
# Exits 1 on any miss.

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS %-14s %s" $name $detail]
    } else {
        puts [format "FAIL %-14s %s" $name $detail]
        incr failures
    }
}

# =============================================================================
# Tolerances
# =============================================================================
set aspect_tolerance      0.005
set utilization_tolerance 0.01
set clock_offset_um       0.5
set chain_spread          1

# =============================================================================
# Inputs
# =============================================================================
source [check_env CHECK_SETTINGS]
set platform [check_env CHECK_PLATFORM]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat [check_env CHECK_VT] RVT] {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    set lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    if {![info exists read_lefs($lef)]} {
        read_lef $lef
        set read_lefs($lef) 1
    }
}
read_def [check_env CHECK_PLACED]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
    global unit
    expr {double($value) / $unit}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# =============================================================================
# Outline
# =============================================================================
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
verdict outline [expr {abs($aspect - $tile_aspect) <= $tile_aspect * $aspect_tolerance && $die_height > $die_width}] \
    [format "%.3f x %.3f um, height/width %.4f, target %.1f" $die_width $die_height $aspect $tile_aspect]

# =============================================================================
# Utilization at the floorplan
# =============================================================================
# Cells of the floorplan's DEF, each scan flop at the area of the plain flop
# that synthesis gave, over the core.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set in_components 0
set stream [open [check_env CHECK_FLOORPLAN]]
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
    regsub {^SDFHx([0-9])_} $master_name {DFFHQNx\1_} master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        verdict utilization 0 "unknown cell $master_name in the floorplan"
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $stream
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $tile_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of %.1f um2 at the floorplan, target %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $tile_utilization}]]

# =============================================================================
# Keep-outs
# =============================================================================
# Nothing is placed in the margin between core and die, and every cell is
# placed.
set outside 0
set unplaced 0
set placed_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set core_inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
verdict keep_out [expr {$outside == 0 && $unplaced == 0 && $core_inside}] \
    "$outside cells outside the core, $unplaced unplaced, core inside the die $core_inside, placed utilization [format %.2f%% [expr {100 * $placed_area / $core_area}]]"

# Bit-slice registers stay fixed north of the strip
set strip_top [expr {[$core yMin] + round($slice_strip_height * $unit)}]
set pattern "^${slice_engine}([join [dict keys $slice_columns] |])\\\["
set slices 0
set loose 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    incr slices
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getBBox] yMin] < $strip_top} {
        incr loose
    }
}
verdict slices [expr {$slices > 0 && $loose == 0}] "$slices slice registers, $loose not fixed north of the strip"

# =============================================================================
# Pins
# =============================================================================
set signal_pins 0
set misplaced {}
set clock_x ""
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes $box
        }
    }
    set good [expr {[llength $boxes] > 0}]
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $tile_pin_layer || [$box yMin] != [$die yMin]} {
            set good 0
        }
    }
    if {!$good} {
        lappend misplaced [$bterm getName]
    }
    if {[$bterm getName] eq "clk" && $good} {
        set box [lindex $boxes 0]
        set clock_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
verdict pin_edge [expr {[llength $misplaced] == 0}] \
    "$signal_pins signal pins, [llength $misplaced] not on $tile_pin_layer at the $tile_pin_edge edge [lrange $misplaced 0 4]"
verdict clock_pin [expr {$clock_x ne "" && abs($clock_x - $die_width / 2) <= $clock_offset_um}] \
    "clk at x = $clock_x um, edge centre [format %.3f [expr {$die_width / 2}]] um"

# Supply pins on the grid's top layer
set supply_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend supply_layers "$net_name:none"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers "$net_name:[[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list VDD:$tile_grid_pin_layer VSS:$tile_grid_pin_layer]}] $supply_layers

# =============================================================================
# Routing layers
# =============================================================================
# Signals may use M1 to M5, supplies nothing above the grid's pin layer.
# Via stacks from M2 to M5 leave short supply shapes on M3 and M4.
proc layer_level {tech name} {
    return [[$tech findLayer $name] getRoutingLevel]
}
set lowest [layer_level $tech [lindex $tile_signal_layers 0]]
set highest [layer_level $tech [lindex $tile_signal_layers end]]
set layers_ok [expr {$lowest >= [layer_level $tech M1] && $highest <= [layer_level $tech M5]}]
set stray {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > [layer_level $tech $tile_grid_pin_layer]} {
                    lappend stray "[$net getName]:[$layer getName]"
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $highest} {
            lappend stray "[$net getName]:[$layer getName]"
        }
    }
}
set stray [lsort -unique $stray]
verdict layers [expr {$layers_ok && [llength $stray] == 0}] \
    "signals [join $tile_signal_layers -], supplies up to $tile_grid_pin_layer, [llength $stray] stray [lrange $stray 0 4]"

# =============================================================================
# Scan
# =============================================================================
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
        lappend flops [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"

# Follows a net through buffers and inverters to the scan inputs it feeds
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return 0
}

set lengths {}
set on_chains {}
set broken {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port [$block findBTerm "$scan_in_prefix\[$chain\]"]
    set out_name "$scan_out_prefix\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        lappend broken "$chain:no input"
        lappend lengths 0
        continue
    }
    set net [$in_port getNet]
    set length 0
    set ended 0
    while {!$ended} {
        if {[reaches_port $net $out_name]} {
            set ended 1
            break
        }
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            lappend broken "$chain:[llength $next] scan loads after $length"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chains [$flop getName]]} {
            lappend broken "$chain:loop at [$flop getName]"
            break
        }
        dict set on_chains [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "$chain:open after $length"
            break
        }
    }
    lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {[llength $broken] == 0 && [dict size $on_chains] == [llength $flops] && $spread <= $chain_spread}] \
    "lengths $lengths, [dict size $on_chains] of [llength $flops] flops on chains, [join $broken {, }]"

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
