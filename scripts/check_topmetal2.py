#!/usr/bin/env python3
# TopMetal2 keep-out check

import sys

import klayout.db as db

# TopVia2 (133) and TopMetal2 (134) in every datatype belong to the chip
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}

if len(sys.argv) != 2:
    sys.exit("usage: check_topmetal2.py LAYOUT.gds")

path = sys.argv[1]
print(f"reading {path}")
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
if top is None:
    print(f"FAIL topmetal2  {path} has no top cell")
    sys.exit(1)

# Count the shapes through the whole hierarchy
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in CHIP_LAYERS:
        continue
    count = sum(1 for _ in top.begin_shapes_rec(index))
    if count:
        print(f"  {CHIP_LAYERS[info.layer]} {info.layer}/{info.datatype}: {count} shapes")
    found += count

if found:
    print(f"FAIL topmetal2  {found} shapes on TopVia2 or TopMetal2 in {top.name}")
    sys.exit(1)
print(f"PASS topmetal2  0 shapes on TopVia2 or TopMetal2 in {top.name}")
