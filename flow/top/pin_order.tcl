# =============================================================================
# pin_order.tcl : writes the die pin order of vdiv_top
# =============================================================================

set lanes       8
set lane_bits   64
set scan_chains 9

set order {}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# =============================================================================
# South edge, west to east
# =============================================================================
# Each lane lies under its own tile, bit by bit from the LSB, with the operand
# and result bits of one position together.
for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
        set index [expr {$lane * $lane_bits + $bit}]
        foreach name {op_a op_b res_data} {
            lappend order [list south lane$lane "$name\[$index\]"]
        }
    }

    # Link control between lanes 3 and 4
    if {$lane == $lanes / 2 - 1} {
        set control [concat op_valid op_ready [bus op_opcode 3] [bus op_width 2] [bus op_tag 7] \
                            res_valid [bus res_tag 7] res_credit]
        foreach pin $control {
            lappend order [list south control $pin]
        }
    }
}

# =============================================================================
# North edge, west to east
# =============================================================================
# The group is centred on the centre channel. Both clocks stand together
# within a few pins of its middle, so each trunk starts straight down the
# channel, with the ring inputs west of them and the reset, scan and ring
# outputs east.
set west [concat [bus ring_node_id 7] ring_in_valid [bus ring_in_data 48] ring_rst_n ring_clk]
set east [concat clk rst_n scan_en [bus scan_in $scan_chains] [bus scan_out $scan_chains] \
                 ring_out_valid [bus ring_out_data 48]]
foreach pin [concat $west $east] {
    lappend order [list north centre $pin]
}

# =============================================================================
# Output
# =============================================================================
if {$argc != 1} {
    puts stderr "usage: tclsh pin_order.tcl OUTPUT"
    exit 2
}
set output [lindex $argv 0]
set file [open $output w]
set rule [string repeat = 77]
puts $file "# $rule"
puts $file "# [file tail $output] : die pin order of vdiv_top"
puts $file "# $rule"
puts $file [format "# %-6s %-8s %s" edge group pin]
foreach entry $order {
    lassign $entry edge group pin
    puts $file [format "%-8s %-8s %s" $edge $group $pin]
}
close $file
puts "pin_order: [llength $order] pins written to $output"
