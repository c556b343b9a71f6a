# =============================================================================
# settings.tcl : top settings by stage of the flow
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

# =============================================================================
# Clock tree
# =============================================================================
# Clock wires are estimated as M5, where the trunks run. The SRAMs are
# clocked 30 ps ahead of their earliest drivers at the fast corner, within
# 4 ps, and their clock gates may take a tap up to 80 um away for it.
set top_clock_layer     M5
set top_sram_clock_lead 30.0
set top_sram_tap_reach  80.0
set top_tap_tolerance   4.0

# The band registers are clocked about 180 ps after the tiles' clock pins,
# so the tree pads delay at the full clock rate. The buffer list therefore
# stops at BUFx8, whose own power per stage is about two thirds of BUFx12f's,
# and takes BUFx2 for the gated clocks of a few registers.
set top_clock_root      BUFx16f_ASAP7_75t_L
set top_clock_buffers   {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set top_clock_cluster   32

# The operand pin registers are clocked 10 ps ahead of the mean arrival at
# the fast corner. Their staging registers load them with no logic between,
# so a larger lead only moves the hold misses there.
set top_pin_clock_lead  10.0
set top_pin_tap_reach   80.0

# =============================================================================
# Threshold-voltage swap (grades with FLOW_VT_SWAP, flow/common/vt_swap.tcl)
# =============================================================================
# As in the tile, once the clock trees are built (flow/top/vt.tcl): cells on
# paths with less than 60 ps in hand at SS take SLVT, in rounds of the cells
# within 10 ps of the worst slack, up to 20% of the top's cells, and a cell
# whose output has less than 10 ps of hold slack at FF keeps its voltage.
set top_vt_swap_slack_ps 60.0
set top_vt_swap_window_ps 10.0
set top_vt_swap_cap_pct  20.0
set top_vt_hold_guard_ps 10.0
set top_vt_swap_rounds   16

# =============================================================================
# Hold repair
# =============================================================================
# Each repair keeps 3 ps in hand. With 1 ps, sign-off read a ring input
# 1.4 ps worse than the routing stage's extraction and missed by 0.4 ps. It
# may take the kit's delay cells, and its buffers may reach 40% of the
# cells, twice its default cap.
set top_hold_margin     3.0
set top_hold_percent    40
set top_hold_cells      */HB*xp67_ASAP7_75t_*

# =============================================================================
# Routing and fill
# =============================================================================
set top_route_adjust    0.25
set top_filler_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
# Fill of each threshold voltage that the swap stage may bring in, since a
# filler takes the implant of its neighbours.
# Plain Tcl, since checks outside the flow read this file too.
if {[info exists ::env(FLOW_VT_SWAP)]} {
    foreach vt $::env(FLOW_VT_SWAP) {
        set tag [dict get {LVT L RVT R SLVT SL} $vt]
        lappend top_filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
}

# The kit gives M8 and M9 no resistance, which stops drop analysis of the
# core grid, so they take the extraction rules' values.
proc read_top_parasitics {} {
    read_kit_parasitics
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
