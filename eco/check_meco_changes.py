#!/usr/bin/env python3
"""The metal-only ECO's report: every entry parsed, counts that agree with the entries, no cell placed anew."""
import argparse
import collections
import sys

FIELDS = {"spare": 5, "rewired": 4, "rerouted": 2, "left": 5, "count": 3}
COUNTS = ("spares_used", "pins_rewired", "nets_rerouted", "cells_added", "cells_removed", "cells_resized",
          "cells_moved")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="changes.txt of the metal-only ECO")
    args = parser.parse_args()

    entries = collections.defaultdict(list)
    counts = {}
    try:
        with open(args.report) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] not in FIELDS or len(words) != FIELDS[words[0]]:
                    print(f"FAIL changes: {args.report}:{number}: unparsed line: {line.strip()[:80]}")
                    return 1
                if words[0] == "count":
                    counts[words[1]] = int(words[2])
                else:
                    entries[words[0]].append(words[1:])
    except (OSError, ValueError) as error:
        print(f"FAIL changes: {error}")
        return 1

    failures = []
    missing = [key for key in COUNTS if key not in counts]
    if missing:
        failures.append(f"no count of {', '.join(missing)}")
    else:
        listed = {"spares_used": len(entries["spare"]), "pins_rewired": len(entries["rewired"]),
                  "nets_rerouted": len(entries["rerouted"])}
        for key, value in listed.items():
            if counts[key] != value:
                failures.append(f"count {key} is {counts[key]}, the report lists {value}")
        for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
            if counts[key]:
                failures.append(f"{counts[key]} {key.replace('_', ' ')}, where a metal-only change has none")
        if not entries["spare"]:
            failures.append("no spare is used")

    # every spare used once, and the inventory left agrees with the spares used
    used = collections.Counter((cell, cluster) for _, cell, cluster, _ in entries["spare"])
    names = [name for name, _, _, _ in entries["spare"]]
    if len(set(names)) != len(names):
        failures.append("a spare is used twice")
    for cell, cluster, before, after in entries["left"]:
        if int(before) - int(after) != used.pop((cell, cluster), 0):
            failures.append(f"{cell} in cluster {cluster}: {before} before and {after} after disagree with the spares used")
    for cell, cluster in used:
        failures.append(f"{cell} in cluster {cluster} is used but has no inventory line")

    # every net that a rewired pin left or joined is rerouted
    rerouted = {entry[0] for entry in entries["rerouted"]}
    for pin, old, new in entries["rewired"]:
        for net in (old, new):
            if net != "-" and net not in rerouted:
                failures.append(f"net {net} of {pin} is not rerouted")

    for key in COUNTS:
        if key in counts:
            print(f"{key:16} {counts[key]:>8}")
    for failure in failures[:20]:
        print(f"FAIL changes: {failure}")
    if failures:
        return 1
    print(f"PASS changes: {counts['spares_used']} spares, {counts['pins_rewired']} rewired pins and "
          f"{counts['nets_rerouted']} rerouted nets listed in {args.report}, no cell added, removed, resized or moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
