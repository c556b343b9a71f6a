# =============================================================================
# cell_models.tcl : kit cell models for simulation, from Liberty
# =============================================================================
# tclsh sim/cell_models.tcl OUT.sv NETLIST... -- LIBERTY...
# Only the cells that the netlists instantiate are written. Flip-flops update
# by nonblocking assignment, so a clock tree of any depth in zero-delay
# simulation never lets a flop see its neighbour's new value in the same edge.

# =============================================================================
# Arguments
# =============================================================================
set separator [lsearch -exact $argv --]
if {[llength $argv] < 4 || $separator < 2} {
    puts stderr "usage: cell_models.tcl OUT.sv NETLIST... -- LIBERTY..."
    exit 2
}
set out_file  [lindex $argv 0]
set netlists  [lrange $argv 1 [expr {$separator - 1}]]
set libraries [lrange $argv [expr {$separator + 1}] end]

proc read_text {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc $path" r]
    } else {
        set channel [open $path r]
    }
    set text [read $channel]
    close $channel
    return $text
}

# =============================================================================
# Cells used by the netlists
# =============================================================================
# A netlist still being written by the flow is refused.
set wanted [dict create]
foreach netlist $netlists {
    set text [read_text $netlist]
    if {[string match *.v $netlist] && ![regexp {endmodule\s*$} $text]} {
        puts stderr "cell_models: $netlist does not end with endmodule"
        exit 1
    }
    foreach {match cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $text] {
        dict set wanted $cell 1
    }
}

# =============================================================================
# Liberty reader
# =============================================================================
# Keeps, for each wanted cell, its pins in order with direction, function and
# clock gate role, its ff groups and whether it is an integrated clock gate.
# Quoted values never hold braces in the kit's files, so braces are counted
# after the quoted text is blanked.
set cells [dict create]

foreach library $libraries {
    set depth 0
    set cell ""
    set cell_depth 0
    set group ""
    set group_depth 0
    set group_name ""
    set unsupported ""
    foreach line [split [read_text $library] \n] {
        set bare [regsub -all {"[^"]*"} $line {""}]
        set opens [regexp -all {\{} $bare]
        set closes [regexp -all {\}} $bare]

        if {$cell eq "" && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{} $line -> name]} {
            if {[dict exists $wanted $name] && ![dict exists $cells $name]} {
                set cell $name
                set cell_depth $depth
                dict set cells $cell pins {}
                dict set cells $cell flops {}
                dict set cells $cell gate 0
                dict set cells $cell unsupported ""
            }
        } elseif {$cell ne "" && $depth == $cell_depth + 1} {
            if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $line -> name]} {
                set group pin
                set group_name $name
                set group_depth $depth
                dict set cells $cell pin $name [dict create direction "" function "" role ""]
                dict set cells $cell pins [linsert [dict get $cells $cell pins] end $name]
            } elseif {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{} $line -> state state_bar]} {
                set group ff
                set group_name $state
                set group_depth $depth
                dict set cells $cell ff $state [dict create bar $state_bar clock "" next ""]
                dict set cells $cell flops [linsert [dict get $cells $cell flops] end $state]
            } elseif {[regexp {^\s*(latch|ff_bank|latch_bank|bus|bundle)\s*\(} $line -> kind]} {
                dict set cells $cell unsupported $kind
            } elseif {[regexp {^\s*statetable\s*\(} $line]} {
                dict set cells $cell statetable 1
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> kind]} {
                if {$kind ne "latch_posedge_precontrol"} {
                    dict set cells $cell unsupported $kind
                }
                dict set cells $cell gate 1
            }
        } elseif {$cell ne "" && $group eq "pin" && $depth == $group_depth + 1} {
            if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> value]} {
                dict set cells $cell pin $group_name direction $value
            } elseif {[regexp {^\s*(function|state_function)\s*:\s*"([^"]*)"} $line -> key value]} {
                dict set cells $cell pin $group_name function $value
            } elseif {[regexp {^\s*clock_gate_(clock|enable|test)_pin\s*:\s*true} $line -> role]} {
                dict set cells $cell pin $group_name role $role
            }
        } elseif {$cell ne "" && $group eq "ff" && $depth == $group_depth + 1} {
            if {[regexp {^\s*clocked_on\s*:\s*"([^"]*)"} $line -> value]} {
                dict set cells $cell ff $group_name clock $value
            } elseif {[regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> value]} {
                dict set cells $cell ff $group_name next $value
            } elseif {[regexp {^\s*(clear|preset|clear_preset_var1|clear_preset_var2)\s*:} $line -> kind]} {
                dict set cells $cell unsupported "ff $kind"
            }
        }

        incr depth [expr {$opens - $closes}]
        if {$group ne "" && $depth <= $group_depth} {
            set group ""
        }
        if {$cell ne "" && $depth <= $cell_depth} {
            set cell ""
        }
    }
}

# =============================================================================
# Model text
# =============================================================================
# Liberty's operators map one for one: ! is ~, * is &, + is |, ^ stays.
proc expression {text} {
    set text [string trim $text]
    if {$text eq "0" || $text eq "1"} {
        return "1'b$text"
    }
    return [string map {! ~ * & + |} $text]
}

proc clock_event {text} {
    set text [string trim $text]
    if {[regexp {^!\s*\(?\s*(\w+)\s*\)?$} $text -> pin]} {
        return "negedge $pin"
    }
    if {[regexp {^\(?\s*(\w+)\s*\)?$} $text -> pin]} {
        return "posedge $pin"
    }
    error "clock '$text' is not a single pin"
}

set missing [lmap cell [lsort [dict keys $wanted]] {
    expr {[dict exists $cells $cell] ? [continue] : $cell}
}]
if {[llength $missing]} {
    puts stderr "cell_models: no Liberty for [join $missing {, }]"
    exit 1
}

set text {}
lappend text "// Written by sim/cell_models.tcl from the kit's Liberty"
lappend text "`timescale 1ns/1ps"
lappend text ""
lappend text "package cell_census;"
lappend text "  int unsigned flops = 0;"
lappend text "endpackage"
lappend text ""

foreach cell [lsort [dict keys $cells]] {
    set info [dict get $cells $cell]
    if {[dict get $info unsupported] ne ""} {
        puts stderr "cell_models: $cell has [dict get $info unsupported], which is not modelled"
        exit 1
    }
    if {[dict exists $info statetable] && ![dict get $info gate]} {
        puts stderr "cell_models: $cell has a state table that is not a clock gate"
        exit 1
    }

    set ports {}
    set body {}
    foreach pin [dict get $info pins] {
        set direction [dict get $info pin $pin direction]
        if {$direction eq "input"} {
            lappend ports "input  wire $pin"
        } elseif {$direction eq "output"} {
            lappend ports "output wire $pin"
        }
    }

    foreach state [dict get $info flops] {
        set flop [dict get $info ff $state]
        lappend body "  logic $state;"
        set bar [dict get $flop bar]
        set functions [lmap pin [dict get $info pins] {dict get $info pin $pin function}]
        if {[regexp "\\m$bar\\M" $functions]} {
            lappend body "  wire  $bar = ~$state;"
        }
        lappend body "  initial cell_census::flops++;"
        lappend body "  always @([clock_event [dict get $flop clock]]) $state <= [expression [dict get $flop next]];"
    }

    if {[dict get $info gate]} {
        set roles [dict create]
        foreach pin [dict get $info pins] {
            set role [dict get $info pin $pin role]
            if {$role ne ""} {
                dict set roles $role $pin
            }
        }
        foreach role {clock enable test} {
            if {![dict exists $roles $role]} {
                puts stderr "cell_models: clock gate $cell has no $role pin"
                exit 1
            }
        }
        set internal [lmap pin [dict get $info pins] {
            expr {[dict get $info pin $pin direction] eq "internal" ? $pin : [continue]}
        }]
        if {[llength $internal] != 1} {
            puts stderr "cell_models: clock gate $cell needs one internal node"
            exit 1
        }
        set node [lindex $internal 0]
        lappend body "  logic $node;"
        lappend body "  always_latch if (![dict get $roles clock]) $node = [dict get $roles enable] | [dict get $roles test];"
    }

    foreach pin [dict get $info pins] {
        if {[dict get $info pin $pin direction] ne "output"} continue
        set function [dict get $info pin $pin function]
        if {$function eq ""} {
            puts stderr "cell_models: $cell/$pin has no function"
            exit 1
        }
        lappend body "  assign $pin = [expression $function];"
    }

    lappend text "module $cell ("
    lappend text "  [join $ports ",\n  "]"
    lappend text ");"
    lappend text {*}$body
    lappend text "endmodule"
    lappend text ""
}

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts -nonewline $channel [join $text \n]
close $channel
puts "cell_models: [dict size $cells] cells written to $out_file"
