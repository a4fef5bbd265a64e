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
    boundary_layer = cell.layout().find_layer(*PR_BOUNDARY)
    if boundary_layer is not None:
        shapes = db.Region(cell.begin_shapes_rec(boundary_layer))
        if not shapes.is_empty():
            return shapes.bbox()
    return cell.bbox()


macros = []
iterator = top.begin_instances_rec()
iterator.targets = list(macro_cells)
for element in iterator.each():
    index = element.inst_cell().cell_index()
    transform = element.trans() * element.inst_trans()
    macros.append((index, outline(macro_cells[index]).transformed(transform), transform))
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

# The decks get absolute paths, since they wrote no report to a relative one
output = os.path.abspath(arguments.out)
os.makedirs(output, exist_ok=True)


def cut_out(source, source_top, placed, folder):
    judged = db.Region()
    cut    = db.Region()
    for _, box, _ in placed:
        judged += db.Region(box.enlarged(band, band)) - db.Region(box.enlarged(-band, -band))
        cut    += db.Region(box.enlarged(reach, reach)) - db.Region(box.enlarged(-reach, -reach))
    judged.merge()
    cut.merge()

    cut_layout = db.Layout()
    cut_layout.dbu = dbu
    cut_top = cut_layout.create_cell("macro_edges")
    for layer_index in source.layer_indexes():
        info   = source.get_info(layer_index)
        shapes = db.Region()
        for piece in cut.each():
            shapes += db.Region(source_top.begin_shapes_rec_touching(layer_index, piece.bbox())) & db.Region(piece)
        shapes.merge()
        if not shapes.is_empty():
            cut_top.shapes(cut_layout.layer(info.layer, info.datatype)).insert(shapes)

    os.makedirs(folder, exist_ok=True)
    cut_gds = os.path.join(folder, "macro_edges.gds")
    cut_layout.write(cut_gds)
    return cut_gds, judged


# Macros whose cuts touch are checked together, and each group on its own
groups = []
for macro in sorted(macros, key=lambda macro: (macro[1].left, macro[1].bottom)):
    outer = macro[1].enlarged(reach, reach)
    touching = [group for group in groups if any(outer.overlaps(other[1].enlarged(reach, reach)) for other in group)]
    merged = [macro]
    for group in touching:
        groups.remove(group)
        merged += group
    groups.append(merged)

cuts = []
for number, group in enumerate(groups):
    folder = os.path.join(output, f"group_{number}")
    cut_gds, judged = cut_out(layout, top, group, folder)
    cuts.append((folder, cut_gds, judged, group))
    names = sorted({macro_cells[index].name for index, _, _ in group})
    print(f"macro_edge_drc {arguments.level}: group {number}, {', '.join(names)}, {len(group)} macros")

# Each memory alone, cut and checked the same way, gives the markers that
# its own layout makes. Sign-off takes the kit's layout as right, so a
# placed memory's marker that matches one of these is listed as the kit's
# and not counted.
alone = {}
for index in sorted({index for index, _, _ in macros}):
    single = db.Layout()
    single.dbu = dbu
    single_top = single.create_cell("macro_alone")
    copy = single.create_cell(macro_cells[index].name)
    copy.copy_tree(macro_cells[index])
    single_top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))
    folder = os.path.join(output, f"alone_{macro_cells[index].name}")
    cut_gds, judged = cut_out(single, single_top, [(index, outline(copy), db.ICplxTrans())], folder)
    alone[index] = (folder, cut_gds, judged)

area = sum(judged.area() for _, _, judged, _ in cuts) * dbu * dbu
print(f"macro_edge_drc {arguments.level}: {len(macros)} macros in {len(groups)} groups, band {arguments.band:.1f} um "
      f"about each edge ({area:.0f} um2), cut {arguments.margin:.1f} um beyond it, {len(alone)} memories alone")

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


cut_files = [(folder, cut_gds) for folder, cut_gds, _, _ in cuts] + [(folder, cut_gds) for folder, cut_gds, _ in alone.values()]
runs = [cut_file + deck for cut_file in cut_files for deck in DECKS]
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = dict(zip([(run[0], run[2]) for run in runs], pool.map(lambda run: run_deck(*run), runs)))

# ------------------------------------------------------------------------------
# Markers in the band
# ------------------------------------------------------------------------------

number_pattern   = r"-?\d+(?:\.\d+)?"
geometry_pattern = r"(polygon|box|edge-pair|edge|path|point)\s*:"


def band_markers(folder, deck, judged):
    result, problem = results[(folder, deck)]
    if result is None:
        fail(f"deck {deck} of {folder} {problem}")
    try:
        root = xml.parse(result).getroot()
    except xml.ParseError as error:
        fail(f"{result} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{result} has no items section")

    inside, outside = [], 0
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
                         int(round(max(xs) / dbu)), int(round(max(ys) / dbu)))
            if (judged & db.Region(box.enlarged(1, 1))).is_empty():
                outside += 1
            else:
                inside.append((rule, box))
    return inside, outside


own = {deck: {} for deck, *_ in DECKS}
for index, (folder, _, judged) in alone.items():
    for deck, *_ in DECKS:
        own[deck][index] = band_markers(folder, deck, judged)[0]

markers = {deck: {} for deck, *_ in DECKS}
kit_markers = {deck: {} for deck, *_ in DECKS}
outside = 0
for folder, _, judged, group in cuts:
    for deck, *_ in DECKS:
        inside, count = band_markers(folder, deck, judged)
        outside += count
        expected = {(rule, own_box.transformed(transform))
                    for index, _, transform in group for rule, own_box in own[deck][index]}
        for rule, box in inside:
            listing = kit_markers if (rule, box) in expected else markers
            listing[deck].setdefault(rule, []).append(box.center().to_dtype(dbu))

# Outside the band lie the cut's own edges and the memories' insides
print(f"macro_edge_drc {arguments.level}: {outside} markers outside the band, not judged")
for deck, rules in kit_markers.items():
    for rule, places in sorted(rules.items()):
        print(f"NOTE macro_edge_drc {arguments.level} {deck} {rule}: {len(places)} markers that the memory "
              f"makes alone, the kit's layout, not counted")

failures = 0
for deck, rules in markers.items():
    if not rules:
        print(f"PASS macro_edge_drc {arguments.level} {deck}: no marker in the band")
    for rule, places in sorted(rules.items()):
        failures += len(places)
        places.sort(key=lambda place: (place.y, place.x))
        where = "; ".join(f"({place.x:.3f}, {place.y:.3f})" for place in places[:3])
        print(f"FAIL macro_edge_drc {arguments.level} {deck} {rule}: {len(places)} markers, at {where}")

if failures:
    print(f"macro_edge_drc FAIL: {arguments.level} {failures} markers on macro edges")
    sys.exit(1)
print(f"macro_edge_drc PASS: {arguments.level} both decks, {len(groups)} groups")
