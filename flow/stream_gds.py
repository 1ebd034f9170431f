# GDS stream-out

import sys

import pya

# KLayout's -rd options set def_file, gds_file, layer_map and the three
# space-separated lists below as globals.
lef_files = lef_files.split()
cell_gds = cell_gds.split()
block_gds = block_gds.split()

# Read the routed DEF with the platform's layer map.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {def_file}, top cell {top.name}")

# Empty every cell but the top and the vias, so that the cells come from
# their own layouts and stay instances.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the standard cells, then the hardened partitions, which replace
# their abstracts whole.
for path in cell_gds:
    layout.read(path)
    print(f"stream: merged {path}")
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds:
    layout.read(path, block_options)
    print(f"stream: merged {path}")

# Drop the library cells that the design does not use.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The SRAMs have no layout in the kit and stay empty, as black boxes.
used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty() and not cell.name.startswith("VIA"))
print(f"stream: empty cells {' '.join(empty) if empty else 'none'}")
for name in empty:
    if not name.startswith("fakeram"):
        sys.exit(f"stream: cell {name} has no layout")

layout.write(gds_file)
print(f"stream: wrote {gds_file}")
