# =============================================================================
# settings.tcl : top floorplan, grid, pin and scan settings
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================
set top_level           vdiv_top
set top_site            asap7sc7p5t
set top_lanes           8
set top_core_margin     1.08
set top_row_height      0.27
set top_edge_gap        4.32
set top_band_depth      68.0
set top_channel         2.0
set top_centre_channel  8.0
set top_macro_halo      2.0
set top_macro_x_step    0.432
set top_macro_y_step    2.16
set top_pin_strip       5.4

# =============================================================================
# Rows, taps and layers
# =============================================================================
set top_tap_cell        TAPCELL_ASAP7_75t_L
set top_tap_distance    25
set top_signal_layers   {M2 M7}

# =============================================================================
# Scan
# =============================================================================
set top_scan_enable     scan_en
set top_scan_in         scan_in
set top_scan_out        scan_out
set top_ring_chain      8

# =============================================================================
# Placement
# =============================================================================
set top_place_density   0.60

# The kit gives M8 and M9 no resistance, which stops drop analysis of the
# core grid, so they take the extraction rules' values.
proc read_top_parasitics {} {
    read_kit_parasitics
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
