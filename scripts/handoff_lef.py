# ==============================================================================
# handoff_lef.py
# Abstract LEF of one level with antenna areas
# ==============================================================================

import os
import re
import sys

from openroad import Design, Tech

PIN  = re.compile(r"^\s*PIN (\S+)\s*$")
PORT = re.compile(r"^(\s*)PORT\s*$")

# The technology stays in a variable of its own, since the design crashes
# on reading once a temporary technology has been freed
tech   = Tech()
design = Design(tech)
design.readDb(os.environ["HANDOFF_ODB"])
block = design.getBlock()

# Each layer that the block uses becomes one obstruction over the extent of
# its shapes, as in the partition's view that the top flow reads
abstract = os.environ["HANDOFF_ABSTRACT"]
os.makedirs(os.path.dirname(abstract), exist_ok=True)
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {{{abstract}}}")

# ------------------------------------------------------------------------------
# Antenna areas
# ------------------------------------------------------------------------------

# A master pin may give an area on several layers, each the area that joins
# by that layer, so the largest stands for the whole pin
def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def net_areas(net):
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += largest(mterm.getDefaultAntennaModel().getGateArea())
        diff += largest(mterm.getDiffArea())
    return gate, diff


areas = {}
bare  = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()})
    if not layers:
        sys.exit(f"pin {bterm.getName()} has no shape")
    gate, diff = net_areas(net)
    if gate == 0.0 and diff == 0.0:
        bare.append(bterm.getName())
        continue
    areas[bterm.getName()] = (gate, diff, layers)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The lines stand before the pin's port, as in the kit's cell LEF
with open(abstract) as handle:
    lines = handle.read().split("\n")

output = []
pin    = None
placed = set()
for line in lines:
    match = PIN.match(line)
    if match:
        pin = match.group(1)
    match = PORT.match(line)
    if match and pin in areas and pin not in placed:
        indent = match.group(1)
        gate, diff, layers = areas[pin]
        if diff > 0.0:
            output += [f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;" for layer in layers]
        if gate > 0.0:
            output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
            output += [f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;" for layer in layers]
        placed.add(pin)
    output.append(line)

missing = sorted(set(areas) - placed)
if missing:
    sys.exit(f"{len(missing)} pins of the database have no port in the abstract: {', '.join(missing[:5])}")

with open(os.environ["HANDOFF_OUT"], "w") as handle:
    handle.write("\n".join(output))

gated = sum(1 for gate, _, _ in areas.values() if gate > 0.0)
both  = sum(1 for gate, diff, _ in areas.values() if gate > 0.0 and diff > 0.0)
print(f"NOTE abstract of {block.getName()} written, {len(areas)} signal pins with antenna areas, "
      f"{gated} with gate area, {both} of them with diffusion too, {len(areas) - gated} with diffusion alone.")
if bare:
    print(f"NOTE {len(bare)} signal pins reach no gate and no diffusion and carry no antenna area: {' '.join(sorted(bare))}")
