# =============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# =============================================================================
# Called as tools/tools.mk's synth_level does. The design comes from these
# environment variables:
#   SYNTH_TOP         level (module) name
#   SYNTH_RTL         source files, package first
#   SYNTH_RTL_DIRS    folders searched for the modules that the sources lack
#   SYNTH_SDC         constraints of the main mode
#   SYNTH_BLACKBOXES  modules kept as instances (macros, hardened levels)
#   SYNTH_MACRO_LIBS  Liberty views of those modules
#   SYNTH_OUT         output folder
#   SYNTH_VT          threshold voltages, first one for the sequential cells
#   SYNTH_LIB_DIR, SYNTH_SDC_DIR, SYNTH_THREADS

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top       [setting SYNTH_TOP]
set out       [setting SYNTH_OUT]
set lib_dir   [setting SYNTH_LIB_DIR]
set vt_list   [setting SYNTH_VT "LVT RVT"]
set first_vt  [lindex $vt_list 0]
set_thread_count [setting SYNTH_THREADS 4]

# -----------------------------------------------------------------------------
# Libraries at SS
# -----------------------------------------------------------------------------
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {"RVT" ni $vt_list} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
foreach lib [setting SYNTH_MACRO_LIBS " "] {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# Small xp cells are barred for pin access, as in the kit's own flow.
# DFFHQx4 has no scan twin, and scan flops come only from the later swap.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* ICG*}
foreach vt [lrange $vt_list 1 end] {
    lappend barred DFF*_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} $vt]
}
set_dont_use $barred

# The RTL instantiates the RVT clock gate through vdiv_clock_gate.
unset_dont_use ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Registers as written
# -----------------------------------------------------------------------------
# Constant and equal registers stay, so that the netlist pairs with the RTL
# register by register, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach module [setting SYNTH_BLACKBOXES " "] {
    read_rtl -blackbox $module
}
foreach dir [setting SYNTH_RTL_DIRS " "] {
    read_rtl -library_dir $dir
}
read_rtl -top $top {*}[setting SYNTH_RTL]
link_design $top

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------
# Registers that hold their value through most cycles get a clock gate of
# their own where at least SYNTH_GATE_BITS bits share the enable.
set gate_bits [setting SYNTH_GATE_BITS 0]
if {$gate_bits > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_bits
}

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------
synthesize -effort high

write_netlist $out/$top.v
write_hints $out/hints
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 5 > $out/synth_timing.rpt
report_wns > $out/synth_wns.rpt
report_estimate > $out/synth_estimate.rpt

# Threshold voltage share
set counts [dict create]
set total 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $ref -> tag]} continue
    dict incr counts $tag
    incr total
}
set summary [open $out/synth_vt.rpt w]
puts $summary [format "%-6s %8s %7s" vt cells share]
foreach tag {L R SL} {
    set count [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts $summary [format "%-6s %8d %6.2f%%" [string map {SL SLVT L LVT R RVT} $tag] $count $share]
}
puts $summary [format "%-6s %8d" total $total]
close $summary
