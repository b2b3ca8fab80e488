# Tile GDS merge

import os
import sys

import klayout.db as db

kit = os.environ["PLATFORM_DIR"]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = os.environ["MACROS"].split()
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
top = "ctp_tile"

# Read the routed DEF with the abstracts, pins on datatype 2 and their labels on 25 as the kit's map gives them
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "sg13g2.map")
config.lef_files = [os.path.join(kit, "lef", "sg13g2_tech.lef"), os.path.join(kit, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(pdk, "sg13g2_sram", "lef", name + ".lef") for name in macros
]
config.read_lef_with_def = False
config.dbu = 0.001
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Read the layouts of the kit's cells and of the SRAMs
library = db.Layout()
library.read(os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in macros:
    library.read(os.path.join(pdk, "sg13g2_sram", "gds", name + ".gds"))

# Replace each abstract by its layout, and fail on a cell or SRAM that has none; vias stay as the DEF drew them
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.name == top or cell.name.startswith("VIA_"):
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

# Refuse TopMetal2, which the chip keeps for itself
shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer == 134:
        shapes += sum(1 for _ in layout.cell(top).begin_shapes_rec(index))
if shapes:
    sys.exit(f"gds: {shapes} shapes on TopMetal2")

# Write the top cell and everything below it
layout.cell(top).write(gds_file)
print(f"gds: wrote {gds_file}")
