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

# Outline frozen with the RTL: core 48.222 x 96.390 um, die 50.355 x 100.710 um
set tile_frozen_sites   893
set tile_frozen_rows    357

# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------
set tile_pin_layer      M5
set tile_pin_edge       south
set tile_pin_size       {0.024 0.192}
set tile_signal_layers  {M2 M5}
set tile_clock_layers   {M4 M5}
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

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# The skew bound stays under the 30 ps that the port registers may lie from
# the mean arrival. Hold keeps 6 ps beyond the 8 ps uncertainty, because hold
# inside a block reads 4 to 6 ps worse in flat timing of the top.
set repair_corners      {SS FF}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew      25
set hold_margin         6

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment    0.25
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
