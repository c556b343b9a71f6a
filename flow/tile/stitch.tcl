# =============================================================================
# stitch.tcl : scan chains stitched by location
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl

open_checkpoint 4_place [flow_env FLOW_SDC]

set lengths [scan_stitch $scan_chain_count $scan_in_prefix $scan_out_prefix]

check_stage
save_checkpoint 5_stitch

set report [open [report_file scan_chains.rpt] w]
puts $report [format "%-6s %8s" chain flops]
set chain 0
foreach length $lengths {
    puts $report [format "%-6d %8d" $chain $length]
    incr chain
}
close $report
