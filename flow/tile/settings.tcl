# =============================================================================
# settings.tcl : tile floorplan, placement and scan targets
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set tile_level          vdiv_tile
set tile_utilization    0.58
set tile_aspect         2.0
set tile_margin_x       1.08
set tile_site           asap7sc7p5t

# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------
set tile_pin_layer      M5
set tile_pin_edge       south
set tile_pin_size       {0.024 0.192}
set tile_signal_layers  {M2 M5}
set tile_grid_pin_layer M6

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
set tile_tap_cell       TAPCELL_ASAP7_75t_L
set tile_tap_distance   25

# -----------------------------------------------------------------------------
# Bit slices
# -----------------------------------------------------------------------------
# Registers are listed west to east within an engine, at the x position of
# their column as a share of the engine's width. The divisor and the two
# remainder words stand together because the multiple select and the
# carry-save add join them bit by bit.
set slice_strip_height  24.0
set slice_engine        {u_eng\[([0-9]+)\]\.u_engine\.}
set slice_columns {
    dividend_q  0.06
    divisor_q   0.26
    pr_sum_q    0.44
    pr_carry_q  0.58
    quot_q      0.76
    quot_m_q    0.90
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chain_count    4
set scan_enable_port    scan_en
set scan_in_prefix      scan_in
set scan_out_prefix     scan_out

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.68
