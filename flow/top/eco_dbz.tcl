# =============================================================================
# eco_dbz.tcl : divide-by-zero ECO on the routed top of release 1.2
# =============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/eco_edit.tcl
source flow/top/clock_taps.tcl

set out   [flow_env FLOW_OUT]
set start [flow_env FLOW_ECO_START]
file mkdir $out

set ::clock_tree_built 1
set_thread_count [flow_env FLOW_THREADS 4]
read_kit_corners {SS FF}
read_db $start/6_eco.odb
read_constraints [flow_env FLOW_SDC]
router_top_options
read_top_parasitics
set_flow_dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $top_signal_layers -]
# The routed repair stage writes parasitics only when it changed something.
if {[file exists $start/6_eco.spef]} {
    read_spef $start/6_eco.spef
} else {
    read_spef $start/[flow_env FLOW_ROUTED 5_route].spef
}

set block [ord::get_db_block]
set start_cells [eco_cell_states]
set chains_before [eco_trace_chains]

# =============================================================================
# Netlist edits
# =============================================================================
global_route -start_incremental
source [flow_env FLOW_ECO_PATCH]
set removed_cells [eco_sweep]

# =============================================================================
# Placement
# =============================================================================
# New cells start at the mean of what they connect to, and are legalized into
# the sites freed by taking out the filler within a window around them. Every
# start cell is locked meanwhile.
set eco_window_x    3.0
set eco_window_rows 2
set eco_displacement_limit 6.0
set eco_clock_reach        30.0
set eco_clock_near         3.0
set eco_split_reach        20.0
set eco_split_loads        3

# Paths from and to new registers keep 3 ps of hold at FF, as the top's own
# repairs keep it: the sign-off's timer read a new scan path 0.4 ps short
# where this stage read 2.6 ps in hand. Other paths are held at 0, since many
# start paths keep less than 3 ps in this timer.
set eco_hold_margin        3.0
# The start cells stay locked until the stage ends, since the repairs below
# legalize too.
eco_place_targets
eco_lock_start_cells
set fill_out [eco_legalize_near $eco_window_x $eco_window_rows $eco_displacement_limit]
set fill_back [eco_restore_fill $fill_out]


# =============================================================================
# Clock, scan enable and scan chains
# =============================================================================
set clock_taps [eco_clock_new_registers $eco_clock_reach $eco_clock_near]
eco_scan_enables $top_scan_enable
set insertions [eco_insert_in_chains $chains_before]
set chains_after [eco_trace_chains]

# =============================================================================
# Slew and load
# =============================================================================
# Long new nets, such as the lane flags to the centre and the width to the
# lanes, are buffered before routing. Start nets are not, since they keep
# their own loads' timing: new loads that lie far from a start net's driver,
# or more than a few, are first split off onto a buffer of their own.
set split_buffers [eco_split_new_loads $eco_split_reach $eco_split_loads]
estimate_parasitics -placement
set guarded [eco_guard_start_cells]
repair_design
eco_unguard $guarded
# Repair also resizes new cells, so all of them are legalized again.
set repair_cells [eco_adopt_new_cells $start_cells]
lappend fill_out {*}[eco_legalize_near $eco_window_x $eco_window_rows $eco_displacement_limit]
lappend fill_back {*}[eco_restore_fill $fill_out]

# =============================================================================
# Routing, timing and hold
# =============================================================================
# The touched nets are routed again from scratch, in a session of their own
# that holds every other net (eco_held_route.tcl), since the router here
# rips up and moves untouched neighbours whatever their wire type or
# dont-touch. Where that session leaves violations, the nets within a micron
# of them are set free in the next try. Ends that then miss hold get delay
# cells, and their nets are routed again, for up to three rounds.
set eco_route_round 0
set eco_route_tries 5
set eco_route_window 1.0
set eco_moved_nets [dict create]
set eco_routed_at [dict create]
proc eco_route_touched {} {
    set out [flow_env FLOW_OUT]
    set round [incr ::eco_route_round]

    # Legalization can move a new cell of an earlier round, whose nets are
    # then routed again too.
    foreach inst $::eco_new_insts {
        set name [$inst getName]
        set location [$inst getLocation]
        if {[dict exists $::eco_routed_at $name] && [dict get $::eco_routed_at $name] ne $location} {
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
        }
        dict set ::eco_routed_at $name $location
    }
    set names {}
    foreach net [eco_touched_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend names [$net getName]
    }
    global_route -end_incremental
    write_def $out/7_dbz_route.def
    write_guides $out/7_dbz_route.guide
    set names_file [open $out/7_dbz_route.nets w]
    puts $names_file [join $names \n]
    close $names_file

    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {round($::eco_route_window * $units)}]
    set windows {}
    for {set try 1} {$try <= $::eco_route_tries} {incr try} {
        set windows_file [open $out/7_dbz_route.windows w]
        puts $windows_file [join $windows \n]
        close $windows_file
        set drc [report_file eco_dbz_drc_${round}_$try.rpt]
        exec env FLOW_ECO_ROUTE_IN=$out/7_dbz_route.def FLOW_ECO_ROUTE_NETS=$out/7_dbz_route.nets \
            FLOW_ECO_ROUTE_GUIDES=$out/7_dbz_route.guide FLOW_ECO_ROUTE_WINDOWS=$out/7_dbz_route.windows \
            FLOW_ECO_ROUTE_OUT=$out/7_dbz_route.txt FLOW_ECO_ROUTE_DRC=$drc \
            {*}[flow_env FLOW_ECO_ROUTER] -log $out/logs/7_dbz_route_${round}_$try.log \
            flow/top/eco_held_route.tcl > /dev/null
        set report [open $drc]
        set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
        close $report
        puts "eco: round $round try $try left [expr {[llength $boxes] / 5}] routing violations"
        if {![llength $boxes]} break
        foreach {match x1 y1 x2 y2} $boxes {
            lappend windows [list [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
                [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]]
        }
    }
    if {[llength $boxes]} {
        error "eco: round $round left routing violations after $::eco_route_tries tries, in $drc"
    }

    set loaded [eco_load_routes $out/7_dbz_route.txt]
    foreach name $names {
        if {![dict exists $loaded $name]} {
            error "eco: round $round has no route for touched net $name"
        }
    }
    foreach name [dict keys $loaded] {
        if {$name ni $names} {
            dict set ::eco_moved_nets $name 1
        }
    }
    extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
    write_spef $out/7_dbz.spef
    read_spef $out/7_dbz.spef
}

# A round repairs setup on the extracted routes, sizing new cells and
# buffering, when the new paths keep less than the route margin.
proc eco_setup_short {} {
    return [expr {[worst_slack -max -corner SS] < [flow_env FLOW_ROUTE_MARGIN 0]}]
}

eco_route_touched
set hold_cells {}
set setup_rounds 0
proc eco_hold_short {} {
    return [expr {[worst_slack -min -corner FF] < $::eco_hold_margin}]
}

for {set round 1} {$round <= 3 && ([eco_hold_short] || [eco_setup_short])} {incr round} {
    set hold_ends [eco_hold_ends $eco_hold_margin]
    if {![llength $hold_ends] && ![eco_setup_short]} break
    global_route -start_incremental
    if {[eco_setup_short]} {
        set guarded [eco_guard_start_cells]
        repair_timing -setup -setup_margin [flow_env FLOW_ROUTE_MARGIN 0]
        eco_unguard $guarded
        eco_adopt_new_cells $start_cells
        incr setup_rounds
    }
    set added [eco_hold_cells $round [eco_hold_ends $eco_hold_margin]]
    lappend fill_out {*}[eco_legalize_near $eco_window_x $eco_window_rows $eco_displacement_limit]
    lappend fill_back {*}[eco_restore_fill $fill_out]
    lappend hold_cells {*}$added
    eco_route_touched
}
filler_placement -prefix ECO_FILL_ $top_filler_cells
eco_unlock $start_cells
global_connect
check_placement -verbose

write_slack_summary [report_file eco_dbz_timing.rpt]
with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical_file [open [report_file eco_dbz_electrical.rpt] w]
puts $electrical_file $electrical
close $electrical_file
report_checks -path_delay max -corner SS -through [get_nets eco_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [report_file eco_dbz_setup_paths.rpt]
report_checks -path_delay min -corner FF -through [get_nets eco_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [report_file eco_dbz_hold_paths.rpt]
check_stage

# =============================================================================
# Database and report
# =============================================================================
save_checkpoint 7_dbz
set final $out/final
file mkdir $final
write_db $final/vdiv_top.odb
write_def $final/vdiv_top.def
write_verilog -remove_cells [concat $top_tap_cell $top_filler_cells] $final/vdiv_top.v

eco_write_report [report_file eco_dbz.rpt] $start_cells $chains_before $chains_after \
    $removed_cells $fill_out $fill_back $clock_taps $insertions [dict size $::eco_all_touched] $hold_cells
