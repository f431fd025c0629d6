#!/usr/bin/env python3
"""Deliberately broken abstract for the hand-off check: one ingress pin moved 2.16 um along the west edge.

usage: moved_abstract_pin.py GOOD.lef BAD.lef
The check must fail the abstract's pins and name the moved one."""

import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()

# two M4 tracks of the west edge
offset = 2.16
pin = re.compile(r"(  PIN (rx_\S+)\n(?:    .*\n)*?        RECT +)(\S+) (\S+) (\S+) (\S+)( ;)")
match = pin.search(text)
if not match:
    sys.exit("moved_abstract_pin: no ingress pin found")
left, bottom, right, top = (float(value) for value in match.group(3, 4, 5, 6))
moved = f"{match.group(1)}{left:g} {bottom + offset:.3f} {right:g} {top + offset:.3f}{match.group(7)}"
text = text[:match.start()] + moved + text[match.end():]

open(bad, "w").write(text)
print(f"moved_abstract_pin: moved {match.group(2)} from y {bottom:.3f} to {bottom + offset:.3f} um in {bad}")
