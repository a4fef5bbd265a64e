# ==============================================================================
# handoff_check.py
# Completeness and readability of the hand-off views
# ==============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

import gds_stream

LEVELS  = ["rake_cluster", "faial_rake"]
CORNERS = ["slow", "typ", "fast"]
MODES   = ["func", "shift"]
SUPPLY  = {"VDD": "POWER", "VSS": "GROUND"}
TIMEOUT = 900
LISTED  = 5

# The SDCs give latencies to four decimals of a ns, as the arrival tables do,
# and the LEF views give antenna areas to four decimals of a um2, as the
# kit's cell LEF does
LATENCY_TOLERANCE = 0.00005
AREA_TOLERANCE    = 0.00005 + 1e-9

failures = []


def verdict(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name:<36} {detail}")
    if not passed:
        failures.append(name)


def expected_files(level):
    files = [f"gds/{level}.gds", f"lef/{level}.lef", f"verilog/{level}.v"]
    files += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
    files += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
    files += [f"sdc/{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return files


def run_tool(command, script, log, suffix=".tcl"):
    """Runs a Tcl or Python script in sta or openroad: its output, or None and the reason."""
    with open(log + suffix, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run(command + [log + suffix], capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIMEOUT} s"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "SCRIPT DONE" not in result.stdout:
        return None, f"exit {result.returncode}, log {log}"
    return result.stdout, ""


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def listing(items):
    return ", ".join(items[:LISTED]) + (", ..." if len(items) > LISTED else "")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Structures are counted from the stream's own records, since KLayout refuses
# a file that defines a name twice and merges a name that two files define
def read_kit(path):
    data = gds_stream.read(path)
    return {structure.name: gds_stream.elements(data, structure) for structure in gds_stream.structures(data)}


def check_gds(level, path, kit):
    try:
        data = gds_stream.read(path)
        found = gds_stream.structures(data)
    except (OSError, gds_stream.StreamError) as error:
        verdict(False, f"gds_{level}_structures", f"unreadable, {error}")
        return
    copies = collections.defaultdict(list)
    for structure in found:
        copies[structure.name].append(structure)
    twice = [f"{name} ({len(copies[name])})" for name in sorted(copies) if len(copies[name]) > 1]
    detail = (f"{len(twice)} of {len(copies)} names defined more than once: {listing(twice)}" if twice
              else f"{len(found)} structures, each name once")
    verdict(not twice, f"gds_{level}_structures", detail)

    if kit is None:
        verdict(False, f"gds_{level}_kit_cells", "the kit's cells are unknown")
        return

    # Each standard cell as the kit defines it, all its copies taken together
    cells = sorted(name for name in copies if name in kit)
    differ = []
    try:
        for name in cells:
            elements = collections.Counter()
            for structure in copies[name]:
                elements += gds_stream.elements(data, structure)
            if elements != kit[name]:
                differ.append(f"{name} {sum(elements.values())} elements against {sum(kit[name].values())}")
    except gds_stream.StreamError as error:
        verdict(False, f"gds_{level}_kit_cells", f"unreadable, {error}")
        return
    if not cells:
        detail = "no cell of the kit"
    elif differ:
        detail = f"{len(differ)} of {len(cells)} differ from the kit: {listing(differ)}"
    else:
        detail = f"all {len(cells)} as the kit defines them"
    verdict(bool(cells) and not differ, f"gds_{level}_kit_cells", detail)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

AREAS = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff"}


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": collections.Counter()}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shapes": collections.Counter(),
                       "gate": [], "diff": [], "unparsed": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] in AREAS and section == "pin":
                if len(words) == 4 and words[2] == "LAYER" and re.fullmatch(r"\d+(\.\d+)?", words[1]):
                    pin[AREAS[words[0]]].append((float(words[1]), words[3]))
                else:
                    pin["unparsed"].append(line.strip())
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if section == "pin":
                    pin["shapes"][layer] += 1
                elif section == "obs":
                    macro["obstructions"][layer] += 1
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    return macro


def check_lef(level, path, database):
    macro = read_lef(path)
    die = database["die"] if database else None
    verdict(macro["name"] == level, f"lef_{level}_macro", f"MACRO {macro['name']}")
    for name, use in SUPPLY.items():
        pin = macro["pins"].get(name)
        present = pin is not None and pin["use"] == use and sum(pin["shapes"].values()) > 0
        detail = f"USE {pin['use']}, {sum(pin['shapes'].values())} shapes" if pin else "missing"
        verdict(present, f"lef_{level}_{name}", detail)
    size = macro["size"]
    same = size is not None and die is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die))
    verdict(same, f"lef_{level}_size", f"SIZE {size}, database die {die}")

    # What the abstract holds on each layer, in the order of its obstructions
    layers = collections.OrderedDict((layer, collections.Counter()) for layer in macro["obstructions"])
    for pin in macro["pins"].values():
        kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
        for layer, count in pin["shapes"].items():
            entry = layers.setdefault(layer, collections.Counter())
            entry[kind] += 1
            entry[f"{kind} shapes"] += count
    for layer, entry in layers.items():
        print(f"NOTE lef {level:<12} {layer:<10} signal pins {entry['signal']:>3} ({entry['signal shapes']} shapes), "
              f"supply pins {entry['supply']} ({entry['supply shapes']} shapes), "
              f"obstructions {macro['obstructions'][layer]}")

    check_antenna(level, macro, database["pins"] if database else None)


# Every signal pin carries antenna areas on its port's layers, an input its
# gate area and an output its diffusion area. An input whose net reaches no
# gate has no gate area to give.
def check_antenna(level, macro, known):
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY.values()}
    problems = []
    quiet = []
    for name, pin in sorted(signals.items()):
        problems += [f"{name} unparsed '{line}'" for line in pin["unparsed"]]
        for kind, keyword in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
            layers = {layer for _, layer in pin[kind]}
            if layers and layers != set(pin["shapes"]):
                problems.append(f"{name} {keyword} on {' '.join(sorted(layers))}, "
                                f"its port on {' '.join(sorted(pin['shapes']))}")
        entry = (known or {}).get(name)
        if pin["direction"] == "INPUT" and not pin["gate"]:
            if entry is not None and entry["gate"] == 0.0:
                quiet.append(name)
            else:
                problems.append(f"input {name} without ANTENNAGATEAREA")
        elif pin["direction"] == "OUTPUT" and not pin["diff"]:
            problems.append(f"output {name} without ANTENNADIFFAREA")
        elif pin["direction"] not in ("INPUT", "OUTPUT") and not (pin["gate"] or pin["diff"]):
            problems.append(f"{(pin['direction'] or 'undirected').lower()} {name} without antenna area")
    problems += [f"supply pin {name} with antenna area" for name, pin in sorted(macro["pins"].items())
                 if name not in signals and (pin["gate"] or pin["diff"] or pin["unparsed"])]

    inputs = [pin for pin in signals.values() if pin["direction"] == "INPUT" and pin["gate"]]
    outputs = [pin for pin in signals.values() if pin["direction"] == "OUTPUT" and pin["diff"]]
    if not signals:
        problems.append("no signal pin")
    if problems:
        detail = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}: {listing(problems)}"
    else:
        detail = (f"{len(inputs)} inputs with gate area, {sum(1 for pin in inputs if pin['diff'])} of them with "
                  f"diffusion, {len(outputs)} outputs with diffusion area")
        if quiet:
            detail += f", {len(quiet)} inputs reach no gate: {listing(quiet)}"
    verdict(not problems, f"lef_{level}_antenna", detail)

    # Each pin's areas against the sums over its net in the database
    name = f"lef_{level}_antenna_values"
    if known is None:
        verdict(False, name, "the database's areas are unknown")
        return
    differ = []
    for pin_name in sorted(set(signals) | set(known)):
        pin = signals.get(pin_name)
        entry = known.get(pin_name)
        if pin is None or entry is None:
            differ.append(f"{pin_name} {'not in the LEF' if pin is None else 'not in the database'}")
            continue
        for kind, keyword in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
            values = sorted({value for value, _ in pin[kind]}) or [0.0]
            if len(values) > 1 or abs(values[0] - entry[kind]) > AREA_TOLERANCE:
                given = " and ".join(f"{value:.4f}" for value in values) if pin[kind] else "none"
                differ.append(f"{pin_name} {keyword} {given} against {entry[kind]:.4f} in the database")
    if not known:
        differ.append("the database holds no signal pin")
    detail = (f"{len(differ)} differ from the database: {listing(differ)}" if differ
              else f"all {len(known)} signal pins as their nets in the database, within rounding")
    verdict(not differ, name, detail)


# The die and, for each signal pin, the gate and diffusion area of every
# master pin on its net. A master pin may give an area on several layers,
# each the area that joins by that layer, so the largest stands for the
# whole pin.
DATABASE_SCRIPT = """
import odb
database = odb.dbDatabase.create()
odb.read_db(database, %r)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"DIE {die.dx() / unit} {die.dy() / unit}")
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    print(f"PIN {bterm.getName()}")
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        gate = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diff = mterm.getDiffArea()
        print(f"TERM {bterm.getName()} {max((area for area, _ in gate), default=0.0)} "
              f"{max((area for area, _ in diff), default=0.0)}")
print("SCRIPT DONE")
"""


def database_facts(level, path, work):
    name = f"lef_{level}_database"
    output, problem = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-python", "-exit"],
                               DATABASE_SCRIPT % path, os.path.join(work, f"database_{level}.log"), ".py")
    match = re.search(r"^DIE (\S+) (\S+)$", output or "", re.M)
    if match is None:
        verdict(False, name, problem or "no die in the log")
        return None
    pins = {}
    try:
        for line in output.splitlines():
            words = line.split()
            if words[:1] == ["PIN"]:
                pins[words[1]] = {"gate": 0.0, "diff": 0.0}
            elif words[:1] == ["TERM"]:
                pins[words[1]]["gate"] += float(words[2])
                pins[words[1]]["diff"] += float(words[3])
    except (IndexError, KeyError, ValueError):
        verdict(False, name, f"unparsed '{line.strip()}'")
        return None
    return {"die": (float(match.group(1)), float(match.group(2))), "pins": pins}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_SCRIPT = """
set path {%s}
read_liberty $path
set library [get_name [lindex [get_libs *] 0]]
set cells [lmap cell [get_lib_cells $library/*] { get_name $cell }]
set names {}
foreach cell [get_lib_cells $library/*] {
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend names [get_name [$members next]] }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
}
puts "LIBRARY $library [llength $cells] [join $cells ,] [join $names ,]"
puts {SCRIPT DONE}
"""


def check_liberty(level, corner, path, ports, work):
    name = f"lib_{level}_{corner}"
    output, problem = run_tool(["sta", "-no_splash", "-threads", "1", "-exit"], LIBERTY_SCRIPT % path,
                               os.path.join(work, f"{name}.log"))
    match = re.search(r"^LIBRARY (\S+) (\d+) (\S*) (\S*)$", output or "", re.M)
    if match is None:
        verdict(False, name, problem or "no library in the log")
        return
    library, count, cells, pins = match.groups()
    supplies = sorted(set(pins.split(",")) & set(SUPPLY))
    pins = set(pins.split(",")) - set(SUPPLY)
    good = (library == f"{level}_{corner}" and count == "1" and cells == level
            and ports is not None and pins == ports)
    detail = f"library {library}, cells {cells}, {len(pins)} signal pins"
    if ports is None:
        detail += ", netlist ports unknown"
    elif pins != ports:
        detail += f" against {len(ports)} netlist ports, {len(pins ^ ports)} names differ"
    else:
        detail += " as the netlist's ports"
    if supplies:
        detail += f", supply pins {' '.join(supplies)}"
    verdict(good, name, detail)


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------

SDC_SCRIPT = """
foreach path {%s} {
  read_liberty $path
}
read_verilog {%s}
link_design %s
puts "PORTS [join [lmap port [get_ports *] { get_full_name $port }] ,]"
puts {SDC BEGIN}
if {[catch { read_sdc {%s} } message]} {
  puts "SDC ERROR $message"
}
puts {SDC END}
puts "CLOCKS [llength [all_clocks]]"
puts {SCRIPT DONE}
"""

# A stand-alone SDC reads no file and names no reference pin
SOURCING = re.compile(r"(^|[;\[{])\s*(source|read_sdc|include)\b|/opt/signoff|at_mean_arrival|mean_clock_arrival"
                      r"|-reference_pin", re.M)


def check_sdc(level, view, path, netlist, libraries, work):
    with open(path) as handle:
        text = "\n".join(line for line in handle.read().split("\n") if not line.lstrip().startswith("#"))
    found = SOURCING.search(text)
    verdict(found is None, f"sdc_{level}_{view}_alone",
            f"sources or calls '{found.group(0).strip()}'" if found else "sources no file")

    script = SDC_SCRIPT % (tcl_list(libraries), netlist, level, path)
    output, problem = run_tool(["sta", "-no_splash", "-threads", "1", "-exit"], script,
                               os.path.join(work, f"sdc_{level}_{view}.log"))
    if output is None:
        verdict(False, f"sdc_{level}_{view}_loads", problem)
        return None
    body = output.split("SDC BEGIN", 1)[-1].split("SDC END", 1)[0]
    problems = [line.strip() for line in body.split("\n") if re.search(r"\b(Error|Warning|ERROR|WARNING)\b", line)]
    clocks = re.search(r"^CLOCKS (\d+)$", output, re.M)
    loaded = not problems and clocks is not None and int(clocks.group(1)) > 0
    detail = problems[0] if problems else f"{clocks.group(1) if clocks else 0} clocks, no error or warning"
    verdict(loaded, f"sdc_{level}_{view}_loads", detail)
    ports = re.search(r"^PORTS (.*)$", output, re.M)
    return set(ports.group(1).split(",")) if ports else None


# Mean register arrival of each clock, from the table of the level, mode
# and corner that the SDC was written from
def read_arrivals(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["clock", "mean_ns"]:
        raise ValueError("no clock and mean_ns columns")
    means = {}
    for line in lines[1:]:
        fields = line.split("\t")
        means[fields[0]] = float(fields[1])
    if not means:
        raise ValueError("no clock")
    return means


LATENCY = re.compile(r"^set_clock_latency\s+(\S+)\s+\[get_clocks\s+\{?([^\s{}\]]+)\}?\]$")


def check_latency(level, mode, corner, path, arrivals):
    name = f"sdc_{level}_{mode}_{corner}_latency"
    table = os.path.join(arrivals, f"{level}_{mode}_{corner}.tsv")
    try:
        means = read_arrivals(table)
    except (OSError, ValueError, IndexError) as error:
        verdict(False, name, f"arrivals {table}: {error}")
        return

    latencies = collections.defaultdict(list)
    problems = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("set_clock_latency"):
                continue
            match = LATENCY.match(line)
            try:
                latencies[match.group(2)].append(float(match.group(1)))
            except (AttributeError, ValueError):
                problems.append(f"unparsed '{line}'")

    found = []
    for clock, mean in sorted(means.items()):
        values = latencies.pop(f"{clock}_reference", [])
        if len(values) != 1:
            problems.append(f"{clock}_reference has {len(values)} latencies")
        elif abs(values[0] - mean) > LATENCY_TOLERANCE:
            problems.append(f"{clock}_reference {values[0]:.4f} ns against the {corner} mean arrival {mean:.4f} ns")
        else:
            found.append(f"{clock}_reference {values[0]:.4f} ns")
    problems += [f"{clock} has a latency but no measured arrival" for clock in sorted(latencies)]
    detail = problems[0] if problems else f"{', '.join(found)}, as measured at the {corner} corner"
    verdict(not problems, name, detail)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--database", nargs="+", required=True, metavar="LEVEL=ODB")
    parser.add_argument("--libraries", nargs="+", required=True,
                        help="cell and memory Liberty files that the netlists need")
    parser.add_argument("--arrivals", required=True,
                        help="the folder of the reference arrival tables that the SDCs were written from")
    parser.add_argument("--kit-gds", required=True, help="the kit's standard cell GDS")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    databases = dict(item.split("=", 1) for item in args.database)
    root = args.handoff

    expected = [name for level in LEVELS for name in expected_files(level)]
    for name in expected:
        path = os.path.join(root, name)
        size = os.path.getsize(path) if os.path.isfile(path) else -1
        if size <= 0:
            verdict(False, f"file_{name}", "missing" if size < 0 else "empty")
    if not failures:
        verdict(True, "files", f"all {len(expected)} present and not empty")

    try:
        kit = read_kit(args.kit_gds)
    except (OSError, gds_stream.StreamError) as error:
        verdict(False, "gds_kit", f"{args.kit_gds} unreadable, {error}")
        kit = None
    for level in LEVELS:
        path = os.path.join(root, "gds", f"{level}.gds")
        if os.path.isfile(path):
            check_gds(level, path, kit)

    for level in LEVELS:
        path = os.path.join(root, "lef", f"{level}.lef")
        if os.path.isfile(path):
            check_lef(level, path, database_facts(level, databases[level], args.work))

    for level in LEVELS:
        netlist = os.path.join(root, "verilog", f"{level}.v")
        libraries = list(args.libraries)
        if level != LEVELS[0]:
            libraries.append(os.path.join(root, "lib", f"{LEVELS[0]}_slow.lib"))
        ports = None
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(root, "sdc", f"{level}_{mode}_{corner}.sdc")
                if not os.path.isfile(path):
                    continue
                check_latency(level, mode, corner, path, args.arrivals)
                if os.path.isfile(netlist):
                    ports = check_sdc(level, f"{mode}_{corner}", path, netlist, libraries, args.work) or ports
        for corner in CORNERS:
            path = os.path.join(root, "lib", f"{level}_{corner}.lib")
            if os.path.isfile(path):
                check_liberty(level, corner, path, ports, args.work)

    count = len(failures)
    print(f"handoff_check {'FAIL' if count else 'PASS'} {root}, {count} failures")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
