#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_in port to its scan_out port."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

CHAINS = 16
MARGIN = 128


def output_pins(paths):
    """Output pins of every cell and macro, from their simulation models."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            direction = None
            for token in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;,()]", match.group(2)):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction == "output" and token[0] != "[" and token not in ("reg", "wire", "logic", ","):
                    names.add(token)
            outputs[match.group(1)] = names
    return outputs


class Nets:
    """Drivers and loads of each net, with assigned nets merged."""

    def __init__(self, module, outputs):
        self.parent = {}
        for target, source in module.assigns:
            self.union(target, source)
        self.loads = {}
        self.driver = {}
        self.cells = {}
        for inst in module.instances:
            if inst.cell not in outputs:
                raise netlist.NetlistError(f"no model for cell {inst.cell} of {inst.name}")
            self.cells[inst.name] = inst
            for pin, bits in inst.pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if pin in outputs[inst.cell]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def buffer_like(inst):
    """Inversion of a single-input buffer or inverter, or None for any other cell."""
    if set(inst.pins) != {"A", "Y"}:
        return None
    if inst.cell.startswith(("BUF", "HB")):
        return 0
    if inst.cell.startswith(("INV", "CKINV")):
        return 1
    return None


def successors(nets, net, ports):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    pending = [(nets.find(net), 0)]
    visited = set()
    while pending:
        current, parity = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for port, root in ports.items():
            if root == current:
                found.append(("port", port, parity))
        for inst, pin in nets.loads.get(current, []):
            if pin == "SI":
                found.append(("flop", inst, parity))
                continue
            inversion = buffer_like(inst)
            if inversion is not None:
                pending.append((nets.find(inst.pins["Y"][0]), parity ^ inversion))
    return found


def trace(nets, chain, ports):
    """Length and inversion of one chain, or an error message."""
    net = f"scan_in[{chain}]"
    length = 0
    inversion = 0
    on_chain = []
    seen = set()
    while True:
        found = successors(nets, net, ports)
        ends = [item for item in found if item[0] == "port" and item[1] == f"scan_out[{chain}]"]
        flops = [item for item in found if item[0] == "flop"]
        others = [item for item in found if item[0] == "port" and item[1] != f"scan_out[{chain}]"]
        if others:
            return None, None, on_chain, f"reaches {others[0][1]} after {length} flops"
        if len(ends) + len(flops) > 1:
            names = [item[1].name if item[0] == "flop" else item[1] for item in found]
            return None, None, on_chain, f"forks after {length} flops at net {net} into {', '.join(names[:4])}"
        if ends:
            return length, inversion ^ ends[0][2], on_chain, None
        if not flops:
            return None, None, on_chain, f"broken after {length} flops: nothing scans from net {net}"
        _, inst, parity = flops[0]
        if inst.name in seen:
            return None, None, on_chain, f"loops back to {inst.name}"
        seen.add(inst.name)
        on_chain.append(inst.name)
        length += 1
        inversion ^= parity ^ 1
        if "QN" not in inst.pins:
            return None, None, on_chain, f"{inst.name} ({inst.cell}) has no QN"
        net = inst.pins["QN"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--top", default="fba")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the testbench")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL scan: no module {args.top} in {args.netlist}")
    module = modules[args.top]
    nets = Nets(module, output_pins(args.models))
    ports = {f"scan_out[{chain}]": nets.find(f"scan_out[{chain}]") for chain in range(CHAINS)}
    scan_flops = {inst.name for inst in module.instances if "SI" in inst.pins}

    failures = 0
    lengths = []
    inversions = []
    chained = {}
    for chain in range(CHAINS):
        length, inversion, members, error = trace(nets, chain, ports)
        for name in members:
            if name in chained:
                error = error or f"shares {name} with chain {chained[name]}"
            chained[name] = chain
        if error:
            print(f"FAIL scan: chain {chain} {error}")
            failures += 1
            lengths.append(0)
            inversions.append(0)
        else:
            print(f"scan: chain {chain} traced, {length} flops, {'inverting' if inversion else 'not inverting'}")
            lengths.append(length)
            inversions.append(inversion)

    missing = sorted(scan_flops - set(chained))
    if missing and not failures:
        print(f"FAIL scan: {len(missing)} scan flops on no chain, first {missing[0]}")
        failures += 1
    print(f"scan: {len(scan_flops)} scan flops, {sum(lengths)} on traced chains")

    # An unknown length makes the bench search up to every scan flop in one chain
    cycles = (max(lengths) if all(lengths) else len(scan_flops)) + MARGIN
    with open(args.include, "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write(f"localparam int CYCLES = {cycles};\n")
        out.write(f"localparam int WINDOW = {MARGIN // 2};\n")
        out.write(f"localparam int TRACED_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit TRACED_INVERSION [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
