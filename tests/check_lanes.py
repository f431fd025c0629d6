#!/usr/bin/env python3
"""Fails unless the netlist has the given number of region lanes and every bench run reports it.

usage: check_lanes.py --lanes N --netlist NETLIST --logs PATH [PATH ...]
PATH is a folder of bench run logs (named after their plusargs, test=NAME) or one log."""

import argparse
import glob
import os
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
LANE = re.compile(r"(?:^|\.)g_lane\[(\d+)\]\.u_lane(?:\.|$)")
RUN = re.compile(r"run (\S+): (\d+) lanes$")


def netlist_lanes(path):
    lanes = set()
    modules = 0
    with open(path, errors="replace") as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            if match.group(1) == "module":
                modules += 1
            if match.group(1) in KEYWORDS:
                continue

            # Writers differ in how they escape the generate index (g_lane[3] or g_lane\[3\]).
            name = match.group(2).lstrip("\\").replace("\\[", "[").replace("\\]", "]")
            lane = LANE.search(name)
            if lane:
                lanes.add(int(lane.group(1)))
    if modules == 0:
        raise ValueError("no module")
    return lanes


def spans(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ", ".join(f"{first}" if first == last else f"{first} to {last}" for first, last in groups)


def check_netlist(path, expected):
    try:
        found = netlist_lanes(path)
    except (OSError, ValueError) as error:
        print(f"FAIL  netlist {path}: cannot read it ({error})")
        return False
    missing = [lane for lane in range(expected) if lane not in found]
    extra = [lane for lane in found if lane >= expected]
    if missing or extra:
        detail = ", ".join(([f"lanes {spans(missing)} missing"] if missing else []) +
                           ([f"lanes {spans(extra)} beyond"] if extra else []))
        print(f"FAIL  netlist {path}: {len(found)} region lanes, expected {expected} ({detail})")
        return False
    print(f"pass  netlist {path}: {len(found)} region lanes")
    return True


def check_logs(path, expected):
    logs = [path] if os.path.isfile(path) else sorted(glob.glob(os.path.join(path, "*test=*.log")))
    if not logs:
        print(f"FAIL  logs {path}: no bench run logs")
        return False

    counts = {}
    wrong = []
    for log in logs:
        try:
            reported = [int(match.group(2)) for match in map(RUN.match, open(log, errors="replace")) if match]
        except OSError:
            wrong.append(f"{os.path.basename(log)} unreadable")
            continue
        if not reported:
            wrong.append(f"{os.path.basename(log)} without a lanes line")
        for lanes in reported:
            counts[lanes] = counts.get(lanes, 0) + 1
            if lanes != expected:
                wrong.append(f"{os.path.basename(log)} at {lanes}")

    runs = f"{len(logs)} run" + ("s" if len(logs) > 1 else "")
    tally = ", ".join(f"{count} at {lanes} lanes" for lanes, count in sorted(counts.items()))
    if wrong:
        shown = "; ".join(wrong[:3]) + ("; ..." if len(wrong) > 3 else "")
        print(f"FAIL  logs {path}: {runs} ({tally or 'none with a lanes line'}), expected {expected} lanes ({shown})")
        return False
    print(f"pass  logs {path}: {runs} ({tally})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--logs", nargs="+", required=True)
    arguments = parser.parse_args()

    good = check_netlist(arguments.netlist, arguments.lanes)
    for path in arguments.logs:
        good = check_logs(path, arguments.lanes) and good
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
