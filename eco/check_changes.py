#!/usr/bin/env python3
"""The ECO's report of changed instances: every entry parsed, and counts that agree with the entries."""
import argparse
import collections
import sys

FIELDS = {"resized": 5, "added": 5, "removed": 3, "count": 3}
COUNTS = ("banned_before", "banned_after", "cells_resized", "resized_banned", "resized_repair", "cells_added",
          "cells_removed", "cells_moved", "nets_touched")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="changes.txt of the ECO")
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
        banned = sum(1 for entry in entries["resized"] if entry[3] == "banned")
        expected = {"cells_resized": len(entries["resized"]), "cells_added": len(entries["added"]),
                    "cells_removed": len(entries["removed"]), "resized_banned": banned,
                    "resized_repair": len(entries["resized"]) - banned}
        for key, value in expected.items():
            if counts[key] != value:
                failures.append(f"count {key} is {counts[key]}, the report lists {value}")
        if counts["banned_after"]:
            failures.append(f"{counts['banned_after']} banned instances are left")
        if counts["resized_banned"] != counts["banned_before"]:
            failures.append(f"{counts['banned_before']} banned instances, {counts['resized_banned']} resized")

    for key in COUNTS:
        if key in counts:
            print(f"{key:16} {counts[key]:>8}")
    for failure in failures:
        print(f"FAIL changes: {failure}")
    if failures:
        return 1
    print(f"PASS changes: {counts['cells_resized']} resized and {counts['cells_added']} added instances listed in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
