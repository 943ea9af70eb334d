# Routed DEF and cell layouts merged into one GDS
#
#   klayout -zz -rd def_file=DEF -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..."
#           -rd black_boxes=REGEX -rd out=GDS -r gds.py
#
# Instances stay references to their cells. The DEF brings its own wires,
# vias and pins through the technology's layer map, and the cell layouts come
# from the kit's GDS. A cell that no GDS holds fails the run unless its name
# matches black_boxes: those macros ship an abstract only, so they stay empty
# cells and are checked at their pins.

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# KLayout looks for a relative LEF path beside the DEF and, finding none there,
# drops every via and cell view that it defines with only a warning, so each
# path is made absolute and must exist.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
absent = [path for path in lef_paths if not os.path.isfile(path)]
if absent:
    print("gds: no LEF file " + ", ".join(absent))
    sys.exit(1)
config.lef_files = lef_paths
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in cells.split():
    layout.read(path)

empty = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        empty.add(cell.name)

allowed = re.compile(black_boxes)
missing = sorted(name for name in empty if not allowed.fullmatch(name))
if missing:
    print("gds: no layout for " + ", ".join(missing))
    sys.exit(1)

for name in sorted(empty):
    cell = layout.cell(name)
    if cell.is_ghost_cell():
        cell.ghost_cell = False

# Only the design's own tree is written, without cells of the kit that it
# does not use.
top_cells = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for cell in top_cells:
    cell.prune_cell()

layout.write(out)
print("gds: wrote %s with %d cells, black boxes: %s" % (out, layout.cells(), ", ".join(sorted(empty)) or "none"))
