# =============================================================================
# abstract.tcl : top LEF abstract from the final layout
# =============================================================================
source flow/common/setup.tcl

set_thread_count [flow_env FLOW_THREADS 4]
read_db [flow_env FLOW_OUT]/6_eco.odb

# Every layer in use is closed over the die, so a parent meets the top at
# its pins and its M9 supply pins alone.
set abstract [flow_env FLOW_VIEWS]/vdiv_top.lef
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract
