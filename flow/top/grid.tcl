# =============================================================================
# grid.tcl : power grid of vdiv_top
# =============================================================================

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# M1 and M2 rails feed the band's rows. M5 and M6 straps run in the band and
# the centre channel, and the tiles' own M6 straps take their place over the
# tiles. M7 covers the whole die and joins both. M8 and M9 are the core grid,
# fed at the bumps, and carry the die's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# One M5 pair is centred on the centre channel. Its 4 um of rows could
# otherwise fall between two pairs and have no way up from the rails.
set m5_pitch  5.4
set m5_pair   [expr {0.12 + 0.072 + 0.12}]
set m5_offset [expr {fmod($centre_channel - $m5_pair / 2.0 - $top_core_margin, $m5_pitch)}]

# The M6 pairs end half a micron short of the tiles' south edge. A pair
# closer than the M6 spacing is cut over the tile, and its stub at the
# tile's corner breaks the rule. The offset counts to the first strap's
# centre line.
set m6_pitch  5.4
set m6_pair   [expr {0.288 + 0.096 + 0.288}]
set m6_offset [expr {fmod($tile_y - 0.5 - ($m6_pair - 0.144) - $top_core_margin, $m6_pitch)}]

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays break the kit's cut spacing, so both take an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# SRAMs
# =============================================================================
# The band's M5 straps cross the macros' M4 supply pins.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo $top_macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# =============================================================================
# Tiles
# =============================================================================
# The tiles' supply pins are their M6 straps, joined from the M7 straps above.
define_pdn_grid -name tile -macro -cells vdiv_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
