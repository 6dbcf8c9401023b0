#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a DEF or Verilog netlist."""
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decap carry a flavour suffix but hold no logic, and their number follows the fill step, so they
# are left out of the count. Counting them would lower the share.
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")


def unit_of(name):
    """Unit of an instance by its hierarchical name; cells that the layout steps added carry none"""
    name = name.replace("\\", "")
    parts = name.split(".")
    if len(parts) > 1 and parts[0].startswith("u_"):
        if len(parts) > 2 and parts[1].startswith("u_"):
            return parts[0] + "." + parts[1]
        return parts[0]
    if name.startswith(("clkbuf", "clkload", "clknet", "clkinv")):
        return "(clock tree)"
    if name.startswith("spare_"):
        return "(spares)"
    return "(added by the layout steps)"


class InputError(Exception):
    pass


def def_cells(path):
    """Name and cell of every component in a DEF."""
    cells = []
    declared = None
    statement = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text == "END COMPONENTS":
                if statement:
                    raise InputError(f"{path}:{start}: component without ';'")
                if len(cells) != declared:
                    raise InputError(f"{path}: {len(cells)} components read, {declared} declared")
                return cells
            if not text or text.startswith("#"):
                continue
            if not statement:
                start = number
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$", statement)
            if not match:
                raise InputError(f"{path}:{start}: unparsed component: {statement.strip()[:80]}")
            cells.append((match.group(1), match.group(2)))
            statement = ""
    raise InputError(f"{path}: no complete COMPONENTS section")


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}


def def_loads(path):
    """For each instance, the instances that its output pins drive, from the NETS section of a DEF."""
    loads = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = re.match(r"^NETS\s+\d+\s*;$", text) is not None
                continue
            if text == "END NETS":
                return loads
            statement += " " + text
            if not text.endswith(";"):
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            statement = ""
            drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst != "PIN"]
            sinks = [inst for inst, pin in pins if pin not in OUTPUT_PINS and inst != "PIN"]
            for driver in drivers:
                loads.setdefault(driver, []).extend(sinks)
    raise InputError(f"{path}: no complete NETS section")


def attribute(cells, loads):
    """Unit of each instance: its own name's, else that of the first named cells that it drives"""
    units = {name: unit_of(name) for name, _ in cells}
    resolved = {}

    def resolve(name, depth):
        if name in resolved:
            return resolved[name]
        unit = units.get(name, "(added by the layout steps)")
        if unit == "(added by the layout steps)" and depth < 24:
            found = {}
            for load in loads.get(name, []):
                below = resolve(load, depth + 1)
                if not below.startswith("("):
                    found[below] = found.get(below, 0) + 1
            if found:
                unit = max(found, key=found.get)
        if depth == 0 or not unit.startswith("("):
            resolved[name] = unit
        return unit

    return {name: resolve(name, 0) for name, _ in cells}


def verilog_cells(path, top):
    """Cell of every leaf instance under the top module of a Verilog netlist."""
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        raise InputError(f"{path}: {error}")
    if top is None:
        used = {inst.cell for module in modules.values() for inst in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"{path}: top module is not unique ({', '.join(tops)}), give --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"{path}: no module {top}")

    cells = []
    pending = [top]
    while pending:
        for inst in modules[pending.pop()].instances:
            if inst.cell in modules:
                pending.append(inst.cell)
            else:
                cells.append((inst.name, inst.cell))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--macros", nargs="*", default=["fakeram*"], help="macro names, left out of the count")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    parser.add_argument("--units", action="store_true",
                        help="also give the SLVT cells of each unit (a DEF's cells without a unit count for the unit they drive)")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            cells = def_cells(args.design)
        else:
            cells = verilog_cells(args.design, args.top)
    except (InputError, OSError) as error:
        print(f"FAIL vt: {error}")
        return 1

    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    units = {}
    macros = 0
    physical = 0
    owner = {}
    if args.units:
        try:
            owner = attribute(cells, def_loads(args.design))
        except (InputError, OSError, RecursionError) as error:
            print(f"FAIL vt: {error}")
            return 1
    for name, cell in cells:
        if any(fnmatch.fnmatch(cell, pattern) for pattern in args.macros):
            macros += 1
            continue
        match = CELL.match(cell)
        if not match:
            print(f"FAIL vt: cell {cell} is neither a standard cell nor a listed macro")
            return 1
        if any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL):
            physical += 1
            continue
        counts[match.group(1)] += 1
        unit = owner.get(name, unit_of(name))
        slvt, all_cells = units.get(unit, (0, 0))
        units[unit] = (slvt + (match.group(1) == "SL"), all_cells + 1)

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt: no standard cells in {args.design}")
        return 1

    print(f"{'flavour':8} {'instances':>10} {'share':>7}")
    for flavour, name in FLAVOURS:
        print(f"{name:8} {counts[flavour]:>10} {100.0 * counts[flavour] / total:>6.2f}%")
    print(f"{'total':8} {total:>10}   ({macros} macros and {physical} tap, fill and decap cells not counted)")

    if args.units:
        print(f"\n{'unit':36} {'SLVT':>7} {'cells':>8} {'share':>7}")
        for unit, (slvt, all_cells) in sorted(units.items(), key=lambda item: -item[1][0]):
            print(f"{unit:36} {slvt:>7} {all_cells:>8} {100.0 * slvt / all_cells:>6.2f}%")

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt: SLVT {share:.2f}% of {total} standard cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
