# ==============================================================================
# break_density.py
# Density run copy with a planted window or a cut log
# ==============================================================================

import argparse
import json
import os
import shutil
import sys
import xml.etree.ElementTree as xml

FILES = ["report.json", "drc/density.log", "drc/density.log.cmd", "drc/density.lyrdb"]

parser = argparse.ArgumentParser(description="Copy a density run's reports with one fault")
parser.add_argument("run", help="output folder of the density run")
parser.add_argument("out")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--window", nargs=4, metavar=("RULE", "RATIO", "LIMIT", "BOUND"),
                   help="add a window marker of RULE at RATIO percent against LIMIT percent, BOUND min or max")
fault.add_argument("--cut-report", action="store_true", help="drop the Density Report section of the log")
arguments = parser.parse_args()

for name in FILES:
    source = os.path.join(arguments.run, name)
    if not os.path.isfile(source):
        sys.exit(f"break_density: {source} is missing")
    os.makedirs(os.path.dirname(os.path.join(arguments.out, name)), exist_ok=True)
    shutil.copyfile(source, os.path.join(arguments.out, name))

# ------------------------------------------------------------------------------
# Planted window
# ------------------------------------------------------------------------------

if arguments.window:
    rule, ratio, limit, bound = arguments.window
    ratio, limit = float(ratio), float(limit)
    gap    = abs(ratio - limit)
    window = (0.0, 0.0, 800.0, 800.0)
    area   = (window[2] - window[0]) * (window[3] - window[1])

    path = os.path.join(arguments.out, "drc/density.lyrdb")
    tree = xml.parse(path)
    root = tree.getroot()
    categories = root.find("categories")
    if rule not in [category.findtext("name") for category in categories.iterfind("category")]:
        category = xml.SubElement(categories, "category")
        xml.SubElement(category, "name").text = rule
        xml.SubElement(category, "description").text = f"{rule}: planted window"
        xml.SubElement(category, "categories")

    item = xml.SubElement(root.find("items"), "item")
    xml.SubElement(item, "tags")
    xml.SubElement(item, "category").text = f"'{rule}'"
    xml.SubElement(item, "cell").text = root.findtext("top-cell")
    values = xml.SubElement(item, "values")
    texts  = [
        "polygon: ({0:g},{1:g};{0:g},{3:g};{2:g},{3:g};{2:g},{1:g})".format(*window),
        "text: 'Local Density Window Violation'",
        "text: 'window_bbox_um    : ({:.3f},{:.3f}) - ({:.3f},{:.3f})'".format(*window),
        f"text: 'window_area_um2   : {area:.3f}'",
        f"text: 'layer_area_um2    : {area * ratio / 100:.3f}'",
        f"text: 'ratio_percent     : {ratio:.3f}'",
        f"text: 'limit_percent     : {limit:.3f} ({bound})'",
        f"text: 'gap_percent       : {gap:.3f} ({'below' if bound == 'min' else 'above'} limit)'",
        f"text: 'area_gap_um2      : {area * gap / 100:.3f}'",
    ]
    for text in texts:
        xml.SubElement(values, "value").text = text
    tree.write(path, encoding="utf-8", xml_declaration=True)

    # Sign-off's rule item counts the planted window too
    path = os.path.join(arguments.out, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["drc"]["items"]
    found = next((entry for entry in items if entry["name"] == f"rule/{rule}"), None)
    if found is None:
        found = {"name": f"rule/{rule}", "status": "fail", "text": f"0 of '{rule}: planted window'"}
        items.append(found)
    count, rest = found["text"].split(" of ", 1)
    found["text"] = f"{int(count) + 1} of {rest}"
    report["checks"]["drc"]["status"] = "fail"
    with open(path, "w") as handle:
        json.dump(report, handle, indent=2)
    print(f"break_density wrote {arguments.out}, one {rule} window at {ratio:g}% against {bound} {limit:g}%")

# ------------------------------------------------------------------------------
# Cut log
# ------------------------------------------------------------------------------

if arguments.cut_report:
    path = os.path.join(arguments.out, "drc/density.log")
    with open(path, errors="replace") as handle:
        lines = handle.read().split("\n")
    start = next((index for index, line in enumerate(lines) if "Density Report" in line), None)
    end   = next((index for index, line in enumerate(lines) if "density table completed" in line), None)
    if start is None or end is None:
        sys.exit(f"break_density: {path} has no Density Report section to cut")
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:start - 1] + lines[end:]))
    print(f"break_density wrote {arguments.out}, its log without the {end - start + 1} lines of the Density Report")
