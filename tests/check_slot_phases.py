#!/usr/bin/env python3
"""Fails unless the latency run reached the first beat of a checked request in both slot phases within 14 cycles.

usage: check_slot_phases.py ROWS
ROWS holds one line per TLP from the slot phase monitor: cycle, kind, checked, beats, phase, outcome, latency."""

import sys

# the specification's bound from the ingress register to the first beat at the tx pins
LIMIT = 14
PHASES = {"early": "write slot", "late": "read slot"}
KINDS = {"write", "read", "atomic", "completion", "message", "other"}
OUTCOMES = {"sent", "aborted", "missing"}


def parse(line):
    fields = line.split()
    if fields and fields[0] == "unmatched":
        raise ValueError("a header at the tx pins that the monitor never saw arrive")
    if len(fields) != 7:
        raise ValueError(f"{len(fields)} fields, expected 7")
    cycle, kind, checked, beats, phase, outcome, latency = fields
    if kind not in KINDS or checked not in ("yes", "no") or phase not in PHASES or outcome not in OUTCOMES:
        raise ValueError("unknown kind, checked flag, phase or outcome")
    if (outcome == "missing") != (latency == "-"):
        raise ValueError("latency does not fit the outcome")
    return {"cycle": int(cycle), "kind": kind, "checked": checked == "yes", "beats": int(beats),
            "phase": phase, "outcome": outcome, "latency": None if latency == "-" else int(latency)}


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 1
    path = sys.argv[1]

    rows = []
    problems = []
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                try:
                    rows.append(parse(line))
                except ValueError as error:
                    problems.append(f"line {number} is not a TLP row ({error}): {line.strip()}")
    except OSError as error:
        print(f"FAIL  {path}: cannot read it ({error})")
        return 1
    if not rows:
        problems.append("no TLP rows")

    # table by phase and kind
    groups = {}
    for row in rows:
        key = (row["phase"], row["kind"], row["checked"], row["beats"])
        groups.setdefault(key, []).append(row)
    print(f"{'phase':6} {'kind':11} {'checked':8} {'beats':>5} {'TLPs':>5} {'aborted':>8} {'worst latency':>14}")
    for key in sorted(groups, key=lambda key: (list(PHASES).index(key[0]), key[1], key[3])):
        phase, kind, checked, beats = key
        members = groups[key]
        latencies = [row["latency"] for row in members if row["latency"] is not None]
        aborted = sum(row["outcome"] == "aborted" for row in members)
        worst = str(max(latencies)) if latencies else "-"
        print(f"{phase:6} {kind:11} {'yes' if checked else 'no':8} {beats:5} {len(members):5} {aborted:8} {worst:>14}")

    # worst latency and first-beat coverage of each phase
    for phase, slot in PHASES.items():
        latencies = [row["latency"] for row in rows if row["phase"] == phase and row["latency"] is not None]
        worst = f"{max(latencies)} cycles" if latencies else "none"
        print(f"worst latency, cycle 0 in a {slot} ({phase}): {worst}")
        if not any(row["phase"] == phase and row["checked"] and row["beats"] > 0 and row["outcome"] == "sent"
                   for row in rows):
            problems.append(f"no checked request with data reached the tx pins in the {phase} phase "
                            f"(cycle 0 in a {slot})")

    for row in rows:
        if row["latency"] is None:
            problems.append(f"{row['kind']} of cycle {row['cycle']} never reached the tx pins")
        elif row["latency"] > LIMIT:
            problems.append(f"{row['kind']} of cycle {row['cycle']} took {row['latency']} cycles, "
                            f"over the {LIMIT}-cycle bound")

    for problem in problems:
        print(f"FAIL  {path}: {problem}")
    if problems:
        return 1
    print(f"pass  {path}: {len(rows)} TLPs, every latency at most {LIMIT} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
