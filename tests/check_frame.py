#!/usr/bin/env python3
"""The frame of one layout against another's: what a chip top sees of the block.

usage: check_frame.py REFERENCE.def LAYOUT.def [--lef REFERENCE.lef LAYOUT.lef]
                      [--config REFERENCE.toml LAYOUT.toml]

Compares, as text, the die area, the rows (the core), every pin with its
shapes in the order written, the SRAMs' names, masters, places and
orientations, and the supply nets' wiring (the power grid). With --lef it
compares the abstracts' size and every pin, and says that their
obstructions are not compared. With --config it compares the supply sources
(the feed points) of two sign-off configurations. Each part prints pass or
FAIL with the first items that differ. Exit 1 if any part fails or can't be
read."""

import argparse
import re
import sys

failed = 0


def result(ok, text):
    global failed
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failed += 1


def def_frame(path):
    """Die area, rows, pins, macros and supply wiring of a DEF, read line by line."""
    frame = {"die": None, "rows": [], "pins": [], "macros": {}, "supply": []}
    section = None
    pin_lines = []
    component = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("DIEAREA"):
                    frame["die"] = line.strip()
                elif line.startswith("ROW "):
                    frame["rows"].append(line.strip())
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("SPECIALNETS "):
                    section = "supply"
                continue
            if line.startswith("END "):
                if section == "pins" and pin_lines:
                    frame["pins"].append(" ".join(pin_lines))
                section = None
                continue
            text = line.strip()
            if section == "pins":
                if text.startswith("- ") and pin_lines:
                    frame["pins"].append(" ".join(pin_lines))
                    pin_lines = []
                pin_lines.append(text)
            elif section == "components":
                component = text if text.startswith("- ") else component + " " + text
                if component.endswith(";"):
                    fields = component.split()
                    # a standard cell's master names the library
                    if len(fields) > 2 and "_ASAP7_75t_" not in fields[2]:
                        frame["macros"][fields[1]] = " ".join(fields[2:])
                    component = ""
            elif section == "supply":
                frame["supply"].append(text)
    return frame


def differences(reference, layout, key=lambda item: item.split()[1] if len(item.split()) > 1 else item):
    """First items of two lists that differ, named by key."""
    names = []
    for index in range(max(len(reference), len(layout))):
        one = reference[index] if index < len(reference) else ""
        two = layout[index] if index < len(layout) else ""
        if one != two:
            names.append(key(one or two))
            if len(names) == 5:
                break
    return names


def lef_frame(path):
    """Size and pins of an abstract; obstructions are left out."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE .*;$", text, re.M)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
    return (size.group(0).strip() if size else None), [(name, body) for name, body in pins]


def sources(path):
    lines = [line.strip() for line in open(path) if re.match(r"^sources\.\w+\s*=", line)]
    points = {}
    for line in lines:
        name, value = line.split("=", 1)
        points[name.strip()] = re.findall(r"\[\s*\"(\w+)\",\s*([-\d.]+),\s*([-\d.]+)\s*\]", value)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--lef", nargs=2)
    parser.add_argument("--config", nargs=2)
    arguments = parser.parse_args()

    reference = def_frame(arguments.reference)
    layout = def_frame(arguments.layout)
    result(reference["die"] is not None and reference["die"] == layout["die"],
           f"die area: {layout['die']} against {reference['die']}")
    rows = differences(reference["rows"], layout["rows"])
    result(reference["rows"] and not rows,
           f"core rows: {len(layout['rows'])} against {len(reference['rows'])}" + (f"; differ: {', '.join(rows)}" if rows else ""))
    pins = differences(reference["pins"], layout["pins"])
    result(reference["pins"] and not pins,
           f"pins, shapes and order: {len(layout['pins'])} against {len(reference['pins'])}"
           + (f"; differ: {', '.join(pins)}" if pins else ""))
    macros = sorted(name for name in set(reference["macros"]) | set(layout["macros"])
                    if reference["macros"].get(name) != layout["macros"].get(name))
    result(reference["macros"] and not macros,
           f"SRAM masters, places and orientations: {len(layout['macros'])} against {len(reference['macros'])}"
           + (f"; differ: {', '.join(macros[:5])}" if macros else ""))
    supply = differences(reference["supply"], layout["supply"], key=lambda item: item[:60])
    result(reference["supply"] and not supply,
           f"power grid (supply net wiring): {len(layout['supply'])} lines against {len(reference['supply'])}"
           + (f"; first difference: {supply[0]}" if supply else ""))

    if arguments.lef:
        reference_size, reference_pins = lef_frame(arguments.lef[0])
        layout_size, layout_pins = lef_frame(arguments.lef[1])
        result(reference_size is not None and reference_size == layout_size,
               f"abstract size: {layout_size} against {reference_size}")
        moved = [name for (name, body), other in zip(reference_pins, layout_pins) if (name, body) != other]
        result(reference_pins and len(reference_pins) == len(layout_pins) and not moved,
               f"abstract pins, shapes and order: {len(layout_pins)} against {len(reference_pins)}"
               + (f"; differ: {', '.join(moved[:5])}" if moved else ""))
        print("note  the abstracts' obstructions are not compared: they follow each layout's routing")

    if arguments.config:
        reference_points = sources(arguments.config[0])
        layout_points = sources(arguments.config[1])
        count = sum(len(points) for points in reference_points.values())
        moved = [f"{net} point {index}" for net in sorted(set(reference_points) | set(layout_points))
                 for index, (one, two) in enumerate(zip(reference_points.get(net, []), layout_points.get(net, [])))
                 if one != two]
        same_size = all(len(reference_points.get(net, [])) == len(layout_points.get(net, []))
                        for net in set(reference_points) | set(layout_points))
        result(count > 0 and same_size and not moved,
               f"supply sources: {sum(len(points) for points in layout_points.values())} feed points against {count}"
               + (f"; differ: {', '.join(moved[:5])}" if moved else ""))

    print(f"check_frame: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
