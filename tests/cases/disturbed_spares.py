#!/usr/bin/env python3
"""Deliberately disturbed spares for the spare report: in a copy of a DEF, the
first group's first flop moved one site east, and the NAND2 input A of that
group moved from its tie net to the next group's tie net (its low net).

usage: disturbed_spares.py GOOD.def BAD.def
The report must fail the master and place comparison and the ties, naming both cells."""

import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()

groups = re.findall(r"^    - (spare_\w+?)_tie TIELOx1_ASAP7_75t_L ", text, re.M)
if len(groups) < 2:
    sys.exit("disturbed_spares: fewer than two spare groups found")
first, second = groups[0], groups[1]
site = 54

flop = re.compile(r"^(    - " + re.escape(first) + r"_dff0 \S+ \+ \w+ \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
match = flop.search(text)
if not match:
    sys.exit("disturbed_spares: no spare flop found")
text = text[:match.start(2)] + str(int(match.group(2)) + site) + text[match.end(2):]

nets = text.index("\nNETS ")
pin = f" ( {first}_nand2 A )"
where = text.find(pin, nets)
if where < 0:
    sys.exit("disturbed_spares: the NAND2 input is not on a net")
text = text[:where] + text[where + len(pin):]
head = f"\n    - {second}_low"
where = text.find(head + " ", nets)
if where < 0:
    sys.exit("disturbed_spares: no second tie net")
where += len(head)
text = text[:where] + pin + text[where:]

open(bad, "w").write(text)
print(f"disturbed_spares: moved {first}_dff0 one site east and put {first}_nand2/A on {second}_low in {bad}")
