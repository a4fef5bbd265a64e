# ==============================================================================
# layout_image.py
# Picture of a placed or routed design from its DEF
# ==============================================================================

import re

import pya

SHOWN = ("OUTLINE", "Metal5", "TopMetal1")

# ------------------------------------------------------------------------------
# Unit colours
# ------------------------------------------------------------------------------

# Colours in the order the units are given, then the one for every other
# cell. Repair buffers that the flow named into a unit's hierarchy count as
# other cells, so that a unit shows only its own logic.
UNIT_COLOURS = [0xe41a1c, 0xff7f00, 0xffe135, 0x4daf4a, 0x1fd0e0,
                0x3f7fff, 0xffffff, 0xf781bf, 0xb06cff, 0xa6761d]
OTHER_COLOUR = 0x6e6e6e
MACRO_COLOUR = 0xd0d0d0
FLOW_BUFFER  = re.compile(r"(wire|max_length|split|rebuffer|hold|place|fanout|load_slew)\d+$")
NOT_DRAWN    = re.compile(r"fill|decap|tap")
MACRO_HEIGHT = 20.0
NAME         = "name"

units = [unit for unit in globals().get("units", "").split(",") if unit]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
if units:
    options.lefdef_config.instance_property_name = NAME

view = pya.LayoutView()
view.set_config("drawing-workers", "1")
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("cell-box-visible", "false")


def style(node, colour, dither, width=1):
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = width
    node.visible = True


# ------------------------------------------------------------------------------
# Layers of the plain picture
# ------------------------------------------------------------------------------

# Cell outlines, the macros' Metal5 straps and the TopMetal1 supply straps
# only. Metal1 rails and pins would cover everything at this scale.
def plain_picture():
    view.set_config("text-visible", "false")
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = any(node.source.startswith(name) for name in SHOWN)
        if node.source.startswith("OUTLINE"):
            node.dither_pattern = 1
            node.frame_color = 0x9fc5e8
        layers.next()
    view.zoom_fit()


# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

def unit_of(name):
    parts = re.split(r"(?<!\\)/", name)
    if len(parts) < 2 or FLOW_BUFFER.match(parts[-1]) or parts[0] not in units:
        return len(units)
    return units.index(parts[0])


def macro_label(name):
    parts = re.split(r"(?<!\\)/", name.replace("\\[", "[").replace("\\]", "]"))
    if len(parts) > 1:
        parts = parts[:-1]
    return re.sub(r"\.u_\w+$", "", "\n".join(parts))


def unit_picture():
    cellview = view.active_cellview()
    chip = cellview.layout()
    top = cellview.cell
    dbu = chip.dbu

    cell_layers = [chip.layer(pya.LayerInfo(1000 + index, 0)) for index in range(len(units) + 1)]
    macro_layer = chip.layer(pya.LayerInfo(1100, 0))
    text_layer = chip.layer(pya.LayerInfo(1101, 0))
    frame_layer = chip.layer(pya.LayerInfo(1102, 0))

    outline = chip.find_layer(pya.LayerInfo("OUTLINE"))
    die = top.bbox()
    if outline is not None and not top.shapes(outline).is_empty():
        die = pya.Region(top.shapes(outline)).bbox()
    top.shapes(frame_layer).insert(die)

    # Vias are instances too, and only components carry a name
    macros = []
    for instance in top.each_inst():
        name = instance.property(NAME)
        if name is None or NOT_DRAWN.search(instance.cell.name):
            continue
        box = instance.bbox()
        if box.height() * dbu > MACRO_HEIGHT:
            macros.append((name, box))
        else:
            top.shapes(cell_layers[unit_of(name)]).insert(box)

    # Labels and legend scale with the die, so that they read alike at any
    # picture size. A character takes about 0.75 of the text size.
    text_size = die.height() / 48
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        label = pya.Text(macro_label(name), pya.Trans(box.center()))
        label.size = text_size
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        top.shapes(text_layer).insert(label)

    # One row under the die, a square and a name in each colour. KLayout
    # marks a text's origin with a dot, so each origin sits in its square,
    # and two spaces lead the name.
    names = units + ["other cells"]
    swatch = round(text_size * 1.2)
    widths = [round(swatch + 0.75 * text_size * (len(name) + 2)) for name in names]
    gap = (die.width() - sum(widths)) // max(1, len(names) - 1)
    row_y = die.bottom - 2 * swatch
    left = die.left
    for index, name in enumerate(names):
        square = pya.Box(left, row_y - swatch // 2, left + swatch, row_y + swatch // 2)
        top.shapes(cell_layers[index]).insert(square)
        entry = pya.Text("  " + name, pya.Trans(pya.Point(left + swatch // 2, row_y)))
        entry.size = text_size
        entry.valign = pya.Text.VAlignCenter
        top.shapes(cell_layers[index]).insert(entry)
        left += widths[index] + gap

    view.add_missing_layers()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size * dbu))
    colours = {cell_layers[index]: colour
               for index, colour in enumerate(UNIT_COLOURS[:len(units)] + [OTHER_COLOUR])}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = False
        if node.layer_index() in colours:
            style(node, colours[node.layer_index()], 0)
        elif node.layer_index() == macro_layer:
            style(node, MACRO_COLOUR, 1, 2)
        elif node.layer_index() in (text_layer, frame_layer):
            style(node, MACRO_COLOUR, 1)
        layers.next()

    margin = die.height() / 50
    view.zoom_box(pya.DBox(die.left - margin, row_y - 2 * swatch, die.right + margin,
                           die.top + margin) * dbu)


if units:
    unit_picture()
else:
    plain_picture()

# Pixel size as WIDTHxHEIGHT, portrait unless the caller gives another
width, height = (int(value) for value in globals().get("size", "1000x1360").split("x"))

view.save_image(image, width, height)
