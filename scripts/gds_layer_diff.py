# ==============================================================================
# gds_layer_diff.py
# Layer by layer changes between two layouts
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as kdb

# Metal-only ECO masks. Every other layer is held, those of the names below
# and any layer that the kit's table lacks.
ECO_MASKS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
WINDOW_MARGIN = 1.0


def fail(message):
    print(f"FAIL gds_layer_diff {message}")
    sys.exit(1)


def kit_layer_map():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return None
    return os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def layer_names(layer_map):
    names = {}
    for entry in xml.parse(layer_map).getroot().iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"layout {path} not found")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"layout {path} unreadable, {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"cell {top_name} not in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {path}, name one with --top-cell")
        top = tops[0]
    return layout, top


# ------------------------------------------------------------------------------
# Cell contents
# ------------------------------------------------------------------------------

def own_region(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.shapes(index))


def own_texts(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, str(shape.text_trans))
                               for shape in cell.shapes(index).each(kdb.Shapes.STexts))


def placements(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
               str(instance.a), str(instance.b))] += 1
    return found


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Layer by layer XOR of two layouts, failing on held layers")
parser.add_argument("--before", required=True, help="layout of the release")
parser.add_argument("--after", required=True, help="layout of the ECO")
parser.add_argument("--top-cell")
parser.add_argument("--layer-map", default=kit_layer_map(), help="kit's KLayout layer properties")
parser.add_argument("--masks", nargs="+", default=ECO_MASKS, help="layers that may change")
arguments = parser.parse_args()

if not arguments.layer_map or not os.path.isfile(arguments.layer_map):
    fail(f"layer map {arguments.layer_map} not found")
names = layer_names(arguments.layer_map)
unknown = [mask for mask in arguments.masks if not any(name.split(".")[0] == mask for name in names.values())]
if unknown:
    fail(f"masks {' '.join(unknown)} not in {arguments.layer_map}")

before, before_top = read_layout(arguments.before, arguments.top_cell)
after, after_top = read_layout(arguments.after, arguments.top_cell or before_top.name)
if before_top.name != after_top.name:
    fail(f"top cells {before_top.name} and {after_top.name} differ")
if before.dbu != after.dbu:
    fail(f"database units {before.dbu} and {after.dbu} differ")
unit = before.dbu

keys = sorted({(info.layer, info.datatype) for layout in (before, after)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})

print(f"before    {arguments.before}")
print(f"after     {arguments.after}")
print(f"top cell  {before_top.name}, {len(keys)} layers")

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------

# Cells are compared by name, shapes and placements. Only the windows around
# the changes of a changed cell are then flattened, since the rest of the
# layout is the same cell tree on both sides.
cell_names = sorted({cell.name for layout in (before, after) for cell in layout.each_cell()})
windows = kdb.Region()
changed_cells = []
text_changes = collections.Counter()
for name in cell_names:
    old = before.cell(name)
    new = after.cell(name)
    if old is None or new is None:
        changed_cells.append(name)
        continue
    differs = False
    for key in keys:
        difference = own_region(before, old, key) ^ own_region(after, new, key)
        if not difference.is_empty():
            differs = True
            if name == before_top.name:
                windows.insert(kdb.Region([polygon.bbox() for polygon in difference.each()]))
        texts = own_texts(before, old, key)
        texts_now = own_texts(after, new, key)
        if texts != texts_now:
            differs = True
            text_changes[key] += sum(((texts - texts_now) + (texts_now - texts)).values())
    old_places = placements(before, old)
    new_places = placements(after, new)
    if old_places != new_places:
        differs = True
        if name == before_top.name:
            for layout, top, places in ((before, old, old_places - new_places), (after, new, new_places - old_places)):
                wanted = set(places)
                for instance in top.each_inst():
                    placement = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na,
                                 instance.nb, str(instance.a), str(instance.b))
                    if placement in wanted:
                        windows.insert(instance.bbox())
    if differs:
        changed_cells.append(name)

# A changed cell below the top can show anywhere, so the whole die is compared
if any(name != before_top.name for name in changed_cells):
    windows = kdb.Region(before_top.bbox() + after_top.bbox())

margin = round(WINDOW_MARGIN / unit)
windows = windows.sized(margin).merged()
print(f"cells     {len(cell_names)}, changed: {' '.join(changed_cells) if changed_cells else 'none'}")
print(f"windows   {windows.count()} compared flat, {windows.area() * unit * unit:.1f} um2")

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def window_region(layout, top, key):
    index = layout.find_layer(*key)
    region = kdb.Region()
    if index is None:
        return region
    for window in windows.each():
        region.insert(kdb.Region(top.begin_shapes_rec_overlapping(index, window.bbox())))
    return region & windows


print("")
print(f"{'layer':<22} {'gds':>7} {'shapes':>7} {'area um2':>10}  status")
held = []
masks = set()
for key in keys:
    name = names.get(key, f"{key[0]}/{key[1]}")
    mask = name.split(".")[0]
    difference = (window_region(before, before_top, key) ^ window_region(after, after_top, key)).merged()
    if difference.is_empty() and not text_changes[key]:
        continue
    allowed = key in names and mask in arguments.masks
    status = "changed" if allowed else "HELD, changed"
    shapes = f"{difference.count()}" + (f" +{text_changes[key]}t" if text_changes[key] else "")
    print(f"{name:<22} {key[0]:>3}/{key[1]:<3} {shapes:>7} {difference.area() * unit * unit:>10.3f}  {status}")
    masks.add(mask)
    if not allowed:
        held.append(name)
print("")

if held:
    fail(f"held layers changed: {' '.join(held)}")
print(f"PASS gds_layer_diff {len(masks)} masks changed: {' '.join(sorted(masks, key=lambda mask: ECO_MASKS.index(mask) if mask in ECO_MASKS else 99))}, "
      f"every held layer unchanged")
