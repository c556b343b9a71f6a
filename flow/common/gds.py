# =============================================================================
# gds.py : final DEF streamed to GDS with kit cells
# =============================================================================
# Run as klayout -zz -r flow/common/gds.py with -rd def_file=, lefs=,
# cells=, tech_file=, top= and out=. Lists are separated by spaces.

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# LEF paths are given whole, because the technology file counts its own
# from the folder of the DEF and silently drops the vias otherwise.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError("gds: no cell %s in %s" % (top, def_file))

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# The LEF views of the cells are cleared and the kit's layouts read over
# them by name.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        placed.add(cell.name)
        cell.clear()
for cell_file in cells.split():
    layout.read(cell_file)

empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
if empty:
    raise RuntimeError("gds: no layout for %s" % ", ".join(empty))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()

# No time stamps, so that an unchanged layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: %s with %d cell layouts" % (out, len(placed)))
