#!/usr/bin/env python3
"""Write a copy of a netlist with one gate changed, for the equivalence check to fail on."""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SWAP = {"AND2": "OR2", "OR2": "AND2"}


def read_instances(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins, match.start(1), match.end(1))
        if "Y" in pins:
            drivers[pins["Y"]] = name
    return instances, drivers


def find_register(instances, register):
    # The netlist names a flop after its register, with a suffix for its kind.
    pattern = re.compile(r"\\?" + re.escape(register) + r"(\$\S*)?")
    found = [name for name, (_, pins, _, _) in instances.items()
             if "D" in pins and pattern.fullmatch(name.strip())]
    if len(found) != 1:
        sys.exit(f"register {register}: {len(found)} flops found, expected one")
    return found[0]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: planted_gate.py NETLIST OUTPUT.v REGISTER")
    netlist, output, register = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()
    instances, drivers = read_instances(text)

    # first two-input AND or OR before the register, through buffers
    flop = find_register(instances, register)
    net = instances[flop][1]["D"]
    while True:
        if net not in drivers:
            sys.exit(f"register {register}: net {net} has no gate driver")
        gate = drivers[net]
        master, pins, start, end = instances[gate]
        kind = re.match(r"[A-Z]+\d*", master).group(0)
        if kind in SWAP:
            break
        if not (kind.startswith("BUF") or kind.startswith("HB")):
            sys.exit(f"register {register}: {gate} ({master}) drives it, not an AND2 or OR2")
        net = pins["A"]

    changed = SWAP[kind] + master[len(kind):]
    with open(output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"{output}: {gate} before {flop} changed from {master} to {changed}")


if __name__ == "__main__":
    main()
