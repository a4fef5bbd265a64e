# ==============================================================================
# def_route_diff.py
# Placement and wiring changes between two routed DEFs
# ==============================================================================

import argparse
import collections
import os
import re
import sys

LISTED       = 10
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"FAIL def_route_diff {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def sections(path):
    """Statements of each section, keyed by section name, as token lists."""
    found = {}
    current = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and len(words) > 1:
                    current = words[0]
                    found[current] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if statement and statement[-1] == ";":
                found[current].append(statement[1:-1] if statement[0] == "-" else statement[:-1])
                statement = []
    return found


def by_name(statements):
    return {words[0]: words for words in statements}


def via_layers(tech_lef, via_statements):
    """Cut layer of every via, from the technology LEF and the DEF's VIAS."""
    cuts = {}
    cut_layers = set()
    block = None
    kind = None
    with open(tech_lef) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0].upper() in ("LAYER", "VIA") and block is None:
                kind, block = words[0].upper(), words[1]
            elif len(words) >= 3 and words[0].upper() == "VIA" and words[2] == "DEFAULT" and block is None:
                kind, block = "VIA", words[1]
            elif block and words[:2] == ["END", block]:
                block = None
            elif kind == "LAYER" and block and words[:2] == ["TYPE", "CUT"]:
                cut_layers.add(block)
            elif kind == "VIA" and block and words[:1] == ["LAYER"] and words[1] in cut_layers:
                cuts[block] = words[1]
    for words in via_statements:
        if "LAYERS" in words:
            cuts[words[0]] = words[words.index("LAYERS") + 2]
        else:
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] in cut_layers:
                    cuts[words[0]] = words[index + 1]
    return cuts


# ------------------------------------------------------------------------------
# Net wiring
# ------------------------------------------------------------------------------

def connections(words):
    pins = []
    index = 1
    while index < len(words) and words[index] == "(":
        pins.append(f"{words[index + 1]}/{words[index + 2]}")
        index += 4
    return sorted(pins)


def wiring(words, cuts):
    """Wires, vias and patches of a net, each as a hashable item."""
    items = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index > 0:
            index += 1
            layer = words[index]
            index += 1
            point = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    values = []
                    index += 1
                    while words[index] != ")":
                        values.append(words[index])
                        index += 1
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = values[2] if len(values) > 2 else ""
                    if point is not None:
                        start, end = sorted([point, (x, y)])
                        items.append(("wire", layer, start, end, extension))
                    point = (x, y)
                elif word == "RECT":
                    box = tuple(int(value) for value in words[index + 2:index + 6])
                    items.append(("patch", layer, point, box))
                    index += 6
                elif word in ("MASK", "TAPERRULE", "STYLE"):
                    index += 2
                    continue
                elif word in ORIENTATIONS or word == "TAPER":
                    pass
                else:
                    cut = cuts.get(word)
                    if cut is None:
                        fail(f"via {word} of a net is defined in neither the LEF nor the DEF")
                    items.append(("via", cut, point, word))
                index += 1
        else:
            index += 1
    return collections.Counter(items)


def layer_of(item):
    return item[1]


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Placement and wiring changes between two routed DEFs")
parser.add_argument("--before", required=True, help="DEF of the release")
parser.add_argument("--after", required=True, help="DEF of the ECO")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--listed", type=int, default=LISTED, help="objects listed by name")
parser.add_argument("--patch", help="patch whose release lines name nets that it routes again")
arguments = parser.parse_args()

# Nets that the patch releases keep their pins and may take new wiring
released = set()
if arguments.patch:
    if not os.path.isfile(arguments.patch):
        fail(f"{arguments.patch} not found")
    for line in open(arguments.patch):
        words = line.split()
        if len(words) == 2 and words[0] == "release":
            released.add(words[1].strip("{}").replace("[", "\\[").replace("]", "\\]"))

for path in (arguments.before, arguments.after, arguments.tech_lef):
    if not os.path.isfile(path):
        fail(f"{path} not found")

before = sections(arguments.before)
after = sections(arguments.after)
for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
    for label, found in (("before", before), ("after", after)):
        if not found.get(name):
            fail(f"no {name} in the {label} DEF")

print(f"before    {arguments.before}")
print(f"after     {arguments.after}")

failures = []

# ------------------------------------------------------------------------------
# Cells, ports and supplies
# ------------------------------------------------------------------------------

# Each of these must stay as it was, statement for statement
for name, label in (("COMPONENTS", "cells"), ("PINS", "ports"), ("SPECIALNETS", "supply nets")):
    old = by_name(before[name])
    new = by_name(after[name])
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    moved = sorted(key for key in set(old) & set(new) if old[key] != new[key])
    fills = sum(1 for words in old.values() if len(words) > 1 and words[1].startswith("sg13g2_fill"))
    detail = f"{len(old)} before, {len(added)} added, {len(removed)} removed, {len(moved)} changed"
    if name == "COMPONENTS":
        detail += f", {fills} of them fill cells"
    print(f"{label:<12} {detail}")
    for key in (added + removed + moved)[:arguments.listed]:
        print(f"  {label} changed: {key}")
    if added or removed or moved:
        failures.append(f"{label} changed")

# ------------------------------------------------------------------------------
# Signal nets
# ------------------------------------------------------------------------------

cuts = via_layers(arguments.tech_lef, before.get("VIAS", []) + after.get("VIAS", []))
old_nets = by_name(before["NETS"])
new_nets = by_name(after["NETS"])

patched = sorted(name for name in new_nets
                 if name not in old_nets or connections(old_nets[name]) != connections(new_nets[name]))
removed = sorted(set(old_nets) - set(new_nets))
moved = sorted(name for name in set(old_nets) & set(new_nets)
               if name not in patched and name not in released and old_nets[name] != new_nets[name])
rerouted = sorted(name for name in released if name in new_nets and old_nets.get(name) != new_nets[name])
unknown = sorted(name for name in released if name not in old_nets)
if unknown:
    fail(f"the patch releases nets that the release DEF lacks: {', '.join(unknown)}")

def changes(names):
    added = collections.Counter()
    removed = collections.Counter()
    for name in names:
        old_items = wiring(old_nets.get(name, []), cuts)
        new_items = wiring(new_nets[name], cuts)
        added.update(new_items - old_items)
        removed.update(old_items - new_items)
    return added, removed


added_items, removed_items = changes(patched + rerouted)
moved_added, moved_removed = changes(moved)

print(f"nets         {len(old_nets)} before, {len(patched)} with new pins or new, "
      f"{len(removed)} removed, {len(moved)} other nets with changed wiring")
for name in patched[:arguments.listed]:
    print(f"  patched net: {name}")
for name in rerouted:
    print(f"  released net routed again: {name}")
for name in moved[:arguments.listed]:
    print(f"  held net moved: {name}")
if moved:
    failures.append(f"{len(moved)} nets outside the patch changed their wiring")
if removed:
    failures.append(f"{len(removed)} nets removed")

# Counts per layer of the patched nets' wiring, kind by kind, and of the
# nets outside the patch that moved
def count(items, layer, kind):
    return sum(number for item, number in items.items() if layer_of(item) == layer and item[0] == kind)


print("")
print(f"{'layer':<10} {'kind':<6} {'added':>7} {'removed':>8} {'moved, added':>13} {'moved, removed':>15}")
layers = sorted({(layer_of(item), item[0])
                 for items in (added_items, removed_items, moved_added, moved_removed) for item in items})
for layer, kind in layers:
    print(f"{layer:<10} {kind:<6} {count(added_items, layer, kind):>7} {count(removed_items, layer, kind):>8} "
          f"{count(moved_added, layer, kind):>13} {count(moved_removed, layer, kind):>15}")
print("")

if failures:
    fail(", ".join(failures))
print(f"PASS def_route_diff {len(patched)} patched and {len(rerouted)} released nets rewired on {len({layer for layer, kind in layers})} layers, "
      f"every other net, cell, port and supply shape unchanged")
