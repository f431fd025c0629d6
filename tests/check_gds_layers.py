#!/usr/bin/env python3
"""Fails on any shape on M8, M9, V7 or V8, which the seven-metal stack leaves out.

usage: check_gds_layers.py LAYOUT
LAYOUT is a GDS, or a DEF that is read with the platform's LEF views
(asap7.lyt in PLATFORM_DIR, else build/platform)."""

import os
import sys

import klayout.db as db

# GDS layer numbers of the removed layers, any datatype
REMOVED = {"M8": 80, "M9": 90, "V7": 75, "V8": 85}
KEPT_METALS = {19, 20, 30, 40, 50, 60, 70}


def read_layout(path):
    layout = db.Layout()
    if path.lower().endswith(".def"):
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)
        platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(root, "build", "platform"))
        technology = db.Technology()
        technology.load(os.path.join(platform_dir, "asap7.lyt"))
        layout.read(path, technology.load_layout_options)
    else:
        layout.read(path)
    return layout


def removed_layer(info):
    for name, number in REMOVED.items():
        if info.layer == number or info.name.split(".")[0] == name:
            return name
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    layout = read_layout(path)

    counts = {name: 0 for name in REMOVED}
    cells = {name: set() for name in REMOVED}
    kept = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in KEPT_METALS:
            kept += sum(cell.shapes(index).size() for cell in layout.each_cell())
        name = removed_layer(info)
        if name is None:
            continue
        for cell in layout.each_cell():
            found = cell.shapes(index).size()
            if found:
                counts[name] += found
                cells[name].add(cell.name)

    # A layout read without its metal would pass for the wrong reason.
    if kept == 0:
        print(f"FAIL  {path} holds no shape on M1 to M7")
        print("0 passed, 1 failed")
        return 1

    failed = 0
    for name in REMOVED:
        if counts[name]:
            failed += 1
            listed = ", ".join(sorted(cells[name])[:5])
            print(f"FAIL  {name}: {counts[name]} shapes, in {listed}")
        else:
            print(f"pass  {name}: no shapes")
    print(f"{len(REMOVED) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
