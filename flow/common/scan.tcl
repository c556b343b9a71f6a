# =============================================================================
# scan.tcl : scan flop swap and stitching by location
# =============================================================================

# -----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# -----------------------------------------------------------------------------
# The kit cells differ in their pins, so each flop is rebuilt under its own
# name and joined again. SDFH has only QN, like DFFHQN, so the stored value
# keeps its polarity. Returns the number of flops swapped.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> size tag]} continue
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
        if {$scan_master eq "NULL"} {
            error "scan_swap: no scan twin for $master_name"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan_flop setOrient $orient
            $scan_flop setLocation {*}$location
            $scan_flop setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# -----------------------------------------------------------------------------
# Test enables of inferred clock gates
# -----------------------------------------------------------------------------
# Synthesis ties the test enable of the clock gates that it infers low. In
# shift their registers must see every clock edge, as behind the RTL's own
# gates, so the pin moves to the scan enable. Returns the gates moved.
proc scan_gate_enables {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set moved 0

    foreach inst [$block getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $enable} continue
        set drivers {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[[$iterm getInst] getMaster] getName]
                }
            }
        }
        if {[llength $drivers] != 1 || ![regexp {^TIELO} [lindex $drivers 0]]} {
            error "scan_gate_enables: [$inst getName] has its test enable on neither $enable_port nor a tie low"
        }
        $test_enable disconnect
        $test_enable connect $enable
        drop_tie_net $block $net
        incr moved
    }
    return $moved
}

# -----------------------------------------------------------------------------
# Stitch by location
# -----------------------------------------------------------------------------
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One half of a strip, walked in bands of band_height database units that
# alternate in x, upwards or downwards.
proc serpentine {flops band_height upwards} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        lappend keyed [list [expr {$y / $band_height}] $x $inst]
    }
    set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    if {!$upwards} {
        set bands [lreverse $bands]
    }
    set order {}
    set east 1
    foreach band $bands {
        set row [lsearch -all -inline -index 0 -integer $keyed $band]
        set row [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $row]
        foreach item $row {
            lappend order [lindex $item 2]
        }
        set east [expr {!$east}]
    }
    return $order
}

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    return $old
}

# A port net left with only its driver is removed with that driver, and so
# back through port buffers to the tie cell that fed them.
proc drop_tie_net {block net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} return
    set output [lindex $iterms 0]
    if {![$output isOutputSignal]} return
    set driver [$output getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_tie_net $block $input
    }
}

# Flops are cut into as many strips by x as there are chains, with equal
# counts. Each chain climbs the west half of its strip and comes down the
# east half, so that it starts and ends near the pins on the south edge.
# Ports are named PREFIX[k]. Returns the chain lengths.
proc scan_stitch {chains in_prefix out_prefix {band_height_um 2.16}} {
    set block [ord::get_db_block]
    set band [expr {round($band_height_um * [$block getDbUnitsPerMicron])}]
    set flops [lsort -integer -index 0 [lmap inst [scan_flops] {
        list [lindex [inst_centre $inst] 0] $inst
    }]]
    set count [llength $flops]
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set west [lmap item [lrange $strip 0 [expr {$middle - 1}]] {lindex $item 1}]
        set east [lmap item [lrange $strip $middle end] {lindex $item 1}]
        set order [concat [serpentine $west $band 1] [serpentine $east $band 0]]

        # Scan input port to the first flop
        set in_port "$in_prefix\[$chain\]"
        set in_net [[$block findBTerm $in_port] getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block $in_port]
            [$block findBTerm $in_port] connect $in_net
        }
        set previous $in_net

        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Last flop to the scan output port
        set tie [connect_port $block "$out_prefix\[$chain\]" $previous]
        drop_tie_net $block $tie
        lappend lengths [llength $order]
    }
    return $lengths
}
