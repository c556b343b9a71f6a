# =============================================================================
# equiv_netlist.tcl : placed tile netlist for the equivalence check
# =============================================================================
source flow/common/setup.tcl
source flow/tile/settings.tcl

set_thread_count [flow_env FLOW_THREADS 4]
read_kit_lef
read_kit_liberty
read_db [flow_env FLOW_OUT]/[flow_env FLOW_STAGE].odb

# The scan outputs are taken off, as they are off the reference, because
# the RTL ties them low and the stitched chains drive them.
set block [ord::get_db_block]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "$scan_out_prefix\[$chain\]"]
}
write_verilog -remove_cells [list $tile_tap_cell] [flow_env FLOW_EQUIV_NETLIST]
