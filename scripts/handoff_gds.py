# ==============================================================================
# handoff_gds.py
# Hand-off GDS of one level, each cell defined once
# ==============================================================================

import argparse
import collections
import sys

import klayout.db as db

LISTED = 5

# ------------------------------------------------------------------------------
# Cell contents
# ------------------------------------------------------------------------------

def own_shapes(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] += cell.shapes(index).size()
    return +counts


# Drawn geometry of a cell's own layers, with every label once
def geometry(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        labels = {(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                  for shape in shapes.each(db.Shapes.STexts)}
        layers[(info.layer, info.datatype)] = (db.Region(shapes), labels)
    children = {(layout.cell(instance.cell_index).name, str(instance.cell_inst)) for instance in cell.each_inst()}
    return layers, children


def difference(layout, cell, kit, kit_cell):
    layers, children = geometry(layout, cell)
    kit_layers, kit_children = geometry(kit, kit_cell)
    if set(layers) != set(kit_layers):
        return f"layers {sorted(set(layers) ^ set(kit_layers))} in one of them only"
    for key, (region, labels) in layers.items():
        kit_region, kit_labels = kit_layers[key]
        if not (region ^ kit_region).is_empty():
            return f"shapes on {key[0]}/{key[1]} differ"
        if labels != kit_labels:
            return f"labels on {key[0]}/{key[1]} differ"
    if children != kit_children:
        return "child cells differ"
    return ""


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro is a cell below the top with shapes or children of its own
def check_macros(layout, top, names, failures):
    below = set()
    if top is not None:
        for index in top.called_cells():
            below.add(layout.cell(index).name)
    for name in names:
        cell = layout.cell(name)
        if cell is None or name not in below:
            failures.append(f"{name} is not placed in {top.name if top else 'the top'}")
            continue
        shapes = sum(own_shapes(layout, cell).values())
        children = cell.child_cells()
        if shapes == 0 and children == 0:
            failures.append(f"{name} is empty")
        else:
            print(f"NOTE {name}: {shapes} shapes and {children} child cells of its own")


# A hardened block merged from its own GDS keeps every shape of its top cell
def check_same(layout, pairs, failures):
    for pair in pairs:
        name, path = pair.split("=", 1)
        source = db.Layout()
        source.read(path)
        expected = own_shapes(source, source.top_cell())
        cell = layout.cell(name)
        found = own_shapes(layout, cell) if cell is not None else collections.Counter()
        if found != expected:
            failures.append(f"{name} holds {sum(found.values())} shapes of its own, "
                            f"its GDS {sum(expected.values())}")
        else:
            print(f"NOTE {name}: its {sum(found.values())} own shapes match the top cell of {path} layer by layer")


# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

# The flow reads the kit's GDS and then each block's, and a cell that both
# define takes the shapes of both. Such a cell keeps the kit's definition
# alone, provided that the two draw the same geometry.
def kit_cells(layout, path, failures):
    kit = db.Layout()
    kit.read(path)
    used = []
    merged = []
    for kit_cell in kit.each_cell():
        cell = layout.cell(kit_cell.name)
        if cell is None:
            continue
        used.append(kit_cell.name)
        problem = difference(layout, cell, kit, kit_cell)
        if problem:
            failures.append(f"{kit_cell.name} draws other geometry than the kit's cell: {problem}")
            continue
        if own_shapes(layout, cell) != own_shapes(kit, kit_cell):
            merged.append(kit_cell.name)
        cell.clear()
        cell.copy_tree(kit_cell)
    listed = ", ".join(merged[:LISTED]) + (", ..." if len(merged) > LISTED else "")
    print(f"NOTE {len(used)} standard cells written as the kit defines them, "
          f"{len(merged)} of which held more than the kit's shapes{': ' + listed if merged else ''}")
    return used


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the flow's merged GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="the kit's standard cell GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--same", nargs="*", default=[], metavar="CELL=GDS",
                        help="a cell whose own shapes equal the top cell of another GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected [{args.top}]")

    check_macros(layout, layout.cell(args.top), args.cells, failures)
    check_same(layout, args.same, failures)
    used = kit_cells(layout, args.kit, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        layout.write(args.out)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} handoff_gds {args.top}, {len(args.cells)} macro cells, {len(used)} standard cells")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
