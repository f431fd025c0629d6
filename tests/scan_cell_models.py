#!/usr/bin/env python3
"""Write simulation models of the standard cells that a netlist uses, from the kit's models."""

import os
import re
import sys

KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_SUFFIX = "_ASAP7_75t_R"
SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)


def kit_blocks():
    primitives = {}
    modules = {}
    for name in sorted(os.listdir(KIT_DIR)):
        if not (name.startswith("asap7sc7p5t_") or name == "empty.v") or not name.endswith(".v"):
            continue
        with open(os.path.join(KIT_DIR, name)) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            table = primitives if match.group(1) == "primitive" else modules
            table.setdefault(match.group(2), match.group(0))
    return primitives, modules


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scan_cell_models.py NETLIST OUTPUT.v [CELL_PROVIDED_ELSEWHERE ...]")
    netlist, output = sys.argv[1], sys.argv[2]
    provided = set(sys.argv[3:])
    with open(netlist) as handle:
        used = set(INSTANCE.findall(handle.read()))
    used -= {"module", "input", "output", "wire", "assign"}
    primitives, modules = kit_blocks()

    # renamed copies of the cells in use
    written = []
    missing = []
    for cell in sorted(used - provided):
        suffix = next((suffix for suffix in SUFFIXES if cell.endswith(suffix)), None)
        if suffix is None:
            missing.append(cell)
            continue
        base = cell[: -len(suffix)] + KIT_SUFFIX
        if base not in modules:
            missing.append(cell)
            continue
        written.append(re.sub(r"\b" + base + r"\b", cell, modules[base], count=1))

    # macros and other cells are left to the caller's own model files
    standard = [cell for cell in missing if cell.endswith(SUFFIXES)]
    if standard:
        sys.exit("no kit model for: " + " ".join(standard))

    with open(output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for text in written:
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print(f"{output}: {len(written)} cell models, left to other files: {' '.join(sorted(missing)) or 'none'}")


if __name__ == "__main__":
    main()
