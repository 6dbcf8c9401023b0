#!/usr/bin/env python3
"""Outline, macro placement and pin placement of fba. The outline is derived from the areas counted at RTL freeze
(doc/plan.rst, Floorplan); the netlist only gives the utilization that it now reaches."""

import argparse
import json
import math
import re
from pathlib import Path

# Outline basis, counted at RTL freeze: standard cells with every flop as its scan twin, and macros (um2)
# A new freeze puts its own counts here; --cell-area prints the outline for another count first.
FREEZE_CELL_AREA = 24063.5
FREEZE_MACRO_AREA = 10685.2
UTILIZATION = 0.54
ASPECT = 1.6
CORE_MARGIN = 2.16
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
HALO = 2.0
PIN_CHANNEL = 8.0
TILE_CHANNEL = 20.0
LINE_NORTH_CLEARANCE = 10.0
PIN_BAND_GAP = 6.0

# scan swap of the floorplan stage, so the outline is sized with scan flops
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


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


def netlist_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = found.group(2).lstrip("\\")
            masters[name] = found.group(1)
    return masters


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def outline(cell_area, macro_area):
    """Core width and height: rows first, then whole sites at the aspect ratio"""
    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap_up(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    width = snap_up(ASPECT * height, SITE_WIDTH)
    return width, height


def check_places(place, sizes, core_width, core_height):
    """Macros inside the core, halos apart and pin channels clear, before the flow sees them"""
    boxes = {}
    for name, (x, y, orient) in place.items():
        width, height = sizes[name]
        boxes[name] = (x, y, x + width, y + height, orient)
    problems = []
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        if x0 < -1e-6 or y0 < -1e-6 or x1 > core_width + 1e-6 or y1 > core_height + 1e-6:
            problems.append(f"{name} lies outside the core")
        pin_x = x0 if orient == "R0" else x1
        channel = (pin_x - PIN_CHANNEL, pin_x) if orient == "R0" else (pin_x, pin_x + PIN_CHANNEL)
        if channel[0] < -1e-6 or channel[1] > core_width + 1e-6:
            problems.append(f"the pin channel of {name} runs outside the core")
        for other, (a0, b0, a1, b1, _) in boxes.items():
            if other <= name:
                continue
            if x0 - 2 * HALO < a1 and a0 < x1 + 2 * HALO and y0 - 2 * HALO < b1 and b0 < y1 + 2 * HALO:
                problems.append(f"the halos of {name} and {other} overlap")
            if channel[0] < a1 and a0 < channel[1] and y0 < b1 and b0 < y1:
                problems.append(f"{other} stands in the pin channel of {name}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--cell-area", type=float, help="print the outline and macro places for this cell area and stop")
    parser.add_argument("--basis", type=float, default=FREEZE_CELL_AREA,
                        help="cell area counted at the level's RTL freeze (um2), the outline's basis")
    args = parser.parse_args()
    if args.out is None and args.cell_area is None:
        parser.error("--out or --cell-area is needed")

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)

    # Cell and macro area
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, master in masters.items():
        if master not in sizes:
            continue
        if master.startswith("fakeram"):
            width, height = sizes[master]
            macro_area += width * height
            macros[name] = master
            continue
        base = master.split("_ASAP7")[0]
        if base in SCAN_TWIN:
            master = master.replace(base, SCAN_TWIN[base])
        width, height = sizes[master]
        cell_area += width * height

    # Outline from the freeze counts, or from a trial count, and the utilization that this netlist gives in it
    basis_cell_area = args.basis if args.cell_area is None else args.cell_area
    core_width, core_height = outline(basis_cell_area, FREEZE_MACRO_AREA)
    if abs(macro_area - FREEZE_MACRO_AREA) > 0.1:
        raise SystemExit(f"floorplan: the netlist has {macro_area:.1f} um2 of macros, the outline basis {FREEZE_MACRO_AREA}")
    utilization = round((cell_area + macro_area) / (core_width * core_height), 4)
    die_width = round(core_width + 2 * CORE_MARGIN, 4)
    die_height = round(core_height + 2 * CORE_MARGIN, 4)

    def find(suffix):
        hits = [name for name in macros if name.endswith(suffix)]
        if len(hits) != 1:
            raise SystemExit(f"floorplan: expected one macro ending in {suffix}, found {hits}")
        return hits[0]

    win0 = find("u_match.u_win0.u_macro")
    win1 = find("u_match.u_win1.u_macro")
    ref = find("u_match.u_ref.u_macro")
    line = find("u_pyr.u_line.u_macro")
    tiles = {key: find(f"u_warp.u_tile{key}.u_macro") for key in ("00", "01", "10", "11")}

    def size(name):
        return sizes[macros[name]]

    place = {}

    # Window banks around the SAD array, south-west
    win_width, win_height = size(win1)
    place[win1] = (0.0, 0.0, "MY")
    win0_x = snap(0.25 * core_width, SITE_WIDTH)
    place[win0] = (win0_x, 0.0, "R0")
    ref_y = snap_up(win_height + 2 * HALO, ROW_HEIGHT)
    place[ref] = (win0_x, ref_y, "R0")

    # Tile banks in two facing pairs, south-east
    tile_width, _ = size(tiles["11"])
    x = core_width - tile_width
    place[tiles["11"]] = (snap_down(x, SITE_WIDTH), 0.0, "R0")
    x = snap_down(x, SITE_WIDTH) - TILE_CHANNEL - tile_width
    place[tiles["10"]] = (snap_down(x, SITE_WIDTH), 0.0, "MY")
    x = snap_down(x, SITE_WIDTH) - 2 * HALO - tile_width
    place[tiles["01"]] = (snap_down(x, SITE_WIDTH), 0.0, "R0")
    x = snap_down(x, SITE_WIDTH) - TILE_CHANNEL - tile_width
    place[tiles["00"]] = (snap_down(x, SITE_WIDTH), 0.0, "MY")

    # Line store in the north band, pins west, facing the back of u_ref
    ref_width, ref_height = size(ref)
    line_width, line_height = size(line)
    line_x = snap_up(win0_x + ref_width + 2 * HALO + PIN_CHANNEL, SITE_WIDTH)
    line_y = snap_down(core_height - LINE_NORTH_CLEARANCE - line_height, ROW_HEIGHT)
    place[line] = (line_x, line_y, "R0")

    problems = check_places(place, {name: size(name) for name in place}, core_width, core_height)
    for problem in problems:
        print(f"floorplan: {problem}")
    if args.cell_area is not None:
        print(f"floorplan: cells {args.cell_area:.1f} um2 and macros {FREEZE_MACRO_AREA} um2 at {UTILIZATION:.0%} and "
              f"{ASPECT}:1 give a core of {core_width} x {core_height} um and a die of {die_width} x {die_height} um "
              f"({die_width * die_height:.0f} um2); this netlist would fill it to {utilization:.1%}")
        for name, (x, y, orient) in sorted(place.items()):
            print(f"floorplan: {name} at ({round(CORE_MARGIN + x, 4)}, {round(CORE_MARGIN + y, 4)}) {orient}")
        return 1 if problems else 0
    if problems:
        raise SystemExit("floorplan: the macro places are not legal in this outline")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Outline for the flow
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + core_width, 4)} {round(CORE_MARGIN + core_height, 4)}\n"
    )

    # Macro placement, found by name and master
    lines = ["set block [ord::get_db_block]", ""]
    for name, (x, y, orient) in sorted(place.items()):
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{round(CORE_MARGIN + x, 4)} {round(CORE_MARGIN + y, 4)}}} -orientation {orient}")
    lines.append("")
    lines.append("# Every macro has its planned place, and keeps it")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] isBlock]} {")
    lines.append("    if {![$inst isPlaced]} {")
    lines.append("      error \"macro [$inst getName] has no planned place\"")
    lines.append("    }")
    lines.append("    $inst setPlacementStatus FIRM")
    lines.append("  }")
    lines.append("}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    # Pins by interface
    west_low = round(CORE_MARGIN + win_height + PIN_BAND_GAP, 3)
    half = round(die_width / 2, 3)
    clock_y = round(die_height / 2, 3)
    pins = f"""proc ports_matching {{patterns}} {{
  set names {{}}
  foreach term [[ord::get_db_block] getBTerms] {{
    foreach pattern $patterns {{
      if {{[string match $pattern [$term getName]]}} {{
        lappend names [$term getName]
        break
      }}
    }}
  }}
  return $names
}}

# Clocks near the middle of the west edge, above the macro obstructions on M1 to M4
place_pin -pin_name clk -layer M6 -location {{0 {round(clock_y - 1.0, 3)}}} -force_to_die_boundary
place_pin -pin_name hclk -layer M6 -location {{0 {round(clock_y + 1.0, 3)}}} -force_to_die_boundary

# AXI read channels over the west half of the north edge
set_io_pin_constraint -region top:0-{half} -pin_names [ports_matching {{m_axi_ar* m_axi_r*}}]

# AXI write channels over the east half
set_io_pin_constraint -region top:{half}-{die_width} -pin_names [ports_matching {{m_axi_aw* m_axi_w* m_axi_b*}}]

# AHB-Lite, resets, interrupt and scan on the west edge above u_win1
set_io_pin_constraint -region left:{west_low}-{die_height} -pin_names [ports_matching {{ahb_* rst_n hresetn irq scan_* test_mode}}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
"""
    (out / "pins.tcl").write_text(pins)

    # Targets for the floorplan check
    record = {
        "core": [CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 4), round(CORE_MARGIN + core_height, 4)],
        "die": [0, 0, die_width, die_height],
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": utilization,
        "halo": HALO,
        "pin_channel": PIN_CHANNEL,
        "west_pins_above": west_low,
        "macros": {name: [round(CORE_MARGIN + x, 4), round(CORE_MARGIN + y, 4), orient] for name, (x, y, orient) in place.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(record, indent=2) + "\n")
    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width} x {core_height} um, "
          f"utilization {utilization:.1%}")


if __name__ == "__main__":
    raise SystemExit(main())
