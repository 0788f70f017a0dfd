"""Draws the change of release 1.4.1: the used spares, the other cells and
spares around them, and the wiring of the nets that the change routed, by
layer, in the window that holds them.

Usage: eco_picture.py DUMP PNG (DUMP from eco_dump.tcl)
"""
import sys

import klayout.db as db
import klayout.lay as lay

dump_file, png_file = sys.argv[1], sys.argv[2]

cells, wires, vias = [], [], []
for line in open(dump_file):
    kind, *fields = line.split()
    if kind == "units":
        units_per_micron = int(fields[0])
    elif kind in ("cell", "spare", "used"):
        cells.append((kind, fields[0], db.Box(*map(int, fields[1:]))))
    elif kind == "wire":
        wires.append((fields[1], db.Box(*map(int, fields[2:]))))
    elif kind == "via":
        vias.append((int(fields[1]), int(fields[2])))
if not wires or not any(kind == "used" for kind, _, _ in cells):
    sys.exit(f"{dump_file}: no wire or no used spare")

window = db.Box()
for _, box in wires:
    window += box
for kind, _, box in cells:
    if kind == "used":
        window += box
window = window.enlarged(20 * units_per_micron, 20 * units_per_micron)

layout = db.Layout()
layout.dbu = 1 / units_per_micron
top = layout.create_cell("change")
cell_layer, spare_layer, used_layer = (layout.layer(n, 0) for n in (1, 2, 3))
text_layer, via_layer, frame_layer = (layout.layer(n, 0) for n in (4, 5, 6))
metal = {"met1": (layout.layer(11, 0), 0x2060ff), "met2": (layout.layer(12, 0), 0xe02020),
         "met3": (layout.layer(13, 0), 0x10a010), "met4": (layout.layer(14, 0), 0xa000c0)}
top.shapes(frame_layer).insert(window)

for kind, name, box in cells:
    if not box.overlaps(window):
        continue
    layer = {"cell": cell_layer, "spare": spare_layer, "used": used_layer}[kind]
    top.shapes(layer).insert(box)
    if kind == "used":
        text = db.Text(name.replace("spare_control_", ""), box.center().x, box.top + units_per_micron)
        text.halign = db.HAlign.HAlignCenter
        top.shapes(text_layer).insert(text)
for layer_name, box in wires:
    if layer_name not in metal:
        sys.exit(f"{dump_file}: wire on {layer_name}, which the picture has no colour for")
    top.shapes(metal[layer_name][0]).insert(box)
size = units_per_micron // 4
for x, y in vias:
    top.shapes(via_layer).insert(db.Box(x - size, y - size, x + size, y + size))

# LEGEND
step = window.height() // 14
x = window.right + step // 2
legend = [("cell", cell_layer), ("unused spare", spare_layer), ("used spare", used_layer)]
legend += [(name, layer) for name, (layer, _) in metal.items() if any(w == name for w, _ in wires)]
legend += [("via", via_layer)]
for row, (name, layer) in enumerate(legend):
    y = window.top - (row + 1) * step
    top.shapes(layer).insert(db.Box(x, y, x + step * 6 // 10, y + step * 6 // 10))
    text = db.Text(name, x + step, y + step * 3 // 10)
    text.halign = db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")
view.clear_layers()
shown = [(frame_layer, 0x404040, None, 1), (cell_layer, 0xc8c8c8, 0xe8e8e8, 1),
         (spare_layer, 0x60b060, 0xc8f0c8, 1), (used_layer, 0x000000, 0xffa000, 1)]
shown += [(layer, color, color, 0) for layer, color in metal.values()]
shown += [(via_layer, 0x000000, 0x000000, 0), (text_layer, 0x000000, 0x000000, 0)]
for layer, frame, fill, width in shown:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.frame_color = frame
    props.fill_color = frame if fill is None else fill
    props.dither_pattern = 1 if fill is None else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.Box(window.left, window.bottom, window.right + window.width() // 6,
                     window.top).to_dtype(layout.dbu))
view.save_image(png_file, 1600, int(1600 * window.height() / (window.width() * 7 / 6)) + 40)
