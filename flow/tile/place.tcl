# =============================================================================
# place.tcl : global placement around the fixed slices
# =============================================================================
source flow/common/setup.tcl
source flow/tile/settings.tcl

open_checkpoint 3_slices [flow_env FLOW_SDC]
set_routing_layers -signal [join $tile_signal_layers -]

# Power priced from here on, where the router offers it
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
if {[llength [info procs router_power_price]]} {
    router_power_price $place_power_price
}

global_placement -timing_driven -density $place_density

save_checkpoint 4_place
