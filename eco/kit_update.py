#!/usr/bin/env python3
"""Kit update for the ECO: banned cells from the kit's Liberty, and layer RC and extraction rules with more wire
capacitance."""
import argparse
import glob
import gzip
import itertools
import os
import re
import sys

# Classes of cell that the update bans, by the truth table of their one output over their inputs
CLASSES = {
    "buffer": (1, lambda a: a),
    "inverter": (1, lambda a: not a),
    "xor2": (2, lambda a, b: a != b),
    "xnor2": (2, lambda a, b: a == b),
}


class KitError(Exception):
    pass


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(path):
    """Name, area and pins (direction, function) of every cell in a Liberty file."""
    cells = []
    stack = []
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;?\s*$')
    with open_text(path) as handle:
        for line in handle:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell":
                    cells.append({"name": name, "area": None, "pins": {}})
                elif kind == "pin" and stack and stack[-1] == "cell":
                    cells[-1]["pins"][name] = {}
                stack.append(kind)
            elif stack and stack[-1] in ("cell", "pin"):
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if stack[-1] == "cell" and key == "area":
                        cells[-1]["area"] = float(value)
                    elif stack[-1] == "pin" and key in ("direction", "function"):
                        cells[-1]["pins"][list(cells[-1]["pins"])[-1]][key] = value
            for _ in range(line.count("{") - (1 if opened else 0)):
                stack.append("")
            for _ in range(line.count("}")):
                if not stack:
                    raise KitError(f"{path}: a brace closes no group")
                stack.pop()
    if stack:
        raise KitError(f"{path}: groups left open at the end ({' '.join(stack)})")
    return cells


def evaluate(function, values):
    """Value of a Liberty function for the inputs in values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise KitError(f"unparsed function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = expression()
            if take() != ")":
                raise KitError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise KitError(f"function {function!r} names {token}, which is no input")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def expression():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = product()
            value = (value != other) if operator == "^" else (value or other)
        return value

    result = expression()
    if position != len(tokens):
        raise KitError(f"unparsed function {function!r}")
    return result


def classify(cell):
    """Class of a cell among CLASSES, or None."""
    inputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in outputs[0]:
        return None
    function = outputs[0]["function"]
    # Sequential outputs name internal states, such as IQN
    if set(re.findall(r"[A-Za-z_][\w\[\]]*", function)) - set(inputs):
        return None
    for name, (width, truth) in CLASSES.items():
        if len(inputs) != width:
            continue
        rows = itertools.product((False, True), repeat=width)
        if all(evaluate(function, dict(zip(inputs, row))) == truth(*row) for row in rows):
            return name
    return None


def drive(stem):
    """Drive strength from the xN suffix of a cell name (x2, xp33, x5p33, x12f), or None."""
    found = re.search(r"x(\d*)(?:p(\d+))?[a-z]*$", stem)
    if not found or not (found.group(1) or found.group(2)):
        return None
    return float(f"{found.group(1) or 0}.{found.group(2) or 0}")


def banned_cells(paths):
    """Lowest drive of each family of buffer, inverter, XOR2 and XNOR2, in each flavour, with the next size up."""
    families = {}
    for path in paths:
        for cell in read_cells(path):
            kind = classify(cell)
            if kind is None:
                continue
            name = cell["name"]
            stem, _, flavour = name.rpartition("_")
            stem = re.sub(r"_ASAP7_75t$", "", stem)
            family = re.match(r"[A-Z]+", stem)
            if not family or cell["area"] is None:
                raise KitError(f"{path}: cell {name} has no family name or no area")
            families.setdefault((flavour, kind, family.group(0)), {})[name] = (drive(stem), cell["area"])

    flavours = sorted({flavour for flavour, _, _ in families})
    for flavour in flavours:
        missing = [kind for kind in CLASSES if not any(key[:2] == (flavour, kind) for key in families)]
        if missing:
            raise KitError(f"flavour {flavour} has no {', '.join(missing)} cell")
    if not flavours:
        raise KitError("no buffer, inverter, XOR2 or XNOR2 cell found")

    rows = []
    for (flavour, kind, family), members in sorted(families.items()):
        # Sizes go by the name's drive, and area breaks ties (the HB delay cells all drive xp67)
        if any(size is None for size, _ in members.values()):
            order = sorted(members, key=lambda name: members[name][1])
        else:
            order = sorted(members, key=lambda name: members[name])
        replacement = order[1] if len(order) > 1 else "-"
        rows.append((order[0], replacement, flavour, kind, family))
    return rows


# Wire capacitance

def layer_scales(entries):
    """{layer number: factor} from entries such as M1-M4=1.10."""
    scales = {}
    for entry in entries:
        found = re.fullmatch(r"M(\d+)(?:-M(\d+))?=([0-9.]+)", entry)
        if not found:
            raise KitError(f"scale {entry!r} is not of the form M1-M4=1.10")
        low, high, factor = int(found.group(1)), int(found.group(2) or found.group(1)), float(found.group(3))
        for number in range(low, high + 1):
            scales[number] = factor
    return scales


def routing_layers(tech_lef):
    """Routing layers of a technology LEF in order, numbered from 1 as the extraction rules number them."""
    layers = []
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["TYPE"] and name:
                # Only the first TYPE counts: LEF58 properties of a layer repeat the word in their strings
                if words[1] == "ROUTING":
                    layers.append(name)
                name = None
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    if not layers:
        raise KitError(f"{tech_lef}: no routing layer")
    return {number: name for number, name in enumerate(layers, 1)}


def scale_layer_rc(source, target, scales, layers):
    """Copy of the platform's layer RC script with each layer's capacitance scaled."""
    numbers = {name: number for number, name in layers.items()}
    most = max(scales.values())
    lines = []
    for line in open(source):
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words and "-capacitance" in words:
            layer = words[words.index("-layer") + 1]
            if layer not in numbers:
                raise KitError(f"{source}: layer {layer} is not a routing layer of the technology LEF")
            index = words.index("-capacitance") + 1
            words[index] = f"{float(words[index]) * scales.get(numbers[layer], 1.0):.6E}"
            line = " ".join(words) + "\n"
        elif words[:1] == ["set_wire_rc"] and "-capacitance" in words:
            # A value for all layers: the larger factor, since estimates of short nets lie mostly on M2 to M4
            index = words.index("-capacitance") + 1
            words[index] = f"{float(words[index]) * most:.6E}"
            line = " ".join(words) + "\n"
        elif words[:1] == ["set_layer_rc"] and "-via" not in words:
            raise KitError(f"{source}: unparsed line: {line.strip()}")
        lines.append(line)
    with open(target, "w") as handle:
        handle.write(f"# {os.path.basename(source)} of the platform with the kit update's wire capacitance\n")
        handle.writelines(lines)


def scale_rules(source, target, scales, layers):
    """Copy of OpenRCX extraction rules with the capacitance of the scaled layers raised."""
    # The rules hold one table per pattern, headed 'Metal N KIND ...' and opened by 'DIST count C width W'. Each row
    # of an OVER, UNDER, OVERUNDER or DIAGUNDER table reads: spacing, coupling capacitance, fringe capacitance and
    # resistance, all per unit length of a wire on metal N. RESOVER tables hold resistance alone, and their first
    # columns are spacings, so only the middle two columns of the capacitance tables are scaled.
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
    known = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+|"
                       r"END DensityModel \d+|WIDTH Table \d+ entries:.*|DIST count \d+ width [0-9.e-]+|END DIST)\s*$")
    metal = None
    resistance = False
    in_table = False
    rows = 0
    out = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            found = header.match(text)
            count = re.match(r"LayerCount (\d+)", text)
            if count and int(count.group(1)) != len(layers):
                raise KitError(f"{source}: {count.group(1)} layers, the technology LEF routes on {len(layers)}")
            if found:
                metal = int(found.group(1))
                resistance = found.group(2) == "RESOVER"
            elif text.startswith("DIST count"):
                if metal is None:
                    raise KitError(f"{source}:{number}: a table before any 'Metal' heading")
                in_table = True
            elif text == "END DIST":
                in_table = False
            elif in_table and re.fullmatch(r"[-0-9.e+]+( [-0-9.e+]+){3}", text):
                if not resistance and metal in scales:
                    values = text.split()
                    for column in (1, 2):
                        values[column] = f"{float(values[column]) * scales[metal]:.6g}"
                    line = " ".join(values) + "\n"
                    rows += 1
            elif text and not known.match(text):
                raise KitError(f"{source}:{number}: unparsed line: {text[:60]}")
            out.append(line)
    if in_table:
        raise KitError(f"{source}: a table is not closed")
    if not rows:
        raise KitError(f"{source}: no capacitance row of the scaled layers")
    with open(target, "w") as handle:
        handle.writelines(out)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="platform folder of the kit")
    parser.add_argument("--out", required=True, help="folder for the updated views")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, in place of the platform's")
    parser.add_argument("--flavours", nargs="*", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--corner", default="SS", help="corner of the platform's Liberty that is read")
    parser.add_argument("--scale", nargs="+", required=True, help="capacitance factors, such as M1-M4=1.10")
    parser.add_argument("--rules", nargs="*", default=[], help="CORNER=FILE, extraction rules of each corner")
    args = parser.parse_args()

    try:
        libraries = args.liberty or sorted(path for flavour in args.flavours for path in glob.glob(
            f"{args.platform}/lib/NLDM/asap7sc7p5t_*_{flavour}_{args.corner}_nldm_*.lib*"))
        if not libraries:
            raise KitError(f"no Liberty of {' '.join(args.flavours)} at {args.corner} under {args.platform}")
        os.makedirs(args.out, exist_ok=True)

        # Banned cells
        rows = banned_cells(libraries)
        with open(os.path.join(args.out, "banned.txt"), "w") as handle:
            handle.write("# cell replacement flavour class family\n")
            for row in rows:
                handle.write(" ".join(row) + "\n")
        print(f"{'banned cell':28} {'next size':28} {'class':9} family")
        for cell, replacement, _, kind, family in rows:
            print(f"{cell:28} {replacement:28} {kind:9} {family}")
        print(f"kit: {len(rows)} banned cells in {len({row[2] for row in rows})} flavours, from {len(libraries)} Liberty files")

        # Layer RC and extraction rules
        scales = layer_scales(args.scale)
        layers = routing_layers(f"{args.platform}/lef/asap7_tech_1x_201209.lef")
        scale_layer_rc(f"{args.platform}/setRC.tcl", os.path.join(args.out, "setRC.tcl"), scales, layers)
        print("kit: capacitance " + ", ".join(f"{layers[number]} x{factor:g}" for number, factor in sorted(scales.items())))
        for entry in args.rules:
            corner, _, source = entry.partition("=")
            if not corner or not source:
                raise KitError(f"rules {entry!r} is not CORNER=FILE")
            count = scale_rules(source, os.path.join(args.out, f"rcx_{corner}.rules"), scales, layers)
            print(f"kit: {corner} extraction rules, {count} capacitance rows scaled")
    except (KitError, OSError, ValueError) as error:
        print(f"kit: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
