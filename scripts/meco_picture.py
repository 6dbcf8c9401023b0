# Picture of the band rule's metal-only ECO: the spares it uses, the cells it joins and the nets it routed again
import argparse
import re

import klayout.db as db
import klayout.lay as lay

CELL_COLOR = 0xd8d8d8
SPARE_USED = 0xd62728
SPARE_FREE = 0xff9f1c
JOINED = 0x2ca02c
WIRE_COLOR = 0x1f4fb4
MARGIN_UM = 12

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the patched layout")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--changes", required=True, help="changes.txt of the metal-only ECO")
parser.add_argument("--ports", help="the patch's port bindings, whose registers are drawn as joined cells")
parser.add_argument("--image", nargs=2, action="append", metavar=("PNG", "WIDTH"), required=True)
args = parser.parse_args()

# Cell sizes
sizes = {}
for lef in args.lef:
    name = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) > 3 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

# Spares used, pins rewired and nets routed again
used = set()
joined = set()
rerouted = set()
with open(args.changes) as file:
    for line in file:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "spare":
            used.add(words[1])
        elif words[0] == "rewired":
            joined.add(words[1].rsplit("/", 1)[0])
        elif words[0] == "rerouted":
            rerouted.add(words[1])
registers = set()
if args.ports:
    with open(args.ports) as file:
        for line in file:
            words = line.split("#")[0].split()
            if len(words) == 2:
                registers.add(words[1])
if not used or not rerouted:
    raise SystemExit("meco picture: the change report lists no spare or no net")

# Components, and the wires of the rerouted nets
component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
components = {}
segments = []
section = None
net = None
with open(args.def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            micron = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = component_line.match(line)
            if match:
                name, cell, x, y, orient = match.groups()
                name = name.replace("\\", "")
                components[name] = (cell, int(x), int(y), orient)
                if name.split("$")[0] in registers:
                    joined.add(name)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
            if net in rerouted and ("ROUTED" in words or "NEW" in words):
                coordinates = point.findall(line)
                last = None
                for x, y in coordinates:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        segments.append((last, (x, y)))
                    last = (x, y)

# Region around the patch
patch = [components[name] for name in used | joined if name in components]
xs = [x for _, x, _, _ in patch] + [end[0] for segment in segments for end in segment]
ys = [y for _, _, y, _ in patch] + [end[1] for segment in segments for end in segment]
margin = MARGIN_UM * micron
extent = db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("fba_meco")
cells_layer = layout.layer(1, 0)
free_layer = layout.layer(2, 0)
joined_layer = layout.layer(3, 0)
used_layer = layout.layer(4, 0)
wire_layer = layout.layer(5, 0)
counts = {"used": 0, "free": 0, "joined": 0}
for name, (cell, x, y, orient) in components.items():
    if cell not in sizes:
        continue
    width, height = (round(size * micron) for size in sizes[cell])
    box = db.Box(x, y, x + width, y + height)
    if not box.overlaps(extent):
        continue
    if name in used:
        layer, key = used_layer, "used"
    elif re.match(r"^spare_\d+_\d+$", name):
        layer, key = free_layer, "free"
    elif name in joined:
        layer, key = joined_layer, "joined"
    else:
        top.shapes(cells_layer).insert(box)
        continue
    top.shapes(layer).insert(box.enlarged(round(0.3 * micron)))
    counts[key] += 1
half = round(0.15 * micron)
for (x0, y0), (x1, y1) in segments:
    top.shapes(wire_layer).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, fill in ((cells_layer, CELL_COLOR), (wire_layer, WIRE_COLOR), (free_layer, SPARE_FREE),
                    (joined_layer, JOINED), (used_layer, SPARE_USED)):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

scene = extent.to_dtype(layout.dbu)
for image, width in args.image:
    width = int(width)
    view.save_image_with_options(image, width, round(width * extent.height() / extent.width()), 1, 2, 0, scene, False)
print(f"meco picture: {counts['used']} spares used, {counts['free']} free spares and {counts['joined']} joined cells "
      f"in view, {len(segments)} wire segments of {len(rerouted)} nets, window {scene}")
