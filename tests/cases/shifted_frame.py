#!/usr/bin/env python3
"""Deliberately shifted frame for the frame check: one ingress pin moved 2.16 um
along the west edge in a copy of a DEF, and one VDD feed point moved 0.8 um in
a copy of a sign-off configuration.

usage: shifted_frame.py GOOD.def GOOD.toml BAD.def BAD.toml
The check must fail the pins and the supply sources, and name what moved."""

import re
import sys

good_def, good_config, bad_def, bad_config = sys.argv[1:5]

pin = re.compile(r"^    - (rx_\S+) \+ NET ")
placed = re.compile(r"^(        \+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;\n)$")
moved_pin = None
with open(good_def) as source, open(bad_def, "w") as target:
    for line in source:
        if moved_pin is None:
            match = pin.match(line)
            if match:
                moved_pin = match.group(1)
        elif moved_pin and not moved_pin.endswith(" "):
            match = placed.match(line)
            if match:
                line = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 2160}{match.group(4)}"
                moved_pin += " "
        target.write(line)
if not moved_pin or not moved_pin.endswith(" "):
    sys.exit("shifted_frame: no ingress pin found")

text = open(good_config).read()
point = re.compile(r"(sources\.VDD = \[\[\"M7\", )([-\d.]+)")
match = point.search(text)
if not match:
    sys.exit("shifted_frame: no VDD feed point found")
text = text[:match.start(2)] + f"{float(match.group(2)) + 0.8:.3f}" + text[match.end(2):]
open(bad_config, "w").write(text)
print(f"shifted_frame: moved {moved_pin.strip()} 2.16 um north in {bad_def}, "
      f"and the first VDD feed point 0.8 um east in {bad_config}")
