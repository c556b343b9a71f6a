# =============================================================================
# floorplan.tcl : tile outline, pins, taps, grid and scan swap
# =============================================================================
source flow/common/setup.tcl
source flow/common/grid.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl

set_thread_count [flow_env FLOW_THREADS 4]
read_kit_lef
read_kit_liberty
read_verilog [flow_env FLOW_NETLIST]
link_design $tile_level
read_constraints [flow_env FLOW_SDC]
set_flow_dont_use

# =============================================================================
# Outline
# =============================================================================
# The core takes the synthesized cells at the starting utilization, with the
# long side north to south. The west margin is whole sites and the north and
# south margins whole rows, so the rails stay on the M2 track pattern. The
# east margin takes what is left of a die of exactly twice its width.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

set site_width 0.054
set row_height 0.27
set core_target [expr {$cell_area / $tile_utilization}]
set sites [expr {round(sqrt($core_target / $tile_aspect) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {round($core_target / $core_width / $row_height)}]

# The outline is fixed from RTL freeze on, so that the top and its views do
# not move with each synthesis.
if {[info exists tile_frozen_sites]} {
    set sites $tile_frozen_sites
    set rows $tile_frozen_rows
    set core_width [expr {$sites * $site_width}]
}
set core_height [expr {$rows * $row_height}]

set margin_rows [expr {round(($tile_aspect * ($core_width + 2 * $tile_margin_x) - $core_height) / 2 / $row_height)}]
set margin_y [expr {$margin_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round(1000 * $die_height / $tile_aspect) / 1000.0}]

initialize_floorplan \
    -site $tile_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $tile_margin_x $margin_y [expr {$tile_margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [flow_env FLOW_PLATFORM]/openRoad/make_tracks.tcl
set_routing_layers -signal [join $tile_signal_layers -]

# =============================================================================
# Taps and power grid
# =============================================================================
tapcell -distance $tile_tap_distance -tapcell_master $tile_tap_cell -endcap_master $tile_tap_cell
build_block_grid

# =============================================================================
# Pins
# =============================================================================
# Bits run west to east from the LSB as at the top's lane pins, each bit as
# fd_a, fd_b, rs_data, so the feeder and result wires below the tile run
# straight. The control pins and clk sit between bit 31 and bit 32, with clk
# at the centre of the edge.
set west_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_pins "fd_a\[$bit\]" "fd_b\[$bit\]" "rs_data\[$bit\]"
}
lappend west_pins rst_n fd_valid
foreach {bus width} {fd_engine 2 fd_opcode 3 fd_width 2} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend west_pins "$bus\[$bit\]"
    }
}
lappend west_pins scan_en
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend west_pins "scan_in\[$chain\]"
}

set east_pins {rs_valid}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend east_pins "scan_out\[$chain\]"
}
for {set bit 32} {$bit < 64} {incr bit} {
    lappend east_pins "fd_a\[$bit\]" "fd_b\[$bit\]" "rs_data\[$bit\]"
}

# Free M5 tracks, off the M5 straps with one spacing to spare
set pin_track_pitch 0.048
set pin_track_offset 0.012
set keep_off [expr {0.04 + [lindex $tile_pin_size 0] / 2}]
set straps [strap_columns $tile_pin_layer]
set tracks {}
set last_track [expr {int(($die_width - $pin_track_offset) / $pin_track_pitch)}]
for {set track 0} {$track <= $last_track} {incr track} {
    set x [expr {$pin_track_offset + $track * $pin_track_pitch}]
    if {$x < $tile_margin_x || $x > $die_width - $tile_margin_x} continue
    set free 1
    foreach column $straps {
        lassign $column low high
        if {$x > $low - $keep_off && $x < $high + $keep_off} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}

set centre [expr {$die_width / 2}]
set clock_x [lindex $tracks 0]
foreach x $tracks {
    if {abs($x - $centre) < abs($clock_x - $centre)} {
        set clock_x $x
    }
}
set west_tracks {}
set east_tracks {}
foreach x $tracks {
    if {$x < $clock_x} {
        set west_tracks [linsert $west_tracks 0 $x]
    } elseif {$x > $clock_x} {
        lappend east_tracks $x
    }
}

# Both sides share one spacing, in free tracks, and the longer side fills its half.
set spacing [expr {min(double([llength $west_tracks]) / ([llength $west_pins] + 1), \
                       double([llength $east_tracks]) / ([llength $east_pins] + 1))}]
if {$spacing < 1} {
    error "floorplan: [llength $tracks] free M5 tracks for [expr {[llength $west_pins] + [llength $east_pins] + 1}] pins"
}

place_pin -pin_name clk -layer $tile_pin_layer -location [list $clock_x 0] \
    -pin_size $tile_pin_size -force_to_die_boundary
set slot 1
foreach pin [lreverse $west_pins] {
    set x [lindex $west_tracks [expr {int($slot * $spacing) - 1}]]
    place_pin -pin_name $pin -layer $tile_pin_layer -location [list $x 0] \
        -pin_size $tile_pin_size -force_to_die_boundary
    incr slot
}
set slot 1
foreach pin $east_pins {
    set x [lindex $east_tracks [expr {int($slot * $spacing) - 1}]]
    place_pin -pin_name $pin -layer $tile_pin_layer -location [list $x 0] \
        -pin_size $tile_pin_size -force_to_die_boundary
    incr slot
}

# =============================================================================
# Scan flops
# =============================================================================
set swapped [scan_swap $scan_enable_port]

# =============================================================================
# Checkpoint and report
# =============================================================================
save_checkpoint 2_floorplan

set report [open [report_file floorplan.rpt] w]
puts $report [format "%-24s %12.3f" synthesized_cell_area_um2 $cell_area]
puts $report [format "%-24s %12.3f" core_width_um $core_width]
puts $report [format "%-24s %12.3f" core_height_um $core_height]
puts $report [format "%-24s %12.3f" die_width_um $die_width]
puts $report [format "%-24s %12.3f" die_height_um $die_height]
puts $report [format "%-24s %12.2f" utilization_pct [expr {100 * $cell_area / $core_width / $core_height}]]
puts $report [format "%-24s %12.2f" pin_spacing_tracks $spacing]
puts $report [format "%-24s %12d" scan_flops $swapped]
close $report
