# =============================================================================
# flat_timing.tcl : flat timing of vdiv_top with its eight tiles
# =============================================================================

proc abort {message} {
    puts "flat_timing: $message"
    puts FAIL
    exit 1
}

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        abort "$name is not set"
    }
    return $::env($name)
}

proc check_file {name} {
    set path [check_env $name]
    if {![file readable $path]} {
        abort "$name $path is missing"
    }
    return $path
}

# =============================================================================
# Inputs
# =============================================================================
set corner       [check_env CHECK_CORNER]
set platform     [check_env CHECK_PLATFORM]
set top_netlist  [check_file CHECK_TOP_NETLIST]
set tile_netlist [check_file CHECK_TILE_NETLIST]
set top_spef     [check_file CHECK_TOP_SPEF]
set tile_spef    [check_file CHECK_TILE_SPEF]
set top_sdc      [check_file CHECK_TOP_SDC]
set sram_lib     [check_file CHECK_SRAM_LIB]
set lanes        8

# Setup is judged at the slow corner and hold at the fast one, each in a
# session of its own, because a second corner in the session mixes the
# corners' clock latencies.
set checks [dict create SS {max setup} FF {min hold}]
if {![dict exists $checks $corner]} {
    abort "CHECK_CORNER is $corner, not SS or FF"
}
lassign [dict get $checks $corner] path_side check_name

# =============================================================================
# Kit views
# =============================================================================
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt [concat [check_env CHECK_VT] RVT] {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libs $sram_lib
foreach lib [lsort -unique $libs] {
    if {![file readable $lib]} {
        abort "Liberty file $lib is missing"
    }
    if {[catch {read_liberty $lib} message]} {
        abort "read_liberty $lib: $message"
    }
}

# =============================================================================
# Netlists
# =============================================================================
# The tile is linked as its own netlist, not as its timing view, so that
# paths run through its registers.
foreach netlist [list $tile_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        abort "read_verilog $netlist: $message"
    }
}
if {[catch {link_design vdiv_top} message]} {
    abort "link_design: $message"
}

set tiles {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set path "u_lane\\\[$lane\\\].u_tile"
    set instance [get_cells -quiet $path]
    if {[llength $instance] != 1} {
        abort "no tile instance $path"
    }
    if {[get_property $instance ref_name] ne "vdiv_tile"} {
        abort "$path is [get_property $instance ref_name], not vdiv_tile"
    }
    lappend tiles $path
}

# =============================================================================
# Parasitics
# =============================================================================
if {[catch {read_spef $top_spef} message]} {
    abort "read_spef $top_spef: $message"
}
foreach path $tiles {
    if {[catch {read_spef -path $path $tile_spef} message]} {
        abort "read_spef -path $path: $message"
    }
}

# =============================================================================
# Constraints
# =============================================================================
# The SDC is read as sign-off reads it in func mode, with scan_en held low
# and the port budgets measured from the built tree. The tile registers
# count in the mean clock arrival here, which moves the budgets by the
# difference between the tile and top insertion delays.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
with_output_to_variable sdc_messages {
    set ::sdc_failed [catch {read_sdc $::top_sdc} ::sdc_error]
}
puts -nonewline $sdc_messages
if {$::sdc_failed} {
    abort "read_sdc $top_sdc: $::sdc_error"
}
set unmatched [regexp -all -inline {[^\n]*not found[^\n]*} $sdc_messages]
if {[llength $unmatched]} {
    abort "the SDC names objects that do not exist: [join $unmatched {; }]"
}
set_propagated_clock [all_clocks]

# =============================================================================
# Annotation
# =============================================================================
# A driver whose net reaches no load (a leftover full-adder carry, a buffer
# whose output was left off the scan ports) has no wires, so no parasitics,
# and is counted apart. The full adder's carry output also drives its own
# sum inside the cell, so only wire edges count as loads.
proc load_count {pin} {
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    return $loads
}

# The timer's own errors end the run with FAIL too.
if {[catch {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
} message]} {
    abort "report_parasitic_annotation: $message"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    abort "cannot read the annotation report: [string range $annotation 0 200]"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    abort "cannot read the annotation report: [string range $annotation 0 200]"
}
set listed [regexp -all -inline -line {^ \S+$} $annotation]
if {[llength $listed] != $unannotated + $partial} {
    abort "the annotation report lists [llength $listed] drivers for [expr {$unannotated + $partial}]"
}

set missing_nets {}
set dangling 0
foreach name $listed {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {[llength $pin] == 0 && [llength $port] == 1} {
        set pin [sta::get_port_pin $port]
    }
    if {[llength $pin] != 1} {
        abort "cannot find the driver $name"
    }
    if {[catch {load_count $pin} loads]} {
        abort "cannot follow the net of $name: $loads"
    }
    if {$loads == 0} {
        incr dangling
    } else {
        lappend missing_nets $name
    }
}

# =============================================================================
# Slack
# =============================================================================
if {[catch {
    set endpoints [llength [concat [all_registers -data_pins] [all_outputs]]]
    set wns [worst_slack -$path_side]
    set tns [total_negative_slack -$path_side]
} message]} {
    abort "slack: $message"
}
if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    abort "no $check_name slack: wns '$wns', tns '$tns'"
}

puts ""
puts [format "%-28s %s" "corner" $corner]
puts [format "%-28s %d" "tiles" [llength $tiles]]
puts [format "%-28s %d" "endpoints" $endpoints]
puts [format "%-28s %d" "unannotated drivers" $unannotated]
puts [format "%-28s %d" "  of them without loads" $dangling]
puts [format "%-28s %d" "partly annotated drivers" $partial]
puts [format "%-28s %10.1f ps" "$check_name WNS" $wns]
puts [format "%-28s %10.1f ps" "$check_name TNS" $tns]
puts ""
if {[catch {
    report_checks -path_delay $path_side -group_path_count 3 -format end
    report_checks -path_delay $path_side -fields {fanout cap slew} -digits 1
} message]} {
    abort "report_checks: $message"
}

# =============================================================================
# Verdict
# =============================================================================
set passed 1
if {[llength $missing_nets]} {
    puts "flat_timing: [llength $missing_nets] loaded nets without parasitics, first: [join [lrange $missing_nets 0 9] {, }]"
    set passed 0
}
if {$wns < 0} {
    puts [format "flat_timing: %s slack at %s is %.1f ps" $check_name $corner $wns]
    set passed 0
}
if {$passed} {
    puts PASS
    exit 0
}
puts FAIL
exit 1
