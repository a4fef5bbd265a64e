# ==============================================================================
# antenna_strict.py
# Antenna ratios without credit for drivers joined higher up
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as kdb
import klayout.rdb as rdb

# ------------------------------------------------------------------------------
# Limits and deck edits
# ------------------------------------------------------------------------------

# The kit's Ant.b limit, and the ratio up to which a gate may stand by the
# sign-off tool's help on closing, under ihp-sg13g2
LISTED_RATIO = 200.0
FAIL_RATIO   = 220.0

KIT_DECK = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")
KIT_MAP  = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# The four edits of that help's recipe, each applied to the first match on a
# line as sed does. The flag of a diode on the net goes to 0, every layer's
# ratio counts only while no diffusion has joined the net up to that layer,
# and the deck reads its rule values from the kit's folder.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    ("{ var =>",               re.escape("{ var =>"),               '{{ "d" => diode, var =>'),
    ("area(#{var})",           re.escape("area(#{var})"),           "area(d) > 0.16 ? 0 : {match}"),
    ("script_dir = ...",       r"^ *script_dir = .*",               "script_dir = '{deck_dir}'"),
]

# Layer, cumulative ratio, own part
METAL_STEPS = [
    ("Metal1",    "m1_ratio",   "m1_ratio"),
    ("Metal2",    "sum_m1_m2",  "m2_ratio"),
    ("Metal3",    "sum_m1_m3",  "m3_ratio"),
    ("Metal4",    "sum_m1_m4",  "m4_ratio"),
    ("Metal5",    "sum_m1_m5",  "m5_ratio"),
    ("TopMetal1", "sum_m1_tm1", "tm1_ratio"),
    ("TopMetal2", "sum_m1_tm2", "tm2_ratio"),
]
VIA_STEPS = [
    ("Via1",    "sum_v1",     "v1_ratio"),
    ("Via2",    "sum_v1_v2",  "v2_ratio"),
    ("Via3",    "sum_v1_v3",  "v3_ratio"),
    ("Via4",    "sum_v1_v4",  "v4_ratio"),
    ("TopVia1", "sum_v1_tv1", "tv1_ratio"),
    ("TopVia2", "sum_v1_tv2", "tv2_ratio"),
]
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

# Instance and net names of the flow's GDS, and the layers traced from a
# gate to its net's wires, at most so many shapes
NAME_PROPERTY = 1
TRACE_LAYERS  = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
                 "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
TRACE_SHAPES  = 200000

# Largest gap in um between the transistors of one cell input
INPUT_REACH = 5.0


def kit_root():
    return os.environ.get("PDK_ROOT", "/opt/pdk")


parser = argparse.ArgumentParser(description="Strict reading of the kit's antenna deck on a GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--top-cell", required=True)
parser.add_argument("--work", required=True, help="folder for the deck copy, log and report")
parser.add_argument("--kit-deck", default=os.path.join(kit_root(), KIT_DECK))
parser.add_argument("--layer-map", default=os.path.join(kit_root(), KIT_MAP))
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=5400, help="seconds")
parser.add_argument("--reuse-report", action="store_true", help="read the work folder's report again, no run")
arguments = parser.parse_args()

top_name = arguments.top_cell
begin = time.time()


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def fail(message):
    print(f"FAIL antenna_strict {top_name}: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Deck copy
# ------------------------------------------------------------------------------

if not os.path.isfile(arguments.gds):
    fail(f"layout {arguments.gds} not found")
if not os.path.isfile(arguments.kit_deck):
    fail(f"kit deck {arguments.kit_deck} not found")

# Recipe's edits
deck_dir = os.path.dirname(os.path.abspath(arguments.kit_deck))
with open(arguments.kit_deck) as source:
    lines = source.read().split("\n")

for shown, pattern, template in EDITS:
    changed = 0
    for index, line in enumerate(lines):
        edited = re.sub(pattern, lambda match: template.format(match=match.group(0), deck_dir=deck_dir),
                        line, count=1)
        if edited != line:
            lines[index] = edited
            changed += 1
    if changed != 1:
        fail(f"the recipe's edit of '{shown}' changed {changed} lines of {arguments.kit_deck}, not 1, "
             "so the kit's deck no longer matches the recipe")

# KLayout reads a relative report path from the layout's folder
os.makedirs(arguments.work, exist_ok=True)
work = os.path.abspath(arguments.work)
deck = os.path.join(work, "antenna_strict.drc")
report = os.path.join(work, "antenna_strict.lyrdb")
log = os.path.join(work, "antenna_strict.log")
with open(deck, "w") as copy:
    copy.write("\n".join(lines))

print(f"layout    {arguments.gds}, top cell {top_name}")
print(f"deck      {deck}, {len(EDITS)} edits to {arguments.kit_deck}")

# ------------------------------------------------------------------------------
# KLayout run
# ------------------------------------------------------------------------------

# Deck run
start = time.time()
if not arguments.reuse_report:
    if os.path.exists(report):
        os.remove(report)
    command = [arguments.klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(arguments.gds)}", "-rd", f"topcell={top_name}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"klayout ran over {arguments.timeout} s, see {log}")
        except OSError as error:
            fail(f"klayout did not start, {error}")
    # An error while writing the report still ends KLayout with 0
    with open(log, errors="replace") as output:
        ending = output.read().splitlines()
    errors = [line for line in ending if line.startswith("ERROR")]
    if status != 0 or errors:
        for line in (errors or ending)[-3:]:
            print(f"log       {line}")
        how = f"on signal {-status}" if status < 0 else f"with {status}"
        fail(f"klayout ended {how} after {time.time() - start:.0f} s, {plural(len(errors), 'error')}, see {log}")
seconds = time.time() - start

if not os.path.isfile(report):
    fail(f"no report {report}")

# Report
database = rdb.ReportDatabase()
try:
    database.load(report)
except RuntimeError as error:
    fail(f"report {report} unreadable, {error}")
items = list(database.each_item())
print(f"report    {report}, {plural(len(items), 'marker')}, klayout {seconds:.0f} s")

# ------------------------------------------------------------------------------
# Rule categories
# ------------------------------------------------------------------------------

categories = {category.name(): category for category in database.each_category()}


def category_limit(name):
    if name not in categories:
        fail(f"report lacks rule {name}")
    match = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", categories[name].description.strip())
    if not match:
        fail(f"no limit in the description of rule {name}")
    return float(match.group(1))


# Rules that credit a diode must stay empty in the strict copy
rules = {}
for plain, credited, steps in (("Ant.b", "Ant.e", METAL_STEPS), ("Ant.d", "Ant.f", VIA_STEPS)):
    for order, (layer, _, _) in enumerate(steps):
        rules[f"{plain}_{layer}"] = ("metal" if plain == "Ant.b" else "via", steps, order,
                                     category_limit(f"{plain}_{layer}"))
        rules[f"{credited}_{layer}"] = ("credited", steps, order, category_limit(f"{credited}_{layer}"))
for rule in OTHER_RULES:
    if rule not in categories:
        fail(f"report lacks rule {rule}")
    rules[rule] = ("other", None, None, None)

# Limit behind the allowance
metal_limit = rules["Ant.b_Metal1"][3]
if metal_limit != LISTED_RATIO:
    fail(f"the kit's Ant.b limit is {metal_limit:g}, not {LISTED_RATIO:g}, so the allowance no longer holds")

# ------------------------------------------------------------------------------
# Layout and placements
# ------------------------------------------------------------------------------

# Layout, read only for markers
layout = kdb.Layout()
if items:
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"layout {arguments.gds} unreadable, {error}")
    if layout.cell(top_name) is None:
        fail(f"cell {top_name} not in {arguments.gds}")
    top = layout.cell(top_name)


def layer_numbers(layer_map):
    numbers = {}
    for entry in xml.parse(layer_map).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            numbers[name] = (int(match.group(1)), int(match.group(2)))
    return numbers


if not os.path.isfile(arguments.layer_map):
    fail(f"layer map {arguments.layer_map} not found")
numbers = layer_numbers(arguments.layer_map)
for name in TRACE_LAYERS:
    if f"{name}.drawing" not in numbers:
        fail(f"{name}.drawing missing from {arguments.layer_map}")
gate_layer = layout.find_layer(*numbers["GatPoly.drawing"])
if items and gate_layer is None:
    fail(f"layout {arguments.gds} has no GatPoly")

placement_memo = {}


# Transformations of a cell into the top, in um
def placements(cell):
    if cell.cell_index() == top.cell_index():
        return [kdb.DCplxTrans()]
    if cell.cell_index() not in placement_memo:
        found = []
        for parent_instance in cell.each_parent_inst():
            instance = parent_instance.child_inst()
            for above in placements(layout.cell(parent_instance.parent_cell_index())):
                found.extend(above * each for each in instance.dcell_inst.each_cplx_trans())
        placement_memo[cell.cell_index()] = found
    return placement_memo[cell.cell_index()]


def path_names(path):
    return [str(element.inst().property(NAME_PROPERTY)) for element in path
            if element.inst().property(NAME_PROPERTY) is not None]


# Gate poly, contact, then each metal and the via above it
tracing = kdb.NetTracerConnectivity()
for name in TRACE_LAYERS:
    tracing.symbol(name, "{}/{}".format(*numbers[f"{name}.drawing"]))
tracing.connection("GatPoly", "Cont", "Metal1")
for lower, cut, upper in zip(TRACE_LAYERS[2::2], TRACE_LAYERS[3::2], TRACE_LAYERS[4::2]):
    tracing.connection(lower, cut, upper)


# The instance is the one whose GatPoly lies under the marker's middle, and
# the net is named by the wires traced from that poly, those of the highest
# cell first. A driver's diffusion ends the trace.
def gate_names(box):
    middle = kdb.DBox(box.center(), box.center()).to_itype(layout.dbu)
    shapes = kdb.RecursiveShapeIterator(layout, top, gate_layer, middle.enlarged(1, 1), False)
    while not shapes.at_end() and not shapes.path():
        shapes.next()
    if shapes.at_end():
        return "unnamed instance", "net unknown"
    path = list(shapes.path())
    instance = "/".join(path_names(path)) or "unnamed instance"

    # Cells along the instance path, with the names that lead to each
    prefixes = {top.cell_index(): (0, [])}
    for depth, element in enumerate(path, 1):
        prefixes[element.cell_inst().cell_index] = (depth, path_names(path[:depth]))

    tracer = kdb.NetTracer()
    tracer.trace_depth = TRACE_SHAPES
    tracer.trace(tracing, layout, top, middle.center(), gate_layer)
    nets = {}
    for element in tracer.each_element():
        net = element.shape().property(NAME_PROPERTY)
        if net is not None and element.cell_index() in prefixes:
            depth, names = prefixes[element.cell_index()]
            nets.setdefault(depth, set()).add("/".join(names + [str(net)]))
    if not nets:
        return instance, "net unknown"
    highest = sorted(nets[min(nets)])
    return instance, ("net " if len(highest) == 1 else "nets ") + " ".join(highest)


def place(box):
    return f"({box.center().x:.3f}, {box.center().y:.3f}) um"


# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------

# A marker in a cell below the top holds for every placement of that cell,
# and one whose ratio depends on the placement stands in the top cell
gates = {}
others = []
unparsed = []

for item in items:
    rule = database.category_by_id(item.category_id()).name()
    cell = database.cell_by_id(item.cell_id())
    polygons = [value.polygon() for value in item.each_value() if value.is_polygon()]
    floats = {database.tag_name(value.tag_id): value.float() for value in item.each_value()
              if value.is_float() and value.tag_id}

    if rule not in rules:
        unparsed.append(f"{rule}: rule unknown")
        continue
    kind, steps, order, limit = rules[rule]
    if len(polygons) != 1:
        unparsed.append(f"{rule}: {len(polygons)} polygons in one marker")
        continue
    layout_cell = layout.cell(cell.name())
    if cell.variant() or layout_cell is None:
        unparsed.append(f"{rule}: marker in cell {cell.qname()}, which the layout lacks")
        continue

    # Ratio and its layers
    ratio = None
    if steps:
        total = steps[order][1]
        parts = [own for _, _, own in steps[:order + 1]]
        missing = [name for name in [total, "has_diode"] + parts if name not in floats]
        if missing:
            unparsed.append(f"{rule}: marker without {', '.join(missing)}")
            continue
        ratio = floats[total]
        added = sum(floats[name] for name in parts)
        if abs(added - ratio) > 1e-6 * max(1.0, ratio):
            unparsed.append(f"{rule}: ratio {ratio:g} is not the sum {added:g} of its layers")
            continue
        if kind == "credited" or floats["has_diode"] != 0:
            unparsed.append(f"{rule}: marker credits a diode, so the deck copy is not strict")
            continue

    # Each placement
    for trans in placements(layout_cell):
        box = (trans * polygons[0]).bbox()
        if kind == "metal":
            gate = gates.setdefault((box.left, box.bottom, box.right, box.top), {"box": box, "layers": []})
            gate["layers"].append((order, steps[order][0], ratio))
        else:
            others.append((rule, ratio, limit, box))

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# A transistor's ratio is its worst cumulative one, named by the lowest
# layer that reaches it, since the layers above a joined driver add nothing
transistors = []
for gate in gates.values():
    layers = sorted(gate["layers"])
    worst = max(ratio for _, _, ratio in layers)
    layer = next(name for _, name, ratio in layers if ratio >= worst - 1e-9)
    transistors.append((worst, layer, layers[0][1], gate["box"]) + gate_names(gate["box"]))
transistors.sort(key=lambda entry: (-entry[0], entry[3].center().x, entry[3].center().y))

# The transistors of one cell input, which share instance, net and ratio
# and lie within a few um of each other, make one gate
listed = []
for worst, layer, first, box, instance, net in transistors:
    for gate in listed:
        if gate[:3] == [worst, layer, first] and gate[4:] == [instance, net] \
                and gate[3].enlarged(INPUT_REACH, INPUT_REACH).overlaps(box):
            gate[3] += box
            break
    else:
        listed.append([worst, layer, first, box, instance, net])

# Listing
for worst, layer, first, box, instance, net in listed:
    extent = f", over {LISTED_RATIO:g} from {first}" if first != layer else ""
    print(f"gate {worst:.1f} on {layer} at {place(box)}, {instance}, {net}{extent}")

for rule, ratio, limit, box in sorted(others, key=lambda entry: entry[0]):
    figure = f" ratio {ratio:.1f} against {limit:g}," if ratio is not None else ""
    print(f"marker {rule}{figure} at {place(box)}, {gate_names(box)[0]}")

for line in unparsed:
    print(f"unparsed {line}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

over_fail = sum(1 for gate in listed if gate[0] > FAIL_RATIO)
detail = f"{plural(over_fail, 'gate')} over {FAIL_RATIO:g} of {len(listed)} over {LISTED_RATIO:g}"
if listed:
    detail += f", worst {listed[0][0]:.1f} on {listed[0][1]}"
problems = []
if others:
    problems.append(f"{plural(len(others), 'marker')} of other rules")
if unparsed:
    problems.append(f"{plural(len(unparsed), 'marker')} unparsed")
detail = ", ".join([detail] + problems) + f", {time.time() - begin:.0f} s"

if over_fail or problems:
    fail(detail)
print(f"PASS antenna_strict {top_name}: {detail}")
