# =============================================================================
# grid.tcl : supply nets and the block power grid
# =============================================================================

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# -----------------------------------------------------------------------------
# Block grid
# -----------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 straps across them and M6 straps on top.
# The M6 straps are the block's supply pins, so a parent grid joins the
# block from M7 alone. Widths are the least that the kit's wide-metal rules
# allow for a strap pair at this pitch.
proc build_block_grid {{strap_pitch 5.4}} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name block -voltage_domains CORE -pins M6
    add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
    add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_connect -grid block -layers {M1 M2}
    add_pdn_connect -grid block -layers {M2 M5}
    add_pdn_connect -grid block -layers {M5 M6}

    pdngen
}

# Vertical strap pairs of one layer, as {xlo xhi} in microns, for keeping
# pins off them.
proc strap_columns {layer} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set columns {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend columns [list [expr {double([$box xMin]) / $unit}] [expr {double([$box xMax]) / $unit}]]
            }
        }
    }
    return [lsort -unique -real -index 0 $columns]
}
