#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan chain broken, for the scan shift check to fail on."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_chains  # noqa: E402


def instance_span(text, name):
    match = re.search(re.escape(name) + r"\s*\(", text)
    if match is None:
        sys.exit(f"instance {name} not found")
    return match.start(), text.index(";", match.end())


def replace_si(text, name, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.SI\s*\([^()]*\)", f".SI({net})", text[start:end])
    if count != 1:
        sys.exit(f"instance {name} has no single SI pin")
    return text[:start] + statement + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("swap", "open"):
        sys.exit("usage: broken_scan_chain.py NETLIST OUTPUT.v swap|open")
    netlist, output, kind = sys.argv[1:]
    instances = scan_chains.read_instances(netlist)
    chains = scan_chains.trace(instances)
    with open(netlist) as handle:
        text = handle.read()

    # middle flops of the first chains
    first = chains[0]["flops"][len(chains[0]["flops"]) // 2]
    second = chains[1]["flops"][len(chains[1]["flops"]) // 2]
    if kind == "swap":
        first_net = instances[first][1]["SI"]
        second_net = instances[second][1]["SI"]
        text = replace_si(text, first, second_net)
        text = replace_si(text, second, first_net)
        print(f"{output}: scan inputs of {first} (chain 0) and {second} (chain 1) swapped")
    else:
        text = replace_si(text, first, "")
        print(f"{output}: scan input of {first} (chain 0) left open")

    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
