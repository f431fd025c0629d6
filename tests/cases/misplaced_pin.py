#!/usr/bin/env python3
"""Deliberately broken layout for the floorplan check: one ingress pin moved to the east edge.

usage: misplaced_pin.py BUILD_DIR OUT_DIR
The check must fail on OUT_DIR and name the moved pin."""

import os
import re
import shutil
import sys

build_dir, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
shutil.copyfile(os.path.join(build_dir, "2_floorplan.def"), os.path.join(out_dir, "2_floorplan.def"))

text = open(os.path.join(build_dir, "4_place.def")).read()
die_right = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text, re.M).group(1))

pin = re.compile(r"(    - (rx_\S+) \+ NET .*?\n      \+ PORT\n        \+ LAYER (\S+) \( (-?\d+) \S+ \) \( (-?\d+) \S+ \)\n"
                 r"        \+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)")
match = pin.search(text)
if not match:
    sys.exit("misplaced_pin: no ingress pin found")
half_width = int(match.group(5))
moved = f"{match.group(1)}{die_right - half_width} {match.group(7)}{match.group(8)}"
text = text[:match.start()] + moved + text[match.end():]

open(os.path.join(out_dir, "4_place.def"), "w").write(text)
print(f"misplaced_pin: moved {match.group(2)} to the east edge in {out_dir}")
