#!/usr/bin/env python3
"""Trace each scan chain of a stitched netlist from scan_out back to scan_in."""

import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]+)\s*\)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
SCAN_FLOPS = ("SDFH",)
PLAIN_FLOPS = ("DFF",)
# Spare flops of the tape-out base (release 2.1) are plain flops by design,
# placed after the chains were stitched and kept off them.
SPARE_PREFIX = "spare_"


def read_instances(path):
    """Return {instance: (cell, {pin: net})} for every cell instance of the netlist."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1 :]
    instances = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if match is None or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances[match.group(2)] = (match.group(1), pins)
    return instances


def trace(instances, chain_count=32):
    """Return one record a chain: length, inverting stages, source scan_in or -1, and the flops from scan_in on."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell)

    chains = []
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        source = -1
        problem = ""
        visited = set()
        while True:
            port = SCAN_IN.match(net)
            if port:
                source = int(port.group(1))
                break
            if not net:
                problem = "open scan input after it"
                break
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            name, cell = drivers[net]
            if name in visited:
                problem = f"loop at {name}"
                break
            visited.add(name)
            pins = instances[name][1]
            if cell.startswith(SCAN_FLOPS):
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif cell.startswith(INVERTERS):
                inversions += 1
                net = pins.get("A", "")
            elif cell.startswith(BUFFERS):
                net = pins.get("A", "")
            else:
                problem = f"{cell} {name} drives the chain"
                break
        flops.reverse()
        chains.append({"length": len(flops), "inversions": inversions, "source": source,
                       "flops": flops, "problem": problem})
    return chains


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_chains.py NETLIST CHAINS.txt [FLOPS.txt]")
    instances = read_instances(sys.argv[1])
    chains = trace(instances)

    # one line a chain for the testbench: chain, length, inverted, source
    with open(sys.argv[2], "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"{index} {chain['length']} {chain['inversions'] % 2} {chain['source']}\n")

    # with a third path, the flops of each chain, one line a flop
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            for index, chain in enumerate(chains):
                for flop in chain["flops"]:
                    handle.write(f"{index} {flop}\n")
    flop_count = sum(1 for cell, _ in instances.values() if cell.startswith(SCAN_FLOPS))
    plain = sorted(name for name, (cell, _) in instances.items() if cell.startswith(PLAIN_FLOPS))
    spare = [name for name in plain if name.startswith(SPARE_PREFIX)]
    stitched = sum(chain["length"] for chain in chains)
    lengths = [chain["length"] for chain in chains]
    sources = [chain["source"] for chain in chains if chain["source"] >= 0]
    crossed = sum(1 for index, chain in enumerate(chains) if chain["source"] not in (index, -1))
    print(f"chains {len(chains)}, scan flops {flop_count}, on chains {stitched}, "
          f"length {min(lengths)} to {max(lengths)}, scan_in paired with another index {crossed}")
    print(f"flops without scan {len(plain)}: spare flops {len(spare)}, which stay off the chains by design, "
          f"others {len(plain) - len(spare)}")

    # structure that no shift can show
    problems = []
    for index, chain in enumerate(chains):
        if chain["source"] < 0:
            problems.append(f"chain to scan_out[{index}] stops after {chain['length']} flops: {chain['problem']}")
    if len(set(sources)) != len(sources):
        problems.append("a scan_in feeds more than one chain")
    if stitched != flop_count:
        problems.append(f"{flop_count - stitched} scan flops are on no chain")
    if len(plain) != len(spare):
        others = [name for name in plain if not name.startswith(SPARE_PREFIX)]
        problems.append(f"{len(others)} flops without scan that are no spares, such as {others[0]}")
    for problem in problems:
        print("FAIL  " + problem)
    sys.exit(1 if problems else 0)

if __name__ == "__main__":
    main()
