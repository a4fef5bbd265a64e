# ==============================================================================
# break_clock_tree.py
# Parasitics and netlists broken on purpose for the flat checks
# ==============================================================================

import argparse
import pathlib
import re
import sys

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)

    spef = kinds.add_parser("spef", help="a copy of every CORNER.spef in a directory")
    spef.add_argument("source", type=pathlib.Path)
    spef.add_argument("target", type=pathlib.Path)
    spef.add_argument("--clock-nets", default="",
                      help="the largest net that matches has its resistance scaled")
    spef.add_argument("--factor", type=float, default=1000.0)
    spef.add_argument("--drop-nets", default="",
                      help="the first net that matches has its parasitics left out")

    netlist = kinds.add_parser("netlist", help="a copy of a netlist with clock gates bypassed")
    netlist.add_argument("source", type=pathlib.Path)
    netlist.add_argument("target", type=pathlib.Path)
    netlist.add_argument("--gates", required=True,
                         help="clock gate instances whose loads take the gate's input clock")

    arguments = parser.parse_args()
    if arguments.kind == "spef":
        break_parasitics(arguments)
    else:
        bypass_gates(arguments)


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def break_parasitics(arguments):
    if not arguments.clock_nets and not arguments.drop_nets:
        sys.exit("name --clock-nets, --drop-nets or both")
    sources = sorted(arguments.source.glob("*.spef"))
    if not sources:
        sys.exit(f"no SPEF in {arguments.source}")
    arguments.target.mkdir(parents=True, exist_ok=True)
    for source in sources:
        target = arguments.target / source.name
        changes = rewrite_parasitics(source, target, arguments)
        print(f"{target}: {', '.join(changes)}")


def rewrite_parasitics(source, target, arguments):
    lines = source.read_text().splitlines(keepends=True)

    # Name map
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
            names[fields[0]] = fields[1].replace("\\", "")

    # Largest matching clock net by total capacitance
    nets = [line.split() for line in lines if line.startswith("*D_NET")]
    clock, dropped, changes = None, None, []
    if arguments.clock_nets:
        clocks = [fields for fields in nets if re.search(arguments.clock_nets, names.get(fields[1], fields[1]))]
        if not clocks:
            sys.exit(f"{source}: no net matches {arguments.clock_nets}")
        clock = max(clocks, key=lambda fields: float(fields[2]))[1]
        changes.append(f"resistance of {names.get(clock, clock)} times {arguments.factor:g}")

    if arguments.drop_nets:
        matches = [fields[1] for fields in nets if re.search(arguments.drop_nets, names.get(fields[1], fields[1]))]
        if not matches:
            sys.exit(f"{source}: no net matches {arguments.drop_nets}")
        dropped = matches[0]
        changes.append(f"{names.get(dropped, dropped)} left out")

    output = []
    current, section = None, None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            current, section = fields[1], None
        if dropped is not None and current == dropped:
            if fields[:1] == ["*END"]:
                current = None
            continue
        if fields[:1] and fields[0].startswith("*") and not re.fullmatch(r"\*\d+(:\S+)?", fields[0]):
            section = fields[0]
        elif clock is not None and current == clock and section == "*RES" and len(fields) >= 4:
            fields[3] = f"{float(fields[3]) * arguments.factor:g}"
            line = " ".join(fields) + "\n"
        if fields[:1] == ["*END"]:
            current, section = None, None
        output.append(line)
    target.write_text("".join(output))
    return changes


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# One instance: master, name (an escaped name ends at a space), connections
INSTANCE   = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def bypass_gates(arguments):
    text = arguments.source.read_text()

    # Each matching gate's output net, and the clock at its input
    bypass = {}
    for instance in INSTANCE.finditer(text):
        master, name, body = instance.group(1), instance.group(2).strip().lstrip("\\"), instance.group(3)
        if master in GATE_CELLS and re.search(arguments.gates, name):
            pins = dict(CONNECTION.findall(body))
            bypass[pins["GCLK"]] = pins["CLK"]
    if not bypass:
        sys.exit(f"{arguments.source}: no clock gate matches {arguments.gates}")

    # Every load of a gate's output moves to the gate's input clock
    moved = 0

    def reconnect(instance):
        nonlocal moved
        if instance.group(1) in GATE_CELLS:
            return instance.group(0)

        def swap(connection):
            nonlocal moved
            net = connection.group(2)
            if net not in bypass:
                return connection.group(0)
            moved += 1
            clock = bypass[net]
            ending = " " if clock.startswith("\\") else ""
            return f".{connection.group(1)}({clock}{ending})"

        return CONNECTION.sub(swap, instance.group(0))

    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(INSTANCE.sub(reconnect, text))
    print(f"{arguments.target}: {len(bypass)} clock gates bypassed, {moved} loads moved to their input clock")


if __name__ == "__main__":
    main()
