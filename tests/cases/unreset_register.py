#!/usr/bin/env python3
"""Copy the RTL with the reset of one register removed, for the reset check to fail on."""

import json
import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: unreset_register.py DESIGN.json OUTPUT_DIR FILE REGISTER")
    design, output_dir, target, register = sys.argv[1:]
    # file names in a description are taken from the project's root, where make runs
    root = os.getcwd()
    with open(design) as handle:
        files = json.load(handle)["files"]
    if target not in files:
        sys.exit(f"{target} is not an RTL file of {design}")

    os.makedirs(output_dir, exist_ok=True)
    copies = []
    for name in files:
        copy = os.path.join(output_dir, os.path.basename(name))
        shutil.copyfile(os.path.join(root, name), copy)
        copies.append(copy)

    # the register's first assignment, which must sit in a reset branch
    path = os.path.join(output_dir, os.path.basename(target))
    with open(path) as handle:
        lines = handle.readlines()
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
    index = next((number for number, line in enumerate(lines) if assignment.match(line)), None)
    if index is None:
        sys.exit(f"no assignment to {register} in {target}")
    branch = next(line for line in reversed(lines[:index]) if re.search(r"\bif\s*\(", line))
    if "reset" not in branch:
        sys.exit(f"the first assignment to {register} is not under a reset: {branch.strip()}")
    removed = lines.pop(index)
    with open(path, "w") as handle:
        handle.writelines(lines)

    with open(os.path.join(output_dir, "rtl.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"{path}: removed line {index + 1}: {removed.strip()}")


if __name__ == "__main__":
    main()
