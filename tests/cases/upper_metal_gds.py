#!/usr/bin/env python3
"""Deliberately broken layout for the layer check: one M8 strap and a V7 via on it.

usage: upper_metal_gds.py GOOD.gds BAD.gds
The layer check must fail on BAD.gds and name M8 and V7."""

import sys

import klayout.db as db

good, bad = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(good)
top = layout.top_cell()
box = top.bbox()

strap = layout.layer(80, 0)
via = layout.layer(75, 0)
middle = box.center().y
top.shapes(strap).insert(db.Box(box.left, middle - 500, box.right, middle + 500))
top.shapes(via).insert(db.Box(box.center().x - 100, middle - 100, box.center().x + 100, middle + 100))

layout.write(bad)
print(f"upper_metal_gds: added an M8 strap and a V7 via to {top.name} in {bad}")
