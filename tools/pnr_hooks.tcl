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

# Power price of placement and repair
# set_opt_config -area_per_power is the router's own. It prices power in
# placement, sizing and buffering and is kept in the database, so the later
# stages keep it. From 1 on, improve_placement also draws registers
# together for their clock.
proc router_power_price {area_per_power} {
    set_opt_config -area_per_power $area_per_power
}
