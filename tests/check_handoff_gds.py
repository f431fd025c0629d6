#!/usr/bin/env python3
"""Hand-off GDS against the final DEF: top cell, outline and placed cells.

usage: check_handoff_gds.py GDS DEF
The outline layer is the DIEAREA entry of the layer map in PLATFORM_DIR/asap7.lyt."""

import collections
import os
import re
import sys

import klayout.db as db


def read_def_header(path):
    """Design name, die box in microns and the master of every component."""
    design = None
    units = None
    die = None
    masters = collections.Counter()
    with open(path) as lines:
        in_components = False
        for line in lines:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(2)] += 1
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("COMPONENTS "):
                in_components = True
    return design, die, masters


def outline_layer():
    platform_dir = os.environ.get("PLATFORM_DIR",
                                  os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "build", "platform"))
    text = open(os.path.join(platform_dir, "asap7.lyt")).read()
    match = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    return int(match.group(1)), int(match.group(2))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gds, def_path = sys.argv[1], sys.argv[2]
    results = []

    def result(ok, text):
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {text}")

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"FAIL  cannot read {os.path.basename(gds)}: {error}")
        return 1
    design, die, masters = read_def_header(def_path)

    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [design], f"gds top cell: {', '.join(tops)}, DEF design {design}")
    top = layout.cell(design) if layout.has_cell(design) else layout.top_cell()

    number, datatype = outline_layer()
    shapes = top.shapes(layout.layer(number, datatype))
    boxes = [shape.dbbox() for shape in shapes.each()]
    outline = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    rounded = [tuple(round(value, 3) for value in box) for box in outline]
    result(rounded == [tuple(round(value, 3) for value in die)],
           f"gds outline on {number}/{datatype}: {rounded}, DEF die {die}")

    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in masters:
            placed[name] += instance.size() if instance.is_regular_array() else 1
    differ = sorted(name for name in masters if placed[name] != masters[name])
    listed = ", ".join(f"{name} {placed[name]} against {masters[name]}" for name in differ[:3])
    result(not differ,
           f"gds cells: {sum(placed.values())} placed in {len(placed)} masters, DEF {sum(masters.values())}"
           + (f", differ: {listed}" if differ else ", same count of every master"))

    failed = results.count(False)
    print(f"handoff check, gds: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
