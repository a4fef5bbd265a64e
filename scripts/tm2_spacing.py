# ==============================================================================
# tm2_spacing.py
# Wide TopMetal2 line spacing of a layout, rule TM2.bR
# ==============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as kdb

# ------------------------------------------------------------------------------
# Rule TM2.bR
# ------------------------------------------------------------------------------

RULE         = "TM2.bR"
MIN_SPACE    = 5.0
WIDE_LINE    = 5.0
PARALLEL_RUN = 50.0
METAL_LAYER  = "TopMetal2.drawing"
EXEMPT_LAYER = "IND.drawing"
LISTED       = 10


def fail(message):
    print(f"FAIL tm2_spacing {message}")
    sys.exit(1)


def kit_layer_map():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return None
    return os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def layer_numbers(layer_map):
    numbers = {}
    for entry in xml.parse(layer_map).getroot().iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            numbers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    return numbers


def flat_region(layout, top, numbers):
    index = layout.find_layer(*numbers)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description=f"Rule {RULE} on the TopMetal2 shapes of a GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--top-cell")
parser.add_argument("--layer-map", default=kit_layer_map(), help="kit's KLayout layer properties")
parser.add_argument("--require-topmetal2", action="store_true", help="fail without TopMetal2")
parser.add_argument("--listed", type=int, default=LISTED, help="violations listed by location")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if not arguments.layer_map or not os.path.isfile(arguments.layer_map):
    fail(f"layer map {arguments.layer_map} not found")
numbers = layer_numbers(arguments.layer_map)
for name in (METAL_LAYER, EXEMPT_LAYER):
    if name not in numbers:
        fail(f"{name} missing from {arguments.layer_map}")

if not os.path.isfile(arguments.gds):
    fail(f"layout {arguments.gds} not found")
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"layout {arguments.gds} unreadable, {error}")
unit = layout.dbu

if arguments.top_cell:
    top = layout.cell(arguments.top_cell)
    if top is None:
        fail(f"cell {arguments.top_cell} not in {arguments.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {arguments.gds}, name one with --top-cell")
    top = tops[0]

print(f"layout    {arguments.gds}")
print(f"top cell  {top.name}, {top.hierarchy_levels()} levels of hierarchy flattened")
print("layer     {} {}/{}".format(METAL_LAYER, *numbers[METAL_LAYER]))

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

metal = flat_region(layout, top, numbers[METAL_LAYER])
exempt = flat_region(layout, top, numbers[EXEMPT_LAYER])
shapes = metal.count()

if shapes == 0:
    print("shapes    0")
    if arguments.require_topmetal2:
        fail(f"no TopMetal2 in {top.name}, the straps are missing")
    print(f"NONE tm2_spacing no TopMetal2 in {top.name}, nothing to check")
    sys.exit(0)

# Opening by half the width keeps the wide lines, as the kit's deck does
half_width = round(WIDE_LINE / 2 / unit)
wide = (metal - exempt).sized(-half_width).sized(half_width).merged()

print(f"shapes    {shapes} drawn, {metal.merged().count()} after merging")
print(f"wide      {wide.count()} wider than {WIDE_LINE:g} um")
if not exempt.is_empty():
    print(f"exempt    {exempt.count()} {EXEMPT_LAYER} shapes")

# ------------------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------------------

# A projection one database unit beyond the run length makes the run strictly
# longer than the limit, as the rule reads. Shielding stays off, since each
# wide line's own copy would hide it and two wide straps side by side would
# pass.
pairs = metal.separation_check(
    wide,
    round(MIN_SPACE / unit),
    whole_edges=False,
    metrics=kdb.Metrics.Euclidian,
    min_projection=round(PARALLEL_RUN / unit) + 1,
    shielded=False,
)

# Two wide lines meet twice
violations = {}
for pair in pairs.each():
    box = pair.bbox()
    violations.setdefault((box.left, box.bottom, box.right, box.top), pair)

for corners in sorted(violations, key=lambda corners: (corners[1], corners[0]))[:arguments.listed]:
    left, bottom, right, upper = (value * unit for value in corners)
    print(f"violation at ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {upper:.3f}) um, "
          f"space {violations[corners].distance() * unit:.3f} um")

detail = (f"{len(violations)} violations of {RULE} (space {MIN_SPACE:g} um beside lines over "
          f"{WIDE_LINE:g} um wide running over {PARALLEL_RUN:g} um) among {shapes} TopMetal2 "
          f"shapes, {wide.count()} wide")
if violations:
    fail(detail)
print(f"PASS tm2_spacing {detail}")
