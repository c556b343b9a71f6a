# =============================================================================
# tile_abstract.tcl : LEF abstract of vdiv_tile from its floorplan
# =============================================================================
source flow/common/setup.tcl

read_kit_lef
read_def [flow_env FLOW_TILE_DEF]

# Every layer that the tile uses is closed over its whole outline, so the top
# routes only M7 over it and meets it at its pins alone.
set abstract [flow_env FLOW_TILE_LEF]
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract
