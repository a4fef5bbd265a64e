# ==============================================================================
# ir_sum.py
# Static drop of both levels summed per rail
# ==============================================================================

import argparse
import csv
import heapq
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

import odb

NETS           = ["VDD", "VSS"]
GROUND         = "VSS"
SUPPLY_V       = 1.2
LIMIT_PCT      = 3.0
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The solver merges nodes closer than 10 um, so a via's node may lie that far
# from its centre
NODE_REACH_UM = 10.0


class SumError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_sources(path, net):
    if not os.path.isfile(path):
        raise SumError(f"{path} not found")
    with open(path, "rb") as stream:
        try:
            table = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise SumError(f"{path}: {error}")
    points = table.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise SumError(f"{path} gives no power.sources.{net}")
    for point in points:
        if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                and all(isinstance(value, (int, float)) for value in point[1:])):
            raise SumError(f"{path}: {point} is not [\"layer\", x, y]")
    return points


def read_rows(path, header):
    if not os.path.isfile(path):
        raise SumError(f"{path} not found")
    with open(path, newline="") as table:
        reader = csv.reader(table)
        found = next(reader, None)
        if found != header:
            raise SumError(f"{path} header {found} is not the solver's")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise SumError(f"{path}:{number} has {len(row)} fields")
            rows.append((number, row))
    if not rows:
        raise SumError(f"{path} holds no rows")
    return rows


def number_of(path, number, text):
    try:
        value = float(text)
    except ValueError:
        raise SumError(f"{path}:{number} value {text!r} is not a number")
    if not math.isfinite(value):
        raise SumError(f"{path}:{number} value {text!r} is not finite")
    return value


# The solver's script in the same folder names the resistances it used and
# the shapes it held at the supply
def read_script(ir_folder, net, points):
    path = os.path.join(ir_folder, f"{net}.tcl")
    if not os.path.isfile(path):
        raise SumError(f"{path} not found")
    with open(path) as script:
        text = script.read()
    ohms = re.search(r"^set ::so::ohms \[list ([^\]]*)\]", text, re.M)
    if not ohms:
        raise SumError(f"{path} states no layer resistances")
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    held = len(re.findall(r"\[list \"\w+\" \[list", sources[1])) if sources else 0
    if held != len(points):
        raise SumError(f"{path} holds {held} source shapes, not the {len(points)} feed points; "
                       f"the run was fed otherwise")
    words = re.findall(r'"([^"]*)"', ohms[1])
    return {name: float(value) for name, value in zip(words[::2], words[1::2])}


def worst_drop(ir_folder, net, nominal):
    path = os.path.join(ir_folder, f"{net}.voltage.csv")
    worst = None
    for number, row in read_rows(path, VOLTAGE_HEADER):
        drop = abs(number_of(path, number, row[5]) - nominal)
        if worst is None or drop > worst[0]:
            worst = (drop, row[0])
    return worst


# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

def open_block(path):
    if not os.path.isfile(path):
        raise SumError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SumError(f"{path} holds no block")
    return database.getChip().getBlock()


def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def net_shapes(block, net_name, layer):
    net = block.findNet(net_name)
    if net is None:
        raise SumError(f"{net_name} is not a net of {block.getName()}")
    wires, vias = [], []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                vias.append((rect_of(box), via))
            elif box.getTechLayer().getName() == layer:
                wires.append(rect_of(box))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == layer:
                    wires.append(rect_of(box))
    if not wires:
        raise SumError(f"{net_name} has no {layer} wire in {block.getName()}")
    return wires, vias


# The solver writes each segment's current without its direction. A node's
# drop is therefore taken as the cheapest path of current times resistance
# from a held node. Along the path that the current takes, that sum is the
# drop itself, and any other path sums to more.
class Strap:

    def __init__(self, path, rows, layer, sheet_ohms, wires, units):
        self.layer = layer
        self.units = units
        self.edges = defaultdict(list)
        self.segments = []
        for number, row in rows:
            if row[0] != layer or row[3] != layer:
                continue
            values = [number_of(path, number, text) for text in (row[1], row[2], row[4], row[5], row[6])]
            first = (round(values[0] * units), round(values[1] * units))
            second = (round(values[2] * units), round(values[3] * units))
            shape = [rect for rect in wires if inside(rect, first) and inside(rect, second)]
            if not shape:
                raise SumError(f"{path}:{number} {layer} segment lies on no {layer} wire")
            along_x = abs(second[0] - first[0]) >= abs(second[1] - first[1])
            width = max(rect[3] - rect[1] if along_x else rect[2] - rect[0] for rect in shape)
            volts = abs(values[4]) * sheet_ohms * math.dist(first, second) / width
            self.edges[first].append((second, volts))
            self.edges[second].append((first, volts))
            self.segments.append((first, second, volts))
        if not self.segments:
            raise SumError(f"{path} holds no {layer} segment")
        self.drop = {}

    def hold(self, boxes):
        held = [node for node in self.edges if any(inside(box, node) for box in boxes)]
        if not held:
            raise SumError(f"no {self.layer} node lies under the sources")
        queue = [(0.0, node) for node in held]
        while queue:
            drop, node = heapq.heappop(queue)
            if node in self.drop:
                continue
            self.drop[node] = drop
            for other, volts in self.edges[node]:
                if other not in self.drop:
                    heapq.heappush(queue, (drop + volts, other))
        return len(held)

    # On the true voltages every segment drops exactly its current times its
    # resistance. A shortfall marks a node fed through another layer, whose
    # drop here is then an upper bound.
    def closure(self):
        worst = 0.0
        for first, second, volts in self.segments:
            if first in self.drop and second in self.drop:
                worst = max(worst, volts - abs(self.drop[first] - self.drop[second]))
        return worst

    def node_at(self, point, wires):
        strap = [rect for rect in wires if inside(rect, point)]
        reach = NODE_REACH_UM * self.units
        near = [(math.dist(node, point), node) for node in self.drop
                if any(inside(rect, node) for rect in strap) and math.dist(node, point) <= reach]
        return min(near)[1] if near else None


# The solver holds a square of the wire's width around each source point
def source_boxes(points, wires, units):
    boxes = []
    for layer, x, y in points:
        point = (round(x * units), round(y * units))
        under = [rect for rect in wires if inside(rect, point)]
        if not under:
            raise SumError(f"source [{layer}, {x}, {y}] lies on no wire")
        left, low, right, high = under[0]
        width = min(right - left, high - low)
        corner_x = min(max(point[0] - width // 2, left), right - width)
        corner_y = min(max(point[1] - width // 2, low), high - width)
        boxes.append((corner_x, corner_y, corner_x + width, corner_y + width))
    return boxes


def via_at(vias, point, lower, upper):
    found = []
    for rect, via in vias:
        if not inside(rect, point):
            continue
        layers = {part.getTechLayer().getName(): part.getTechLayer().getType() for part in via.getBoxes()}
        if lower in layers and upper in layers:
            cuts = sum(1 for part in via.getBoxes() if part.getTechLayer().getType() == "CUT")
            cut_layer = next(name for name, kind in layers.items() if kind == "CUT")
            found.append((cut_layer, cuts))
    return found[0] if found else None


# ------------------------------------------------------------------------------
# Sum
# ------------------------------------------------------------------------------

def sum_rail(arguments, block, net):
    units = block.getDbUnitsPerMicron()
    nominal = 0.0 if net == GROUND else arguments.supply
    top_ir = os.path.join(arguments.top_run, "ir")
    partition_ir = os.path.join(arguments.partition_run, "ir")

    top_sources = read_sources(arguments.top_sources, net)
    feed_points = read_sources(arguments.partition_sources, net)
    layer = top_sources[0][0]
    lower = feed_points[0][0]
    ohms = read_script(top_ir, net, top_sources)
    read_script(partition_ir, net, feed_points)
    if layer not in ohms:
        raise SumError(f"{top_ir}/{net}.tcl gives no resistance of {layer}")

    current_path = os.path.join(top_ir, f"{net}.current.csv")
    rows = read_rows(current_path, CURRENT_HEADER)
    wires, vias = net_shapes(block, net, layer)
    strap = Strap(current_path, rows, layer, ohms[layer], wires, units)
    held = strap.hold(source_boxes(top_sources, wires, units))

    # Current down each via of the pin layer, by its node on that layer
    via_current = defaultdict(float)
    for number, row in rows:
        if {row[0], row[3]} == {layer, lower}:
            upper_fields = (row[1], row[2]) if row[0] == layer else (row[4], row[5])
            node = tuple(round(number_of(current_path, number, text) * units) for text in upper_fields)
            via_current[node] += abs(number_of(current_path, number, row[6]))

    copies = sorted((instance for instance in block.getInsts()
                     if instance.getMaster().getName() == arguments.partition),
                    key=lambda instance: instance.getName())
    if not copies:
        raise SumError(f"{block.getName()} holds no instance of {arguments.partition}")

    worst = None
    unmatched = []
    for instance in copies:
        transform = instance.getTransform()
        copy_worst = None
        for _, x, y in feed_points:
            point = odb.Point(round(x * units), round(y * units))
            transform.apply(point)
            place = (point.getX(), point.getY())
            where = f"{instance.getName()} ({place[0] / units:.3f}, {place[1] / units:.3f})"
            node = strap.node_at(place, wires)
            via = via_at(vias, place, lower, layer)
            if node is None or via is None or node not in via_current:
                unmatched.append(where)
                continue
            cut_layer, cuts = via
            if cut_layer not in ohms:
                raise SumError(f"{top_ir}/{net}.tcl gives no resistance of {cut_layer}")
            strap_drop = strap.drop[node]
            via_drop = via_current[node] * ohms[cut_layer] / cuts
            entry = (strap_drop + via_drop, strap_drop, via_drop, where)
            copy_worst = max(copy_worst or entry, entry)
        if copy_worst:
            print(f"feed    {net} {instance.getName()} {len(feed_points)} points, worst "
                  f"{copy_worst[0] * 1e3:.3f} mV ({layer} {copy_worst[1] * 1e3:.3f} + via "
                  f"{copy_worst[2] * 1e3:.3f}) at {copy_worst[3]}")
            worst = max(worst or copy_worst, copy_worst)
    for where in unmatched[:arguments.listed]:
        print(f"unmatched {net} feed point {where} has no {layer} node over a via to {lower}")
    print(f"strap   {net} {held} held nodes, {len(strap.segments)} {layer} segments, "
          f"drops agree with every segment within {strap.closure() * 1e6:.2f} uV")
    if unmatched:
        raise SumError(f"{len(unmatched)} feed points unmatched in {current_path}")

    partition_drop, partition_at = worst_drop(partition_ir, net, nominal)
    total = worst[0] + partition_drop
    limit = arguments.limit_pct / 100 * arguments.supply
    print(f"sum     {net} top {worst[0] * 1e3:.3f} mV at {worst[3]} + partition "
          f"{partition_drop * 1e3:.3f} mV at {partition_at} = {total * 1e3:.3f} mV")
    passed = total <= limit
    print(f"{'PASS' if passed else 'FAIL'} ir_sum {net} {total * 1e3:.3f} mV, "
          f"{100 * total / arguments.supply:.3f}% of {arguments.supply:g} V, "
          f"limit {arguments.limit_pct:g}% ({limit * 1e3:.1f} mV)")
    return passed


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Static drop of both levels summed per rail")
parser.add_argument("--top-run", required=True, help="the top's sign-off folder, with ir and layout")
parser.add_argument("--partition-run", required=True, help="the partition's sign-off folder, with ir")
parser.add_argument("--top-sources", required=True, help="the top's generated feed points")
parser.add_argument("--partition-sources", required=True, help="the partition's generated feed points")
parser.add_argument("--partition", default="rake_cluster", help="the partition's master")
parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply in V")
parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT, help="limit of the sum, % of the supply")
parser.add_argument("--nets", nargs="+", default=NETS)
parser.add_argument("--listed", type=int, default=10, help="unmatched points listed per rail")
arguments = parser.parse_args()

results = []
try:
    block = open_block(os.path.join(arguments.top_run, "layout", "final.odb"))
except (SumError, OSError) as error:
    print(f"FAIL ir_sum {error}")
    block = None
for net in arguments.nets:
    try:
        results.append(block is not None and sum_rail(arguments, block, net))
    except (SumError, OSError) as error:
        print(f"FAIL ir_sum {net} {error}")
        results.append(False)
verdict = "PASS" if all(results) else "FAIL"
print(f"{verdict} ir_sum {len([result for result in results if result])} of {len(results)} rails "
      f"within {arguments.limit_pct:g}% of {arguments.supply:g} V")
sys.exit(0 if verdict == "PASS" else 1)
