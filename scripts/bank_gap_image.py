# ==============================================================================
# bank_gap_image.py
# Close-up of the gap between two history banks
# ==============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"))
parser.add_argument("--size", default="1000x500")
arguments = parser.parse_args()

# Layer, datatype, name and colour of each layer drawn
LAYERS = [
    (31, 0,  "NWell",      0x3060ff),
    (10, 0,  "Metal2",     0xe0a000),
    (50, 0,  "Metal4",     0x20c040),
    (189, 4, "prBoundary", 0xffffff),
]

view = lay.LayoutView()
view.load_layout(arguments.gds, False)
view.max_hier()
view.clear_layers()
for layer, datatype, name, colour in LAYERS:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5 if name != "prBoundary" else 1
    view.insert_layer(view.end_layers(), properties)

width, height = (int(value) for value in arguments.size.split("x"))
view.zoom_box(db.DBox(*arguments.box))
view.set_config("background-color", "#000000")
view.save_image(arguments.image, width, height)
print(f"bank_gap_image: {arguments.image}, {arguments.box} um of {arguments.gds}")
