# ==============================================================================
# layout_image.py
# Picture of a placed design from its DEF
# ==============================================================================

import pya

SHOWN = ("OUTLINE", "Metal5", "TopMetal1")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Cell outlines, the macros' Metal5 straps and the TopMetal1 supply straps
# only. Metal1 rails and pins would cover everything at this scale.
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = any(node.source.startswith(name) for name in SHOWN)
    if node.source.startswith("OUTLINE"):
        node.dither_pattern = 1
        node.frame_color = 0x9fc5e8
    layers.next()

# Pixel size as WIDTHxHEIGHT, portrait unless the caller gives another
width, height = (int(value) for value in globals().get("size", "1000x1360").split("x"))

view.zoom_fit()
view.save_image(image, width, height)
