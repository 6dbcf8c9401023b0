#!/usr/bin/env python3
"""Map the synthesized patch onto the spare cells of the routed layout.

Each gate of the patch takes a free spare of its own cell type. A gate is drawn towards the
pins it joins (the flip-flops of the patch's inputs, the gate that reads its output, and the
other gates), and the spares are handed out nearest first, a few rounds over, so the patch
settles into the clusters around the range check. The result lists every gate with its spare
and the nets of its pins, for the metal-only ECO to wire.
"""
import argparse
import collections
import math
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+([\\A-Za-z0-9_\[\]$.]+)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^)]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")


def read_patch(path):
    """Gates of the patch netlist: (name, cell type, {pin: net})."""
    gates = []
    aliases = {}
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        match = ASSIGN.match(statement + ";")
        if match:
            aliases[match.group(2)] = match.group(1)
            continue
        match = CELL.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            pins = {pin: net for pin, net in PIN.findall(statement)}
            gates.append((match.group(2), match.group(1), pins))
    for _, _, pins in gates:
        for pin, net in pins.items():
            pins[pin] = aliases.get(net, net)
    return gates


def read_components(path, wanted):
    """Places of the spares and of the named instances (names as the DEF escapes them, unescaped here)."""
    spares = {}
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        point = (int(match.group(3)), int(match.group(4)))
        spare = SPARE.match(name)
        if spare:
            spares[name] = (match.group(2), int(spare.group(1)), point)
        elif name.split("$")[0] in wanted:
            places[name.split("$")[0]] = point
    return spares, places


def read_bindings(path):
    """Patch port bit to the register whose QN drives it; pass_n names the register that the patch gates."""
    bindings = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            bindings[words[0]] = words[1]
    return bindings


def read_netlist(path):
    """Cells of a flat netlist: name to (cell type, {pin: net}), with the names unescaped."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2).lstrip("\\").replace("\\", "")] = (match.group(1), pins)
    return cells


def gated_net(cells, register):
    """The net nearest the registers that every path from the register's QN to another register passes.

    Paths back into the register itself (its enable's hold path) and into scan inputs are left out, so
    the net carries the register's value to the rest of the design and to nothing else.
    """
    outputs = ("Y", "QN", "Q", "CON", "SN")
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs:
                loads[net].append(name)
    flop = [name for name in cells if name.split("$")[0] == register]
    if len(flop) != 1:
        return None, None
    start = cells[flop[0]][1]["QN"]

    def reached(blocked):
        seen = {start}
        queue = [start]
        ends = set()
        while queue:
            net = queue.pop()
            for name in loads[net]:
                cell, pins = cells[name]
                if "Y" not in pins:
                    if name != flop[0] and not any(pin == "SI" and value == net for pin, value in pins.items()):
                        ends.add(name)
                    continue
                following = pins["Y"]
                if following not in seen and following not in blocked:
                    seen.add(following)
                    queue.append(following)
        return seen, ends

    cone, ends = reached(set())
    order = sorted(cone - {start})
    dominators = [net for net in order if not reached({net})[1] & ends]
    if not ends or not dominators:
        return None, None
    depth = {net: len(reached({net})[0]) for net in dominators}
    net = max(dominators, key=lambda name: depth[name])
    driver = [name for name, (cell, pins) in cells.items() if pins.get("Y") == net]
    return net, driver[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout that holds the spares")
    parser.add_argument("--ports", required=True, help="port bindings of the patch")
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--out", required=True, help="gate to spare map")
    parser.add_argument("--rounds", type=int, default=8)
    args = parser.parse_args()

    gates = read_patch(args.patch)
    bindings = read_bindings(args.ports)
    gate_net, driver = gated_net(read_netlist(args.netlist), bindings.pop("pass_n"))
    if gate_net is None:
        print("meco: no net carries the gated register alone to the other registers")
        return 1
    spares, places = read_components(args.def_file, set(bindings.values()) | {driver})
    bindings["pass_n"] = bindings["pass_band_n"] = driver
    missing = sorted(set(bindings.values()) - set(places))
    if not gates or not spares or missing:
        print(f"meco: {len(gates)} gates, {len(spares)} spares, registers not found: {missing}")
        return 1

    # gates joined by each net, and the fixed points of the ports
    anchors = {port: places[register] for port, register in bindings.items()}
    members = collections.defaultdict(list)
    for index, (_, _, pins) in enumerate(gates):
        for net in pins.values():
            members[net].append(index)
    unbound = sorted(net for net in members if net not in anchors and not net.startswith("_"))
    if unbound:
        print(f"meco: patch ports without a binding: {unbound}")
        return 1

    free = collections.defaultdict(list)
    for name, (cell, cluster, point) in spares.items():
        free[cell].append(name)
    centre = tuple(sum(point[axis] for point in anchors.values()) / len(anchors) for axis in (0, 1))
    position = [centre] * len(gates)
    chosen = [None] * len(gates)

    for _ in range(args.rounds):
        # each gate wants the middle of what it joins
        wanted = []
        for index, (_, _, pins) in enumerate(gates):
            points = []
            for net in pins.values():
                if net in anchors:
                    points.append(anchors[net])
                points.extend(position[other] for other in members[net] if other != index)
            wanted.append(tuple(sum(point[axis] for point in points) / len(points) for axis in (0, 1)))
        # nearest spare of the type, the closest pairs first
        pairs = []
        for index, (_, cell, _) in enumerate(gates):
            for name in free[cell]:
                point = spares[name][2]
                pairs.append((math.dist(point, wanted[index]), index, name))
        pairs.sort()
        taken = set()
        chosen = [None] * len(gates)
        for _, index, name in pairs:
            if chosen[index] is None and name not in taken:
                chosen[index] = name
                taken.add(name)
        if None in chosen:
            cell = gates[chosen.index(None)][1]
            print(f"meco: no free spare of type {cell}")
            return 1
        position = [spares[name][2] for name in chosen]

    with open(args.out, "w") as out:
        out.write("# Patch gate, spare, cell type, cluster, and pin=net; a net in the patch's port list is a register's\n")
        out.write(f"# pass_n {gate_net} {driver}\n")
        for index, (gate, cell, pins) in enumerate(gates):
            name = chosen[index]
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            out.write(f"{gate} {name} {cell} {spares[name][1]} {connections}\n")
    lengths = []
    for net, indices in members.items():
        points = [position[index] for index in indices] + ([anchors[net]] if net in anchors else [])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        lengths.append((max(xs) - min(xs)) + (max(ys) - min(ys)))
    clusters = collections.Counter(spares[name][1] for name in chosen)
    print(f"meco: the patch gates net {gate_net}, driven by {driver}")
    print(f"meco: {len(gates)} gates on spares of clusters {dict(sorted(clusters.items()))}, "
          f"half-perimeter {sum(lengths) / 1000:.1f} um in all, longest net {max(lengths) / 1000:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
