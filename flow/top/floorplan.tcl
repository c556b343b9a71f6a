# =============================================================================
# floorplan.tcl : die, tiles, SRAMs, grid and pins of vdiv_top
# =============================================================================
source flow/common/setup.tcl
source flow/common/grid.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

set_thread_count [flow_env FLOW_THREADS 4]
read_kit_lef
read_lef [flow_env FLOW_PLATFORM]/lef/fakeram7_64x256.lef
read_lef [flow_env FLOW_TILE_LEF]
read_kit_liberty
read_verilog [flow_env FLOW_NETLIST]
link_design $top_level
read_sdc [flow_env FLOW_SDC]
read_top_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::unit}]
}

# Snap to a multiple of step, in whole nanometres to keep the grid exact
proc snap_up {value step} {
    set nm_value [expr {round($value * 1000)}]
    set nm_step  [expr {round($step * 1000)}]
    return [expr {(($nm_value + $nm_step - 1) / $nm_step) * $nm_step / 1000.0}]
}

proc snap_near {value step} {
    set nm_value [expr {round($value * 1000)}]
    set nm_step  [expr {round($step * 1000)}]
    return [expr {round(double($nm_value) / $nm_step) * $nm_step / 1000.0}]
}

# =============================================================================
# Outline
# =============================================================================
# The tile row sets the width: eight tiles, six 2 um channels and the 8 um
# centre channel (tiles 3 and 4), with 4.32 um from the die edge to the row.
# The height is the 68 um band under the tiles and the core margin above.
#
# Macros go on a 0.432 um grid in x, which is whole sites (0.054) and whole
# M1, M3 and M5 tracks, so the tiles' M5 pins land on the top's tracks. In y
# they go on a 2.16 um grid, which is whole rows above the core edge and
# whole M4 tracks, so the SRAMs' M4 pins land on tracks too.
set tile_master [[ord::get_db] findMaster vdiv_tile]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set tile_x {}
set x $top_edge_gap
for {set lane 0} {$lane < $top_lanes} {incr lane} {
    lappend tile_x $x
    set channel [expr {$lane == $top_lanes / 2 - 1 ? $top_centre_channel : $top_channel}]
    set x [snap_up [expr {$x + $tile_width + $channel}] $top_macro_x_step]
}
set tile_y [snap_near $top_band_depth $top_macro_y_step]

set row_end    [expr {[lindex $tile_x end] + $tile_width}]
set die_width  [snap_up [expr {$row_end + $top_edge_gap}] $top_macro_x_step]
set core_top   [snap_up [expr {$tile_y + $tile_height}] $top_row_height]
set die_height [expr {$core_top + $top_core_margin}]

set centre_west    [expr {[lindex $tile_x [expr {$top_lanes / 2 - 1}]] + $tile_width}]
set centre_east    [lindex $tile_x [expr {$top_lanes / 2}]]
set centre_channel [expr {($centre_west + $centre_east) / 2.0}]

initialize_floorplan -site $top_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $top_core_margin $top_core_margin [expr {$die_width - $top_core_margin}] $core_top]
source [flow_env FLOW_PLATFORM]/openRoad/make_tracks.tcl
set_routing_layers -signal [join $top_signal_layers -]

# =============================================================================
# Tiles
# =============================================================================
# Lane i's tile stands north of lane i's pins, lane 0 at the west end.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vdiv_tile"} continue
    if {![regexp {u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        error "floorplan: tile [$inst getName] has no lane index"
    }
    dict set tiles $lane $inst
}
if {[dict size $tiles] != $top_lanes} {
    error "floorplan: found [dict size $tiles] tiles, expected $top_lanes"
}

dict for {lane inst} $tiles {
    place_macro -macro_name [$inst getName] -location [list [lindex $tile_x $lane] $tile_y] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# =============================================================================
# SRAMs
# =============================================================================
# West to east op0, res0, op1, op2, res1, op3, each centred under the lanes
# that it serves. Their pins are all on the left edge, so the western three
# are mirrored (MY) and all six face the centre of the band, where their
# address, enable and clock logic stands. The pin registers take the strip
# south of them.
set sram_bottom [snap_up [expr {$top_core_margin + $top_pin_strip + $top_macro_halo}] $top_macro_y_step]

proc lane_centre {first last} {
    set west [lindex $::tile_x $first]
    set east [expr {[lindex $::tile_x $last] + $::tile_width}]
    return [expr {($west + $east) / 2.0}]
}

set sram_sites [dict create \
    op0  [list [lane_centre 0 1] MY] \
    res0 [list [lane_centre 0 3] MY] \
    op1  [list [lane_centre 2 3] MY] \
    op2  [list [lane_centre 4 5] R0] \
    res1 [list [lane_centre 4 7] R0] \
    op3  [list [lane_centre 6 7] R0]]

set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width  [microns [$sram_master getWidth]]

# Neighbours stand one tile pitch apart, which must clear a macro and its halos.
set tile_pitch [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
if {$tile_pitch < $sram_width + 2 * $top_macro_halo} {
    error "floorplan: a tile pitch of $tile_pitch um is too narrow for the SRAMs"
}

# Each SRAM is known by the indexed queue slice in its path, u_operand[k]
# or u_result[j].
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set name [$inst getName]
    if {[regexp {(?:opq|operand)[a-z_]*\\?\[(\d)\\?\]} $name -> index]} {
        set role op$index
    } elseif {[regexp {(?:resq|result)[a-z_]*\\?\[(\d)\\?\]} $name -> index]} {
        set role res$index
    } else {
        error "floorplan: SRAM $name belongs to neither queue"
    }
    if {![dict exists $sram_sites $role] || [dict exists $srams $role]} {
        error "floorplan: SRAM $name taken as $role, which is unknown or taken twice"
    }
    dict set srams $role $inst
}
if {[dict size $srams] != [dict size $sram_sites]} {
    error "floorplan: found SRAMs [dict keys $srams], expected [dict keys $sram_sites]"
}

dict for {role inst} $srams {
    lassign [dict get $sram_sites $role] centre orientation
    set x [snap_near [expr {$centre - $sram_width / 2.0}] $top_macro_x_step]
    place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# =============================================================================
# Rows and taps
# =============================================================================
# The halo empties the 2 um channels between tiles, which carry wires only.
# The centre channel keeps 4 um of rows for the trunk repeaters.
tapcell -distance $top_tap_distance \
    -tapcell_master $top_tap_cell \
    -endcap_master  $top_tap_cell \
    -halo_width_x $top_macro_halo -halo_width_y $top_macro_halo

# =============================================================================
# Power grid and pins
# =============================================================================
source flow/top/grid.tcl
source flow/top/place_pins.tcl

# =============================================================================
# Scan flops
# =============================================================================
set swapped [scan_swap $top_scan_enable]
set gates_to_scan [scan_gate_enables $top_scan_enable]

# =============================================================================
# Checkpoint and report
# =============================================================================
save_checkpoint 2_floorplan

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set report [open [report_file floorplan.rpt] w]
puts $report [format "%-24s %12.3f" die_width_um $die_width]
puts $report [format "%-24s %12.3f" die_height_um $die_height]
puts $report [format "%-24s %12.3f" tile_width_um $tile_width]
puts $report [format "%-24s %12.3f" tile_height_um $tile_height]
puts $report [format "%-24s %12.3f" centre_channel_um [expr {$centre_east - $centre_west}]]
puts $report [format "%-24s %12.3f" cell_area_um2 $cell_area]
puts $report [format "%-24s %12d" south_pin_stride $south_stride]
puts $report [format "%-24s %12d" scan_flops $swapped]
puts $report [format "%-24s %12d" scan_enabled_gates $gates_to_scan]
close $report
