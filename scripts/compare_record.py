# ==============================================================================
# compare_record.py
# Sign-off figures of a run beside the committed record
# ==============================================================================

import argparse
import csv
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, one a level")
parser.add_argument("--record", default="runs/signoff.csv")
arguments = parser.parse_args()

record = {}
with open(arguments.record, newline="") as handle:
    for row in csv.DictReader(handle):
        record[(row["name"], row["figure"])] = float(row["value"])

# Slacks move against 2% of the period, as the record check counts them
print(f"{'level':<14} {'figure':<28} {'record':>14} {'run':>14} {'change':>10}")
failed = False
for folder in arguments.runs:
    report_file = Path(folder) / "report.json"
    if not report_file.is_file():
        print(f"FAIL no report in {folder}")
        failed = True
        continue
    report = json.loads(report_file.read_text())
    name = report["name"]
    figures = report["figures"]
    period = figures.get("period_ns")
    keys = sorted(figure for level, figure in record if level == name)
    if not keys:
        print(f"FAIL {name} has no row in {arguments.record}")
        failed = True
    for figure in keys:
        old = record[(name, figure)]
        if figure not in figures:
            print(f"FAIL {name} {figure} is missing from {report_file}")
            failed = True
            continue
        new = figures[figure]
        if figure.endswith("slack_ns"):
            change = f"{(new - old) / period * 100:+.2f}%T"
        elif old:
            change = f"{(new - old) / abs(old) * 100:+.2f}%"
        else:
            change = "new" if new else "0"
        print(f"{name:<14} {figure:<28} {old:>14.6g} {new:>14.6g} {change:>10}")

sys.exit(1 if failed else 0)
