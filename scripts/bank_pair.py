# ==============================================================================
# bank_pair.py
# Two kit history banks facing edge to edge
# ==============================================================================

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--gap", type=float, required=True)
parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/gds",
                         f"{arguments.macro}.gds"))
bank = layout.cell(arguments.macro)
pair = layout.create_cell("bank_pair")

# Bank 1 in R0 and bank 2 mirrored above it, upper edge to upper edge, as
# the partition's floorplan stacks them
height = layout.cell(arguments.macro).dbbox().top
lower  = db.DCplxTrans(1.0, 0.0, False, 0.0, 0.0)
upper  = db.DCplxTrans(1.0, 0.0, True, 0.0, 2 * height + arguments.gap)
pair.insert(db.DCellInstArray(bank.cell_index(), lower))
pair.insert(db.DCellInstArray(bank.cell_index(), upper))
layout.write(arguments.gds)
print(f"bank_pair: {arguments.gds}, {arguments.macro} twice, {arguments.gap:.2f} um apart")
