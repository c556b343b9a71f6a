# =============================================================================
# drop_reset.tcl : RTL copy with one register's reset removed
# =============================================================================
# tclsh sim/drop_reset.tcl IN.sv OUT.sv REGISTER
# Deletes the assignment to REGISTER inside the reset branch of an always_ff
# block, so that the register keeps its start value through reset. Exactly
# one such line must exist.

lassign $argv in_file out_file register
set channel [open $in_file r]
set lines [split [read $channel] \n]
close $channel

set kept {}
set dropped 0
set in_reset 0
foreach line $lines {
    if {[regexp {\mif\s*\(\s*!\s*\w*rst\w*\s*\)} $line]} {
        set in_reset 1
    } elseif {$in_reset && [regexp {\melse\M} $line]} {
        set in_reset 0
    }
    if {$in_reset && [regexp "^\\s*[string map {[ \\[ ] \\]} $register]\\s*<=" $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}

if {$dropped != 1} {
    puts stderr "drop_reset: $dropped reset assignments to $register in $in_file, 1 expected"
    exit 1
}
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "drop_reset: reset of $register removed in $out_file"
