# ==============================================================================
# macro_edge_drc.py
# Kit DRC decks on the edges of every memory macro
# ==============================================================================

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--macro", default="RM_IHPSG13_*")
parser.add_argument("--band", type=float, default=3.0)
parser.add_argument("--margin", type=float, default=22.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()


def fail(message, status=2):
    print(f"FAIL macro_edge_drc {arguments.level}: {message}")
    sys.exit(status)


DECK_ROOT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
PR_BOUNDARY = (189, 4)

# ------------------------------------------------------------------------------
# Macro boundaries
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu

boundary_layer = layout.find_layer(*PR_BOUNDARY)
# The kit's macros name their own subcells alike, so a macro is a matching
# cell that no matching cell calls
matching = {cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, arguments.macro)}
macro_cells = {index: layout.cell(index) for index in matching
               if not matching.intersection(layout.cell(index).caller_cells())}
if not macro_cells:
    fail(f"no cell of {arguments.gds} matches {arguments.macro}")


def outline(cell):
    # The kit's macros draw shapes past their abstract's outline, so the
    # outline is the prBoundary shape where the macro has one
    if boundary_layer is not None:
        shapes = db.Region(cell.begin_shapes_rec(boundary_layer))
        if not shapes.is_empty():
            return shapes.bbox()
    return cell.bbox()


macros = []
iterator = top.begin_instances_rec()
iterator.targets = list(macro_cells)
for element in iterator.each():
    cell = macro_cells[element.inst_cell().cell_index()]
    macros.append((cell.name, outline(cell).transformed(element.trans() * element.inst_trans())))
if not macros:
    fail(f"{top.name} places no instance of {arguments.macro}")

# ------------------------------------------------------------------------------
# Judged band and cut
# ------------------------------------------------------------------------------

# Markers count only inside the band about each macro edge. The cut reaches
# a margin beyond it, wider than the latch-up rules' 20 um tie distance, so
# that no marker made by the cut itself reaches the band.
band   = int(round(arguments.band / dbu))
margin = int(round(arguments.margin / dbu))
reach  = band + margin

# Macros whose cuts touch are checked together, and each group on its own
groups = []
for name, box in sorted(macros, key=lambda macro: (macro[1].left, macro[1].bottom)):
    outer = box.enlarged(reach, reach)
    touching = [group for group in groups if any(outer.overlaps(other.enlarged(reach, reach)) for _, other in group)]
    merged = [(name, box)]
    for group in touching:
        groups.remove(group)
        merged += group
    groups.append(merged)

# The decks get absolute paths, since they wrote no report to a relative one
output = os.path.abspath(arguments.out)
os.makedirs(output, exist_ok=True)
judged = db.Region()
cuts = []
for number, group in enumerate(groups):
    group_judged = db.Region()
    cut = db.Region()
    for name, box in group:
        group_judged += db.Region(box.enlarged(band, band)) - db.Region(box.enlarged(-band, -band))
        cut += db.Region(box.enlarged(reach, reach)) - db.Region(box.enlarged(-reach, -reach))
    group_judged.merge()
    judged += group_judged
    cut.merge()

    cut_layout = db.Layout()
    cut_layout.dbu = dbu
    cut_top = cut_layout.create_cell("macro_edges")
    for layer_index in layout.layer_indexes():
        info   = layout.get_info(layer_index)
        shapes = db.Region()
        for piece in cut.each():
            shapes += db.Region(top.begin_shapes_rec_touching(layer_index, piece.bbox())) & db.Region(piece)
        shapes.merge()
        if not shapes.is_empty():
            cut_top.shapes(cut_layout.layer(info.layer, info.datatype)).insert(shapes)

    folder = os.path.join(output, f"group_{number}")
    os.makedirs(folder, exist_ok=True)
    cut_gds = os.path.join(folder, "macro_edges.gds")
    cut_layout.write(cut_gds)
    cuts.append((folder, cut_gds, group_judged))
    print(f"macro_edge_drc {arguments.level}: group {number}, " + ", ".join(sorted({name for name, _ in group}))
          + f", {len(group)} macros")
judged.merge()

area = judged.area() * dbu * dbu
print(f"macro_edge_drc {arguments.level}: {len(macros)} macros in {len(groups)} groups, band {arguments.band:.1f} um "
      f"about each edge ({area:.0f} um2), cut {arguments.margin:.1f} um beyond it")

# ------------------------------------------------------------------------------
# Kit decks
# ------------------------------------------------------------------------------

rule_values = os.path.join(DECK_ROOT, "rule_decks/sg13g2_tech_default.json")
tech_values = os.path.normpath(os.path.join(DECK_ROOT, "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))
if not os.path.isfile(tech_values):
    tech_values = rule_values

DECKS = [
    ("main", os.path.join(DECK_ROOT, "ihp-sg13g2.drc"),
     {"tables": "main", "drc_json": tech_values, "drc_json_default": rule_values, "run_mode": "deep",
      "no_feol": "false", "no_beol": "false", "no_offgrid": "false", "no_angle": "false",
      "no_forbidden": "false", "no_pin": "false", "no_recommended": "false", "precheck_drc": "false",
      "density": "false"},
     "KLayout DRC run for tables 'main' completed in"),
    ("maximal", os.path.join(DECK_ROOT, "rule_decks/sg13g2_maximal.drc"),
     {"run_mode": "deep", "no_recommended": "false"},
     "KLayout DRC run for maximum ruleSet completed in"),
]


def run_deck(folder, cut_gds, deck, script, settings, finished):
    report = os.path.join(folder, f"{deck}.lyrdb")
    log    = os.path.join(folder, f"{deck}.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    settings = dict(settings, input=cut_gds, topcell="macro_edges", report=report, log=log, threads="1")
    command = ["klayout", "-b", "-r", script]
    for key, value in settings.items():
        command += ["-rd", f"{key}={value}"]
    with open(os.path.join(folder, f"{deck}.stdout"), "w") as stdout:
        try:
            status = subprocess.run(command, stdout=stdout, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"ran past {arguments.timeout} s"
    if status != 0:
        return None, f"exited with {status}, see {folder}/{deck}.stdout"
    if not os.path.isfile(log) or finished not in open(log).read():
        return None, f"left no completion line in {log}"
    if not os.path.isfile(report):
        return None, f"wrote no report {report}"
    return report, ""


runs = [(folder, cut_gds) + deck for folder, cut_gds, _ in cuts for deck in DECKS]
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(lambda run: run_deck(*run), runs))

# ------------------------------------------------------------------------------
# Markers in the band
# ------------------------------------------------------------------------------

number_pattern   = r"-?\d+(?:\.\d+)?"
geometry_pattern = r"(polygon|box|edge-pair|edge|path|point)\s*:"
outside = 0
markers = {deck: {} for deck, *_ in DECKS}
bands = {folder: group_judged for folder, _, group_judged in cuts}
for run, (result, problem) in zip(runs, results):
    folder, deck = run[0], run[2]
    if result is None:
        fail(f"deck {deck} of {folder} {problem}")
    try:
        root = xml.parse(result).getroot()
    except xml.ParseError as error:
        fail(f"{result} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{result} has no items section")

    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        shapes = [value.text.strip() for value in item.iter("value")
                  if value.text and re.match(geometry_pattern, value.text.strip())]
        if not shapes:
            fail(f"{result} holds a marker of {rule} with no shape")
        for shape in shapes:
            points = [float(text) for text in re.findall(number_pattern, shape.split(":", 1)[1])]
            if len(points) < 2 or len(points) % 2:
                fail(f"{result} holds a marker of {rule} that cannot be read: {shape!r}")
            xs, ys = points[0::2], points[1::2]
            box = db.Box(int(round(min(xs) / dbu)), int(round(min(ys) / dbu)),
                         int(round(max(xs) / dbu)), int(round(max(ys) / dbu))).enlarged(1, 1)
            if (bands[folder] & db.Region(box)).is_empty():
                outside += 1
                continue
            markers[deck].setdefault(rule, []).append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

# Outside the band lie the cut's own edges and the memories' insides, which
# are the kit's
print(f"macro_edge_drc {arguments.level}: {outside} markers outside the band, not judged")

failures = 0
for deck, rules in markers.items():
    if not rules:
        print(f"PASS macro_edge_drc {arguments.level} {deck}: no marker in the band")
    for rule, places in sorted(rules.items()):
        failures += len(places)
        places.sort(key=lambda place: (place[1], place[0]))
        where = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:3])
        print(f"FAIL macro_edge_drc {arguments.level} {deck} {rule}: {len(places)} markers, at {where}")

if failures:
    print(f"macro_edge_drc FAIL: {arguments.level} {failures} markers on macro edges")
    sys.exit(1)
print(f"macro_edge_drc PASS: {arguments.level} both decks, {len(groups)} groups")
