#!/usr/bin/env python3
"""Instances of cells that the kit update bans, in a DEF."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import vt_share  # noqa: E402


def read_banned(path):
    banned = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise vt_share.InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            banned.add(words[0])
    if not banned:
        raise vt_share.InputError(f"{path}: no banned cell")
    return banned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--banned", required=True, help="banned.txt of the kit update")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        cells = vt_share.def_cells(args.def_file)
    except (vt_share.InputError, OSError) as error:
        print(f"FAIL banned: {error}")
        return 1

    found = collections.Counter(cell for cell in cells if cell in banned)
    for cell, count in found.most_common():
        print(f"{cell:28} {count:>8}")
    total = sum(found.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} banned: {total} instances of {len(banned)} banned cells among {len(cells)} in {args.def_file}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
