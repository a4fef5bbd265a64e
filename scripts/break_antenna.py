# ==============================================================================
# break_antenna.py
# Test layout of gates on long Metal3 wires
# ==============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as kdb

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Each gate sits in a cell of its own, placed like a standard cell, and its
# Metal3 wire runs east from the pin. Origin in um, wire length in um, and
# the metal on which a diffusion diode joins the net, if any.
CASES = {
    "alone":        ((0.0, 0.0),  160.0, None),
    "marginal":     ((0.0, 20.0), 67.0,  None),
    "metal4_diode": ((0.0, 40.0), 120.0, "Metal4"),
    "metal1_diode": ((0.0, 60.0), 160.0, "Metal1"),
}

LAYERS = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]

# Names as the flow's GDS holds them
NAME_PROPERTY = 1

# Wire, pad and cut sizes and block pitch in um
WIRE_WIDTH  = 0.2
PAD         = 0.15
CUT         = 0.095
DIODE_RISE  = 5.0
BLOCK_PITCH = 300.0

parser = argparse.ArgumentParser(description="Write a GDS with gates on long Metal3 wires")
parser.add_argument("--gds", required=True)
parser.add_argument("--top-cell", default="antenna_test")
parser.add_argument("--cases", nargs="+", default=list(CASES), choices=list(CASES))
parser.add_argument("--blocks", type=int, default=0, help="copies of a block cell that holds the cases")
parser.add_argument("--layer-map", default=os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

numbers = {}
for entry in xml.parse(arguments.layer_map).getroot().iter("properties"):
    name = (entry.findtext("name") or "").strip()
    match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    if name.endswith(".drawing") and match:
        numbers[name[:-len(".drawing")]] = (int(match.group(1)), int(match.group(2)))
missing = [name for name in LAYERS if name not in numbers]
if missing:
    sys.exit(f"{', '.join(missing)} missing from {arguments.layer_map}")

layout = kdb.Layout()
layout.dbu = 0.001
layer = {name: layout.layer(*numbers[name]) for name in LAYERS}


def draw(cell, name, left, bottom, right, upper, net=None):
    shape = cell.shapes(layer[name]).insert(kdb.DBox(left, bottom, right, upper))
    if net:
        shape.set_property(NAME_PROPERTY, net)


def square(cell, name, x, y, half, net=None):
    draw(cell, name, x - half, y - half, x + half, y + half, net)


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# An n-channel gate of 0.13 by 0.5 um, 0.065 um2, its poly contacted on the
# field north of the channel. Source and drain stay open, so that no
# diffusion of its own joins the net.
gate = layout.create_cell("antenna_gate")
draw(gate, "Activ", 0.0, 0.0, 1.0, 0.5)
draw(gate, "GatPoly", 0.435, -0.18, 0.565, 0.68)
draw(gate, "GatPoly", 0.40, 0.68, 0.60, 0.96)
draw(gate, "Cont", 0.42, 0.74, 0.58, 0.90)
draw(gate, "Metal1", 0.35, 0.69, 0.65, 0.95)
GATE_PIN = (0.5, 0.82)

# An n-type diffusion of 1 um2, over the deck's 0.16 um2 for a diode
diode = layout.create_cell("antenna_diode")
draw(diode, "Activ", 0.0, 0.0, 1.0, 1.0)
draw(diode, "Cont", 0.42, 0.42, 0.58, 0.58)
draw(diode, "Metal1", 0.35, 0.35, 0.65, 0.65)
DIODE_PIN = (0.5, 0.5)

# The cases go into the top, or into a block placed like a partition
top = layout.create_cell(arguments.top_cell)
block = layout.create_cell("antenna_block") if arguments.blocks else top


# Named instance in the block
def place(cell, name, x, y, parent=block):
    instance = parent.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(kdb.DVector(x, y))))
    instance.set_property(NAME_PROPERTY, name)


# Vias from Metal1 up
def stack(x, y, highest, net):
    square(block, "Via1", x, y, CUT, net)
    square(block, "Metal2", x, y, PAD, net)
    square(block, "Via2", x, y, CUT, net)
    square(block, "Metal3", x, y, PAD, net)
    if highest == "Metal4":
        square(block, "Via3", x, y, CUT, net)


# ------------------------------------------------------------------------------
# Gates and wires
# ------------------------------------------------------------------------------

for case in arguments.cases:
    (x, y), length, diode_metal = CASES[case]
    net = f"net_{case}"

    # Gate, pin stack and wire
    place(gate, f"gate_{case}", x, y)
    pin_x, pin_y = x + GATE_PIN[0], y + GATE_PIN[1]
    stack(pin_x, pin_y, "Metal3", net)
    draw(block, "Metal3", pin_x - PAD, pin_y - WIRE_WIDTH / 2, pin_x + length, pin_y + WIRE_WIDTH / 2, net)

    # The diode of metal4_diode stands north of the wire's end and joins it
    # only through a Metal4 jumper, as a driver reached from above does
    if diode_metal == "Metal4":
        end_x, diode_y = pin_x + length - PAD, pin_y + DIODE_RISE
        place(diode, f"diode_{case}", end_x - DIODE_PIN[0], diode_y - DIODE_PIN[1])
        stack(end_x, diode_y, "Metal4", net)
        square(block, "Via3", end_x, pin_y, CUT, net)
        draw(block, "Metal4", end_x - PAD, pin_y - PAD, end_x + PAD, diode_y + PAD, net)
    elif diode_metal == "Metal1":
        # Diode beside the pin
        diode_x = pin_x + 2.0
        place(diode, f"diode_{case}", diode_x - DIODE_PIN[0], pin_y - DIODE_PIN[1])
        draw(block, "Metal1", pin_x, pin_y - 0.13, diode_x, pin_y + 0.13, net)

for copy in range(arguments.blocks):
    place(block, f"u_block{copy}", copy * BLOCK_PITCH, 0.0, top)

os.makedirs(os.path.dirname(os.path.abspath(arguments.gds)), exist_ok=True)
layout.write(arguments.gds)
print(f"wrote {arguments.gds}, cases {' '.join(arguments.cases)}")
