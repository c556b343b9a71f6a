# =============================================================================
# place_pins.tcl : die pins of vdiv_top from the committed order
# =============================================================================

# =============================================================================
# Order
# =============================================================================
set groups [dict create]
set order_file [open [flow_env FLOW_PIN_ORDER] r]
while {[gets $order_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge group pin
    dict lappend groups "$edge $group" $pin
}
close $order_file

# Every port is in the order exactly once, and nothing else is.
set ordered [concat {*}[dict values $groups]]
set ports   [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set missing [lmap port $ports {expr {$port in $ordered ? [continue] : $port}}]
set extra   [lmap pin $ordered {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing] || [llength $extra] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
    error "place_pins: order and ports differ, missing {[lrange $missing 0 9]} extra {[lrange $extra 0 9]}"
}

# =============================================================================
# Free tracks
# =============================================================================
# Pins keep one spacing clear of the grid's straps on their own layer, so
# that each can leave the edge straight into the core.
proc free_tracks {layer origin pitch low high} {
    set keep_off [expr {0.04 + 0.012}]
    set columns [strap_columns $layer]
    set tracks {}
    set first [expr {int(ceil(($low - $origin) / $pitch))}]
    set last  [expr {int(floor(($high - $origin) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
        set x [expr {$origin + $track * $pitch}]
        set free 1
        foreach column $columns {
            lassign $column west east
            if {$x > $west - $keep_off && $x < $east + $keep_off} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $x
        }
    }
    return $tracks
}

# Pins go on every stride-th free track, the group centred in its span.
proc place_group {pins tracks stride layer size y} {
    set needed [expr {([llength $pins] - 1) * $stride + 1}]
    if {$needed > [llength $tracks]} {
        error "place_pins: [llength $pins] pins at stride $stride need $needed free $layer tracks, found [llength $tracks]"
    }
    set slot [expr {([llength $tracks] - $needed) / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list [lindex $tracks $slot] $y] \
            -pin_size $size -force_to_die_boundary
        incr slot $stride
    }
}

# =============================================================================
# South edge
# =============================================================================
# Operand, result and control pins are on M5, whose tracks are 0.048 um
# apart. A lane's 192 pins lie under its own tile, and every lane takes the
# stride that fits the fewest free tracks under any tile. The 50.4 um tile
# spans about 1,050 tracks and the band's M5 strap pairs close about 80 of
# them, so the pins go on every fifth free track, 0.24 um apart or a little
# more beside a strap. Below about 49 um the stride drops to four. The 23
# control pins take the same stride under the centre channel.
set south_layer M5
set south_size  {0.024 0.192}
set south_y     [expr {[lindex $south_size 1] / 2.0}]
set south_lane_tracks {}
foreach x $tile_x {
    lappend south_lane_tracks [free_tracks $south_layer 0.012 0.048 $x [expr {$x + $tile_width}]]
}
set fewest [tcl::mathfunc::min {*}[lmap tracks $south_lane_tracks {llength $tracks}]]
set lane_pins [llength [dict get $groups "south lane0"]]
set south_stride [expr {($fewest - 1) / ($lane_pins - 1)}]
if {$south_stride < 2} {
    error "place_pins: $fewest free M5 tracks under a tile for $lane_pins pins"
}

for {set lane 0} {$lane < [llength $tile_x]} {incr lane} {
    place_group [dict get $groups "south lane$lane"] [lindex $south_lane_tracks $lane] $south_stride $south_layer $south_size $south_y
}
set control_tracks [free_tracks $south_layer 0.012 0.048 $centre_west $centre_east]
place_group [dict get $groups "south control"] $control_tracks $south_stride $south_layer $south_size $south_y

# =============================================================================
# North edge
# =============================================================================
# Clock, reset, ring and scan pins are on M7, three tracks (0.192 um) apart,
# centred on the centre channel. The 128 pins take about 25 um and run down
# over the inner edges of tiles 3 and 4, where the tiles leave M7 free.
set north_layer  M7
set north_size   {0.032 0.192}
set north_y      [expr {$die_height - [lindex $north_size 1] / 2.0}]
set north_stride 3
set north_pins   [dict get $groups "north centre"]
set north_reach  [expr {[llength $north_pins] * $north_stride * 0.064}]
set north_tracks [free_tracks $north_layer 0.016 0.064 \
    [expr {$centre_channel - $north_reach}] [expr {$centre_channel + $north_reach}]]
place_group $north_pins $north_tracks $north_stride $north_layer $north_size $north_y

puts "place_pins: [llength $ordered] pins, south stride $south_stride tracks, north stride $north_stride tracks"
