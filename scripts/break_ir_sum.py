# ==============================================================================
# break_ir_sum.py
# Sign-off IR tables with drops scaled or files left out
# ==============================================================================

import argparse
import csv
import os
import shutil

parser = argparse.ArgumentParser(description="Copy a sign-off IR folder, breaking it for the summed drop")
parser.add_argument("--ir", required=True, help="folder of the NET.voltage.csv and NET.current.csv tables")
parser.add_argument("--out", required=True)
parser.add_argument("--scale", nargs="*", default=[], help="nets whose drops are scaled")
parser.add_argument("--factor", type=float, default=1.0)
parser.add_argument("--supply", type=float, default=1.2, help="nominal voltage of a power net")
parser.add_argument("--ground", default="VSS")
parser.add_argument("--leave-out", nargs="*", default=[], help="files not copied")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
for name in sorted(os.listdir(arguments.ir)):
    source = os.path.join(arguments.ir, name)
    target = os.path.join(arguments.out, name)
    if name in arguments.leave_out:
        print(f"left out {name}")
        continue
    net = name.split(".")[0]
    if not (name.endswith(".voltage.csv") and net in arguments.scale):
        shutil.copyfile(source, target)
        continue
    nominal = 0.0 if net == arguments.ground else arguments.supply
    with open(source, newline="") as original, open(target, "w", newline="") as copy:
        reader = csv.reader(original)
        writer = csv.writer(copy, lineterminator="\n")
        writer.writerow(next(reader))
        rows = 0
        for row in reader:
            row[-1] = f"{nominal + (float(row[-1]) - nominal) * arguments.factor:.6f}"
            writer.writerow(row)
            rows += 1
    print(f"wrote {target}, {rows} drops times {arguments.factor:g}")
