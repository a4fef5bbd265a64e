# ==============================================================================
# break_tm2_spacing.py
# TopMetal2 test layout with one TM2.bR violation
# ==============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as kdb

# ------------------------------------------------------------------------------
# Line pairs
# ------------------------------------------------------------------------------

# Left, bottom, length and width of each line in um. The violating pair sits
# in a cell of its own, placed like a macro, so the check must flatten the
# hierarchy to find it.
GOOD_LINES = [
    (0.0, 0.0,   100.0, 6.0),
    (0.0, 11.0,  100.0, 6.0),
    (0.0, 100.0, 100.0, 2.0),
    (0.0, 104.0, 100.0, 2.0),
]
BAD_LINES = [
    (0.0, 0.0,  60.0, 6.0),
    (0.0, 10.0, 60.0, 2.0),
]
BAD_ORIGIN = (0.0, 200.0)

parser = argparse.ArgumentParser(description="Write a GDS with good and bad TopMetal2 line pairs")
parser.add_argument("--gds", required=True)
parser.add_argument("--layer-map", default=os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Layer
# ------------------------------------------------------------------------------

numbers = None
for entry in xml.parse(arguments.layer_map).getroot().iter("properties"):
    if (entry.findtext("name") or "").strip() == "TopMetal2.drawing":
        numbers = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
if numbers is None:
    sys.exit(f"TopMetal2.drawing missing from {arguments.layer_map}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = kdb.Layout()
layout.dbu = 0.001
metal = layout.layer(int(numbers.group(1)), int(numbers.group(2)))

top = layout.create_cell("tm2_spacing_test")
for left, bottom, length, width in GOOD_LINES:
    top.shapes(metal).insert(kdb.DBox(left, bottom, left + length, bottom + width))

block = layout.create_cell("tm2_spacing_block")
for left, bottom, length, width in BAD_LINES:
    block.shapes(metal).insert(kdb.DBox(left, bottom, left + length, bottom + width))
top.insert(kdb.DCellInstArray(block.cell_index(), kdb.DTrans(*BAD_ORIGIN)))

os.makedirs(os.path.dirname(os.path.abspath(arguments.gds)), exist_ok=True)
layout.write(arguments.gds)
print(f"wrote {arguments.gds}")
