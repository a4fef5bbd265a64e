# =============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of netlists
# =============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
CORNER = "typ_1p20V_25C"
TOP_MODULE = "faial_rake"
SHIFT_TIMEOUT = 3600
SPARE_NAME = re.compile(r"spare_r[0-9]+_c[0-9]+_\w+")


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise CheckError("%s: unexpected character %r at offset %d" % (path, match.group(), match.start()))
        tokens.append((kind, match.group(), match.start(), match.end()))
    return tokens


def net_name(kind, value):
    # An escaped name that is a plain identifier is that identifier
    if kind == "escaped":
        body = value[1:]
        return body if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body) else value
    return value


def constant_bits(value):
    width, _, digits = value.partition("'")
    base = digits.lstrip("sS")[0].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits.lower()
    elif base == "h":
        bits = "".join(c.lower() * 4 if c.lower() in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else max(len(bits), 32)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Module:

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return [(port, bit) for port in self.ports for bit in self.bits(port)]


class Instance:

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Parser:

    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.position = 0

    def fail(self, message):
        offset = self.tokens[self.position][2] if self.position < len(self.tokens) else -1
        raise CheckError("%s: %s at offset %d" % (self.path, message, offset))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, -1, -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            self.fail("expected %r, found %r" % (value, token[1]))
        self.position += 1
        return token

    def identifier(self):
        kind, value, _, _ = self.take()
        if kind not in ("name", "escaped"):
            self.fail("expected a name, found %r" % value)
        return net_name(kind, value)

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail("expected module")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of %d bits from %d" % (len(left), len(right)))
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail("unexpected %r" % keyword)
        self.take("endmodule")

        for port in module.ports:
            if port not in module.direction:
                raise CheckError("%s: port %s of %s has no direction" % (self.path, port, module.name))

        # Simulators reject a module where a cell and a net share a name
        clashes = sorted(instance.name for instance in module.instances if instance.name in module.nets)
        if clashes:
            raise CheckError("%s: %d cells of %s share their names with nets, first %s" % (
                self.path, len(clashes), module.name, ", ".join(clashes[:4])))
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            module.nets.add(name)
            if span is not None:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameters on instance of %s" % cell)
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            first = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            last = self.tokens[self.position - 1][3] if bits else first
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (first, last)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, msb)]


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError("no netlist %s" % path)
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules(), text


# Cell models written by yosys hold behaviour the ports parser does not
# follow, so only their headers and port declarations are read
def read_model_ports(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\S+?)\s*\(", chunk)
        if not header:
            continue
        module = Module(header.group(1))
        for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", chunk, re.MULTILINE):
            for name in match.group(4).split(","):
                name = name.strip()
                module.ports.append(name)
                module.direction[name] = match.group(1)
                if match.group(2) is not None:
                    module.ranges[name] = (int(match.group(2)), int(match.group(3)))
        modules[module.name] = module
    return modules


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<argument>[^{}()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"]*);)
""", re.VERBOSE | re.DOTALL)


class CellKind:

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.groups = set()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_scan_flop(self):
        return "ff" in self.groups and "SCD" in self.pins and "SCE" in self.pins

    def is_flop(self):
        return "ff" in self.groups

    # Polarity of a one-input cell's output, or None for any other cell
    def follower(self):
        if len(self.inputs()) != 1 or len(self.outputs()) != 1 or self.groups & {"ff", "latch", "statetable"}:
            return None
        pin = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "").strip("()")
        if function == pin:
            return 0
        if function in ("!" + pin, pin + "'", "!(" + pin + ")", "(" + pin + ")'"):
            return 1
        return None

    # Polarity of a scan flop's output
    def flop_output(self, pin):
        function = self.functions.get(pin, "").replace(" ", "").strip("()")
        if self.is_scan_flop() and function in ("IQ", "IQN"):
            return 1 if function == "IQN" else 0
        return None


def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError("no Liberty %s" % path)
    with open(path) as handle:
        text = handle.read()
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.lastgroup == "open":
            group, argument = match.group("group"), match.group("argument").strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cells[argument] = CellKind(argument)
            elif len(stack) >= 3 and stack[1][0] == "cell":
                cells[stack[1][1]].groups.add(group)
        elif match.lastgroup == "close":
            if stack:
                stack.pop()
        elif match.lastgroup == "attribute" and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
            cell = cells[stack[1][1]]
            pin = stack[2][1]
            attribute, value = match.group("key"), match.group("value").strip().strip('"')
            if attribute == "direction":
                cell.pins[pin] = value
            elif attribute == "function":
                cell.functions[pin] = value
    if not cells:
        raise CheckError("%s holds no cells" % path)
    return cells


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# yosys leaves out the integrated clock gates, whose latch it cannot read.
# The latch is open while CLK is low, as latch_posedge_precontrol demands.
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1(CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1(CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError("missing tool %s" % ", ".join(missing))


def run_tool(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        raise CheckError("%s exited with %d, see %s" % (command[0], result.returncode, log))


def write_cell_models(liberty, memories, work):
    cells = os.path.join(work, "cells.v")
    run_tool(["yosys", "-q", "-p",
              "read_liberty -ignore_miss_func %s; opt_clean; write_verilog -noattr %s" % (liberty, cells)],
             os.path.join(work, "cells.log"), 600)
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATE_MODELS)

    # Memory stubs with ports only, since no shift path passes a macro
    paths = [cells]
    if memories:
        stubs = os.path.join(work, "memories.v")
        reads = "; ".join("read_liberty -lib %s" % path for path in memories)
        run_tool(["yosys", "-q", "-p", "%s; write_verilog -noattr -blackboxes %s" % (reads, stubs)],
                 os.path.join(work, "memories.log"), 600)
        paths.append(stubs)
    return paths


# -----------------------------------------------------------------------------
# Flat connectivity
# -----------------------------------------------------------------------------

class Leaf:

    def __init__(self, scope, name, cell, pins):
        self.scope = scope
        self.path = scope + "/" + name if scope else name
        self.cell = cell
        self.pins = pins


class Design:

    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.parent = []
        self.leaves = []
        self.constants = {}
        self.top = modules[top]
        self.ports = {}
        binding = {}
        for port, bit in self.top.port_bits():
            binding[bit] = self.new_net()
            self.ports[bit] = binding[bit]
        self.flatten(self.top, "", binding)

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def constant(self, name):
        if name not in self.constants:
            self.constants[name] = self.new_net()
        return self.constants[name]

    def flatten(self, module, prefix, binding):
        local = dict(binding)

        def net(name):
            if name.startswith("1'b"):
                return self.constant(name)
            if name not in local:
                local[name] = self.new_net()
            return local[name]

        for left, right in module.assigns:
            self.union(net(left), net(right))

        for instance in module.instances:
            path = prefix + "/" + instance.name if prefix else instance.name
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                if child is module:
                    raise CheckError("recursive instance %s of %s" % (path, instance.cell))
                self.flatten(child, path, self.bind(child, instance, path, net))
            elif instance.cell in self.models:
                pins = self.bind(self.models[instance.cell], instance, path, net)
                self.leaves.append(Leaf(prefix, instance.name, instance.cell, pins))
            else:
                raise CheckError("no model for cell %s of %s" % (instance.cell, path))

    def bind(self, child, instance, path, net):
        binding = {}
        for pin, bits in instance.pins.items():
            if pin not in child.direction:
                raise CheckError("%s has no pin %s (instance %s)" % (child.name, pin, path))
            targets = child.bits(pin)
            if bits and len(bits) != len(targets):
                raise CheckError("%s.%s takes %d bits, given %d" % (path, pin, len(targets), len(bits)))
            for target, bit in zip(targets, bits):
                binding[target] = net(bit)
        return binding


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class Chain:

    def __init__(self, index):
        self.index = index
        self.flops = []
        self.scopes = []
        self.inverted = 0
        self.fault = None
        self.result = None

    def name(self):
        return "chain %d" % self.index

    def segments(self, top):
        counts = []
        for scope in self.scopes:
            scope = scope or top
            if counts and counts[-1][0] == scope:
                counts[-1][1] += 1
            else:
                counts.append([scope, 1])
        return ", ".join("%d in %s" % (count, scope) for scope, count in counts)


def trace_chains(design, kinds):
    drivers = {}
    for port, bit in design.top.port_bits():
        if design.top.direction[port] == "input":
            drivers.setdefault(design.find(design.ports[bit]), []).append(("port", bit))
    for name, net in design.constants.items():
        drivers.setdefault(design.find(net), []).append(("constant", name))
    for leaf in design.leaves:
        model = design.models[leaf.cell]
        for pin, net in leaf.pins.items():
            if model.direction.get(pin.split("[")[0]) == "output":
                drivers.setdefault(design.find(net), []).append(("cell", leaf, pin))

    if "scan_in" not in design.top.direction or "scan_out" not in design.top.direction:
        raise CheckError("%s has no scan_in and scan_out ports" % design.top.name)
    width = len(design.top.bits("scan_in"))
    if len(design.top.bits("scan_out")) != width:
        raise CheckError("scan_in and scan_out of %s differ in width" % design.top.name)

    chains = []
    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        start = "scan_in[%d]" % index if "scan_in" in design.top.ranges else "scan_in"
        end = "scan_out[%d]" % index if "scan_out" in design.top.ranges else "scan_out"
        net = design.find(design.ports[end])
        seen = set()
        while True:
            found = drivers.get(net, [])
            if len(found) != 1:
                chain.fault = "a net with %d drivers before %s" % (len(found), chain.flops[-1] if chain.flops else end)
                break
            source = found[0]
            if source[0] == "port":
                if source[1] != start:
                    chain.fault = "reaches %s" % source[1]
                break
            if source[0] == "constant":
                chain.fault = "reaches the constant %s before %s" % (source[1], chain.flops[-1] if chain.flops else end)
                break
            _, leaf, pin = source
            kind = kinds.get(leaf.cell)
            polarity = kind.follower() if kind else None
            if polarity is not None:
                chain.inverted ^= polarity
                net = design.find(leaf.pins[kind.inputs()[0]])
                continue
            polarity = kind.flop_output(pin) if kind else None
            if polarity is None:
                chain.fault = "reaches %s (%s) pin %s" % (leaf.path, leaf.cell, pin)
                break
            if leaf.path in seen:
                chain.fault = "loops at %s" % leaf.path
                break
            seen.add(leaf.path)
            chain.flops.append(leaf.path)
            chain.scopes.append(leaf.scope)
            chain.inverted ^= polarity
            if "SCD" not in leaf.pins:
                chain.fault = "reaches %s with SCD open" % leaf.path
                break
            net = design.find(leaf.pins["SCD"])
        chain.flops.reverse()
        chain.scopes.reverse()
    return chains


# A spare flop is one of the spare cells by its name, with its clock on a
# constant or a tie cell. Such flops are kept off the chains on purpose.
def spare_flops(design, kinds):
    tied = {design.find(net) for net in design.constants.values()}
    for leaf in design.leaves:
        kind = kinds.get(leaf.cell)
        if kind and not kind.inputs():
            tied.update(design.find(leaf.pins[pin]) for pin in kind.outputs() if pin in leaf.pins)
    return {leaf.path for leaf in design.leaves
            if kinds.get(leaf.cell) and kinds[leaf.cell].is_flop()
            and SPARE_NAME.fullmatch(leaf.path.rsplit("/", 1)[-1])
            and "CLK" in leaf.pins and design.find(leaf.pins["CLK"]) in tied}


def coverage(design, kinds, chains):
    owners = {}
    for chain in chains:
        for path in chain.flops:
            owners.setdefault(path, []).append(chain.index)
    spares = spare_flops(design, kinds)
    flops = [leaf for leaf in design.leaves
             if kinds.get(leaf.cell) and kinds[leaf.cell].is_flop() and leaf.path not in spares]
    scan = [leaf.path for leaf in flops if kinds[leaf.cell].is_scan_flop()]
    plain = [leaf.path for leaf in flops if not kinds[leaf.cell].is_scan_flop()]
    unchained = [path for path in scan if path not in owners]
    shared = [path for path, owner in owners.items() if len(owner) > 1]
    return scan, unchained, shared, plain, spares


# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

def simulate(netlists, models, chains, top, work, seed, timeout):
    lengths = [len(chain.flops) for chain in chains if chain.fault is None]
    cycles = 3 * max(lengths + [1]) + 8
    width = len(chains)
    generator = random.Random(seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]

    stream_file = os.path.join(work, "stream.txt")
    observed_file = os.path.join(work, "observed.txt")
    with open(stream_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(width))) + "\n")
    if os.path.exists(observed_file):
        os.remove(observed_file)

    # The bench takes the top's ports when the top module is faial_rake
    simulation = os.path.join(work, "shift.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
               "-Pscan_shift_tb.CYCLES=%d" % cycles, "-Pscan_shift_tb.CHAINS=%d" % width]
    if top == TOP_MODULE:
        command.append("-DSCAN_TOP")
    command += [BENCH] + models + netlists
    started = time.time()
    run_tool(command, os.path.join(work, "compile.log"), timeout)
    compiled = time.time()
    run_tool(["vvp", "-n", simulation, "+stream=" + stream_file, "+observed=" + observed_file],
             os.path.join(work, "shift.log"), timeout)
    finished = time.time()

    if not os.path.exists(observed_file):
        raise CheckError("the bench wrote no %s" % observed_file)
    with open(observed_file) as handle:
        lines = handle.read().split()
    if len(lines) != cycles or any(len(line) != width or set(line) - set("01xz") for line in lines):
        raise CheckError("%s holds %d lines, not %d of %d bits" % (observed_file, len(lines), cycles, width))
    observed = [[line[width - 1 - index] for line in lines] for index in range(width)]

    for chain in chains:
        if chain.fault is not None:
            continue
        expected = [str(bit ^ chain.inverted) for bit in streams[chain.index]]
        seen = observed[chain.index]
        length = len(chain.flops)
        mismatches = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]]
        if not mismatches:
            chain.result = "stream delayed %d cycles over %d cycles" % (length, cycles - length)
            continue
        chain.fault = "%d mismatches from cycle %d, %s" % (
            len(mismatches), mismatches[0], delay_seen(seen, expected, cycles))
    return cycles, compiled - started, finished - compiled


def delay_seen(seen, expected, cycles):
    for delay in range(cycles // 3 * 2):
        window = range(delay, cycles)
        if all(seen[cycle] == expected[cycle - delay] for cycle in window):
            return "stream seen delayed %d cycles" % delay
    return "stream seen at no delay"


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def memory_liberty(cells, directory):
    paths = []
    for cell in sorted(cells):
        path = os.path.join(directory, "%s_%s.lib" % (cell, CORNER))
        if not os.path.isfile(path):
            raise CheckError("no model for cell %s (no %s)" % (cell, path))
        paths.append(path)
    return paths


def check(arguments):
    require_tools(["yosys", "iverilog", "vvp"])
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    modules = {}
    for path in arguments.netlist:
        for module in read_netlist(path)[0]:
            if module.name in modules:
                raise CheckError("module %s defined twice" % module.name)
            modules[module.name] = module
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError("netlists hold %d top modules (%s)" % (len(tops), ", ".join(tops)))
    top = tops[0]

    kinds = read_liberty(arguments.liberty)
    memories = memory_liberty(used - set(kinds) - set(modules), arguments.memories)
    models = write_cell_models(arguments.liberty, memories, arguments.work)
    ports = {}
    for path in models:
        ports.update(read_model_ports(path))
    for name in set(kinds) - set(ports):
        if name in used:
            raise CheckError("yosys wrote no model for %s" % name)
    design = Design(modules, {**ports, **modules}, top)

    chains = trace_chains(design, kinds)
    scan, unchained, shared, plain, spares = coverage(design, kinds, chains)
    with open(os.path.join(arguments.work, "chains.rpt"), "w") as handle:
        for chain in chains:
            handle.write("%s %d flops%s\n" % (chain.name(), len(chain.flops), " inverted" if chain.inverted else ""))
            for position, path in enumerate(chain.flops):
                handle.write("  %5d %s\n" % (position, path))
    prepared = time.time()

    cycles, compile_time, shift_time = simulate(arguments.netlist, models, chains, top, arguments.work,
                                                arguments.seed, arguments.timeout)

    failures = 0
    for chain in chains:
        passed = chain.fault is None
        failures += not passed
        detail = chain.result if passed else chain.fault
        print("%s %-9s length %5d  %s  (%s)" % ("PASS" if passed else "FAIL", chain.name(), len(chain.flops),
                                                 detail, chain.segments(top) or "no flops"))
    coverage_faults = []
    if unchained:
        coverage_faults.append("%d on no chain, first %s" % (len(unchained), ", ".join(unchained[:3])))
    if shared:
        coverage_faults.append("%d on two chains, first %s" % (len(shared), ", ".join(shared[:3])))
    if plain:
        coverage_faults.append("%d flops without scan, first %s" % (len(plain), ", ".join(plain[:3])))
    failures += bool(coverage_faults)
    print("%s coverage  %d scan flops, %d on chains%s, %d spare flops apart" % (
        "FAIL" if coverage_faults else "PASS", len(scan), sum(len(chain.flops) for chain in chains),
        "".join(", " + fault for fault in coverage_faults), len(spares)))
    print("     %s of %s, %d cycles at 40 ns, models and trace %.0f s, compile %.0f s, shift %.0f s" % (
        top, " + ".join(arguments.netlist), cycles, prepared - started, compile_time, shift_time))
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------

# reroute takes the SCD pin of a flop deep in chain 0 from a flop 50 places
# earlier, which leaves the flops between on no chain. tie holds the SCD pin
# of the eleventh flop of chain 0 low, which stops the trace. enable ties the
# SCE pin of the middle flop of chain 1 low, which keeps the trace whole and
# makes only the shift fail. spare puts the first spare flop's clock on the
# clock of chain 0's first flop, which makes it a design flop on no chain.
def break_netlist(arguments):
    modules, text = read_netlist(arguments.netlist)
    if len(modules) != 1:
        raise CheckError("%s holds %d modules" % (arguments.netlist, len(modules)))
    module = modules[0]
    kinds = read_liberty(arguments.liberty)
    flops = {instance.name: instance for instance in module.instances
             if instance.cell in kinds and kinds[instance.cell].is_scan_flop()}
    drivers = {}
    for instance in module.instances:
        kind = kinds.get(instance.cell)
        if kind is None or not (kind.is_scan_flop() or kind.follower() is not None):
            continue
        for pin in kind.outputs():
            if instance.pins.get(pin):
                drivers[instance.pins[pin][0]] = instance
    aliases = dict(module.assigns)

    # Flops of a chain from scan_in, found from scan_out back
    def order(index):
        names = []
        seen = set()
        net = aliases.get("scan_out[%d]" % index, "scan_out[%d]" % index)
        while net in drivers and net not in seen:
            seen.add(net)
            instance = drivers[net]
            kind = kinds[instance.cell]
            if kind.is_scan_flop():
                names.append(instance.name)
                net = instance.pins["SCD"][0]
            else:
                net = instance.pins[kind.inputs()[0]][0]
        return list(reversed(names))

    names = order(1 if arguments.fault == "enable" else 0)
    if len(names) < 120:
        raise CheckError("the chain of %s to break has %d flops" % (arguments.netlist, len(names)))
    if arguments.fault == "reroute":
        victim, source = flops[names[100]], flops[names[50]]
        pin, replacement = "SCD", source.pins[kinds[source.cell].outputs()[0]][0]
    elif arguments.fault == "tie":
        victim = flops[names[10]]
        pin, replacement = "SCD", "1'b0"
    elif arguments.fault == "enable":
        victim = flops[names[len(names) // 2]]
        pin, replacement = "SCE", "1'b0"
    else:
        spares = sorted(name for name in flops if SPARE_NAME.fullmatch(name))
        if not spares:
            raise CheckError("%s holds no spare flop" % arguments.netlist)
        victim = flops[spares[0]]
        pin, replacement = "CLK", flops[names[0]].pins["CLK"][0]
    if replacement.startswith("\\"):
        replacement += " "

    first, last = victim.spans[pin]
    broken = text[:first] + replacement + text[last:]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(broken)
    print("%s: %s.%s now on %s" % (arguments.fault, victim.name, pin, replacement.strip()))
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    liberty = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_%s.lib" % CORNER)
    memories = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")

    parser = argparse.ArgumentParser(prog="scan_shift.py")
    commands = parser.add_subparsers(dest="command", required=True)

    shift = commands.add_parser("check")
    shift.add_argument("netlist", nargs="+", help="level netlist, then the partition netlist for the top")
    shift.add_argument("--work", required=True)
    shift.add_argument("--liberty", default=liberty)
    shift.add_argument("--memories", default=memories)
    shift.add_argument("--seed", type=int, default=1)
    shift.add_argument("--timeout", type=int, default=SHIFT_TIMEOUT)

    damage = commands.add_parser("break")
    damage.add_argument("netlist")
    damage.add_argument("--out", required=True)
    damage.add_argument("--fault", choices=["reroute", "tie", "enable", "spare"], required=True)
    damage.add_argument("--liberty", default=liberty)

    arguments = parser.parse_args()
    try:
        if arguments.command == "check":
            return check(arguments)
        return break_netlist(arguments)
    except CheckError as error:
        print("FAIL scan shift: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
