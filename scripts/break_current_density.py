# ==============================================================================
# break_current_density.py
# Supply current tables scaled beyond the density limits
# ==============================================================================

import argparse
import csv
import os

parser = argparse.ArgumentParser(description="Copy the IR current tables, every current scaled")
parser.add_argument("--ir", required=True, help="folder of the NET.current.csv tables")
parser.add_argument("--out", required=True)
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
for net in arguments.nets:
    source = os.path.join(arguments.ir, f"{net}.current.csv")
    target = os.path.join(arguments.out, f"{net}.current.csv")
    with open(source, newline="") as original, open(target, "w", newline="") as copy:
        reader = csv.reader(original)
        writer = csv.writer(copy, lineterminator="\n")
        writer.writerow(next(reader))
        rows = 0
        for row in reader:
            row[-1] = f"{float(row[-1]) * arguments.factor:.3e}"
            writer.writerow(row)
            rows += 1
    print(f"wrote {target}, {rows} currents times {arguments.factor:g}")
