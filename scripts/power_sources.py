# ==============================================================================
# power_sources.py
# Supply feed points of both levels for sign-off
# ==============================================================================

import argparse
import os
import sys

import odb

NETS   = ["VDD", "VSS"]
TARGET = "make power-sources"


class SourceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

def open_block(path):
    if not os.path.isfile(path):
        raise SourceError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SourceError(f"{path} holds no block")
    return database.getChip().getBlock()


def supply_net(block, name):
    net = block.findNet(name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        raise SourceError(f"{name} is not a supply net of {block.getName()}")
    return net


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_layer(net):
    layers = {box.getTechLayer().getName() for port in net.getBTerms()
              for pin in port.getBPins() for box in pin.getBoxes()}
    if len(layers) != 1:
        raise SourceError(f"{net.getName()} of {net.getBlock().getName()} has its pins on "
                          f"{sorted(layers) or 'no layer'}, not on one layer")
    return layers.pop()


# Grid wires and pin shapes of a net on one layer
def wires_on(net, layer):
    rects = set()
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                rects.add(rect_of(box))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == layer:
                    rects.add(rect_of(box))
    return sorted(rects)


def on_wire(rects, x, y):
    return any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects)


# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

# Every strap on the pin layer is fed at both ends. The chip can reach a strap
# only at the block's edge, so a strap that stops short of the core edge is
# an error, not a strap to skip.
def top_points(block, net):
    layer = pin_layer(net)
    core = rect_of(block.getCoreArea())
    points = []
    for rect in wires_on(net, layer):
        if rect[2] - rect[0] <= rect[3] - rect[1]:
            raise SourceError(f"{net.getName()} {layer} wire {rect} runs upright, "
                              f"not east to west across the core")
        if rect[0] > core[0] or rect[2] < core[2]:
            raise SourceError(f"{net.getName()} {layer} strap {rect} does not reach both core "
                              f"edges {core[0]} and {core[2]}")
        middle = (rect[1] + rect[3]) // 2
        points += [(layer, rect[0], middle), (layer, rect[2], middle)]
    if not points:
        raise SourceError(f"{net.getName()} has no strap on {layer}")
    return sorted(points, key=lambda point: (point[2], point[1]))


# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

def via_layers(box):
    via = box.getBlockVia() or box.getTechVia()
    if via is None:
        raise SourceError(f"via at {rect_of(box)} has no definition")
    return {part.getTechLayer().getName() for part in via.getBoxes()}


# The top's vias between its pin layer and the partition's, inside each copy,
# in the partition's own coordinates
def copy_points(top, net_name, master, lower, upper):
    net = supply_net(top, net_name)
    copies = {instance.getName(): [] for instance in top.getInsts()
              if instance.getMaster().getName() == master}
    if not copies:
        raise SourceError(f"{top.getName()} holds no instance of {master}")
    instances = [top.findInst(name) for name in copies]
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() or not {lower, upper} <= via_layers(box):
                continue
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            for instance in instances:
                outline = rect_of(instance.getBBox())
                if not (outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]):
                    continue
                transform = instance.getTransform()
                transform.invert()
                point = odb.Point(x, y)
                transform.apply(point)
                copies[instance.getName()].append((lower, point.getX(), point.getY()))
    return {name: sorted(set(points), key=lambda point: (point[1], point[2]))
            for name, points in copies.items()}


def partition_points(top, partition, net_name, master):
    upper = pin_layer(supply_net(top, net_name))
    net = supply_net(partition, net_name)
    lower = pin_layer(net)
    copies = copy_points(top, net_name, master, lower, upper)
    rects = wires_on(net, lower)
    for name, points in copies.items():
        if not points:
            raise SourceError(f"{name} has no {lower}-{upper} via on {net_name}")
        for _, x, y in points:
            if not on_wire(rects, x, y):
                raise SourceError(f"{net_name} via of {name} at ({x}, {y}) lies on no {lower} "
                                  f"wire of {master}")

    # The copy with the fewest points is fed least
    chosen = min(sorted(copies), key=lambda name: len(copies[name]))
    agree = all(copies[name] == copies[chosen] for name in copies)
    return copies[chosen], chosen, agree, copies


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def number(value, units):
    return f"{value / units:.3f}"


def render(name, description, notes, points, units):
    rule = "# " + "=" * 78
    lines = [rule, f"# {name}.sources.toml", f"# {description}", rule, ""]
    lines += [f"# {note}" for note in notes]
    lines += ["", "[power]"]
    for net_name in NETS:
        lines.append(f"sources.{net_name} = [")
        lines += [f'  ["{layer}", {number(x, units)}, {number(y, units)}],'
                  for layer, x, y in points[net_name]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def generate(arguments):
    top = open_block(arguments.top_odb)
    partition = open_block(arguments.partition_odb)
    units = top.getDbUnitsPerMicron()
    if partition.getDbUnitsPerMicron() != units:
        raise SourceError("the two databases differ in their units")

    top_sources = {net_name: top_points(top, supply_net(top, net_name)) for net_name in NETS}
    layer = top_sources[NETS[0]][0][0]
    top_notes = [f"Both ends of each {layer} strap, where the chip's straps join them at",
                 "the block's edge."]
    for net_name in NETS:
        print(f"faial_rake   {net_name} {len(top_sources[net_name])} feed points, "
              f"{len(top_sources[net_name]) // 2} {layer} straps")

    partition_sources = {}
    verdicts = []
    for net_name in NETS:
        points, chosen, agree, copies = partition_points(top, partition, net_name, arguments.partition)
        partition_sources[net_name] = points
        counts = ", ".join(f"{name} {len(copies[name])}" for name in sorted(copies))
        print(f"rake_cluster {net_name} {len(points)} feed points from {chosen}, "
              f"copies {'agree' if agree else 'differ'}: {counts}")
        verdicts.append((net_name, chosen, agree, len(copies)))
    lower = partition_sources[NETS[0]][0][0]
    if all(agree for _, _, agree, _ in verdicts):
        partition_notes = [f"The top's {layer} straps join the {lower} straps through vias at these",
                           f"points, the same in all {verdicts[0][3]} copies."]
    else:
        partition_notes = [f"The top's {layer} straps join the {lower} straps through vias at these",
                           "points. The copies differ, and each net takes the copy with the fewest,",
                           ", ".join(f"{net_name} from {chosen}" for net_name, chosen, _, _ in verdicts) + "."]

    return {
        "faial_rake":   render("faial_rake", f"Feed points of the top, from {TARGET}",
                               top_notes, top_sources, units),
        "rake_cluster": render("rake_cluster", f"Feed points of the partition, from {TARGET}",
                               partition_notes, partition_sources, units),
    }


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Supply feed points of both levels")
parser.add_argument("--top-odb", required=True, help="the top's database of record")
parser.add_argument("--partition-odb", required=True, help="the partition's database of record")
parser.add_argument("--partition", default="rake_cluster", help="the partition's master")
parser.add_argument("--out", required=True, help="folder for LEVEL.sources.toml")
parser.add_argument("--committed", help="folder of the committed files to compare with")
arguments = parser.parse_args()

try:
    texts = generate(arguments)
    os.makedirs(arguments.out, exist_ok=True)
    for level, text in texts.items():
        with open(os.path.join(arguments.out, f"{level}.sources.toml"), "w") as output:
            output.write(text)
    print(f"wrote {', '.join(f'{arguments.out}/{level}.sources.toml' for level in texts)}")
except (SourceError, OSError) as error:
    print(f"FAIL power_sources {error}")
    sys.exit(1)

# Stale feed points
if arguments.committed:
    stale = []
    for level, text in texts.items():
        path = os.path.join(arguments.committed, f"{level}.sources.toml")
        if not os.path.isfile(path):
            stale.append(f"{level}: {path} is missing")
            continue
        with open(path) as committed:
            old = committed.read().splitlines()
        new = text.splitlines()
        changed = [number for number, (first, second) in enumerate(zip(old, new), 1) if first != second]
        if changed or len(old) != len(new):
            first = changed[0] if changed else min(len(old), len(new)) + 1
            stale.append(f"{level}: {path} differs from the database from line {first}, "
                         f"{len(old)} lines against {len(new)}")
    for line in stale:
        print(f"FAIL power_sources {line}")
    if stale:
        sys.exit(1)
    print(f"PASS power_sources {', '.join(texts)} match the databases")
