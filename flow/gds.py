import os
import re
import sys

import pya

# SETTINGS
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
tech_file = os.environ["GDS_TECH"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# LAYOUT FROM THE DEF
# The platform's technology file gives the layer map, and LEF files are named by their full paths so that nothing
# depends on the folder that the script runs in.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(def_file, options)
placed_top = placed.top_cell()

# CELL LAYOUTS
# A block's GDS holds the standard cells again, and the first layout of a cell is the one kept.
merged = pya.Layout()
merged.dbu = placed.dbu
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for cell_file in cell_files:
    merged.read(cell_file, cell_options)
top = merged.create_cell(placed_top.name)

# TOP-LEVEL SHAPES
for layer in placed.layer_indexes():
    shapes = placed_top.shapes(layer)
    if not shapes.is_empty():
        top.shapes(merged.layer(placed.get_info(layer))).insert(shapes)

# INSTANCES
# Each instance keeps its place and turn, and now points at the cell's own layout. Vias of the DEF are copied whole.
# A master with no layout stops the merge, unless its name is allowed to stay empty.
targets = {}
missing = set()
empty = set()


def target_of(placed_cell):
    name = placed_cell.name
    if name in targets:
        return targets[name]
    found = merged.cell(name)
    if found is not None and found.cell_index() != top.cell_index():
        index = found.cell_index()
    elif placed_cell.child_cells() == 0 and name.startswith("VIA"):
        via = merged.create_cell(name)
        for layer in placed.layer_indexes():
            via.shapes(merged.layer(placed.get_info(layer))).insert(placed_cell.shapes(layer))
        index = via.cell_index()
    elif allow_empty.search(name):
        index = merged.create_cell(name).cell_index()
        empty.add(name)
    else:
        missing.add(name)
        index = None
    targets[name] = index
    return index


for instance in placed_top.each_inst():
    index = target_of(instance.cell)
    if index is None:
        continue
    array = instance.cell_inst.dup()
    array.cell_index = index
    top.insert(array)

if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# UNUSED CELLS
unused = [cell.cell_index() for cell in merged.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    if merged.is_valid_cell_index(index):
        merged.prune_cell(index, -1)

# The file carries no time stamps, so that the same layout always streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print("gds: %s with %d instances, %d masters, empty: %s"
      % (out_file, top.child_instances(), len(targets), " ".join(sorted(empty)) or "none"))
