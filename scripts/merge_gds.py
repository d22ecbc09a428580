# Streams a final DEF to GDS with KLayout and fills its cells from the kit's GDS and,
# at the top, from the partitions' own GDS.
#
#   klayout -zz -rd def_file=F.def -rd out=F.gds -rd layer_map=asap7.lyt -rd lefs="..." \
#       -rd gds="..." -rd allow_empty="..." -r scripts/merge_gds.py
import sys

import pya

# The technology's LEF paths count from the DEF's folder, so the LEFs are given here
# with their full paths, and only the layer map is taken from the technology.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# Cells and blocks come in empty from the DEF and take their shapes from the GDS.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Kit cells first. A partition's GDS repeats the kit's cells, which are kept as read.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

# every cell but the SRAMs, which have no GDS, must have shapes now
empty = []
allowed = set(allow_empty.split())
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in allowed:
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells without shapes: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# keep only the design and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"gds: {out} with top cell {top.name}, {len(list(top.each_child_cell()))} cells used")
