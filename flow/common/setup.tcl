# =============================================================================
# setup.tcl : kit views, dont-use list and checkpoints
# =============================================================================
# Every stage script takes its paths from the environment that flow/*.mk
# exports: FLOW_PLATFORM, FLOW_VT, FLOW_VT_SWAP, FLOW_THREADS, FLOW_OUT and
# the level's own FLOW_* variables. FLOW_VT gives the threshold voltages
# that synthesis and repair choose from; FLOW_VT_SWAP those that only the
# threshold-voltage stage (vt_swap.tcl) may move cells to. Their views are
# read in every stage, so that the cells time, and repair is barred from them.

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flow: $name is not set"
    }
    return $default
}

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
proc vt_tag {vt} {
    return [dict get {LVT L RVT R SLVT SL} $vt]
}

# Threshold voltages whose views a stage reads
proc layout_vts {} {
    return [concat [flow_env FLOW_VT] [flow_env FLOW_VT_SWAP " "]]
}

proc read_kit_lef {} {
    set lef_dir [flow_env FLOW_PLATFORM]/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt [layout_vts] {
        read_lef $lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    if {"RVT" ni [flow_env FLOW_VT]} {
        read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
    }
}

# Releases are named, because the kit holds two FF views of the RVT simple
# cells. The RVT sequential library is always read for the clock gate that
# the RTL instantiates. Macro views come from FLOW_MACRO_LIBS_<corner>, and at SS
# from FLOW_MACRO_LIBS where that is not set.
proc kit_liberty_files {corner} {
    set lib_dir [flow_env FLOW_PLATFORM]/lib/NLDM
    set files {}
    foreach vt [layout_vts] {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    if {"RVT" ni [flow_env FLOW_VT]} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    }
    set macros [flow_env FLOW_MACRO_LIBS_$corner " "]
    if {$corner eq "SS" && [llength $macros] == 0} {
        set macros [flow_env FLOW_MACRO_LIBS " "]
    }
    return [concat $files $macros]
}

proc read_kit_liberty {{corner SS}} {
    foreach lib [kit_liberty_files $corner] {
        read_liberty $lib
    }
}

# Several corners in one session, for repair. Views and reports that feed
# another level are written with one corner loaded.
proc read_kit_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_kit_parasitics {} {
    source [flow_env FLOW_PLATFORM]/setRC.tcl
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# The same bars as synthesis. Scan flops enter only by the swap, and repair
# must not bring in a plain flop of another threshold voltage.
proc set_flow_dont_use {} {
    set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* ICG*}
    foreach vt [lrange [flow_env FLOW_VT] 1 end] {
        lappend barred DFF*_ASAP7_75t_[vt_tag $vt]
    }
    set_dont_use $barred
    bar_swap_vts
}

# Cells of the swap-only threshold voltages are barred from synthesis-style
# choice: repair, the clock tree and hold buffering. A stage that widens the
# choice (unset_dont_use) calls this again.
proc bar_swap_vts {} {
    foreach vt [flow_env FLOW_VT_SWAP " "] {
        set_dont_use [get_lib_cells */*_ASAP7_75t_[vt_tag $vt]]
    }
}

# -----------------------------------------------------------------------------
# Sessions and checkpoints
# -----------------------------------------------------------------------------
# A constraint that matches nothing stops the stage.
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set missing [regexp -all -inline {[^\n]*not found[^\n]*} $messages]
    if {[llength $missing]} {
        error "$sdc names objects that do not exist: [join $missing {; }]"
    }
}

proc open_checkpoint {name sdc {corners SS}} {
    set_thread_count [flow_env FLOW_THREADS 4]
    if {[llength $corners] > 1} {
        read_kit_corners $corners
    } else {
        read_kit_liberty $corners
    }
    read_db [flow_env FLOW_OUT]/$name.odb
    read_constraints $sdc
    read_kit_parasitics
    set_flow_dont_use
}

# Cells added since the last checkpoint (swapped flops, buffers) join the
# supply nets by the rules stored in the database.
proc save_checkpoint {name} {
    global_connect
    set out [flow_env FLOW_OUT]
    write_db $out/$name.odb
    write_def $out/$name.def
}

proc report_file {name} {
    set folder [flow_env FLOW_OUT]/reports
    file mkdir $folder
    return $folder/$name
}
