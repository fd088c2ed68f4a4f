import os
import sys

import pya

names = ("design", "out", "top", "tech", "map", "lefs", "cells")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"gds: missing -rd {', '.join(missing)}")

lef_files = [os.path.abspath(path) for path in lefs.split()]
cell_files = [os.path.abspath(path) for path in cells.split()]

# reader settings of the technology
# the LEFs and layer map are given by absolute path, because the technology file counts relative paths
# from the DEF's folder, and a LEF that is not found only loses its vias, with a warning
technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(map)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

routed = pya.Layout()
routed.read(os.path.abspath(design), options)
if not routed.has_cell(top):
    sys.exit(f"gds: {top} is not in the DEF")

# cells drawn in the kit's layouts replace their LEF abstracts
drawn = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

abstracts = [cell for cell in routed.each_cell() if cell.name in drawn and cell.name != top]
for cell in abstracts:
    cell.clear()
for path in cell_files:
    routed.read(path)

# every cell below the top must now hold shapes or instances
top_cell = routed.cell(top)
empty = []
for index in top_cell.each_child_cell():
    child = routed.cell(index)
    if child.is_empty():
        empty.append(child.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

# only the design's tree goes out, without the libraries' other cells
merged = pya.Layout()
merged.dbu = routed.dbu
merged.create_cell(top).copy_tree(top_cell)
merged.write(os.path.abspath(out))
print(f"gds: {out} with {merged.cells()} cells, {len(abstracts)} taken from the kit's layouts")
