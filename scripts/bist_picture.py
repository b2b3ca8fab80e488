# Layout picture with the memory BIST marked

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture = sys.argv[1], sys.argv[2]
defs = sys.argv[3:]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
lef_files = os.environ["PICTURE_LEFS"].split()


# Read the cell sizes of the libraries
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


# Read the placed components of a DEF: name, master, origin and orientation
def read_components(path):
    units = 1000.0
    die = None
    parts = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [float(v) / units for v in match.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            parts.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, parts


sizes = read_sizes(lef_files)

# Collect the BIST's flops and clock gates, the top's and those of each tile at the tile's place
top_die, top_parts = read_components(defs[0])
boxes = []
for name, master, x, y, orient in top_parts:
    if "bist" in name.lower() and master in sizes:
        w, h = sizes[master]
        boxes.append((x, y, x + w, y + h))
if len(defs) > 1:
    tile_die, tile_parts = read_components(defs[1])
    tile_width = tile_die[2] - tile_die[0]
    tile_height = tile_die[3] - tile_die[1]
    tile_boxes = []
    for name, master, x, y, orient in tile_parts:
        if "bist" in name.lower() and master in sizes:
            w, h = sizes[master]
            tile_boxes.append((x, y, x + w, y + h))
    for name, master, x0, y0, orient in top_parts:
        if not name.startswith("u_tile_"):
            continue
        for (x1, y1, x2, y2) in tile_boxes:
            if orient in ("FN", "MY"):
                x1, x2 = tile_width - x2, tile_width - x1
            if orient in ("FS", "MX"):
                y1, y2 = tile_height - y2, tile_height - y1
            boxes.append((x0 + x1, y0 + y1, x0 + x2, y0 + y2))
print(f"picture: {len(boxes)} BIST flops and clock gates")

# Draw each mark at least 8 um wide so that it shows at this scale
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
mark = layout.layer(250, 0)
grow = 4.0
for (x1, y1, x2, y2) in boxes:
    top.shapes(mark).insert(db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow))
marked = os.path.splitext(picture)[0] + "_marked.gds"
layout.write(marked)

# Show the routes dimmed and the marks in one strong colour
shown = {
    "189/4": (0xffb0b0b0, True),
    "10/0": (0xffa8bce0, True),
    "30/0": (0xffe0b0b0, True),
    "50/0": (0xffb0d8b0, True),
    "126/0": (0xffd0c0e0, True),
    "250/0": (0xffe000a0, False),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(marked, True)
view.set_config("inst-visible", "false")
view.max_hier_levels = 1
view.clear_layers()
for name, (color, dithered) in shown.items():
    layer, datatype = name.split("/")
    node = lay.LayerProperties()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if dithered else 0
    node.transparent = dithered
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
os.remove(marked)
print(f"picture: {picture}, {width} x {height}")
