# =============================================================================
# slices.tcl : engine registers placed as bit-ordered columns
# =============================================================================
source flow/common/setup.tcl
source flow/common/grid.tcl
source flow/tile/settings.tcl

open_checkpoint 2_floorplan [flow_env FLOW_SDC]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# =============================================================================
# Registers by query
# =============================================================================
# Instance names carry the engine index, the register and the bit, as in
# u_eng[1].u_engine.pr_sum_q[17]$_DFF_P_, with the brackets escaped in the
# database.
set registers [dict keys $slice_columns]
set pattern "^${slice_engine}([join $registers |])\\\[(\[0-9\]+)\\\]"
set slices [dict create]
set engines {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> engine register bit]} continue
    dict set slices $engine $register $bit $inst
    lappend engines $engine
}
set engines [lsort -integer -unique $engines]
if {[llength $engines] == 0} {
    error "slices: no engine register matches $pattern"
}
foreach engine $engines {
    foreach register $registers {
        if {![dict exists $slices $engine $register]} {
            error "slices: engine $engine has no $register"
        }
    }
}

# =============================================================================
# Engine areas
# =============================================================================
# Engines stand two to a row north of the input, normalizer and result strip,
# engine 0 at the south-west. Each column is centred in its engine area in y
# and starts at bit 0 in the south.
set strip [expr {round($slice_strip_height * $unit)}]
set engine_rows [expr {([llength $engines] + 1) / 2}]
set engine_width [expr {($core_ux - $core_lx) / 2}]
set engine_height [expr {($core_uy - $core_ly - $strip) / $engine_rows}]

set rows [$block getRows]
set first_row [lindex $rows 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

set tallest 0
foreach engine $engines {
    foreach register $registers {
        set top_bit [lindex [lsort -integer [dict keys [dict get $slices $engine $register]]] end]
        set tallest [expr {max($tallest, $top_bit + 1)}]
    }
}
if {$tallest * $row_height > $engine_height} {
    error "slices: $tallest rows do not fit an engine area of [expr {double($engine_height) / $unit}] um"
}

# Rows by their lower edge, with the fixed cells already in them
set row_at [dict create]
foreach row $rows {
    set box [$row getBBox]
    dict set row_at [$box yMin] [list $row {}]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} continue
    set box [$inst getBBox]
    if {![dict exists $row_at [$box yMin]]} continue
    lassign [dict get $row_at [$box yMin]] row taken
    lappend taken [list [$box xMin] [$box xMax]]
    dict set row_at [$box yMin] [list $row $taken]
}

# The site at or east of x where a cell of this width overlaps no fixed cell
proc free_site {taken x width site_width} {
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $taken {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {$high + ($site_width - ($high % $site_width)) % $site_width}]
                set moved 1
            }
        }
    }
    return $x
}

# M5 strap pairs with their via stacks, as {xlo xhi} in database units
set strap_keep_off [expr {round(0.1 * $unit)}]
set strap_spans {}
foreach column [strap_columns M5] {
    lassign $column low high
    lappend strap_spans [list [expr {round($low * $unit) - $strap_keep_off}] [expr {round($high * $unit) + $strap_keep_off}]]
}

# A column that would lie under an M5 strap pair moves to the nearer side of
# it. The pair's via stacks down to the M2 rails leave too little M3 and M4
# for the pins of a whole column of flops, and the router left 47 shorts on
# M4 where pr_sum_q stood under one.
proc clear_of_straps {x width spans site_width} {
    foreach span $spans {
        lassign $span low high
        if {$x >= $high || $x + $width <= $low} continue
        set west [expr {($low - $width) / $site_width * $site_width}]
        set east [expr {($high + $site_width - 1) / $site_width * $site_width}]
        return [expr {$x - $west <= $east - $x ? $west : $east}]
    }
    return $x
}

# =============================================================================
# Placement
# =============================================================================
set placed 0
foreach engine $engines {
    set column_area [expr {$engine % 2}]
    set row_area [expr {$engine / 2}]
    set area_lx [expr {$core_lx + $column_area * $engine_width}]
    set offset [expr {$strip + $row_area * $engine_height + ($engine_height - $tallest * $row_height) / 2}]
    set bottom [expr {$core_ly + $offset / $row_height * $row_height}]

    dict for {register share} $slice_columns {
        set x_target [expr {$area_lx + round($share * $engine_width)}]
        set x_target [expr {$core_lx + ($x_target - $core_lx) / $site_width * $site_width}]
        set column_width 0
        dict for {bit inst} [dict get $slices $engine $register] {
            set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
        }
        set x_target [clear_of_straps $x_target $column_width $strap_spans $site_width]
        dict for {bit inst} [dict get $slices $engine $register] {
            set y [expr {$bottom + $bit * $row_height}]
            if {![dict exists $row_at $y]} {
                error "slices: no row at [expr {double($y) / $unit}] um for [$inst getName]"
            }
            lassign [dict get $row_at $y] row taken
            set width [[$inst getMaster] getWidth]
            set x [free_site $taken $x_target $width $site_width]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend taken [list $x [expr {$x + $width}]]
            dict set row_at $y [list $row $taken]
            incr placed
        }
    }
}

# =============================================================================
# Checkpoint and report
# =============================================================================
save_checkpoint 3_slices

set report [open [report_file slices.rpt] w]
puts $report [format "%-8s %-12s %6s %10s %10s" engine register bits x_um y0_um]
foreach engine $engines {
    foreach register $registers {
        set bits [dict get $slices $engine $register]
        set first [dict get $bits [lindex [lsort -integer [dict keys $bits]] 0]]
        set location [$first getLocation]
        puts $report [format "%-8d %-12s %6d %10.3f %10.3f" $engine $register [dict size $bits] \
            [expr {double([lindex $location 0]) / $unit}] [expr {double([lindex $location 1]) / $unit}]]
    }
}
puts $report "placed $placed"
close $report

# Scripted sites, for the check after routing
set sites [open [report_file slice_sites.txt] w]
dict for {engine registers_of} $slices {
    dict for {register bits} $registers_of {
        dict for {bit inst} $bits {
            lassign [$inst getLocation] x y
            puts $sites [format "%-48s %10.3f %10.3f" [$inst getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
        }
    }
}
close $sites
