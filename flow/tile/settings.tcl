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
# The power price holds 1% of workload power worth 10% of cell area. At 3%
# the clock tree and logic drew 0.8% less power at the tree stage, at 10%
# 2.3%, and at 30% setup at SS missed by 162 ps. A grade with a swap stage
# takes 3%: at 10% its tree stage missed setup by 123 ps, and the swap
# stage filled its cap.
set place_density       0.68
set place_power_price   10
if {[info exists ::env(FLOW_VT_SWAP)] && $::env(FLOW_VT_SWAP) ne ""} {
    set place_power_price 3
}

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

# Leaves are filled up to 64 register pins and aim at 55 ps at SS, in place
# of the libraries' 37.5 ps. The registers' clock pins draw the same power
# per edge up to about 40 ps at TT, and every leaf cell that a sharper edge
# needs is paid on every cycle.
set clock_max_slew      55
set clock_leaf_fanout   64

# Registers whose launch and capture paths keep this setup slack at SS with
# the RVT flop take it before routing. The RVT flop draws 3.6% less power
# per clock edge, is 19 to 24 ps slower from clock to output and needs 12 ps
# more setup at SS.
set register_vt         RVT
set register_keep_slack 60.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment    0.25
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
# Fill of each threshold voltage that the swap stage may bring in, since a
# filler takes the implant of its neighbours.
# Plain Tcl, since checks outside the flow read this file too.
if {[info exists ::env(FLOW_VT_SWAP)]} {
    foreach vt $::env(FLOW_VT_SWAP) {
        set tag [dict get {LVT L RVT R SLVT SL} $vt]
        lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
}

# -----------------------------------------------------------------------------
# Threshold-voltage swap (grades with FLOW_VT_SWAP, flow/common/vt_swap.tcl)
# -----------------------------------------------------------------------------
# The stage runs once the clock tree is built (flow/tile/vt.tcl). Cells on
# paths with less than 60 ps in hand at SS take SLVT, so that the 1.0 GHz
# tile keeps about the 56 ps of setup that the 900 MHz tile signed off with;
# routing and extraction moved the worst slack by -8 to +30 ps from the
# tree stage in the runs so far. Each round swaps the cells within 10 ps of
# the worst slack: taking every cell below the target at once filled the
# 20% cap in a trial (4,690 cells, 5,831 below a 90 ps target). The cap
# stays 5 points under the specification's 25%, and a cell keeps its
# voltage when its output has less than 10 ps of hold slack at FF.
set vt_swap_slack_ps    60.0
set vt_swap_window_ps   10.0
set vt_swap_cap_pct     20.0
set vt_hold_guard_ps    10.0
set vt_swap_rounds      16
