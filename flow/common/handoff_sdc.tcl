# =============================================================================
# handoff_sdc.tcl : stand-alone view SDCs with clock arrivals
# =============================================================================

# Each mode's SDC is written again for one corner with its clock arrivals as
# numbers, so that it needs neither sign-off's sdc.tcl nor a built tree. A
# driving cell on a clock port moves its whole tree, so the arrivals are
# measured once as the views are timed (the level's views flag set) and once
# as sign-off times the level.
proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "no reference register for $clock: $words"
    }
    set pin [lindex $words 3]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]: $text"
    }
    return [dict create early $early late $late mean [mean_clock_arrival $clock] pin [get_full_name $pin]]
}

proc write_handoff_sdc {source target views_flag corner arrivals} {
    set channel [open $source]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    set clocks {}
    foreach line $lines {
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
            dict set clocks $name $clock
        }
    }
    if {![dict size $clocks]} {
        error "$source measures no port budget from a clock arrival"
    }

    # A setting that the source takes from the environment (the grade's core
    # period) is written as its value, and the guard that stops a session
    # without it is left out.
    set body {}
    set in_guard 0
    foreach line [lrange $lines 3 end] {
        if {$in_guard} {
            set in_guard [expr {![regexp {^\}\s*$} $line]}]
            continue
        }
        if {[regexp {^if \{!\[info exists ::env\(\w+\)\]\} \{\s*$} $line]} {
            set in_guard 1
            continue
        }
        while {[regexp {\$::env\((\w+)\)} $line -> variable]} {
            if {![info exists ::env($variable)]} {
                error "$source takes $variable from the environment, which is not set"
            }
            set line [string map [list "\$::env($variable)" $::env($variable)] $line]
        }
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl} $line]
            || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
            continue
        }
        if {[regexp {^(\s*)set_(input|output)_delay(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(.*)$} $line \
                 -> indent kind gap name side value rest]
            && [dict exists $clocks $name]} {
            set clock [dict get $clocks $name]
            set arrival [expr {$side eq "max" ? "${clock}_late" : "${clock}_early"}]
            set sign [expr {$kind eq "input" ? "+" : "-"}]
            set line "${indent}set_${kind}_delay$gap-clock $clock -$side \[expr {$value $sign \$$arrival}\] [string trimleft $rest]"
        }
        lappend body $line
    }
    set text [join $body \n]
    set names [join [dict keys $clocks] |]
    if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|/signoff/|::env\(} $text]
        || [regexp [format {\$(%s)\M} $names] $text]} {
        error "$source still calls sign-off's sdc.tcl in a way that $target cannot carry"
    }

    regexp {^# \S+ : (.*)$} [lindex $lines 1] -> title
    set out [open $target w]
    puts $out [lindex $lines 0]
    puts $out "# [file tail $target] : $title, $corner"
    puts $out [lindex $lines 2]
    puts $out ""
    puts $out "# ============================================================================="
    puts $out "# Clock arrival at $corner"
    puts $out "# ============================================================================="
    puts $out "# Port budgets count from the mean clock arrival at the registers. Sign-off"
    puts $out "# gives the register nearest the mean as -reference_pin, and the timer then"
    puts $out "# counts -max delays from that pin's late arrival and -min delays from its"
    puts $out "# early one, at inputs and outputs alike, with no path pessimism removed."
    puts $out "# The port delays below count from the same two arrivals, measured on the"
    puts $out "# routed layout, so a timer with propagated clocks gives sign-off's slack."
    puts $out "# Without the driving cell ($views_flag) the tree starts earlier, so those"
    puts $out "# arrivals are given apart."
    foreach clock [lsort -unique [dict values $clocks]] {
        set plain [dict get $arrivals plain $clock]
        puts $out [format "# %s: mean %.3f ps, reference %s" $clock [dict get $plain mean] [dict get $plain pin]]
    }
    puts $out "if \{\[info exists ::$views_flag\]\} \{"
    foreach state {views plain} {
        if {$state eq "plain"} {
            puts $out "\} else \{"
        }
        foreach clock [lsort -unique [dict values $clocks]] {
            set measured [dict get $arrivals $state $clock]
            puts $out [format "    set %-14s %8.3f" ${clock}_late [dict get $measured late]]
            puts $out [format "    set %-14s %8.3f" ${clock}_early [dict get $measured early]]
        }
    }
    puts $out "\}"
    puts $out $text
    close $out
}

# Writes LEVEL_MODE_CORNER.sdc into the views folder for each SDC named in
# FLOW_VIEW_SDCS.
proc write_handoff_sdcs {level views_flag views corner} {
    set arrivals {}
    foreach state {views plain} {
        if {$state eq "plain"} {
            unset ::$views_flag
        }
        foreach sdc [flow_env FLOW_VIEW_SDCS] {
            read_constraints $sdc
            foreach clock [all_clocks] {
                set name [get_name $clock]
                dict set arrivals $sdc $state $name [reference_arrival $name]
            }
        }
    }

    foreach sdc [flow_env FLOW_VIEW_SDCS] {
        regexp {_([a-z]+)\.sdc$} $sdc -> mode
        write_handoff_sdc $sdc $views/${level}_${mode}_$corner.sdc $views_flag $corner [dict get $arrivals $sdc]
    }
}
