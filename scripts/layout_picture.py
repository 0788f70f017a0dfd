import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Usage: layout_picture.py DUMP PNG
dump_file, png_file = sys.argv[1], sys.argv[2]

# UNITS
# A cell belongs to the first unit whose pattern starts its instance name.
units = [(f"lane {lane}", rf"u_correlator\.g_lane\\?\[{lane}\\?\]", color) for lane, color in
         enumerate([0x1f78b4, 0x6fb0e0, 0x33a02c, 0x90d070, 0x6a3d9a, 0xb090d0])]
units += [
    ("correlator", r"u_correlator", 0x20b0a0),
    ("ref_banks", r"u_ref_banks", 0xff7f00),
    ("accumulator", r"u_accumulator", 0xe31a1c),
    ("peak", r"u_peak", 0xd040c0),
    ("loop_filter", r"u_loop_filter", 0xe0c000),
    ("ingest", r"u_ingest", 0xa05a20),
    ("registers", r"u_reg", 0xf0a0a0),
    ("servo_link", r"u_servo_link", 0x808000),
    ("sequencer", r"u_sequencer", 0x00d0ff),
    ("top level", r"", 0xb8b8b8),
]
top_level = len(units) - 1

# DUMP
cells, macros, tree, nets = {}, {}, [], []
for line in open(dump_file):
    kind, *fields = line.split()
    if kind == "units":
        units_per_micron = int(fields[0])
    elif kind == "die":
        die = db.Box(*map(int, fields))
    elif kind == "macro":
        macros[fields[0]] = db.Box(*map(int, fields[1:]))
    elif kind == "cell":
        cells[fields[0]] = db.Box(*map(int, fields[1:]))
    elif kind == "tree":
        tree.append((fields[2], *map(int, fields[3:])))
    elif kind == "net":
        nets.append(fields)

# Spare cells are drawn as one marker a group, not as a unit.
spare_groups = defaultdict(db.Box)
for name in [name for name in cells if name.startswith("spare_")]:
    group = re.match(r"spare_[a-z]+_\d+", name)
    spare_groups[group.group(0) if group else name] += cells.pop(name)

# Synthesis and repair give flat names (_1234_, place567) to much of the logic.
# Such a cell takes the unit that most of its neighbours on small nets have.
unit = {name: next(i for i, (_, pattern, _) in enumerate(units) if re.match(pattern, name)) for name in cells}
unnamed = {name for name in cells if re.fullmatch(r"[a-z_]*\d+_?", name)}
neighbours = defaultdict(list)
for net in nets:
    for name in net:
        if name in unnamed:
            neighbours[name] += [other for other in net if other in cells and other != name]
for _ in range(6):
    for name in unnamed:
        votes = Counter(unit[other] for other in neighbours[name] if unit[other] != top_level)
        if votes:
            unit[name] = votes.most_common(1)[0][0]

# SHAPES
layout = db.Layout()
layout.dbu = 1 / units_per_micron
top = layout.create_cell("trk")
unit_layers = [layout.layer(index, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
line_layer = layout.layer(102, 0)
buffer_layer = layout.layer(103, 0)
gate_layer = layout.layer(104, 0)
text_layer = layout.layer(105, 0)
spare_layer = layout.layer(106, 0)

top.shapes(die_layer).insert(die)

# Cells are far below a pixel, so each unit is drawn as its cells grown by a
# micron, which closes the gaps between rows.
regions = [db.Region() for _ in units]
for name, box in cells.items():
    regions[unit[name]].insert(box)
for region, layer in zip(regions, unit_layers):
    top.shapes(layer).insert(region.sized(units_per_micron))

for name, box in macros.items():
    top.shapes(macro_layer).insert(box)
    label = re.search(r"g_(\w+)\\?\[(\d+)", name)
    if label:
        top.shapes(text_layer).insert(db.Text(" ".join(label.groups()), box.center().x, box.center().y))

marker = units_per_micron * 5
for master, x0, y0, x1, y1 in tree:
    top.shapes(line_layer).insert(db.Edge(x0, y0, x1, y1))
    size, layer = (marker * 3, gate_layer) if "dlclkp" in master else (marker, buffer_layer)
    top.shapes(layer).insert(db.Box(x1 - size, y1 - size, x1 + size, y1 + size))

for box in spare_groups.values():
    centre = box.center()
    top.shapes(spare_layer).insert(db.Box(centre.x - marker * 2, centre.y - marker * 2, centre.x + marker * 2, centre.y + marker * 2))

# LEGEND
step = die.height() // 24
x = die.right + step // 2
legend = [(name, layer) for (name, _, _), layer in zip(units, unit_layers)]
legend += [("SRAM", macro_layer), ("clock buffer", buffer_layer), ("clock gate", gate_layer)]
if spare_groups:
    legend += [("spare group", spare_layer)]
for row, (name, layer) in enumerate(legend):
    y = die.top - (row + 1) * step
    top.shapes(layer).insert(db.Box(x, y, x + step * 6 // 10, y + step * 6 // 10))
    text = db.Text(name, x + step, y + step * 3 // 10)
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.clear_layers()

shown = [(layer, color, color, 0) for layer, (_, _, color) in zip(unit_layers, units)]
shown += [
    (die_layer, 0x404040, None, 1),
    (macro_layer, 0x202020, 0xe4e4e4, 2),
    (line_layer, 0x000000, 0x000000, 1),
    (buffer_layer, 0x000000, 0x000000, 1),
    (gate_layer, 0x000000, 0xff2020, 1),
    (spare_layer, 0x000000, 0x00e000, 1),
    (text_layer, 0x000000, 0x000000, 0),
]
for layer, frame, fill, width in shown:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.frame_color = frame
    props.fill_color = frame if fill is None else fill
    props.dither_pattern = 1 if fill is None else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)

# The texts keep their size on screen, so the view is set to take in the legend.
view.max_hier()
view.zoom_box(db.Box(die.left - step // 2, die.bottom, die.right + die.width() // 6, die.top).to_dtype(layout.dbu))
view.save_image(png_file, 1200, 820)
