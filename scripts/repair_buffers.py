# ==============================================================================
# repair_buffers.py
# Repair buffers of the top and the nets they serve
# ==============================================================================

import argparse
import os
import re
import statistics
import sys
import traceback
import warnings
from collections import Counter, defaultdict

import odb

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

PARTITION_MASTER = "rake_cluster"
MAX_WIRE_LENGTH  = 400.0
LISTED           = 15
SIGNALS_LISTED   = 6

# Kinds by the last part of the instance name, first match wins. A name of
# the flow's form that no kind knows falls to other, so that a new prefix
# shows up in the table instead of among the logic.
KINDS = [
    ("wire",             r"wire\d+",                       "long wire, repair_design"),
    ("max_length",       r"max_length\d+",                 "wire length bound, repair_design"),
    ("split",            r"split\d+",                      "load split, repair_timing"),
    ("rebuffer",         r"rebuffer\d+",                   "rebuffering, repair_timing"),
    ("hold",             r"hold\d+",                       "hold repair"),
    ("place",            r"place\d+",                      "timing-driven global placement"),
    ("fanout",           r"fanout\d+",                     "fanout, repair_design"),
    ("load_slew",        r"load_slew\d+",                  "slew and load, repair_design"),
    ("input_port",       r"input\d+|scan_in_buffer_\d+",   "top input ports"),
    ("output_port",      r"output\d+|scan_out_buffer_\d+", "top output ports"),
    ("partition_output", r"u_cluster\d+_output_buffer\d*", "partition outputs, global route hook"),
    ("clock_tree",       r"clkbuf_.*|clkload\d+|clk_pad_\w+_buffer_\d+|clk_bb_\w+_buffer",
                                                           "clock tree, trunk and padding"),
    ("other",            r"[A-Za-z][A-Za-z_]*\d+",         "flow-style name of no known kind"),
]
KIND_PATTERNS = [(kind, re.compile(pattern + "$")) for kind, pattern, _ in KINDS]

TAP_TYPES   = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
LONG_WIRE   = {"wire", "max_length"}
TRANSPARENT = {kind for kind, _, _ in KINDS} - {"clock_tree", "other"}

TSV_HEADER = ["driver_unit", "load_units", "nets", "nets_over_bound", "long_wire_buffers",
              "flow_buffers", "um_per_buffer", "longest_um", "median_um", "longest_route", "signals"]


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

def name_parts(name):
    return re.split(r"(?<!\\)/", name)


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"(\\?\[\d+\\?\])+$", "", name)


def kind_of(inst):
    leaf = name_parts(inst.getName())[-1]
    for kind, pattern in KIND_PATTERNS:
        if pattern.match(leaf):
            return kind
    return None


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

def signal_terms(master, io_type):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == io_type]


def is_tie(master):
    return not signal_terms(master, "INPUT") and len(signal_terms(master, "OUTPUT")) == 1


def classify(block):
    units = block.getDbUnitsPerMicron()
    classes = defaultdict(lambda: [0, 0.0])
    kinds = defaultdict(lambda: [0, 0.0])
    kind_by_inst = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / units / units
        cell_type = master.getType()
        if cell_type.startswith("CORE_SPACER"):
            group = "fill"
        elif cell_type in TAP_TYPES or "tap" in master.getName():
            group = "tap"
        elif cell_type == "CORE_ANTENNACELL":
            group = "antenna diodes"
        elif name_parts(inst.getName())[0].startswith("spare_"):
            group = "spares and their ties"
        elif is_tie(master):
            group = "other ties"
        else:
            group = "function"
            kind = kind_of(inst) or "logic"
            kinds[kind][0] += 1
            kinds[kind][1] += area
            kind_by_inst[inst.getName()] = kind
        classes[group][0] += 1
        classes[group][1] += area
    return classes, kinds, kind_by_inst


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

# A flow buffer is passed through when it has one input and one output, so
# that each long-wire buffer leads back to the driver of its logical net
def through(inst, kind_by_inst):
    if kind_by_inst.get(inst.getName()) not in TRANSPARENT:
        return None
    inputs, outputs = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        if iterm.getIoType() == "INPUT":
            inputs.append(iterm.getNet())
        elif iterm.getIoType() == "OUTPUT":
            outputs.append(iterm.getNet())
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) != 1:
        raise ReportError(f"net {plain(net.getName())} has {len(drivers)} drivers")
    return drivers[0]


def loads_of(net):
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads


def position(term):
    if isinstance(term, odb.dbITerm):
        found, x, y = term.getAvgXY()
        if found:
            return x, y
        box = term.getInst().getBBox()
    else:
        box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# A pin's unit is the first hierarchy level of its instance. A partition
# pin or a top port goes by its bus, and a cell outside any unit by top.
def unit_of(term, partition_master):
    if isinstance(term, odb.dbBTerm):
        return "port " + plain(bus(term.getName()))
    inst = term.getInst()
    if inst.getMaster().getName() == partition_master:
        return plain(inst.getName()) + "/" + plain(bus(term.getMTerm().getName()))
    parts = name_parts(inst.getName())
    return plain(parts[0]) if len(parts) > 1 else "top"


# A net that repair renamed goes by its driver's pin
def signal_of(net, driver):
    name = net.getName()
    if re.match(r"(.*/)?net\d+$", name) and isinstance(driver, odb.dbITerm):
        name = driver.getInst().getName() + "/" + driver.getMTerm().getName()
    return plain(name)


def trace(block, kind_by_inst, partition_master):
    passing = {}
    for inst in block.getInsts():
        if inst.getName() in kind_by_inst:
            ends = through(inst, kind_by_inst)
            if ends:
                passing[inst.getName()] = ends

    roots = {}
    for name, kind in kind_by_inst.items():
        if kind not in LONG_WIRE:
            continue
        if name not in passing:
            raise ReportError(f"long-wire buffer {plain(name)} is not a one-input buffer")
        net = passing[name][0]
        seen = set()
        while True:
            driver = driver_of(net)
            upstream = driver.getInst().getName() if isinstance(driver, odb.dbITerm) else None
            if upstream not in passing or upstream in seen:
                break
            seen.add(upstream)
            net = passing[upstream][0]
        roots[net.getName()] = (net, driver)

    chains = []
    for net, driver in roots.values():
        buffers = Counter()
        ends = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current.getName() in visited:
                continue
            visited.add(current.getName())
            for load in loads_of(current):
                name = load.getInst().getName() if isinstance(load, odb.dbITerm) else None
                if name is not None and load.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                    continue
                if name in passing:
                    buffers[kind_by_inst[name]] += 1
                    pending.append(passing[name][1])
                else:
                    ends.append(load)
        if not ends:
            raise ReportError(f"net {plain(net.getName())} reaches no load through its buffers")
        start = position(driver)
        reach = [(abs(x - start[0]) + abs(y - start[1]), load)
                 for load, (x, y) in ((load, position(load)) for load in ends)]
        length, farthest = max(reach, key=lambda item: item[0])
        chains.append({
            "signal":    signal_of(net, driver),
            "driver":    unit_of(driver, partition_master),
            "loads":     tuple(sorted({unit_of(load, partition_master) for load in ends})),
            "far_unit":  unit_of(farthest, partition_master),
            "start":     start,
            "end":       position(farthest),
            "length":    length,
            "long_wire": sum(buffers[kind] for kind in LONG_WIRE),
            "buffers":   sum(buffers.values()),
        })
    return chains


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

def signals(names):
    buses = defaultdict(list)
    for name in names:
        buses[bus(name)].append(name)
    listed = [f"{base}[*] ({len(members)})" if len(members) > 1 else members[0]
              for base, members in sorted(buses.items(), key=lambda item: (-len(item[1]), item[0]))]
    extra = len(listed) - SIGNALS_LISTED
    return ", ".join(listed[:SIGNALS_LISTED]) + (f", {extra} more" if extra > 0 else "")


def compass(start, end, units):
    dx = (end[0] - start[0]) / units
    dy = (end[1] - start[1]) / units
    return (f"{abs(dx):.0f} um {'east' if dx >= 0 else 'west'}, "
            f"{abs(dy):.0f} um {'north' if dy >= 0 else 'south'}")


def group(chains, units, bound):
    grouped = defaultdict(list)
    for chain in chains:
        grouped[(chain["driver"], chain["loads"])].append(chain)

    rows = []
    for (driver, loads), members in grouped.items():
        lengths = [chain["length"] / units for chain in members]
        longest = max(members, key=lambda chain: chain["length"])
        start, end = longest["start"], longest["end"]
        route = (f"{driver} ({start[0] / units:.0f}, {start[1] / units:.0f}) to {longest['far_unit']} "
                 f"({end[0] / units:.0f}, {end[1] / units:.0f}), {compass(start, end, units)}")
        long_wire = sum(chain["long_wire"] for chain in members)
        rows.append({
            "driver_unit":       driver,
            "load_units":        ", ".join(loads),
            "nets":              len(members),
            "nets_over_bound":   sum(1 for length in lengths if length > bound),
            "long_wire_buffers": long_wire,
            "flow_buffers":      sum(chain["buffers"] for chain in members),
            "um_per_buffer":     f"{sum(lengths) / long_wire:.0f}" if long_wire else "n/a",
            "longest_um":        f"{max(lengths):.0f}",
            "median_um":         f"{statistics.median(lengths):.0f}",
            "longest_route":     route,
            "signals":           signals([chain["signal"] for chain in members]),
        })
    rows.sort(key=lambda row: (-row["long_wire_buffers"], -float(row["longest_um"]), row["driver_unit"]))
    return rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(arguments):
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise ReportError(f"{arguments.odb} holds no block")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    classes, kinds, kind_by_inst = classify(block)
    if not kinds:
        raise ReportError(f"{arguments.odb} holds no placed standard cell of the function")
    chains = trace(block, kind_by_inst, arguments.partition_master)
    rows = group(chains, units, arguments.max_wire_length)
    long_wire = sum(kinds[kind][0] for kind in LONG_WIRE if kind in kinds)
    traced = sum(chain["long_wire"] for chain in chains)
    if traced != long_wire:
        raise ReportError(f"{traced} of {long_wire} long-wire buffers traced to a net")

    with open(arguments.table, "w") as table:
        table.write("\t".join(TSV_HEADER) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in TSV_HEADER) + "\n")

    with open(arguments.kinds, "w") as table:
        table.write("kind\tcells\tarea_um2\tsource\n")
        for kind, _, source in KINDS + [("logic", None, "synthesis and RTL cells")]:
            count, area = kinds.get(kind, (0, 0.0))
            table.write(f"{kind}\t{count}\t{area:.1f}\t{source}\n")

    total = [sum(value[0] for value in classes.values()), sum(value[1] for value in classes.values())]
    placed = [total[0] - classes["fill"][0], total[1] - classes["fill"][1]]

    print(f"layout  {arguments.odb}, block {block.getName()}")
    print()
    print(f"{'standard cells':<28} {'cells':>9} {'area um2':>12}")
    print(f"{'all':<28} {total[0]:>9,} {total[1]:>12,.0f}")
    for name in ("fill", "tap", "antenna diodes", "spares and their ties", "other ties"):
        print(f"{'  ' + name:<28} {classes[name][0]:>9,} {classes[name][1]:>12,.0f}")
    print(f"{'without these, function':<28} {classes['function'][0]:>9,} {classes['function'][1]:>12,.0f}")
    print(f"{'placed, all but fill':<28} {placed[0]:>9,} {placed[1]:>12,.0f}")
    print()
    print(f"{'kind':<18} {'cells':>7} {'area um2':>10}  source")
    for kind, _, source in KINDS + [("logic", None, "synthesis and RTL cells")]:
        count, area = kinds.get(kind, (0, 0.0))
        print(f"{kind:<18} {count:>7,} {area:>10,.0f}  {source}")
    print()

    over = sum(row["nets_over_bound"] for row in rows)
    print(f"{'long-wire buffers':<18} {'nets':>5} {'over':>5} {'longest':>8}  driver unit to load units")
    for row in rows[:arguments.listed]:
        print(f"{row['long_wire_buffers']:>18,} {row['nets']:>5} {row['nets_over_bound']:>5} "
              f"{row['longest_um']:>5} um  {row['driver_unit']} to {row['load_units']}")
    print()
    print(f"repair_buffers {block.getName()}: {long_wire:,} long-wire buffers on {len(chains):,} nets "
          f"in {len(rows)} groups, {over:,} nets over {arguments.max_wire_length:g} um, "
          f"table {arguments.table}")


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Repair buffers of the top and the nets they serve")
parser.add_argument("--odb", required=True, help="database of the top")
parser.add_argument("--table", required=True, help="TSV of the long-wire groups")
parser.add_argument("--kinds", required=True, help="TSV of the cell kinds")
parser.add_argument("--partition-master", default=PARTITION_MASTER)
parser.add_argument("--max-wire-length", type=float, default=MAX_WIRE_LENGTH, help="repair bound in um")
parser.add_argument("--listed", type=int, default=LISTED, help="groups printed")
arguments = parser.parse_args()

# read_db aborts the whole process on a damaged file, so the report runs in
# a forked child and an abort becomes a FAIL line here. The child uses only
# its own thread, so OpenROAD's idle worker threads are no hazard to it.
if not os.path.isfile(arguments.odb):
    print(f"FAIL repair_buffers {arguments.odb} not found")
    sys.exit(1)
sys.stdout.flush()
with warnings.catch_warnings():
    warnings.simplefilter("ignore", DeprecationWarning)
    child = os.fork()
if child == 0:
    try:
        report(arguments)
        status = 0
    except (ReportError, OSError) as error:
        print(f"FAIL repair_buffers {error}")
        status = 1
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL repair_buffers {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
_, status = os.waitpid(child, 0)
if os.WIFSIGNALED(status):
    print(f"FAIL repair_buffers {arguments.odb} cannot be read, openroad stopped on signal "
          f"{os.WTERMSIG(status)}")
    sys.exit(1)
sys.exit(os.WEXITSTATUS(status))
