#!/usr/bin/env python3
"""Landing check of the routed layout's figures.

A count above zero or a negative slack fails unless tb/pending lists the
figure under its own name."""

import sys

COUNTS = ["router_violations", "unrouted_nets", "unconnected_supply_pins", "supply_nets_cut",
          "unconstrained_endpoints", "slew_violations", "capacitance_violations", "clock_slew_violations"]
SLACKS = ["setup_slack_ps", "hold_slack_ps"]


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
        figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    keys = set()
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print("usage: check_landing.py FIGURES PENDING")
        return 2
    figures = read_figures(sys.argv[1])
    pending = read_pending(sys.argv[2])
    passed = failed = 0
    for name in COUNTS + SLACKS:
        if name not in figures:
            print(f"FAIL  {name}: missing from {sys.argv[1]}")
            failed += 1
            continue
        value = figures[name]
        good = value >= 0 if name in SLACKS else value == 0
        if good:
            print(f"pass  {name} {value:g}")
            passed += 1
        elif name in pending:
            print(f"open  {name} {value:g} (listed in {sys.argv[2]})")
            passed += 1
        else:
            print(f"FAIL  {name} {value:g}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
