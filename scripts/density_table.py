# ==============================================================================
# density_table.py
# Kit density rules against a density sign-off run
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import sys
import textwrap
import xml.etree.ElementTree as xml

# ------------------------------------------------------------------------------
# Kit density rules
# ------------------------------------------------------------------------------

# Name, layer, extent, bound and the key of its value in the kit's rule
# tables. A global rule holds over the whole die, a window rule in every
# window of the deck's grid, and a plate rule in every metal plate wider than
# the plate size.
RULES = [
    ("AFil.g",  "Activ",   "global", "min", "AFil_g"),
    ("AFil.g1", "Activ",   "global", "max", "AFil_g1"),
    ("AFil.g2", "Activ",   "window", "min", "AFil_g2"),
    ("AFil.g3", "Activ",   "window", "max", "AFil_g3"),
    ("GFil.g",  "GatPoly", "global", "min", "GFil_g"),
    ("M1.j",    "Metal1",  "global", "min", "M1_j"),
    ("M1.k",    "Metal1",  "global", "max", "M1_k"),
]
for metal in range(2, 6):
    RULES += [(f"M{metal}.j", f"Metal{metal}", "global", "min", "Mn_j"),
              (f"M{metal}.k", f"Metal{metal}", "global", "max", "Mn_k")]
for metal in range(1, 6):
    RULES += [(f"M{metal}Fil.h", f"Metal{metal}", "window", "min", "MFil_h"),
              (f"M{metal}Fil.k", f"Metal{metal}", "window", "max", "MFil_k")]
RULES += [
    ("TM1.c", "TopMetal1", "global", "min", "TM1_c"),
    ("TM1.d", "TopMetal1", "global", "max", "TM1_d"),
    ("TM2.c", "TopMetal2", "global", "min", "TM2_c"),
    ("TM2.d", "TopMetal2", "global", "max", "TM2_d"),
    ("LBE.i", "LBE",       "global", "max", "LBE_i"),
]
for short, layer in [("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"), ("M5", "Metal5"),
                     ("TM1", "TopMetal1"), ("TM2", "TopMetal2")]:
    RULES.append((f"Slt.i_{short}", layer, "plate", "min", "Slt_i"))

SIZE_KEYS = {"AFil": "AFil_g_w", "M": "MFil_h_w", "Slt": "Slt_i_w"}
LAYERS    = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

BEGIN_MARK = ".. Start of the tables that scripts/density_table.py generates, run as"
END_MARK   = ".. End of the tables that scripts/density_table.py generates"
WRAP       = 78

# Printed figures carry two decimals in the log and three in the markers
LOG_TOLERANCE    = 0.01
MARKER_TOLERANCE = 0.0005


class ReportError(Exception):
    pass


def rule_size(name):
    prefix = "Slt" if name.startswith("Slt") else "AFil" if name.startswith("AFil") else "M"
    return SIZE_KEYS[prefix]


# ------------------------------------------------------------------------------
# Run folder
# ------------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


# The rule tables that the run handed to the deck, the process table over
# the defaults as the deck merges them
def read_limits(command_path):
    words = shlex.split(read_text(command_path).split("&&", 1)[-1])
    switches = dict(words[at + 1].split("=", 1) for at, word in enumerate(words[:-1]) if word == "-rd")
    tables = {}
    for name in ("drc_json_default", "drc_json"):
        if name not in switches:
            raise ReportError(f"{command_path} gives the deck no {name}")
        try:
            tables[name] = json.loads(read_text(switches[name]))["drc_rules"]
        except (ValueError, KeyError) as error:
            raise ReportError(f"{switches[name]} holds no drc_rules: {error}")
    limits = tables["drc_json_default"] | tables["drc_json"]
    for *_, key in RULES:
        if key not in limits:
            raise ReportError(f"the kit's rule tables lack {key}")
    return limits


def read_log(path):
    text     = read_text(path)
    messages = [line.split(" : ", 1)[1] if " : " in line else line for line in text.split("\n")]
    if not any("density table completed" in message for message in messages):
        raise ReportError(f"{path} does not reach the deck's end")

    executed = [match.group(1) for match in map(re.compile(r"^Executing rule (\S+)$").match, messages) if match]
    known    = {rule[0] for rule in RULES}
    if set(executed) - known:
        raise ReportError(f"{path} runs rules unknown here: {', '.join(sorted(set(executed) - known))}")
    if known - set(executed):
        raise ReportError(f"{path} does not run {', '.join(sorted(known - set(executed)))}")

    try:
        start = messages.index(next(message for message in messages if message.strip().startswith("Density Report")))
    except StopIteration:
        raise ReportError(f"{path} has no Density Report section")
    density, bounds, area = {}, {}, None
    for message in messages[start:]:
        match = re.match(r"^Total Area\s*=\s*([\d.]+) um\^2$", message)
        if match:
            area = float(match.group(1))
        match = re.match(r"^(\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]$", message)
        if match:
            density[match.group(1)] = float(match.group(2))
            bounds[match.group(1)] = {side.lower(): float(value)
                                      for side, value in re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3))}
    missing = [layer for layer in LAYERS if layer not in density]
    if area is None or missing:
        raise ReportError(f"the Density Report of {path} lacks {'the total area' if area is None else ', '.join(missing)}")
    return area, density, bounds


def marker_fields(item):
    fields = {}
    for value in item.iterfind("values/value"):
        match = re.match(r"^text: '(\w+)\s*: (.*)'$", (value.text or "").strip())
        if match:
            fields[match.group(1)] = match.group(2).strip()
    return fields


def read_markers(path, limits):
    try:
        root = xml.parse(path).getroot()
    except (OSError, xml.ParseError) as error:
        raise ReportError(f"{path} is no marker database: {error}")
    if root.find("items") is None:
        raise ReportError(f"{path} has no items section")
    by_name = {rule[0]: rule for rule in RULES}
    markers = {rule[0]: [] for rule in RULES}
    seen    = set()
    for item in root.iterfind("items/item"):
        name = (item.findtext("category") or "").strip("'\"")
        if name not in by_name:
            raise ReportError(f"{path} holds a marker of {name or 'no rule'}, which is no density rule")
        _, _, extent, bound, key = by_name[name]
        fields = marker_fields(item)
        place  = fields.get("window_bbox_um") or fields.get("chip_bbox_um") or \
            " ".join(value.text or "" for value in item.iterfind("values/value"))
        if (name, place) in seen:
            continue
        seen.add((name, place))
        if extent == "plate":
            markers[name].append(None)
            continue
        try:
            ratio = float(fields["ratio_percent"])
            limit, side = re.match(r"^([\d.]+) \((min|max)\)$", fields["limit_percent"]).groups()
        except (KeyError, AttributeError, ValueError):
            raise ReportError(f"{path} has a {name} marker without its ratio and limit")
        if side != bound or abs(float(limit) - 100 * limits[key]) > MARKER_TOLERANCE:
            raise ReportError(f"{path} gives {name} the limit {limit}% ({side}), the kit {100 * limits[key]:.3f}% ({bound})")
        markers[name].append(ratio)
    return markers


# The drc check's rule items count the markers that sign-off read
def read_check(path, level_markers):
    try:
        report = json.loads(read_text(path))
        check  = report["checks"]["drc"]
        items  = check["items"]
        top    = report["top"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path} has no drc check: {error}")
    if check.get("status") not in ("pass", "fail"):
        reason = "; ".join(item.get("text", "") for item in items if item.get("status") not in ("pass", "fail"))
        raise ReportError(f"the drc check of {path} did not run to its end ({check.get('status')}): {reason[:300]}")
    if not any(item.get("name") == "deck" and "density" in item.get("text", "") for item in items):
        raise ReportError(f"the drc check of {path} did not run the density deck")

    other = []
    for item in items:
        name = item.get("name", "")
        if not name.startswith("rule/"):
            continue
        rule = name[len("rule/"):]
        if rule not in level_markers:
            other.append(f"{rule}: {item.get('text', '')[:200]}")
            continue
        match = re.match(r"^(\d+) of ", item.get("text", ""))
        if not match or int(match.group(1)) != len(level_markers[rule]):
            raise ReportError(f"{path} counts {item.get('text', '')[:60]} for {rule}, "
                              f"the marker database {len(level_markers[rule])}")
    listed   = {item.get("name") for item in items}
    unlisted = [rule for rule, found in level_markers.items() if found and f"rule/{rule}" not in listed]
    if unlisted:
        raise ReportError(f"{path} lists no item for the markers of {', '.join(unlisted)}")
    return top, other


# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

def percent(value, digits=2):
    return f"{value:.{digits}f}%"


def judge_level(run):
    folder  = os.path.join(run, "drc")
    limits  = read_limits(os.path.join(folder, "density.log.cmd"))
    area, density, bounds = read_log(os.path.join(folder, "density.log"))
    markers = read_markers(os.path.join(folder, "density.lyrdb"), limits)
    top, other = read_check(os.path.join(run, "report.json"), markers)

    rows, over, under = [], [], []
    for name, layer, extent, bound, key in RULES:
        limit = 100 * limits[key]
        found = markers[name]
        if extent == "global":
            logged = bounds[layer].get(bound)
            if logged is None or abs(logged - limit) > LOG_TOLERANCE:
                raise ReportError(f"the log of {run} bounds {layer} by {logged}% ({bound}), the kit {limit:.2f}%")
            broken = density[layer] < limit if bound == "min" else density[layer] > limit
            if abs(density[layer] - limit) > LOG_TOLERANCE and broken != bool(found):
                raise ReportError(f"{run} has {layer} at {density[layer]:.2f}% against {name}, "
                                  f"{bound} {limit:.2f}%, and {len(found)} markers")
            size = "die"
        else:
            size = f"{limits[rule_size(name)]:g}"
            size = f"{size} x {size}" if extent == "window" else f"plates over {size} x {size}"
        figures = [value for value in found if value is not None]
        worst   = (min(figures) if bound == "min" else max(figures)) if figures else None
        rows.append([name, layer, size, f"{bound} {percent(limit)}", percent(density[layer]),
                     str(len(found)), percent(worst, 3) if worst is not None else ""])
        if not found:
            continue
        # A wide plate without slits stays wrong whatever fill the chip adds,
        # so a plate marker counts with the maxima
        entry = f"{name} {layer}: {len(found)} {'marker' if extent != 'window' else 'window'}" + \
                ("s" if len(found) != 1 else "") + (f", worst {percent(worst, 3)}" if worst is not None else "") + \
                f" against {bound} {percent(limit)}"
        (over if bound == "max" or extent == "plate" else under).append(entry)
    return {"top": top, "run": run, "area": area, "rows": rows, "over": over, "under": under, "other": other}


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule   = "  ".join("=" * width for width in widths)
    lines  = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def tables(levels, command):
    lines = [BEGIN_MARK, f"   {command}", ""]
    for level in levels:
        broken = len(level["over"]) + len(level["under"])
        sentence = f"The table gives the density rules of {level['top']} over its die of {level['area']:,.0f} um2 " \
                   f"(run {level['run']}). {broken} of {len(RULES)} rules are broken"
        sentence += f", {len(level['over'])} of them over a maximum." if level["over"] else ", none over a maximum."
        lines += textwrap.wrap(sentence, WRAP) + [""]
        lines += simple_table(["Rule", "Layer", "Window (um)", "Limit", "Global density", "Breaking", "Worst"], level["rows"])
        lines.append("")
    lines.append(END_MARK)
    return lines


# Replaces the lines from the begin mark through the end mark
def update(path, lines):
    text   = read_text(path).split("\n")
    begins = [index for index, line in enumerate(text) if line == BEGIN_MARK]
    ends   = [index for index, line in enumerate(text) if line == END_MARK]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise ReportError(f"{path} needs one line '{BEGIN_MARK}' and one '{END_MARK}' after it")
    text = text[:begins[0]] + lines + text[ends[0] + 1:]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Density rules of the kit against density sign-off runs")
parser.add_argument("runs", nargs="+", help="output folder of a signoff run --only drc with density = true")
parser.add_argument("--update", help="document whose marked density tables are replaced")
arguments = parser.parse_args()

command = "python3 scripts/density_table.py " + " ".join(arguments.runs)
if arguments.update:
    command += f" --update {arguments.update}"

# A run that cannot be read exits with 2, a layout that breaks a maximum
# with 1
try:
    levels = [judge_level(run) for run in arguments.runs]
    lines  = tables(levels, command)
    if arguments.update:
        update(arguments.update, lines)
    else:
        print("\n".join(lines))
except (ReportError, OSError) as error:
    print(f"FAIL density_table {error}", file=sys.stderr)
    sys.exit(2)

failed = False
for level in levels:
    for entry in level["over"]:
        print(f"FAIL density_table {level['top']} {entry}", file=sys.stderr)
        failed = True
    for entry in level["other"]:
        print(f"FAIL density_table {level['top']} DRC rule {entry}", file=sys.stderr)
        failed = True
    for entry in level["under"]:
        print(f"BELOW density_table {level['top']} {entry}", file=sys.stderr)

summary = ", ".join(f"{level['top']} {len(level['over'])} over a maximum and {len(level['under'])} below a minimum"
                    for level in levels)
if failed:
    print(f"density_table FAIL: {summary}", file=sys.stderr)
    sys.exit(1)
if any(level["under"] for level in levels):
    summary += "; the chip's fill must meet the minima"
print(f"density_table PASS: {summary}", file=sys.stderr)
