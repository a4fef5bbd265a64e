# ==============================================================================
# handoff_gds.py
# Macro cells present in a level's merged GDS
# ==============================================================================

import argparse
import collections
import sys

import klayout.db as db


def own_shapes(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] += cell.shapes(index).size()
    return +counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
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
    top = layout.cell(args.top)

    # Each macro is a cell below the top with shapes or children of its own
    below = set()
    if top is not None:
        for index in top.called_cells():
            below.add(layout.cell(index).name)
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None or name not in below:
            failures.append(f"{name} is not placed in {args.top}")
            continue
        shapes = sum(own_shapes(layout, cell).values())
        children = cell.child_cells()
        if shapes == 0 and children == 0:
            failures.append(f"{name} is empty")
        else:
            print(f"NOTE {name}: {shapes} shapes and {children} child cells of its own")

    # A hardened block merged from its own GDS keeps every shape of its top cell
    for pair in args.same:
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

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} handoff_gds {args.top}, {len(args.cells)} macro cells")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
