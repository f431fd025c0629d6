# Spare cell report of the 32-lane tape-out base (release 2.1)
# usage: DEF=... FLOORPLAN_DEF=... PLATFORM_DIR=... [PLACE_DEF=...] [SCAN_CHAINS=...] \
#   openroad -python -exit tests/check_spares.py
#
# Reads a layout of impu32-spare and reports its spare groups: the cells of
# each type, the spare area, the utilization with the spares counted, the
# standard cell farthest from its nearest group (and, by unit, the farthest
# register) and the hold-delay cells within reach of each SRAM's pins. It checks each against the limits of the
# specification (section "Release 2.1: spare cells"), and that every spare
# cell keeps its master and place (against PLACE_DEF, the placement stage's
# DEF, where given), is held in place, has every input on its group's tie
# cell and every output open, lies on no blockage or SRAM clearance, and
# that no spare flop is on a scan chain (the chain listing SCAN_CHAINS, and
# the pins of the flop). FLOORPLAN_DEF, the floorplan of the same level,
# gives the area that the outline rule counts. Exit 1 if any check fails or
# can't run.

import math
import os
import re
import sys

import numpy
import odb

# the specification's limits
UTILIZATION_LIMIT = 62.0  # percent of the core, the outline rule with the spares counted
FARTHEST_LIMIT_UM = 23.0  # standard cell to the centre of its nearest group (plan: about 17)
DELAY_REACH_UM = 15.0  # hold-delay cells this close to an SRAM's pin edge count for it
DELAY_CELLS_PER_SRAM = 4  # at least, within reach of every SRAM
SRAM_CLEARANCE_UM = 1.0

# group contents: role and master
GROUP = {
    "dff0": "DFFHQNx1_ASAP7_75t_L", "dff1": "DFFHQNx1_ASAP7_75t_L", "tie": "TIELOx1_ASAP7_75t_L",
    "inv0": "INVx1_ASAP7_75t_L", "inv1": "INVx1_ASAP7_75t_L", "buf": "BUFx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L", "and2": "AND2x2_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L", "xor2": "XOR2x2_ASAP7_75t_L", "ao21": "AO21x1_ASAP7_75t_L",
    "oa211": "OA211x2_ASAP7_75t_L", "aoi22": "AOI22x1_ASAP7_75t_L", "oai22": "OAI22x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
}
DELAY = {"dly0": "HB1xp67_ASAP7_75t_L", "dly1": "HB1xp67_ASAP7_75t_L",
         "dly2": "HB1xp67_ASAP7_75t_L", "dly3": "HB1xp67_ASAP7_75t_L"}
FLOP_ROLES = ("dff0", "dff1")
NAME = re.compile(r"^(spare_([a-z]+[0-9]*)_([0-9]+))_([a-z0-9]+)$")

failed = 0


def result(ok, text):
    global failed
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failed += 1


def load(path):
    db = odb.dbDatabase.create()
    with open(os.path.join(os.environ["PLATFORM_DIR"], "lef.txt")) as lefs:
        for lef in lefs.read().split():
            odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), path)
    if chip is None:
        print(f"FAIL  can't read {path}")
        sys.exit(1)
    return chip.getBlock()


def cell_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def used_area(block, dbu):
    """Cells, taps and SRAMs, without fill and decap, as the outline rule counts them."""
    total = 0.0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("FILLER") or name.startswith("DECAP"):
            continue
        total += cell_area(inst.getMaster(), dbu)
    return total


def is_supply(iterm):
    return iterm.getSigType() in ("POWER", "GROUND")


layout_path = os.environ["DEF"]
block = load(layout_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu

# spare cells by group
spares = {}
for inst in block.getInsts():
    match = NAME.match(inst.getName())
    if match and inst.getName().startswith("spare_"):
        group, region, _, role = match.groups()
        spares.setdefault(group, {"region": region, "cells": {}})["cells"][role] = inst
others = [inst for inst in block.getInsts() if not inst.getName().startswith("spare_")]
result(len(spares) > 0, f"spare groups: {len(spares)}")
if not spares:
    sys.exit(1)

regions = {}
for group in spares.values():
    regions[group["region"]] = regions.get(group["region"], 0) + 1
print("note  groups by region: " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))

# contents
wrong = []
delay_groups = 0
for name, group in sorted(spares.items()):
    cells = group["cells"]
    want = dict(GROUP)
    if any(role in DELAY for role in cells):
        want.update(DELAY)
        delay_groups += 1
    have = {role: inst.getMaster().getName() for role, inst in cells.items()}
    if have != want:
        wrong.append(name)
result(not wrong, f"group contents: {len(spares) - len(wrong)} of {len(spares)} complete, "
       f"{delay_groups} with the four delay cells" + (f"; wrong: {', '.join(wrong[:5])}" if wrong else ""))

masters = {}
spare_area = 0.0
for group in spares.values():
    for inst in group["cells"].values():
        master = inst.getMaster()
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
        spare_area += cell_area(master, dbu)
for name, count in sorted(masters.items()):
    print(f"note  cells {name}: {count}")
print(f"note  spare cells: {sum(masters.values())}, {spare_area:.2f} um2")

# area and utilization at the outline rule
floorplan_path = os.environ["FLOORPLAN_DEF"]
if not os.path.exists(floorplan_path):
    result(False, f"no floorplan DEF at {floorplan_path}")
else:
    floorplan_used = used_area(load(floorplan_path), dbu)
    utilization = 100.0 * (floorplan_used + spare_area) / core_area
    allowance = UTILIZATION_LIMIT / 100.0 * core_area - floorplan_used
    result(utilization <= UTILIZATION_LIMIT,
           f"utilization with the spares counted: {utilization:.3f}% ({floorplan_used:.1f} + {spare_area:.2f} um2 "
           f"of {core_area:.1f}; at most {UTILIZATION_LIMIT:.0f}%, which leaves {allowance:.2f} um2 of spares)")

# distance of every standard cell to the centre of its nearest group
centres = []
for name, group in sorted(spares.items()):
    boxes = [inst.getBBox() for inst in group["cells"].values()]
    x0 = min(box.xMin() for box in boxes)
    y0 = min(box.yMin() for box in boxes)
    x1 = max(box.xMax() for box in boxes)
    y1 = max(box.yMax() for box in boxes)
    centres.append(((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu))
centres = numpy.array(centres)
cells = []
cell_names = []
for inst in others:
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP" \
            or master.getName().startswith("DECAP") or master.getName().startswith("FILLER"):
        continue
    box = inst.getBBox()
    cells.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    cell_names.append(inst.getName())
cells = numpy.array(cells)
nearest = numpy.full(len(cells), numpy.inf)
for x, y in centres:
    nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - x, cells[:, 1] - y))
worst = int(numpy.argmax(nearest))
result(nearest[worst] <= FARTHEST_LIMIT_UM,
       f"farthest standard cell from a group: {nearest[worst]:.1f} um, {cell_names[worst]} at "
       f"({cells[worst][0]:.1f}, {cells[worst][1]:.1f}) um (at most {FARTHEST_LIMIT_UM:.0f}; "
       f"{len(cells)} cells, 99th percentile {numpy.percentile(nearest, 99):.1f} um, median {numpy.median(nearest):.1f} um)")

# the same by unit, over the registers, the cells that keep their unit's name
by_unit = {}
for index, name in enumerate(cell_names):
    unit = name.split(".")[0]
    if unit.startswith("u_") and "." in name:
        by_unit.setdefault(unit, []).append(nearest[index])
for unit, distances in sorted(by_unit.items()):
    distances = numpy.array(distances)
    print(f"note  {unit}: {len(distances)} registers, farthest {distances.max():.1f} um from a group, "
          f"99th percentile {numpy.percentile(distances, 99):.1f} um, median {numpy.median(distances):.1f} um")

# hold-delay cells within reach of each SRAM's pins
delay_cells = [inst for group in spares.values() for role, inst in group["cells"].items() if role in DELAY]
short = []
for inst in sorted((i for i in others if i.getMaster().isBlock()), key=lambda i: i.getName()):
    pins = [iterm.getBBox() for iterm in inst.getITerms() if not is_supply(iterm) and iterm.getMTerm().getMPins()]
    if not pins:
        result(False, f"{inst.getName()}: no signal pins")
        continue
    px0 = min(box.xMin() for box in pins) / dbu
    py0 = min(box.yMin() for box in pins) / dbu
    px1 = max(box.xMax() for box in pins) / dbu
    py1 = max(box.yMax() for box in pins) / dbu
    count = 0
    for cell in delay_cells:
        box = cell.getBBox()
        cx = (box.xMin() + box.xMax()) / 2 / dbu
        cy = (box.yMin() + box.yMax()) / 2 / dbu
        dx = max(0.0, px0 - cx, cx - px1)
        dy = max(0.0, py0 - cy, cy - py1)
        if math.hypot(dx, dy) <= DELAY_REACH_UM:
            count += 1
    print(f"note  {inst.getName()} ({inst.getMaster().getName()}): {count} delay cells within "
          f"{DELAY_REACH_UM:.0f} um of its pins")
    if count < DELAY_CELLS_PER_SRAM:
        short.append(inst.getName())
result(not short, f"delay cells: at least {DELAY_CELLS_PER_SRAM} within {DELAY_REACH_UM:.0f} um of the pins of "
       f"every SRAM" + (f"; short: {', '.join(short)}" if short else ""))

# held in place, clear of blockages and SRAMs
obstacles = [blockage.getBBox() for blockage in block.getBlockages()]
clearance = SRAM_CLEARANCE_UM * dbu
sram_boxes = [inst.getBBox() for inst in others if inst.getMaster().isBlock()]
loose = []
blocked = []
for group in spares.values():
    for inst in group["cells"].values():
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(inst.getName())
        box = inst.getBBox()
        for other in obstacles:
            if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
                blocked.append(inst.getName())
        for other in sram_boxes:
            if box.xMin() < other.xMax() + clearance and other.xMin() - clearance < box.xMax() \
                    and box.yMin() < other.yMax() + clearance and other.yMin() - clearance < box.yMax():
                blocked.append(inst.getName())
result(not loose, f"spare cells held by placement status: {sum(masters.values()) - len(loose)} of {sum(masters.values())}"
       + (f"; loose: {', '.join(loose[:5])}" if loose else ""))
result(not blocked, "no spare cell on a blockage or within the SRAM clearance"
       + (f"; on one: {', '.join(sorted(set(blocked))[:5])}" if blocked else ""))

# master and place against the placement stage
place_path = os.environ.get("PLACE_DEF", "")
if place_path:
    start = load(place_path)
    moved = []
    flops_kept = 0
    for group in spares.values():
        for role, inst in group["cells"].items():
            before = start.findInst(inst.getName())
            if before is None or before.getMaster().getName() != inst.getMaster().getName() \
                    or before.getLocation() != inst.getLocation() or before.getOrient() != inst.getOrient():
                moved.append(inst.getName())
            elif role in FLOP_ROLES:
                flops_kept += 1
    start_count = sum(1 for inst in start.getInsts() if inst.getName().startswith("spare_"))
    result(not moved and start_count == sum(masters.values()),
           f"spare cells keep master and place since placement: {sum(masters.values()) - len(moved)} of "
           f"{start_count}, the {flops_kept} flops among them" + (f"; changed: {', '.join(moved[:5])}" if moved else ""))
else:
    print("note  no placement DEF given, so master and place are not compared")

# ties: every input on its group's tie net, which the tie cell alone drives
# and which reaches nothing outside the group; every output open
untied = []
driven = []
for name, group in sorted(spares.items()):
    tie = group["cells"].get("tie")
    tie_net = tie.findITerm("L").getNet() if tie else None
    if tie_net is None:
        untied.append(f"{name}: no tie net")
        continue
    for iterm in tie_net.getITerms():
        if not iterm.getInst().getName().startswith(name + "_"):
            untied.append(f"{tie_net.getName()} reaches {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    if tie_net.getBTerms():
        untied.append(f"{tie_net.getName()} reaches a port")
    for role, inst in group["cells"].items():
        for iterm in inst.getITerms():
            if is_supply(iterm):
                continue
            net = iterm.getNet()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isInputSignal() and (net is None or net.getName() != tie_net.getName()):
                untied.append(f"{pin} on {net.getName() if net else 'no net'}")
            if iterm.isOutputSignal() and role != "tie" and net is not None:
                driven.append(f"{pin} drives {net.getName()}")
result(not untied, "every spare input on its group's tie cell, the flops' clock pins included"
       + (f"; {len(untied)} not: {'; '.join(untied[:5])}" if untied else ""))
result(not driven, "every spare output open" + (f"; {len(driven)} not: {'; '.join(driven[:5])}" if driven else ""))

# no spare flop on a scan chain
flops = [inst for group in spares.values() for role, inst in group["cells"].items() if role in FLOP_ROLES]
scan_pins = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in flops for iterm in inst.getITerms()
             if iterm.getMTerm().getName() in ("SI", "SE")]
chain_path = os.environ.get("SCAN_CHAINS", "")
on_chain = []
if chain_path:
    if not os.path.exists(chain_path):
        result(False, f"no chain listing at {chain_path}")
    else:
        listed = set()
        with open(chain_path) as listing:
            for line in listing:
                fields = line.split()
                if len(fields) != 2:
                    result(False, f"chain listing {chain_path}: unparsed line {line.strip()!r}")
                    break
                listed.add(fields[1])
        on_chain = [inst.getName() for inst in flops if inst.getName() in listed]
        print(f"note  chain listing {chain_path}: {len(listed)} flops on the chains")
result(not scan_pins and not on_chain,
       f"spare flops on no scan chain: {len(flops) - len(on_chain)} of {len(flops)}, none with scan pins"
       + (f"; on a chain: {', '.join(on_chain[:5])}" if on_chain else "")
       + (f"; scan pins: {', '.join(scan_pins[:5])}" if scan_pins else ""))

print(f"check_spares: {failed} failed")
sys.exit(1 if failed else 0)
