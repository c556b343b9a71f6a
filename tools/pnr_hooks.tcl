# =============================================================================
# pnr_hooks.tcl : router options beyond OpenROAD's commands
# =============================================================================

# Hold repair
# laypnr's repair_timing -hold also pads ends that already meet the hold
# margin. At the top that padding put 1,374 delay cells on two failing ends
# at global route, so the top's repair keeps to the failing ends.
set router_hold_options {-hold_missed_only}
