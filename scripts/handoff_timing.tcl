# =============================================================================
# handoff_timing.tcl : one level's hand-off views timed alone
# =============================================================================

proc abort {message} {
    puts "handoff_timing: $message"
    puts FAIL
    exit 1
}

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        abort "$name is not set"
    }
    return $::env($name)
}

proc check_file {path} {
    if {![file readable $path]} {
        abort "$path is missing"
    }
    return $path
}

# =============================================================================
# Inputs
# =============================================================================
set level    [check_env CHECK_LEVEL]
set mode     [check_env CHECK_MODE]
set corner   [check_env CHECK_CORNER]
set platform [check_env CHECK_PLATFORM]
set views    [check_env CHECK_VIEWS]

set netlist  [check_file $views/$level.v]
set spef     [check_file $views/${level}_$corner.spef]
set sdc      [check_file $views/${level}_${mode}_$corner.sdc]

# Setup is judged at the slow corner and hold at the fast one.
set checks [dict create SS {max setup} FF {min hold}]
if {![dict exists $checks $corner]} {
    abort "CHECK_CORNER is $corner, not SS or FF"
}
lassign [dict get $checks $corner] path_side check_name

# The hand-off SDC must time without sign-off's sdc.tcl or a built tree.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {word pattern} {
    source             {^[^#]*\msource\M}
    at_mean_arrival    {^[^#]*\mat_mean_arrival\M}
    mean_clock_arrival {^[^#]*\mmean_clock_arrival\M}
    -reference_pin     {^[^#]*-reference_pin\M}
} {
    if {[regexp -line $pattern $text]} {
        abort "$sdc does not stand alone: it calls $word"
    }
}

# =============================================================================
# Liberty
# =============================================================================
# The kit's own files, named by release as the flow reads them, and the
# macros' views of this corner.
suppress_msg 1212
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt [lsort -unique [concat [check_env CHECK_VT] RVT]] {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {[info exists ::env(CHECK_MACRO_LIBS)]} {
    lappend libs {*}$::env(CHECK_MACRO_LIBS)
}
foreach lib $libs {
    if {[catch {read_liberty [check_file $lib]} message]} {
        abort "read_liberty $lib: $message"
    }
}

# =============================================================================
# Design
# =============================================================================
if {[catch {read_verilog $netlist} message]} {
    abort "read_verilog $netlist: $message"
}
if {[catch {link_design $level} message]} {
    abort "link_design $level: $message"
}

# Sign-off's mode is set as it sets it, so that the top's func SDC holds
# scan_en low.
set ::SIGNOFF_MODE $mode
with_output_to_variable messages {
    set ::sdc_failed [catch {read_sdc $::sdc} ::sdc_error]
}
puts -nonewline $messages
if {$::sdc_failed} {
    abort "read_sdc $sdc: $::sdc_error"
}
set unmatched [regexp -all -inline {[^\n]*not found[^\n]*} $messages]
if {[llength $unmatched]} {
    abort "$sdc names objects that do not exist: [join $unmatched {; }]"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[catch {read_spef $spef} message]} {
    abort "read_spef $spef: $message"
}

# The kit's clock gate loses its rising arc when scan_en is held high, and
# the registers behind it then see no active edge. Such a session times too
# little, so it fails.
with_output_to_variable missing { check_setup -no_clock -unconstrained_endpoints }
if {[regexp {(\d+) (unclocked register|unconstrained endpoint)} $missing -> count what]} {
    abort "$count ${what}s"
}

# =============================================================================
# Slack
# =============================================================================
if {[catch {
    with_output_to_variable worst { report_worst_slack -$::path_side -digits 3 }
} message]} {
    abort "report_worst_slack: $message"
}
if {![regexp "worst slack $path_side (\\S+)" $worst -> slack] || ![string is double -strict $slack]} {
    abort "cannot read the $check_name slack: [string trim $worst]"
}

puts ""
puts [format "%-12s %s" level $level]
puts [format "%-12s %s" mode $mode]
puts [format "%-12s %s" corner $corner]
puts [format "%-12s %s" sdc $sdc]
puts [format "%-12s %10.3f ps" "$check_name WNS" $slack]
puts ""
report_checks -path_delay $path_side -fields {slew cap} -digits 1

if {$slack < 0} {
    puts [format "handoff_timing: %s slack of %s in %s at %s is %.3f ps" $check_name $level $mode $corner $slack]
    puts FAIL
    exit 1
}
puts PASS
exit 0
