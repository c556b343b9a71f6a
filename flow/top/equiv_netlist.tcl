# =============================================================================
# equiv_netlist.tcl : routed top netlist for the equivalence check
# =============================================================================
source flow/common/setup.tcl
source flow/top/settings.tcl

set_thread_count [flow_env FLOW_THREADS 4]
read_kit_lef
read_lef [flow_env FLOW_TILE_LEF]
read_lef [flow_env FLOW_PLATFORM]/lef/fakeram7_64x256.lef
read_kit_liberty
read_db [flow_env FLOW_OUT]/[flow_env FLOW_STAGE].odb
set block [ord::get_db_block]

# The scan outputs are taken off, as they are off the reference. Each tile's
# first scan input goes back to its chain's scan_in port, as in the RTL,
# because the check compares the tiles at their pins and the stitched chain
# runs through the top's flops first. With scan_en at 0 neither is read.
for {set chain 0} {$chain < 9} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "$top_scan_out\[$chain\]"]
}
for {set lane 0} {$lane < $top_lanes} {incr lane} {
    set tile [$block findInst "u_lane\\\[$lane\\\].u_tile"]
    set first [$tile findITerm "scan_in\[0\]"]
    $first disconnect
    $first connect [[$block findBTerm "$top_scan_in\[$lane\]"] getNet]
}
write_verilog -remove_cells [concat $top_tap_cell $top_filler_cells] [flow_env FLOW_EQUIV_NETLIST]
