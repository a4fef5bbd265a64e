# ==============================================================================
# pin_table.py
# Datasheet pin tables from a routed database
# ==============================================================================

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

import odb

EDGES       = ["north", "east", "south", "west"]
DIRECTIONS  = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BEGIN_MARK  = ".. Start of the tables that scripts/pin_table.py generates, run as"
END_MARK    = ".. End of the tables that scripts/pin_table.py generates"
BIT_PATTERN = re.compile(r"^(.*)\[(\d+)\]$")
WRAP        = 78


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

def read_block(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise TableError(f"{path} holds no block")
    return database.getChip().getBlock()


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            raise TableError(f"pin {bterm.getName()} is not placed")
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not shapes:
        raise TableError(f"pin {bterm.getName()} has no shape")
    return shapes


def edge_of(name, shapes, die):
    touched = set()
    for _, x0, y0, x1, y1 in shapes:
        if y1 == die.yMax():
            touched.add("north")
        if x1 == die.xMax():
            touched.add("east")
        if y0 == die.yMin():
            touched.add("south")
        if x0 == die.xMin():
            touched.add("west")
    if len(touched) != 1:
        raise TableError(f"pin {name} touches {len(touched)} die edges ({', '.join(sorted(touched)) or 'none'})")
    return touched.pop()


# Offset along the edge, in x from the west die edge on the north and south
# edges and in y from the south die edge on the east and west edges
def offset_of(edge, shapes, die):
    if edge in ("north", "south"):
        low  = min(shape[1] for shape in shapes)
        high = max(shape[3] for shape in shapes)
        return (low + high) / 2 - die.xMin()
    low  = min(shape[2] for shape in shapes)
    high = max(shape[4] for shape in shapes)
    return (low + high) / 2 - die.yMin()


# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

def signal_rows(block):
    units  = block.getDbUnitsPerMicron()
    die    = block.getDieArea()
    groups = defaultdict(list)
    edges  = {edge: {"offsets": [], "sizes": set()} for edge in EDGES}

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name   = bterm.getName()
        shapes = pin_shapes(bterm)
        layers = sorted({shape[0] for shape in shapes})
        if len(layers) != 1:
            raise TableError(f"pin {name} has shapes on {', '.join(layers)}")
        direction = DIRECTIONS.get(bterm.getIoType())
        if direction is None:
            raise TableError(f"pin {name} has direction {bterm.getIoType()}")
        edge   = edge_of(name, shapes, die)
        offset = offset_of(edge, shapes, die) / units

        # Width along the edge, depth into the die
        width = max(shape[3] for shape in shapes) - min(shape[1] for shape in shapes)
        depth = max(shape[4] for shape in shapes) - min(shape[2] for shape in shapes)
        if edge in ("east", "west"):
            width, depth = depth, width
        edges[edge]["offsets"].append(offset)
        edges[edge]["sizes"].add((width / units, depth / units))

        match = BIT_PATTERN.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[(edge, base, direction, layers[0])].append((bit, offset))

    rows = defaultdict(list)
    for (edge, base, direction, layer), bits in groups.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        if bits[0][0] is None:
            if len(bits) != 1:
                raise TableError(f"pin {base} appears {len(bits)} times")
            label    = base
            position = format_um(bits[0][1])
        else:
            label    = f"{base}[{bit_ranges([entry[0] for entry in bits])}]"
            position = format_um(bits[0][1]) if len(bits) == 1 else \
                f"{format_um(bits[0][1])} to {format_um(bits[-1][1])}"
        start = min(entry[1] for entry in bits)
        rows[edge].append((start, [label, direction, layer, position]))

    return {edge: [row for _, row in sorted(rows[edge])] for edge in EDGES}, edges


# Bits from the highest down, as [95:0] or [11:8,3:0]
def bit_ranges(indices):
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def format_um(value):
    return f"{value:,.2f}"


# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

def supply_rows(block):
    units = block.getDbUnitsPerMicron()
    die   = block.getDieArea()
    rows  = []

    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        name   = bterm.getName()
        shapes = pin_shapes(bterm)
        layers = sorted({shape[0] for shape in shapes})
        if len(layers) != 1:
            raise TableError(f"supply pin {name} has shapes on {', '.join(layers)}")

        horizontal = [shape[3] - shape[1] > shape[4] - shape[2] for shape in shapes]
        if len(set(horizontal)) != 1:
            raise TableError(f"supply pin {name} mixes horizontal and vertical straps")
        horizontal = horizontal[0]

        # Across the straps and along them
        if horizontal:
            across = sorted(((shape[2] + shape[4]) / 2 - die.yMin(), shape[4] - shape[2]) for shape in shapes)
            along  = (min(shape[1] for shape in shapes) - die.xMin(), max(shape[3] for shape in shapes) - die.xMin())
            axis   = ("y", "x")
        else:
            across = sorted(((shape[1] + shape[3]) / 2 - die.xMin(), shape[3] - shape[1]) for shape in shapes)
            along  = (min(shape[2] for shape in shapes) - die.yMin(), max(shape[4] for shape in shapes) - die.yMin())
            axis   = ("x", "y")

        widths  = sorted({width for _, width in across})
        pitches = sorted({high[0] - low[0] for low, high in zip(across, across[1:])})
        if not pitches:
            pitch = "none"
        elif len(pitches) == 1:
            pitch = format_um(pitches[0] / units)
        else:
            pitch = f"{format_um(pitches[0] / units)} to {format_um(pitches[-1] / units)}"
        rows.append([
            name,
            layers[0],
            "horizontal" if horizontal else "vertical",
            str(len(shapes)),
            " or ".join(format_um(width / units) for width in widths),
            pitch,
            f"{axis[0]} {format_um(across[0][0] / units)} to {format_um(across[-1][0] / units)}",
            f"{axis[1]} {format_um(along[0] / units)} to {format_um(along[1] / units)}",
        ])
    if not rows:
        raise TableError("the block has no supply pins")
    return rows


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def macro_rows(block):
    units = block.getDbUnitsPerMicron()
    die   = block.getDieArea()
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            raise TableError(f"macro {inst.getName()} is not placed")
        box = inst.getBBox()
        found.append(((box.yMin(), box.xMin()), [
            inst.getName().replace("\\", ""),
            master.getName(),
            inst.getOrient(),
            f"{format_um((box.xMin() - die.xMin()) / units)}, {format_um((box.yMin() - die.yMin()) / units)}",
            f"{format_um(box.getDX() / units)} x {format_um(box.getDY() / units)}",
        ]))
    return [row for _, row in sorted(found)]


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule   = "  ".join("=" * width for width in widths)
    lines  = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def tables(block, command):
    lines = [BEGIN_MARK, f"   {command}", ""]

    rows = macro_rows(block)
    if rows:
        lines += textwrap.wrap(f"The block holds {len(rows)} macros, with lower-left corners measured from the "
                               f"south-west die corner.", WRAP) + [""]
        lines += simple_table(["Instance", "Master", "Orient", "Lower left (um)", "Size (um)"], rows)
        lines.append("")

    signals, edges = signal_rows(block)
    for edge in EDGES:
        rows = signals[edge]
        if not rows:
            lines += [f"The {edge} edge holds no signal pin.", ""]
            continue
        offsets = sorted(edges[edge]["offsets"])
        spacing = min((high - low for low, high in zip(offsets, offsets[1:])), default=None)
        widths  = " or ".join(sorted({format_um(width) for width, _ in edges[edge]["sizes"]}))
        depths  = " or ".join(sorted({format_um(depth) for _, depth in edges[edge]["sizes"]}))
        along   = "x from the west die edge" if edge in ("north", "south") else "y from the south die edge"
        sentence = f"The {edge} edge holds {len(offsets)} {'pin' if len(offsets) == 1 else 'pins'}, " \
                   f"each {widths} um wide and {depths} um deep"
        if spacing is not None:
            sentence += f", {format_um(spacing)} um apart at the closest"
        sentence += f". Positions are in {along}, and a bus's range runs from bit 0 to its highest bit."
        lines += textwrap.wrap(sentence, WRAP) + [""]
        lines += simple_table(["Pin", "Dir", "Layer", "Position (um)"], rows)
        lines.append("")

    lines += textwrap.wrap("The supply pins follow, with centres and extents measured from the south-west "
                           "die corner.", WRAP) + [""]
    lines += simple_table(["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "Centres (um)",
                           "Extent (um)"], supply_rows(block))
    lines += ["", END_MARK]
    return lines


# Replaces the lines from the begin mark through the end mark
def update(path, lines):
    with open(path) as handle:
        text = handle.read().split("\n")
    begins = [index for index, line in enumerate(text) if line == BEGIN_MARK]
    ends   = [index for index, line in enumerate(text) if line == END_MARK]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise TableError(f"{path} needs one line '{BEGIN_MARK}' and one '{END_MARK}' after it")
    text = text[:begins[0]] + lines + text[ends[0] + 1:]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Datasheet pin tables from a routed database")
parser.add_argument("--odb", required=True, help="routed database of the block")
parser.add_argument("--update", help="document whose marked pin tables are replaced")
arguments = parser.parse_args()

command = f"openroad -python -no_splash -threads 1 -exit scripts/pin_table.py --odb {arguments.odb}"
if arguments.update:
    command += f" --update {arguments.update}"

try:
    lines = tables(read_block(arguments.odb), command)
    if arguments.update:
        update(arguments.update, lines)
        print(f"pin_table updated {arguments.update} from {arguments.odb}")
    else:
        print("\n".join(lines))
except (TableError, OSError) as error:
    print(f"FAIL pin_table {error}")
    sys.exit(1)
