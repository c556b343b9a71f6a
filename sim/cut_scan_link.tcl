# =============================================================================
# cut_scan_link.tcl : netlist copy with one scan link tied low
# =============================================================================
# tclsh sim/cut_scan_link.tcl IN.v OUT.v
# The scan input of the middle scan flop in file order is tied to 0, so the
# chain through it no longer reaches its scan_out from its scan_in.

lassign $argv in_file out_file
set channel [open $in_file r]
set text [read $channel]
close $channel

set starts [regexp -all -inline -indices {\mSDFH\w+\s+\S+\s*\(} $text]
if {![llength $starts]} {
    puts stderr "cut_scan_link: no scan flop in $in_file"
    exit 1
}
set start [lindex $starts [expr {[llength $starts] / 2}] 0]

if {![regexp -indices -start $start {\.SI\s*\(([^()]*)\)} $text link net]} {
    puts stderr "cut_scan_link: no SI pin after offset $start"
    exit 1
}
regexp -start $start {\mSDFH\w+\s+(\S+)} $text -> instance
puts "cut_scan_link: $instance SI [string trim [string range $text {*}$net]] tied to 0"

set text [string replace $text {*}$link ".SI(1'b0)"]
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
