# =============================================================================
# stage_power.tcl : workload power of a stage database at TT
# =============================================================================
source flow/common/setup.tcl

set stage    [flow_env FLOW_STAGE]
set activity [flow_env FLOW_ACTIVITY]
set out      [flow_env FLOW_OUT]
set sdc      [flow_env FLOW_SDC]

# Typical views only, as the workload power is signed off at TT. A stage
# after the clock tree times the tree as built.
if {[regexp {^([789]|final)} $stage]} {
    set ::clock_tree_built 1
}
if {$stage eq "final"} {
    set_thread_count [flow_env FLOW_THREADS 4]
    read_kit_liberty TT
    read_db $out/final/vdiv_tile.odb
    read_constraints $sdc
    read_kit_parasitics
} else {
    open_checkpoint $stage $sdc TT
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Parasitics
# =============================================================================
# A routed stage takes its own extraction where the flow wrote one, and a
# placed stage the same wire estimate as the stage scripts.
set spef [flow_env FLOW_SPEF " "]
if {$spef ne " " && [file exists $spef]} {
    read_spef $spef
    set parasitics "extracted $spef"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# =============================================================================
# Workload activity
# =============================================================================
# The sign-off file sets ::so::activity(NAME) and then applies every entry
# to the pin of that name. Its names belong to the layout that sign-off ran,
# so only pins of the synthesized netlist's own instances take an entry
# here. A buffer, clock cell or hold cell that this stage added can carry
# the name of a different cell of that layout, and the timer propagates the
# activity of those from their drivers instead.
set synth_netlist [flow_env FLOW_NETLIST]
set stream [open $synth_netlist r]
set netlist_text [read $stream]
close $stream
set synthesized [dict create]
foreach {line name} [regexp -all -inline -line {^\s*\S+_ASAP7_75t_\S+\s+\\?(\S+)\s+\(} $netlist_text] {
    dict set synthesized $name 1
}
unset netlist_text

namespace eval ::so {}
array unset ::so::activity
set stream [open $activity r]
set entries 0
while {[gets $stream line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr entries
    }
}
close $stream

# set_power_activity counts density per time unit of the constraints, and
# the file per second.
set per_unit  [sta::time_ui_sta 1.0]
set annotated 0
set skipped   0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} continue
    set instance [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![dict exists $synthesized $instance]} {
        incr skipped
        continue
    }
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
    incr annotated
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
        incr annotated
    }
}

# =============================================================================
# Clock network
# =============================================================================
# Buffers, inverters and clock gates that the clk port drives. Before the
# tree is built a clock gate can hang on a net that the walk does not reach,
# so every clock gate counts to the clock network.
proc clock_network_cells {port} {
    set block   [ord::get_db_block]
    set cells   [dict create]
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName] -> kind]} continue
            if {$kind eq "ICG" && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $kind
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $cells
}
set clock_cells [clock_network_cells clk]

# =============================================================================
# Power by group
# =============================================================================
set groups {clock_network registers combinational}
foreach group [concat $groups total leaf_buffers] {
    set power($group)   0.0
    set count($group)   0
}
set leakage 0.0
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {} / .} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
    lassign [sta::instance_power $inst $scene] internal switching leak total
    if {[dict exists $clock_cells [get_full_name $inst]] || [string match ICG* $cell]} {
        set group clock_network
        if {[string match clkbuf_leaf_* $name]} {
            set power(leaf_buffers) [expr {$power(leaf_buffers) + $total}]
            incr count(leaf_buffers)
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        set group registers
    } else {
        set group combinational
    }
    set power($group) [expr {$power($group) + $total}]
    incr count($group)
    set power(total)  [expr {$power(total) + $total}]
    incr count(total)
    set leakage [expr {$leakage + $leak}]
}

# =============================================================================
# Report
# =============================================================================
set lines {}
lappend lines [format "%-22s %s" stage $stage]
lappend lines [format "%-22s %s" activity $activity]
lappend lines [format "%-22s %s" parasitics $parasitics]
lappend lines [format "%-22s %d of %d entries, %d on added cells left out" annotated_pins $annotated $entries $skipped]
lappend lines ""
lappend lines [format "%-22s %10s %10s" group cells power_mw]
foreach group [concat $groups total leaf_buffers] {
    lappend lines [format "%-22s %10d %10.4f" $group $count($group) [expr {$power($group) * 1e3}]]
}
lappend lines [format "%-22s %10s %10.4f" leakage "" [expr {$leakage * 1e3}]]
set text [join $lines \n]
puts $text
set report [open [report_file power_${stage}.rpt] w]
puts $report $text
close $report
