#!/usr/bin/env python3
# Bad input: one TopMetal2 strap added to a layout

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Draw a 10 um wide strap across the cell's lower left corner
strap = layout.layer(134, 0)
top.shapes(strap).insert(db.DBox(0, 0, 10, 100))
layout.write(target)
print(f"wrote {target} with one TopMetal2 strap")
