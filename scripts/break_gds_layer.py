# ==============================================================================
# break_gds_layer.py
# Layout copy with one TopMetal2 shape moved
# ==============================================================================

import argparse
import sys

import klayout.db as kdb

# TopMetal2 drawing in the kit's layer table
TOP_METAL2 = (134, 0)
SHIFT      = 1.0

parser = argparse.ArgumentParser(description="Copy of a layout with its first top-cell TopMetal2 shape moved")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]
index = layout.find_layer(*TOP_METAL2)
shapes = list(top.shapes(index).each(kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths)) if index is not None else []
if not shapes:
    print(f"no TopMetal2 shape in {top.name}")
    sys.exit(1)

shape = shapes[0]
print(f"moved     TopMetal2 shape at {shape.bbox()} by {SHIFT:g} um in x")
shape.transform(kdb.Trans(round(SHIFT / layout.dbu), 0))
layout.write(arguments.out)
