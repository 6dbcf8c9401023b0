# Placement picture: macros labelled and standard cells coloured by unit, drawn from a DEF with KLayout
import argparse
import collections
import itertools
import re

import klayout.db as db
import klayout.lay as lay

FILL_PREFIXES = ("FILLER_", "TAP_", "PHY_EDGE_")
UNIT_COLORS = {
    "u_warp": 0x1f77b4,
    "u_match": 0xd62728,
    "u_pyr": 0x2ca02c,
    "u_axi_wr": 0xff7f0e,
    "u_fit": 0x9467bd,
    "u_regs": 0x8c564b,
    "u_cdc": 0xe377c2,
    "u_ctrl": 0x17becf,
    "u_axi_rd": 0xbcbd22,
}
SPARE_COLORS = (0x7f7f00, 0x4b0082, 0xff1493, 0x00ff7f)
GROUP_COLORS = {
    "clock tree": 0x000000,
    "hold buffers": 0x5a5a5a,
    "other": 0xa8a8a8,
    "fill and tap": 0xe4e4e4,
}
MACRO_FILL = 0xfafaf2
TEXT_COLOR = 0x000000

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--image", nargs=2, action="append", metavar=("PNG", "WIDTH"), required=True)
args = parser.parse_args()

# Cell sizes
sizes = {}
blocks = set()
for lef in args.lef:
    name = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None

# Components and connectivity
component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
net_member = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
components = {}
nets = []
section = None
net_words = None
with open(args.def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            micron = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            match = component_line.match(line)
            if match:
                name, cell, x, y, orient = match.groups()
                components[name] = (cell, int(x), int(y), orient)
        elif section == "NETS":
            # A net's pin list can run over several lines and ends at its first option or semicolon
            if words[0] == "-":
                net_words = [line]
                is_clock = False
            elif net_words is not None and words[0] not in ("+", "NEW", ";"):
                net_words.append(line)
            if net_words is not None and ("+" in words or ";" in words):
                if "CLOCK" in words:
                    is_clock = True
                text = " ".join(net_words)
                members = net_member.findall(text.split("+")[0].split(";")[0])
                instances = [instance for instance in members if instance != "PIN"]
                net_words = None
                if not is_clock and len(instances) > 1:
                    nets.append(instances)

# Known groups by name
def group_of(name, cell):
    if cell in blocks:
        return "macro"
    if name.startswith(FILL_PREFIXES):
        return "fill and tap"
    if name.startswith("clkbuf_"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("u_"):
        return name.split(".")[0]
    return None

groups = {name: group_of(name, cell) for name, (cell, *_) in components.items()}
units = sorted({group for group in groups.values() if group and group.startswith("u_")})
named = sum(1 for group in groups.values() if group in units)

# The netlist is flat and synthesis names its gates _N_, so only registers and kept instances carry their unit.
# Each unnamed gate takes the unit that most of its neighbours already hold, one ring of gates per round, with a
# net of N pins weighing 1/(N-1).
neighbours = collections.defaultdict(list)
for instances in nets:
    weight = 1.0 / (len(instances) - 1)
    for instance in instances:
        neighbours[instance].append((instances, weight))

rounds = 0
frontier = {name for name, group in groups.items() if group in units}
while frontier:
    candidates = {other for name in frontier for instances, _ in neighbours[name] for other in instances
                  if other in groups and groups[other] is None}
    votes = {}
    for name in candidates:
        tally = collections.Counter()
        for instances, weight in neighbours[name]:
            for other in instances:
                if groups.get(other) in units:
                    tally[groups[other]] += weight
        votes[name] = tally.most_common(1)[0][0]
    groups.update(votes)
    frontier = set(votes)
    rounds += 1

for name, group in groups.items():
    if group is None:
        groups[name] = "other"
inferred = sum(1 for group in groups.values() if group in units) - named

# Layout
layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("fba")
legend_order = sorted(units, key=lambda unit: -sum(1 for group in groups.values() if group == unit))
other_units = [unit for unit in units if unit not in UNIT_COLORS]
colors = dict(zip(other_units, itertools.cycle(SPARE_COLORS)))
colors.update(UNIT_COLORS)
colors.update(GROUP_COLORS)
drawn = ["fill and tap"] + legend_order + ["other", "hold buffers", "clock tree"]
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(drawn)}
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
outline_layer = layout.layer(102, 0)

# Cells merged by group
counts = collections.Counter()
macros = []
regions = collections.defaultdict(db.Region)
for name, (cell, x, y, orient) in components.items():
    width, height = (round(size * micron) for size in sizes[cell])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if groups[name] == "macro":
        top.shapes(macro_layer).insert(box)
        macros.append((name, box))
    else:
        regions[groups[name]].insert(box)
        counts[groups[name]] += 1
for group, region in regions.items():
    top.shapes(layers[group]).insert(region.merged())

die_box = db.Box(die[0], die[1], die[2], die[3])
top.shapes(outline_layer).insert(die_box)

texts = []

def add_text(string, trans, size, halign):
    text = db.Text(string, trans, round(size), 2)
    text.halign = halign
    text.valign = db.Text.VAlignCenter
    texts.append(text)

# Macro labels, unit on the first line and memory on the second, turned to run along the long side
for name, box in macros:
    lines = name.removesuffix(".u_macro").split(".")
    lines = [line + "." for line in lines[:-1]] + lines[-1:]
    long_side, short_side = max(box.width(), box.height()), min(box.width(), box.height())
    size = min(0.85 * long_side / (max(len(line) for line in lines) * 1.1), 0.75 * short_side / len(lines))
    rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
    center = box.center()
    for index, line in enumerate(lines):
        offset = round((index - (len(lines) - 1) / 2) * size * 1.2)
        if rotation == db.Trans.R90:
            position = db.Vector(center.x + offset, center.y)
        else:
            position = db.Vector(center.x, center.y - offset)
        add_text(line, db.Trans(rotation, position), size, db.Text.HAlignCenter)

# Legend below the die, in columns
legend_entries = legend_order + ["clock tree", "hold buffers", "other", "fill and tap"]
text_size = round(5.5 * micron)
row_pitch = round(9 * micron)
rows = 5
column_width = (die_box.width() + round(4 * micron)) // ((len(legend_entries) + rows - 1) // rows)
legend_top = die_box.bottom - round(8 * micron)
for index, group in enumerate(legend_entries):
    x = die_box.left + (index // rows) * column_width
    y = legend_top - (index % rows) * row_pitch
    swatch = db.Box(x, y - round(5 * micron), x + round(8 * micron), y)
    top.shapes(layers[group]).insert(swatch)
    top.shapes(outline_layer).insert(swatch)
    label = f"{group}  {counts[group]:,}"
    add_text(label, db.Trans(x + round(10 * micron), y - round(2.5 * micron)), text_size, db.Text.HAlignLeft)
legend_bottom = legend_top - rows * row_pitch

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", f"#{TEXT_COLOR:06x}")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

def add_layer(layer, fill, frame, width):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

for group in drawn:
    add_layer(layers[group], colors[group], colors[group], 1)
add_layer(macro_layer, MACRO_FILL, 0x202020, 2)
add_layer(outline_layer, None, 0x404040, 1)

# Every text has a dot at its origin in the frame colour, which the background colour hides
add_layer(text_layer, TEXT_COLOR, 0xffffff, 1)

margin = 4 * micron
extent = db.Box(die_box.left - margin, legend_bottom - margin, die_box.right + margin, die_box.top + margin)
scene = extent.to_dtype(layout.dbu)
for image, width in args.image:
    width = int(width)
    height = round(width * extent.height() / extent.width())

    # Text strokes are one pixel wide whatever the text size, so each text is drawn again at half-pixel steps
    # to thicken them. A wider line width would swell every cell too.
    pixel = extent.width() / width
    strokes = 1 + round(width / 800)
    layout.clear_layer(text_layer)
    for text in texts:
        for step_x in range(strokes):
            for step_y in range(strokes):
                top.shapes(text_layer).insert(text.moved(round(step_x * pixel / 2), round(step_y * pixel / 2)))
    view.save_image_with_options(image, width, height, 1, 2, 0, scene, False)

print(f"placement: {len(components)} components, {len(macros)} macros, {len(units)} units, "
      f"{named} cells named by unit, {inferred} assigned through {rounds} rounds, {counts['other']} other")
for group in legend_entries:
    print(f"placement: {group} {counts[group]}")
