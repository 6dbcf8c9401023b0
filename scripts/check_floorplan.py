#!/usr/bin/env python3
"""Holds a placed DEF of fba and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ASPECT = 1.6
UTILIZATION_RANGE = (0.40, 0.64)
HALO = 2.0
PIN_CHANNEL = 8.0
LINE_NORTH_CLEARANCE = 10.0
SCAN_CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
NON_SCAN_FLOPS = ("u_core_rst_sync.", "u_fabric_rst_sync.")

READ_PORTS = ("m_axi_ar", "m_axi_r")
WRITE_PORTS = ("m_axi_aw", "m_axi_w", "m_axi_b")
WEST_PORTS = ("ahb_", "rst_n", "hresetn", "irq", "scan_", "test_mode")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.scale for value in die]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for entry in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if found:
                name, master, status, x, y, orient = found.groups()
                self.components[name.replace("\\", "")] = (master, status, int(x) / self.scale, int(y) / self.scale, orient)
        self.pins = {}
        self.inputs = set()
        self.supplies = set()
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if name and re.search(r"\+\s+DIRECTION\s+INPUT", entry):
                self.inputs.add(name.group(1).replace("\\", ""))
            if name and re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                self.supplies.add(name.group(1).replace("\\", ""))
            if name and place:
                self.pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale, layer.group(1) if layer else "")
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        for entry in (section.group(1).split(";\n") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                head = entry.split("+")[0]
                self.nets[name.group(1).replace("\\", "")] = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net

    def driver(self, net):
        for comp, pin in self.nets.get(net, []):
            if (comp == "PIN" and pin in self.inputs) or (comp != "PIN" and pin in OUTPUT_PINS):
                return comp, pin
        return None


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def flow_settings(path):
    """Exported settings of a flow configuration, with those of a file that it includes from its own folder first"""
    settings = {}
    for line in Path(path).read_text().splitlines():
        included = re.match(r"\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(flow_settings(Path(path).parent / included.group(1)))
            continue
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    layout = Layout(args.layout)
    plan = json.loads(Path(args.floorplan).read_text())
    settings = flow_settings(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    sizes = lef_sizes(args.lef)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Outline
    core = plan["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    if abs(core_width / core_height - ASPECT) > 0.03:
        fail(f"outline: core aspect {core_width / core_height:.3f}, planned {ASPECT}")
    if any(abs(a - b) > 0.01 for a, b in zip(layout.die, plan["die"])):
        fail(f"outline: die {layout.die} is not the planned {plan['die']}")

    # Macros: orientation, grid, planned place, keep-outs and pin channels
    macros = {name: entry for name, entry in layout.components.items() if entry[0].startswith("fakeram")}
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        width, height = sizes.get(master, (0.0, 0.0))
        boxes[name] = (x, y, x + width, y + height, orient)
        if orient not in ("N", "FN"):
            fail(f"macro {name}: orientation {orient}, only R0 (N) and MY (FN) keep the pins on a vertical edge")
        if status not in ("FIXED", "FIRM", "COVER"):
            fail(f"macro {name}: {status}, not fixed")
        if abs(x * 1000 - round(x * 1000)) > 1e-6 or abs(y * 1000 - round(y * 1000)) > 1e-6:
            fail(f"macro {name}: origin off the 1 nm grid")
        planned = plan["macros"].get(name)
        if not planned:
            fail(f"macro {name}: not in the plan")
        elif abs(planned[0] - x) > 0.1 or abs(planned[1] - y) > 0.1 or {"R0": "N", "MY": "FN"}[planned[2]] != orient:
            fail(f"macro {name}: at ({x}, {y}) {orient}, planned {planned}")
    if len(macros) != len(plan["macros"]):
        fail(f"macros: {len(macros)} in the layout, {len(plan['macros'])} planned")
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        pin_x = x0 if orient == "N" else x1
        channel = (pin_x - PIN_CHANNEL, y0, pin_x, y1) if orient == "N" else (pin_x, y0, pin_x + PIN_CHANNEL, y1)
        if channel[0] < core[0] - 1e-6 or channel[2] > core[2] + 1e-6:
            fail(f"macro {name}: pin channel of {PIN_CHANNEL} um runs outside the core")
        for other, (a0, b0, a1, b1, _) in boxes.items():
            if other == name:
                continue
            if x0 - 2 * HALO < a1 - 1e-3 and a0 < x1 + 2 * HALO - 1e-3 and y0 - 2 * HALO < b1 - 1e-3 and b0 < y1 + 2 * HALO - 1e-3:
                fail(f"macro {name}: halos overlap {other}")
            if channel[0] < a1 and a0 < channel[2] and channel[1] < b1 and b0 < channel[3]:
                fail(f"macro {name}: {other} stands in its pin channel")
    for name, (x0, y0, x1, y1, _) in boxes.items():
        if name.endswith("u_line.u_macro") and layout.die[3] - y1 < LINE_NORTH_CLEARANCE:
            fail(f"macro {name}: {layout.die[3] - y1:.2f} um from the north edge, planned {LINE_NORTH_CLEARANCE}")
    for name, (master, status, x, y, orient) in layout.components.items():
        if name in macros or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, (x0, y0, x1, y1, _) in boxes.items():
            if x < x1 + HALO - 1e-3 and x + width > x0 - HALO + 1e-3 and y < y1 + HALO - 1e-3 and y + height > y0 - HALO + 1e-3:
                fail(f"keep-out: {name} lies within the halo of {macro}")
                break

    # Utilization as the flow counts it: cells and macros over the core
    if sizes:
        area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in layout.components.values() if entry[0] in sizes)
        utilization = area / (core_width * core_height)
        print(f"utilization {utilization:.3f}")
        if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
            fail(f"utilization {utilization:.3f} outside {UTILIZATION_RANGE}")

    # Pin sides
    die = layout.die
    for name, (x, y, layer) in layout.pins.items():
        if name in layout.supplies:
            continue
        base = name.split("[")[0]
        top = abs(y - die[3]) < 0.5
        west = abs(x - die[0]) < 0.5
        if base.startswith(READ_PORTS) and not (top and x < die[2] / 2):
            fail(f"pin {name}: AXI read belongs on the north edge, west half")
        elif base.startswith(WRITE_PORTS) and not (top and x >= die[2] / 2):
            fail(f"pin {name}: AXI write belongs on the north edge, east half")
        elif base.startswith(WEST_PORTS) and not (west and y >= plan["west_pins_above"]):
            fail(f"pin {name}: belongs on the west edge above y = {plan['west_pins_above']}")
        elif base in ("clk", "hclk"):
            if not west or abs(y - die[3] / 2) > 0.1 * die[3]:
                fail(f"pin {name}: clocks belong near the middle of the west edge")
            if layer in ("M1", "M2", "M3", "M4"):
                fail(f"pin {name}: on {layer}, inside the macro obstructions")
        if layer and int(layer[1:]) > int(limits["routing"]["top_layer"][1:]):
            fail(f"pin {name}: on {layer}, above the top signal layer")

    # Routing layers
    top = limits["routing"]["top_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top:
        fail(f"routing: MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, the limit is {top}")

    # Scan chains
    def source(net, through_inputs=("A",)):
        for _ in range(64):
            driver = layout.driver(net)
            if driver is None:
                return None
            comp, pin = driver
            if comp == "PIN":
                return ("PIN", pin)
            master = layout.components.get(comp, ("",))[0]
            # Repair may split a chain net with buffers or an inverter pair; an inverter only flips the
            # shifted data, which the chains already do at every SDFH
            if master.startswith(("BUF", "HB", "INV")):
                net = layout.net_of.get((comp, "A"))
            elif master.startswith("ICG"):
                net = layout.net_of.get((comp, "CLK"))
            else:
                return (comp, pin)
        return None

    flops = {name: entry for name, entry in layout.components.items() if entry[0].startswith("SDFH")}
    plain = [name for name, entry in layout.components.items() if entry[0].startswith(("DFF", "ASYNC")) and not name.startswith(NON_SCAN_FLOPS) and not name.startswith("spare_")]
    if plain:
        fail(f"scan: {len(plain)} flops outside the chains, such as {plain[0]}")
    domain = {}
    previous = {}
    for name in flops:
        clock = source(layout.net_of.get((name, "CLK"), ""))
        domain[name] = clock[1] if clock and clock[0] == "PIN" else None
        previous[name] = source(layout.net_of.get((name, "SI"), ""))
    following = {}
    starts = {}
    for name, before in previous.items():
        if before is None:
            fail(f"scan: {name} has no scan input")
        elif before[0] == "PIN":
            starts[before[1]] = name
        else:
            following[before[0]] = name
    seen = set()
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        if port not in starts:
            fail(f"scan: chain {chain} has no flop behind {port}")
            continue
        name = starts[port]
        clocks = set()
        length = 0
        while name and name not in seen:
            seen.add(name)
            clocks.add(domain[name])
            last = name
            name = following.get(name)
            length += 1
        ending = source(layout.net_of.get(("PIN", f"scan_out[{chain}]"), ""))
        if ending is None or ending[0] != last:
            fail(f"scan: chain {chain} does not end at scan_out[{chain}]")
        if re.search(r"(^|\.)meta(\[|\$|_|$)", last):
            fail(f"scan: chain {chain} ends on a synchronizer's first stage, {last}")
        wanted = {"hclk"} if chain == 0 else {"clk"}
        if clocks != wanted:
            fail(f"scan: chain {chain} is clocked by {sorted(str(clock) for clock in clocks)}, planned {sorted(wanted)}")
        print(f"scan: chain {chain}, {length} flops, {'/'.join(sorted(str(clock) for clock in clocks))}")
    if len(seen) != len(flops):
        fail(f"scan: {len(flops) - len(seen)} scan flops are in no chain")

    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
