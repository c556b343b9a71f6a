# =============================================================================
# gds.py : top DEF streamed to GDS with cell and tile layouts
# =============================================================================
# Run as klayout -zz -r flow/top/gds.py with -rd def_file=, lefs=, cells=,
# empty=, tech_file=, top= and out=. Lists are separated by spaces.
import fnmatch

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
# The LEF views are cleared and the layouts read over them by name. The
# tile's GDS holds the kit's cells again, which replace the first copies
# rather than add to them. The kit ships no layout of its SRAM, so cells
# named in empty stay empty.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        placed.add(cell.name)
        cell.clear()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for cell_file in cells.split():
    layout.read(cell_file, cell_options)

allowed = empty.split()
missing = sorted(name for name in placed
                 if layout.cell(name).bbox().empty()
                 and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed))
if missing:
    raise RuntimeError("gds: no layout for %s" % ", ".join(missing))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()

# No time stamps, so that an unchanged layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: %s with %d cell layouts" % (out, len(placed)))
