# =============================================================================
# scan_expect.tcl : expected chain lengths and parities from stitch reports
# =============================================================================
# tclsh sim/scan_expect.tcl tile|top BUILD_DIR ?TOP_REPORT?
# Prints one plusarg a line. TOP_REPORT (the stitch's place.rpt by default)
# gives the top flops of each chain, as the ECO stage's report does too. The
# reports give lengths only. Every SDFH passes its scan input on inverted, so
# a chain's parity is its length mod 2.

lassign $argv level build top_report
if {$level ni {tile top}} {
    puts stderr "usage: scan_expect.tcl tile|top BUILD_DIR ?TOP_REPORT?"
    exit 2
}
if {$top_report eq ""} {
    set top_report $build/vdiv_top/reports/place.rpt
}

proc read_report {path} {
    if {![file exists $path]} {
        puts stderr "scan_expect: no report $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# =============================================================================
# Tile chains
# =============================================================================
set tile_lengths {}
foreach {match chain length} [regexp -all -inline -line {^\s*(\d+)\s+(\d+)\s*$} \
        [read_report $build/vdiv_tile/reports/scan_chains.rpt]] {
    lappend tile_lengths $length
}
if {[llength $tile_lengths] != 4} {
    puts stderr "scan_expect: [llength $tile_lengths] tile chains reported, 4 expected"
    exit 1
}

# =============================================================================
# Chain lengths of the level
# =============================================================================
# A top chain of the core clock runs through its own flops and then through
# the four chains of its lane's tile in series.
if {$level eq "tile"} {
    set lengths $tile_lengths
} else {
    set report [read_report $top_report]
    set tile_total [tcl::mathop::+ {*}$tile_lengths]
    set lengths {}
    for {set chain 0} {$chain < 9} {incr chain} {
        if {![regexp -line "^scan_chain${chain}_top_flops\\s+(\\d+)\\s*$" $report -> top_flops]} {
            puts stderr "scan_expect: no top flop count for chain $chain"
            exit 1
        }
        lappend lengths [expr {$chain < 8 ? $top_flops + $tile_total : $top_flops}]
    }
}

set chain 0
foreach length $lengths {
    puts "+chain${chain}_length=$length"
    puts "+chain${chain}_parity=[expr {$length % 2}]"
    incr chain
}
