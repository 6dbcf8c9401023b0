#!/usr/bin/env python3
"""Clock-to-output arcs of a block's Liberty view, by port group: the later of the rise and fall delay at the
smallest clock transition and a given output load."""

import argparse
import collections
import re
import sys


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for low, high, left, right in zip(points, points[1:], values, values[1:]):
        if at <= high:
            return left + (right - left) * (at - low) / (high - low)
    return values[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--load", type=float, default=5.0, help="output load in the Liberty's unit (fF)")
    args = parser.parse_args()
    text = open(args.liberty).read()

    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[match.group(1)] = (variables, indexes)

    groups = collections.defaultdict(list)
    for pin in re.finditer(r"\n    pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(.*?)\n    \}", text, re.S):
        name, body = pin.groups()
        if not re.search(r"direction\s*:\s*output", body):
            continue
        for arc in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            arc_body = arc.group(1)
            if not re.search(r"timing_type\s*:\s*rising_edge", arc_body):
                continue
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", arc_body).group(1)
            delays = []
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r"\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", arc_body, re.S)
                if not table:
                    continue
                variables, indexes = templates[table.group(1)]
                if variables.get("variable_2") != "total_output_net_capacitance":
                    sys.exit(f"liberty arcs: table {table.group(1)} is not indexed by load second")
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", table.group(2))]
                delays.append(interpolate(indexes["index_2"], rows[0], args.load))
            if not delays:
                sys.exit(f"liberty arcs: pin {name} has a clock arc without delay tables")
            groups[(re.sub(r"\[\d+\]$", "", name), related)].append(max(delays))

    if not groups:
        sys.exit(f"liberty arcs: no clock-to-output arc in {args.liberty}")
    print(f"{'ports':20} {'clock':6} {'arcs':>5} {'least (ps)':>11} {'most (ps)':>10}")
    for (name, clock), values in sorted(groups.items()):
        print(f"{name:20} {clock:6} {len(values):>5} {min(values):>11.1f} {max(values):>10.1f}")


if __name__ == "__main__":
    main()
