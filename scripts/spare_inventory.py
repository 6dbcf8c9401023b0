#!/usr/bin/env python3
"""Spare cells of a layout by kind and by cluster, from its DEF; with --registers, the distance from each named
register to the nearest spare cluster and to the nearest spare flop."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_components(path):
    units = 1000
    parts = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y = match.groups()
                    parts[name.replace("\\", "")] = (cell, int(x) / units, int(y) / units)
    if not parts:
        raise SystemExit(f"spares: no placed components in {path}")
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--registers", nargs="*", default=[], help="register name prefixes to measure from")
    args = parser.parse_args()
    parts = read_components(args.def_file)

    clusters = collections.defaultdict(list)
    for name, (cell, x, y) in parts.items():
        match = re.match(r"^spare_(\d+)_(\d+|tie)$", name)
        if match:
            clusters[int(match.group(1))].append((cell, x, y, match.group(2)))
    if not clusters:
        raise SystemExit("spares: no spare cells in the layout")

    kinds = collections.Counter(cell.split("_ASAP7")[0] for members in clusters.values() for cell, _, _, index in members
                                if index != "tie")
    total = sum(kinds.values())
    print(f"spares: {total} cells in {len(clusters)} clusters, each behind its own tie-low cell")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:10} {count:5}")

    centres = {}
    print(f"\n{'cluster':>7} {'x (um)':>8} {'y (um)':>8} {'cells':>6}  kinds")
    for cluster, members in sorted(clusters.items()):
        cells = [(cell, x, y) for cell, x, y, index in members if index != "tie"]
        x = sum(item[1] for item in cells) / len(cells)
        y = sum(item[2] for item in cells) / len(cells)
        centres[cluster] = (x, y, [cell.split("_ASAP7")[0] for cell, _, _ in cells])
        counted = collections.Counter(centres[cluster][2])
        print(f"{cluster:>7} {x:8.1f} {y:8.1f} {len(cells):>6}  " + " ".join(f"{k}:{n}" for k, n in sorted(counted.items())))

    status = 0
    for prefix in args.registers:
        found = [(name, x, y) for name, (cell, x, y) in parts.items() if name.startswith(prefix)]
        if not found:
            print(f"FAIL spares: no register named {prefix}*")
            status = 1
            continue
        name, x, y = found[0]
        nearest = min(abs(cx - x) + abs(cy - y) for cx, cy, _ in centres.values())
        flop = min(abs(cx - x) + abs(cy - y) for cx, cy, members in centres.values() if any(m.startswith("DFF") for m in members))
        within = sum(len(members) for cx, cy, members in centres.values() if abs(cx - x) + abs(cy - y) <= 50)
        print(f"register {name}: nearest cluster {nearest:.1f} um, nearest spare flop's cluster {flop:.1f} um, "
              f"{within} spares in clusters within 50 um (Manhattan)")
    return status


if __name__ == "__main__":
    sys.exit(main())
