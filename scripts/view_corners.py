#!/usr/bin/env python3
"""Clock-to-output arcs of the fast timing view against the slow one."""
import argparse
import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\)\s*\{(.*?)^    \}', re.S | re.M)
TIMING = re.compile(r"^      timing\(\)\s*\{(.*?)^      \}", re.S | re.M)
FIRST_VALUE = re.compile(r'(cell_rise|cell_fall)\(\w*\)\s*\{\s*values\("\s*([-0-9.eE+]+)')


# Least-load, least-slew delay of every rising-edge arc, by output pin
def clock_to_output(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for pin in PIN.finditer(text):
        for timing in TIMING.finditer(pin.group(2)):
            body = timing.group(1)
            if "timing_type : rising_edge;" not in body:
                continue
            for table, value in FIRST_VALUE.findall(body):
                key = (pin.group(1), table)
                arcs[key] = max(arcs.get(key, float("-inf")), float(value))
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()

    try:
        slow = clock_to_output(args.slow)
        fast = clock_to_output(args.fast)
    except OSError as error:
        print(f"FAIL views: {error}")
        return 1
    common = sorted(set(slow) & set(fast))
    if not common or set(slow) != set(fast):
        print(f"FAIL views: {len(slow)} slow and {len(fast)} fast clock-to-output arcs, {len(common)} in both")
        return 1

    # A fast view written in a session that also held the slow corner carries the slow delays.
    not_faster = [key for key in common if fast[key] >= slow[key]]
    for pin, table in not_faster[:10]:
        print(f"FAIL views: {pin} {table} fast {fast[(pin, table)]:.1f} ps, slow {slow[(pin, table)]:.1f} ps")
    if not_faster:
        print(f"FAIL views: {len(not_faster)} of {len(common)} fast clock-to-output arcs are not below the slow ones")
        return 1
    print(f"PASS views: {len(common)} clock-to-output arcs, slow {min(slow.values()):.1f} to "
          f"{max(slow.values()):.1f} ps, fast {min(fast.values()):.1f} to {max(fast.values()):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
