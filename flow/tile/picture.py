# Tile layout picture

import os

import klayout.lay as lay

gds_file = os.environ["PICTURE_GDS"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("PICTURE_WIDTH", "720"))

# Show the routes of the tile itself and the cell outlines, which stay readable at this size
shown = {
    "189/4": 0xff909090,
    "10/0": 0xff3060c0,
    "30/0": 0xffd04040,
    "50/0": 0xff40a040,
    "67/0": 0xffc0a000,
    "126/0": 0xff8040c0,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.set_config("inst-visible", "false")
view.max_hier_levels = 1
view.clear_layers()
for name, color in shown.items():
    layer, datatype = name.split("/")
    node = lay.LayerProperties()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()

# Keep the aspect of the tile
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height}, {os.path.getsize(picture)} bytes")
