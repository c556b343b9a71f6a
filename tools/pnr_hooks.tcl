# =============================================================================
# pnr_hooks.tcl : router options beyond OpenROAD's commands
# =============================================================================

# Hold repair
# laypnr's repair_timing -hold also pads ends that already meet the hold
# margin. At the top that padding put 1,374 delay cells on two failing ends
# at global route, so the top's repair keeps to the failing ends.
set router_hold_options {-hold_missed_only}

# Noise cures
# Without the sign-off aim the router still buffers nets into and over
# hardened blocks, and resets, against crosstalk that no limit of this design
# asks for. At the top of release 1.1 that was 6,568 buffers on 5,775 nets at
# global route, half of the cells that layout added. The setting is kept in
# the database.
proc router_top_options {} {
    set_signoff_parts -noise_cures 0
}
