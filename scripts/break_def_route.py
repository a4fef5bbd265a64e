# ==============================================================================
# break_def_route.py
# DEF copy with one held wire and one fill cell moved
# ==============================================================================

import argparse
import re
import sys

# One site in x, in DEF units
SHIFT = 480

parser = argparse.ArgumentParser(description="Copy of a DEF with a net outside the patch and a fill cell moved")
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--net", required=True, help="net whose first routed point moves")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")
net_moved = fill_moved = False
in_net = False
for number, line in enumerate(lines):
    words = line.split()
    if not fill_moved and len(words) > 2 and words[0] == "-" and words[2].startswith("sg13g2_fill"):
        match = re.search(r"\( (\d+) (\d+) \)", line)
        if match:
            lines[number] = line.replace(match.group(0), f"( {int(match.group(1)) + SHIFT} {match.group(2)} )", 1)
            print(f"moved     fill cell {words[1]} by {SHIFT} in x")
            fill_moved = True
    if words[:2] == ["-", arguments.net]:
        in_net = True
    if in_net and "+ ROUTED" in line:
        match = re.search(r"\( (\d+) (\d+) \)", line)
        lines[number] = line.replace(match.group(0), f"( {int(match.group(1)) + SHIFT} {match.group(2)} )", 1)
        print(f"moved     first point of net {arguments.net} by {SHIFT} in x")
        net_moved = True
        in_net = False

if not (net_moved and fill_moved):
    print(f"net {arguments.net} or a fill cell not found in {arguments.source}")
    sys.exit(1)
open(arguments.out, "w").write("\n".join(lines))
