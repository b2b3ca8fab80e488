# GDS merge of a routed level

import os
import sys

import klayout.db as db

kit = os.environ["PLATFORM_DIR"]
top = os.environ["GDS_TOP"]
lef_files = os.environ["GDS_LEFS"].split()
layout_files = os.environ["GDS_LAYOUTS"].split()
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

# Read the routed DEF over the abstracts, pins on datatype 2 and their labels on 25 as the kit's map gives them
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Gather the layouts of the cells and macros, keeping the first copy of a cell that two files hold
library = db.Layout()
for source in layout_files:
    if not os.path.exists(source):
        sys.exit(f"gds: missing {source}")
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    library.read(source, merge)
    print(f"gds: read {source}")

# Replace each abstract by its layout, and fail on one that has none; vias stay as the DEF drew them
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.name == top or cell.name.startswith("VIA"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
print(f"gds: {replaced} cells replaced by their layouts")

# Refuse any shape on TopMetal2, which belongs to the chip
shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 134:
        shapes += sum(1 for _ in layout.cell(top).begin_shapes_rec(index))
if shapes:
    sys.exit(f"gds: {shapes} shapes on TopMetal2")
print("gds: no shape on TopMetal2")

# Write the top cell and everything below it
layout.cell(top).write(gds_file)
print(f"gds: wrote {gds_file}")
