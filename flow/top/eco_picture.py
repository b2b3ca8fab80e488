# Cell mask ECO picture

import os
import re

import klayout.db as db
import klayout.lay as lay

start_def = os.environ["PICTURE_START_DEF"]
final_def = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("PICTURE_WIDTH", "720"))


# Read the placed instances of a DEF: name, master and lower left corner, in database units
def components(path):
    found = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    found[name] = (master, int(x), int(y))
    return found, units


start, units = components(start_def)
final, _ = components(final_def)

# Draw every cell as a box four sites wide, whatever its width: release 1.0's cells grey, the change's red
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("ctp_top")
kept = layout.layer(1, 0)
added = layout.layer(2, 0)
blocks = layout.layer(3, 0)
cell_width = int(0.48 * units)
cell_height = int(3.78 * units)
for name, (master, x, y) in final.items():
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    if master == "ctp_tile" or master.startswith("RM_IHPSG13"):
        continue
    shape = added if name not in start else kept
    top.shapes(shape).insert(db.Box(x, y, x + 4 * cell_width, y + cell_height))
outline = db.Box(0, 0, 1, 1)
with open(final_def) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            outline = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            break
top.shapes(blocks).insert(outline)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(layout)
view.cellview(cellview).cell_name = "ctp_top"
view.clear_layers()
for layer, color in ((3, 0xffb0b0b0), (1, 0xffc8c8c8), (2, 0xffd02020)):
    node = lay.LayerProperties()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if layer != 3 else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_box(db.DBox(1080.0, 0.0, 2190.0, 1330.0))
height = int(width * 1330.0 / 1110.0)
view.save_image(picture, width, height)
count = sum(1 for name in final if name not in start and not final[name][0].startswith("sg13g2_fill"))
print(f"picture: {picture}, {width} x {height}, {count} cells of the change in red")
