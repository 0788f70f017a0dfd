import sys

import klayout.db as db
import klayout.lay as lay

# Usage: layout_picture.py DEF PNG LEF...
def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# LAYERS SHOWN
# Cell outlines give the placement density, the macros show by their met4
# obstructions, and met5 carries the horizontal straps.
shown = [
    ("OUTLINE", 15, 0, 0xb8b8b8, 0xd8d8d8),
    ("met4.OBS", 12, 3, 0x35507a, 0x8ea6c8),
    ("met5", 14, 0, 0xd08030, 0xd08030),
]
for name, layer, datatype, frame, fill in shown:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
