# ==============================================================================
# current_density.py
# DC current density of the supply grid against LEF limits
# ==============================================================================

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

import odb

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

TECH_LEF      = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
NETS          = ["VDD", "VSS"]
BUCKET_UM     = 10.0
NODE_PITCH_UM = 10.0
PITCH_FACTOR  = 10
LISTED        = 10
CSV_HEADER    = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                 "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LEF_BLOCKS    = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")
LEF_SECTIONS  = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")

ORIENTATIONS = {
    "R0":    (1, 0, 0, 1),
    "R90":   (0, -1, 1, 0),
    "R180":  (-1, 0, 0, -1),
    "R270":  (0, 1, -1, 0),
    "MY":    (-1, 0, 0, 1),
    "MX":    (1, 0, 0, -1),
    "MYR90": (0, -1, -1, 0),
    "MXR90": (0, 1, 1, 0),
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def shifted(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def placed(transform, rect):
    turn_xx, turn_xy, turn_yx, turn_yy = ORIENTATIONS[transform.getOrient()]
    offset_x, offset_y = transform.getOffset()[:2]
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    xs = [turn_xx * x + turn_xy * y + offset_x for x, y in corners]
    ys = [turn_yx * x + turn_yy * y + offset_y for x, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def contains(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def distance(point, rect):
    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
    return math.hypot(dx, dy)


class Index:
    def __init__(self, step):
        self.step = step
        self.buckets = defaultdict(list)

    def insert(self, rect, item):
        for column in range(rect[0] // self.step, rect[2] // self.step + 1):
            for row in range(rect[1] // self.step, rect[3] // self.step + 1):
                self.buckets[(column, row)].append(item)

    def near(self, point, reach=0):
        return self.over((point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach))

    def over(self, rect):
        found = {}
        for column in range(rect[0] // self.step, rect[2] // self.step + 1):
            for row in range(rect[1] // self.step, rect[3] // self.step + 1):
                for item in self.buckets.get((column, row), ()):
                    found[id(item)] = item
        return list(found.values())


# Stretch of a segment inside a rectangle
def clip(rect, point0, point1):
    start, end = 0.0, 1.0
    dx = point1[0] - point0[0]
    dy = point1[1] - point0[1]
    for step, room in ((-dx, point0[0] - rect[0]), (dx, rect[2] - point0[0]),
                       (-dy, point0[1] - rect[1]), (dy, rect[3] - point0[1])):
        if step == 0:
            if room < 0:
                return None
        elif step < 0:
            start = max(start, room / step)
        else:
            end = min(end, room / step)
        if start > end:
            return None
    return start, end


# The solver takes a resistor's width across its longer run. A segment
# inside one shape takes the widest such shape. One that crosses shapes takes
# the narrowest of the widest shapes over each stretch, a bottleneck.
def wire_width(index, point0, point1):
    along_x = abs(point1[0] - point0[0]) > abs(point1[1] - point0[1])
    box = (min(point0[0], point1[0]), min(point0[1], point1[1]),
           max(point0[0], point1[0]), max(point0[1], point1[1]))
    spans = []
    whole = 0
    for rect in index.over(box):
        across = rect[3] - rect[1] if along_x else rect[2] - rect[0]
        if contains(rect, point0) and contains(rect, point1):
            whole = max(whole, across)
        elif not whole:
            span = clip(rect, point0, point1)
            if span is not None:
                spans.append((span[0], span[1], across))
    if whole:
        return whole

    marks = sorted({0.0, 1.0} | {mark for span in spans for mark in span[:2]})
    width = None
    for start, end in zip(marks, marks[1:]):
        middle = (start + end) / 2
        cover = [across for first, last, across in spans if first <= middle <= last]
        if not cover:
            return None
        width = max(cover) if width is None else min(width, max(cover))
    return width


# ------------------------------------------------------------------------------
# Technology limits
# ------------------------------------------------------------------------------

# Only LAYER blocks at the top level count, since VIA, VIARULE and property
# blocks name layers too
def read_limits(path):
    limits = {}
    block = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if ";" in words:
                    continue
                if words[0] in LEF_SECTIONS:
                    block = words[0]
                elif words[0] in LEF_BLOCKS and len(words) > 1:
                    block = words[1]
                    layer = words[1] if words[0] == "LAYER" else None
                continue
            if words[:2] == ["END", block]:
                block = None
                layer = None
            elif layer is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                try:
                    limits[layer] = float(words[2])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number} DCCURRENTDENSITY of {layer} is a table")
    return limits


# ------------------------------------------------------------------------------
# Layout grid
# ------------------------------------------------------------------------------

def read_grid(design, net):
    wires = defaultdict(lambda: Index(design["step"]))
    vias = defaultdict(lambda: Index(design["step"]))
    via_list = []
    counts = defaultdict(int)

    def add_wire(layer, rect, source):
        if layer is not None and layer.getName() in design["routing"]:
            wires[layer.getName()].insert(rect, rect)
            counts[source] += 1

    def via_parts(box):
        via = box.getBlockVia() or box.getTechVia()
        if via is None:
            raise CheckError(f"{net.getName()} via at {rect_of(box)} has no definition")
        x, y = box.getViaXY()
        return via, [(part.getTechLayer(), shifted(rect_of(part), x, y)) for part in via.getBoxes()]

    # Grid wires and vias
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                add_wire(box.getTechLayer(), rect_of(box), "grid wires")
                continue
            via, parts = via_parts(box)
            cuts = [layer.getName() for layer, _ in parts if layer.getType() == "CUT"]
            if len(set(cuts)) != 1:
                raise CheckError(f"{net.getName()} via {via.getName()} at {rect_of(box)} "
                                 f"has cuts on {sorted(set(cuts))}")
            for layer, rect in parts:
                add_wire(layer, rect, "via enclosures")
            record = {
                "layer":     cuts[0],
                "rect":      rect_of(box),
                "name":      via.getName(),
                "cuts":      len(cuts),
                "current":   0.0,
                "resistors": 0,
                "order":     len(via_list),
            }
            vias[record["layer"]].insert(record["rect"], record)
            via_list.append(record)
            counts["grid vias"] += 1

    # Ports
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                add_wire(box.getTechLayer(), rect_of(box), "port shapes")

    # Cell and macro pins are wires of the solved network too
    for terminal in net.getITerms():
        instance = terminal.getInst()
        if not instance.isPlaced():
            continue
        transform = instance.getTransform()
        for pin in terminal.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.isVia():
                    parts = via_parts(box)[1]
                else:
                    parts = [(box.getTechLayer(), rect_of(box))]
                for layer, rect in parts:
                    add_wire(layer, placed(transform, rect), "pin shapes")

    return wires, vias, via_list, counts


# ------------------------------------------------------------------------------
# Solver currents
# ------------------------------------------------------------------------------

def read_currents(path, design):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    units = design["units"]
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CheckError(f"{path} header {header} is not the solver's current table")
        for number, row in enumerate(reader, 2):
            if len(row) != len(CSV_HEADER):
                raise CheckError(f"{path}:{number} has {len(row)} fields")
            layer0, x0, y0, layer1, x1, y1, current = row
            for layer in (layer0, layer1):
                if layer not in design["routing"]:
                    raise CheckError(f"{path}:{number} names layer {layer}")
            try:
                values = [float(value) for value in (x0, y0, x1, y1, current)]
            except ValueError:
                raise CheckError(f"{path}:{number} is not numeric")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number} is not finite")
            point0 = (round(values[0] * units), round(values[1] * units))
            point1 = (round(values[2] * units), round(values[3] * units))
            rows.append((number, layer0, point0, layer1, point1, abs(values[4])))
    if not rows:
        raise CheckError(f"{path} holds no resistors")
    return rows


# ------------------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------------------

def match_net(design, net_name, ir_folder):
    routing = design["routing"]
    reach = design["reach"]
    units = design["units"]

    def where(point):
        return f"({point[0] / units:.3f}, {point[1] / units:.3f})"

    net = design["block"].findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        raise CheckError(f"{net_name} is not a supply net of {design['block'].getName()}")
    wires, vias, via_list, counts = read_grid(design, net)
    rows = read_currents(os.path.join(ir_folder, f"{net_name}.current.csv"), design)
    shapes = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    print(f"{net_name:<9} {len(rows)} resistors, {shapes}")

    items = []
    unmatched = []
    for number, layer0, point0, layer1, point1, current in rows:
        segment = f"{where(point0)} to {where(point1)}"

        # Wire resistor
        if layer0 == layer1:
            width = wire_width(wires[layer0], point0, point1)
            if not width:
                unmatched.append(f"{net_name} line {number} {layer0} {segment} on no wire")
                continue
            items.append({
                "net":     net_name,
                "layer":   layer0,
                "current": current,
                "size":    width / units,
                "density": current * 1e3 / (width / units),
                "where":   segment,
            })
            continue

        # Via resistor, to the nearest via
        lower, upper = sorted((layer0, layer1), key=lambda name: routing[name].getRoutingLevel())
        cut = routing[lower].getUpperLayer()
        if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper:
            unmatched.append(f"{net_name} line {number} joins {layer0} and {layer1}, not adjacent")
            continue
        best = None
        for via in vias[cut.getName()].near(point0, reach[layer0]):
            distance0 = distance(point0, via["rect"])
            distance1 = distance(point1, via["rect"])
            if distance0 <= reach[layer0] and distance1 <= reach[layer1]:
                key = (distance0 + distance1, via["order"])
                if best is None or key < best[0]:
                    best = (key, via)
        if best is None:
            unmatched.append(f"{net_name} line {number} {cut.getName()} {segment} near no via")
            continue
        best[1]["current"] += current
        best[1]["resistors"] += 1

    # A via carries the sum of its resistors, spread evenly over its cuts
    for via in via_list:
        center = ((via["rect"][0] + via["rect"][2]) // 2, (via["rect"][1] + via["rect"][3]) // 2)
        items.append({
            "net":     net_name,
            "layer":   via["layer"],
            "current": via["current"],
            "size":    via["cuts"],
            "density": via["current"] * 1e3 / via["cuts"],
            "where":   f"{via['name']} at {where(center)} by {via['resistors']} resistors",
        })
    return items, unmatched


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(arguments):
    ir_folder = arguments.ir or os.path.join(arguments.run, "ir")
    odb_file = arguments.odb or os.path.join(arguments.run, "layout", "final.odb")
    limits = read_limits(arguments.tech_lef)

    if not os.path.isfile(odb_file):
        raise CheckError(f"{odb_file} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CheckError(f"{odb_file} holds no block")
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    routing = {layer.getName(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}

    # The solver merges nodes closer than its node pitch, the lesser of 10 um
    # and ten routing pitches, so a via's resistor may end that far from it.
    design = {
        "block":   block,
        "units":   units,
        "routing": routing,
        "step":    round(BUCKET_UM * units),
        "reach":   {name: min(round(NODE_PITCH_UM * units), PITCH_FACTOR * max(1, layer.getPitch()))
                    for name, layer in routing.items()},
    }

    print(f"layout    {odb_file}, block {block.getName()}")
    print(f"currents  {ir_folder}")
    print(f"limits    {arguments.tech_lef}, DCCURRENTDENSITY AVERAGE")

    items = []
    unmatched = []
    for net_name in arguments.nets:
        net_items, net_unmatched = match_net(design, net_name, ir_folder)
        items += net_items
        unmatched += net_unmatched

    # Limits
    by_layer = defaultdict(list)
    for item in items:
        if item["layer"] not in limits:
            raise CheckError(f"{item['layer']} has no DCCURRENTDENSITY AVERAGE "
                             f"in {arguments.tech_lef}")
        item["limit"] = limits[item["layer"]]
        item["ratio"] = item["density"] / item["limit"]
        by_layer[(item["net"], item["layer"])].append(item)

    # Every item
    if arguments.table:
        with open(arguments.table, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["net", "layer", "current_a", "width_um_or_cuts", "density", "limit",
                             "ratio", "where"])
            for item in items:
                writer.writerow([item["net"], item["layer"], f"{item['current']:.4e}",
                                 f"{item['size']:g}", f"{item['density']:.4e}",
                                 f"{item['limit']:g}", f"{item['ratio']:.4e}", item["where"]])

    # Worst per net and layer
    print()
    print("Worst density per net and layer, mA per um of width on wires, mA per cut in vias")
    print()
    print(f"{'net':<5} {'layer':<10} {'limit':>6} {'items':>7} {'worst':>10} {'ratio':>7} "
          f"{'over':>5}  worst at")
    order = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}
    for net_name, layer_name in sorted(by_layer, key=lambda key: (arguments.nets.index(key[0]),
                                                                  order[key[1]])):
        layer_items = by_layer[(net_name, layer_name)]
        worst = max(layer_items, key=lambda item: item["ratio"])
        excess = sum(1 for item in layer_items if item["ratio"] > 1)
        if layer_name in routing:
            size = f"{worst['size']:.3f} um wide"
        else:
            size = f"{worst['size']:g} cuts"
        print(f"{net_name:<5} {layer_name:<10} {worst['limit']:>6g} {len(layer_items):>7} "
              f"{worst['density']:>10.4g} {worst['ratio']:>7.4f} {excess:>5}  "
              f"{worst['where']}, {size}")
    print()

    # Findings
    over = sorted((item for item in items if item["ratio"] > 1), key=lambda item: -item["ratio"])
    for line in unmatched[:arguments.listed]:
        print(f"unmatched {line}")
    for item in over[:arguments.listed]:
        print(f"over      {item['net']} {item['layer']} {item['ratio']:.3f} times the limit "
              f"at {item['where']}")

    worst = max(items, key=lambda item: item["ratio"])
    summary = (f"worst {worst['ratio']:.4f} of the limit on {worst['net']} {worst['layer']}, "
               f"{len(over)} items over the limit, {len(unmatched)} resistors unmatched")
    return not (over or unmatched), summary


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="DC current density of the supply grid")
parser.add_argument("--run", required=True, help="sign-off run folder holding ir and layout")
parser.add_argument("--ir", help="folder of the NET.current.csv tables, RUN/ir unless given")
parser.add_argument("--odb", help="routed database, RUN/layout/final.odb unless given")
parser.add_argument("--tech-lef", default=TECH_LEF)
parser.add_argument("--nets", nargs="+", default=NETS)
parser.add_argument("--listed", type=int, default=LISTED, help="items listed per finding")
parser.add_argument("--table", help="CSV of every wire and via with its density")
arguments = parser.parse_args()

try:
    passed, summary = check(arguments)
except (CheckError, OSError) as error:
    passed, summary = False, str(error)
print(f"{'PASS' if passed else 'FAIL'} current_density {summary}")
sys.exit(0 if passed else 1)
