#!/usr/bin/env python3
"""Apply the ECO's cone edits to a synthesized netlist.

usage: eco_netlist.py NETLIST LEF_LIST CONES OUTPUT

The cones are those that scripts/eco_cones.py lists. Their cells and nets are added under the prefix
eco1_, the changed registers' data pins move to the new cones, and cells left driving nothing are
removed, back to the registers, macros and ports. The result is the released synthesis with exactly
the edits that the layout gets.
"""

import re
import sys

netlist_path, lef_list_path, cones_path, output_path = sys.argv[1:5]
prefix = "eco1_"

directions = {}
for lef_path in open(lef_list_path).read().split():
    master = None
    pin = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            directions[master] = {}
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin:
            directions[master][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


text = open(netlist_path).read()
head_end = text.index(");", text.index("module ")) + 2
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\n", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\((.*?)\)")

# cells of the netlist, in order, with their text
def nets_in(value):
    value = value.strip()
    if value.startswith("{"):
        value = value.strip("{} ")
    return [part.strip().lstrip("\\").strip() for part in value.split(",") if part.strip()]


cells = {}
texts = {}
order = []
body_start = None
for match in instance_pattern.finditer(text, head_end):
    master, name, body = match.groups()
    if master in ("input", "output", "wire", "module"):
        continue
    if body_start is None:
        body_start = match.start()
    name = name.lstrip("\\")
    pins = {pin: nets_in(value) for pin, value in connection_pattern.findall(body)}
    cells[name] = [master, pins]
    texts[name] = match.group(0)
    order.append(name)
declarations = text[head_end:body_start]
written_cells = len(re.findall(r"^\s*\w+\s+(?:\\\S+|[\w$]+)\s*\(\s*$", text[body_start:], re.M))
if written_cells != len(order):
    sys.exit(f"eco_netlist: read {len(order)} of the {written_cells} cells of {netlist_path}")

# cone edits
new_nets = {}
net_of = {}
data_moves = []
cone_cells = []
for line in open(cones_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "cell":
        cone_cells.append((words[1], words[2]))
        cells[prefix + words[1].strip("_")] = [words[2], {}]
        order.append(prefix + words[1].strip("_"))
    elif words[0] == "net":
        name, kind = words[1], words[2]
        if kind == "new":
            net_of[name] = prefix + name.strip("_")
            new_nets[net_of[name]] = True
        elif kind == "instance":
            instance, pin = words[3], words[4]
            if instance not in cells:
                sys.exit(f"eco_netlist: {netlist_path} has no instance {instance}")
            existing = cells[instance][1].get(pin)
            if not existing:
                sys.exit(f"eco_netlist: {instance}/{pin} has no net in {netlist_path}")
            net_of[name] = existing[0]
        elif kind == "port":
            net_of[name] = words[3]
    elif words[0] == "pin":
        cells[prefix + words[1].strip("_")][1][words[2]] = [words[3]]
    elif words[0] == "data":
        data_moves.append((words[1], words[2], words[3]))

for cell, _ in cone_cells:
    pins = cells[prefix + cell.strip("_")][1]
    for pin in pins:
        pins[pin] = [net_of[pins[pin][0]]]

released_data_nets = []
for register, pin, net in data_moves:
    released_data_nets.append(cells[register][1][pin][0])
    cells[register][1][pin] = [net_of[net]]
    texts[register] = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({escaped(net_of[net])})", texts[register])

# sweep of the cells that drive nothing
loads = {}
for name, (master, pins) in cells.items():
    for pin, nets in pins.items():
        if directions.get(master, {}).get(pin) != "OUTPUT":
            for net in nets:
                loads[net] = loads.get(net, 0) + 1
outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)", declarations, re.M))
drivers = {}
for name, (master, pins) in cells.items():
    for pin, nets in pins.items():
        if directions.get(master, {}).get(pin) == "OUTPUT":
            for net in nets:
                drivers[net] = name

removed = []
pending = list(released_data_nets)
while pending:
    net = pending.pop()
    if loads.get(net, 0) > 0 or net.split("[")[0] in outputs or net not in drivers:
        continue
    name = drivers.pop(net)
    master, pins = cells[name]
    if master.startswith(("DFF", "SDF", "ICG", "fakeram")) or name not in cells:
        continue
    outputs_of_cell = [n for p, nets in pins.items() if directions[master].get(p) == "OUTPUT" for n in nets]
    if any(loads.get(n, 0) > 0 for n in outputs_of_cell):
        continue
    for pin, input_nets in pins.items():
        if directions[master].get(pin) != "OUTPUT":
            for input_net in input_nets:
                loads[input_net] -= 1
                pending.append(input_net)
    removed.append(name)
    del cells[name]

# output
with open(output_path, "w") as output:
    output.write(text[:body_start].rstrip("\n") + "\n")
    for net in sorted(new_nets):
        output.write(f"  wire {escaped(net)};\n")
    for name in order:
        if name not in cells:
            continue
        if name in texts:
            output.write(texts[name])
            continue
        master, pins = cells[name]
        connections = ",\n".join(f"    .{pin}({escaped(nets[0])})" for pin, nets in pins.items())
        output.write(f"  {master} {escaped(name)} (\n{connections}\n  );\n")
    output.write("endmodule\n")

print(f"eco_netlist: {len(cone_cells)} cells added, {len(removed)} removed ({', '.join(removed)})")
