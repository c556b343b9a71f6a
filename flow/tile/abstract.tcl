# =============================================================================
# abstract.tcl : tile LEF abstract from the final layout
# =============================================================================
source flow/common/setup.tcl

set_thread_count [flow_env FLOW_THREADS 4]
read_db [flow_env FLOW_OUT]/9_eco.odb

# Every layer that the tile uses is closed over its outline, so the top
# meets the tile at its pins and supply straps alone.
set abstract [flow_env FLOW_VIEWS]/vdiv_tile.lef
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract
