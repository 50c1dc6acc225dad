# Tile GDS: the routed DEF streamed by KLayout, with the kit's cell layouts merged in
#
# Run as: klayout -zz -r flow/tile/gds.py -rd routed=D -rd out=G -rd tech=LYT
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths are given in full, since the technology file counts them from the
# DEF's folder, and a DEF read from elsewhere would lose its vias.
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

# Every cell that the DEF places takes its layout from the kit's GDS.
placed = {layout.cell(index).name for index in top.called_cells()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# The DEF's vias come as cells of their own, named VIA_ by the reader.
missing = sorted(name for name in placed if name not in found and not name.startswith("VIA_"))
if missing:
    print("gds: no layout for " + ", ".join(missing))
    sys.exit(1)

# Cells of the kit's GDS that the tile does not use are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamp, so that the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: {out}, {len(placed)} cells, {len(placed & found)} from the kit")
