# Top GDS: the routed DEF streamed by KLayout, with the kit's cells and the tile merged in
#
# Run as: klayout -zz -r flow/top/gds.py -rd routed=D -rd out=G -rd tech=LYT
#   -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ... TILE.gds" -rd abstract="PATTERN ..."

import fnmatch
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

# Every cell that the DEF places takes its layout from the given GDS files:
# the kit's cells and the routed tile.
placed = {layout.cell(index).name for index in top.called_cells()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# The platform ships no layout for its SRAMs, so they keep the pins and
# obstructions of their LEF, which the reader drew.
kept = {name for name in placed if any(fnmatch.fnmatch(name, pattern) for pattern in abstract.split())}
missing = sorted(name for name in placed
                 if name not in found and name not in kept and not name.startswith("VIA_"))
if missing:
    print("gds: no layout for " + ", ".join(missing))
    sys.exit(1)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds: {out}, {len(placed)} cells, {len(placed & found)} from the given layouts, "
      f"{len(kept)} from their abstracts: {', '.join(sorted(kept))}")
