#!/usr/bin/env python3
"""Endpoints of a slack report (flow/grade/paths.tcl) by unit and by path family: the launching and capturing
register groups, named by instance path with bit indices and generated suffixes taken off."""

import argparse
import collections
import re
import sys
from pathlib import Path

THRESHOLDS = (0, -25, -50, -100)


def group(name):
    """Register group of a pin or port: the instance path without bit indices, pin or flop suffix"""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    inst = name.rsplit("/", 1)[0]
    inst = inst.replace("\\", "")
    inst = re.sub(r"\$_[A-Z0-9_]+_?$", "", inst)
    inst = re.sub(r"\[\d+\]", "", inst)
    inst = re.sub(r"_reg$", "", inst)
    return inst


def unit(name):
    if "/" not in name:
        return "ports"
    parts = name.replace("\\", "").split(".")
    if parts[0].startswith("u_") and len(parts) > 1:
        if len(parts) > 2 and parts[1].startswith("u_"):
            return parts[0] + "." + parts[1]
        return parts[0]
    return "top"


def counts(slacks):
    return [sum(1 for value in slacks if value < limit) for limit in THRESHOLDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--families", type=int, default=40, help="families listed, worst first")
    args = parser.parse_args()
    lines = Path(args.report).read_text().splitlines()
    if not lines or not lines[0].startswith("slack_ps\t"):
        sys.exit(f"timing_families: {args.report} is not a slack report")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"timing_families: line {number} of {args.report} cannot be read: {line!r}")
        rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        print("timing_families: no endpoint within the report's slack limit")
        return

    print(f"{'endpoints':<44} {'worst':>8} " + " ".join(f"{'<' + str(t):>6}" for t in THRESHOLDS))
    total = [slack for slack, _, _ in rows]
    print(f"{'all':<44} {min(total):8.1f} " + " ".join(f"{c:6d}" for c in counts(total)))

    by_unit = collections.defaultdict(list)
    for slack, start, end in rows:
        by_unit[unit(end)].append(slack)
    print("\nby capturing unit")
    for name, slacks in sorted(by_unit.items(), key=lambda item: min(item[1])):
        print(f"{name:<44} {min(slacks):8.1f} " + " ".join(f"{c:6d}" for c in counts(slacks)))

    families = collections.defaultdict(list)
    for slack, start, end in rows:
        families[(group(start), group(end))].append(slack)
    print(f"\nby family (launch -> capture), worst {args.families}")
    for (start, end), slacks in sorted(families.items(), key=lambda item: min(item[1]))[:args.families]:
        print(f"{min(slacks):8.1f} " + " ".join(f"{c:5d}" for c in counts(slacks)) + f"  {start} -> {end}")


if __name__ == "__main__":
    main()
