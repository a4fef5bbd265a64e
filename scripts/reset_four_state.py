#!/usr/bin/env python3
# =============================================================================
# reset_four_state.py
# Four-state reset run on RTL or netlists
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH      = REPOSITORY / "tb" / "reset_four_state_tb.sv"
BENCH_TOP  = "reset_four_state_tb"

# Minimum reset of the specification, then a longer one
RESET_RUNS    = (4, 16)
REGIONS       = 7
COMPILE_LIMIT = 1800
RUN_LIMIT     = 900

MINIMUM_ICARUS = 13

SRAM_MODELS = (
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE   = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^\s*endmodule\b", re.M | re.S)


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def require_file(path, what):
    if not Path(path).is_file():
        stop(f"{what} missing: {path}")
    return Path(path)


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def read_modules(path):
    modules = {}
    for match in MODULE.finditer(path.read_text(errors="replace")):
        modules[match.group(1)] = match.group(2)
    return modules


def instances(body):
    for match in INSTANCE.finditer(body):
        if match.group(1) not in KEYWORDS:
            yield match.group(1), match.group(2)


def logical_name(components):
    return ".".join(component.lstrip("\\").replace("/", ".") for component in components)


def bench_path(components):
    # An escaped identifier ends at white space, before the next dot
    path = "dut"
    for component in components:
        path += "." + (component + " " if component.startswith("\\") else component)
    return path


# Walks the top's own hierarchy, so that a gate is found whether the netlist
# keeps u_clock as a module, flattens it with slashes or anything between.
def find_gates(modules, top):
    wanted = {f"u_clock.g_region[{region}].u_gate.u_gate": region for region in range(REGIONS)}
    found  = {}
    stack  = [(top, [])]
    while stack:
        module, prefix = stack.pop()
        for cell, name in instances(modules[module]):
            components = prefix + [name]
            if cell in modules:
                stack.append((cell, components))
            elif cell.startswith("sg13g2_slgcp") and logical_name(components) in wanted:
                found[wanted[logical_name(components)]] = bench_path(components)
    return found


# Spare flops by their name, with the clock pin on a tie cell or a constant.
# The bench judges outputs and gates, which their floating outputs never
# reach, so they are only counted.
SPARE_CELL = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?(spare_r\d+_c\d+_\w+)\s*\((.*?)\);", re.M | re.S)
TIE_CELL   = re.compile(r"^\s*sg13g2_tie(?:lo|hi)\s+\S+\s*\((.*?)\);", re.M | re.S)


def pin_net(pins, pin):
    match = re.search(rf"\.{pin}\s*\(\s*([^\s)]+)\s*\)", pins)
    return match.group(1) if match else None


def spare_flops(body):
    tied = {pin_net(match.group(1), pin) for match in TIE_CELL.finditer(body) for pin in ("L_LO", "L_HI")}
    return [name for name, pins in SPARE_CELL.findall(body)
            if (clock := pin_net(pins, "CLK")) is not None and (clock in tied or clock.startswith("1'b"))]


def has_port(body, direction, port):
    return re.search(rf"^\s*{direction}\b[^;]*[\s\]]{port}\s*;", body, re.M) is not None


# -----------------------------------------------------------------------------
# Arguments and tools
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="reset_four_state.py")
parser.add_argument("level", choices=("rtl", "netlist"))
parser.add_argument("--root", default=str(REPOSITORY), help="tree with designs/faial_rake.json and its RTL")
parser.add_argument("--top", help="faial_rake netlist")
parser.add_argument("--partition", help="rake_cluster netlist")
parser.add_argument("--work", default=str(REPOSITORY / "build" / "reset" / "run"))
arguments = parser.parse_args()

# Icarus 12 leaves the delayed pins of the kit's sequential cells undriven,
# which makes every flop and gate of a netlist unknown, so both tools must be
# 13 or later.
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"tool missing: {tool}")
    reply   = subprocess.run([tool, "-V"], capture_output=True, text=True)
    banner  = (reply.stdout + reply.stderr).splitlines()
    version = re.search(r"version (\d+)\.", banner[0] if banner else "")
    if version is None or int(version.group(1)) < MINIMUM_ICARUS:
        stop(f"{tool} is not Icarus {MINIMUM_ICARUS} or later: {banner[0] if banner else 'no version'}")

if not os.environ.get("PDK_ROOT"):
    stop("PDK_ROOT is not set")
kit         = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
cell_models = [require_file(kit / "sg13g2_stdcell" / "verilog" / name, "cell model")
               for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
sram_models = [require_file(kit / "sg13g2_sram" / "verilog" / name, "SRAM model") for name in SRAM_MODELS]
require_file(BENCH, "bench")

work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# -----------------------------------------------------------------------------
# Design sources and gate paths
# -----------------------------------------------------------------------------

defines = []
probes  = {}

if arguments.level == "rtl":
    root   = Path(arguments.root).resolve()
    design = json.loads(require_file(root / "designs" / "faial_rake.json", "design file").read_text())
    design_files = [require_file(root / name, "RTL file") for name in design["files"]]
    for region in range(REGIONS):
        probes[region] = f"dut.u_clock.g_region[{region}].u_gate.u_gate"
    print(f"reset_four_state: RTL of {root / 'designs' / 'faial_rake.json'}")

else:
    if not arguments.top or not arguments.partition:
        stop("netlist runs need --top and --partition")
    top_netlist       = require_file(arguments.top, "top netlist").resolve()
    partition_netlist = require_file(arguments.partition, "partition netlist").resolve()
    design_files      = [top_netlist, partition_netlist]

    top_modules = read_modules(top_netlist)
    if "faial_rake" not in top_modules:
        stop(f"no module faial_rake in {top_netlist}")
    if "rake_cluster" in top_modules:
        stop(f"{top_netlist} defines rake_cluster itself, which the partition netlist also does")
    if "rake_cluster" not in read_modules(partition_netlist):
        stop(f"no module rake_cluster in {partition_netlist}")

    top_body = top_modules["faial_rake"]
    for direction, port, define in (("input", "scan_in", "WITHOUT_SCAN_IN"), ("output", "scan_out", "WITHOUT_SCAN_OUT")):
        if not has_port(top_body, direction, port):
            defines.append(define)
            print(f"NOTE top netlist has no {port} port, so the bench leaves it out")

    probes = find_gates(top_modules, "faial_rake")
    for region in range(REGIONS):
        if region not in probes:
            stop(f"gate cell u_clock/g_region[{region}].u_gate/u_gate not found in {top_netlist}")
    print(f"reset_four_state: top {top_netlist}")
    print(f"reset_four_state: partition {partition_netlist}")
    print(f"reset_four_state: spare flops apart, clocks tied: {len(spare_flops(top_body))} in the top, "
          f"{len(spare_flops(read_modules(partition_netlist)['rake_cluster']))} in each partition")

with open(work / "reset_gate_probes.svh", "w") as probe_file:
    for region in range(REGIONS):
        probe_file.write(f"assign gate_enable[{region}] = {probes[region]}.GATE;\n")
        probe_file.write(f"assign gate_clock[{region}]  = {probes[region]}.GCLK;\n")
        print(f"reset_four_state: region {region} gate {probes[region].strip()}")

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

# Icarus cannot take the kit cells' specify blocks nor the SRAM wrapper's
# concurrent assertion, and neither bears on reset values in a zero-delay run.
command = ["iverilog", "-g2012", "-gno-specify", "-gsupported-assertions", "-DFUNCTIONAL", "-I", str(work),
           "-s", BENCH_TOP, "-o", str(work / "reset.vvp")]
command += [f"-D{define}" for define in defines]
command += [str(path) for path in [BENCH] + design_files + cell_models + sram_models]

started = time.monotonic()
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_LIMIT)
except subprocess.TimeoutExpired:
    stop(f"iverilog exceeded {COMPILE_LIMIT} s")
(work / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print(compiled.stdout + compiled.stderr)
    stop(f"iverilog exit {compiled.returncode}, see {work / 'compile.log'}")

# A port of another width would leave bits of a checked output undriven
width_warnings = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "Port" in line and "expects" in line]
if width_warnings:
    print("\n".join(width_warnings))
    stop("port width mismatch in the compile")
print(f"reset_four_state: compiled in {time.monotonic() - started:.0f} s")

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

failed = []
for cycles in RESET_RUNS:
    log = work / f"run_{cycles}.log"
    started = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(work / "reset.vvp"), f"+reset_cycles={cycles}"],
                                capture_output=True, text=True, timeout=RUN_LIMIT, cwd=work)
    except subprocess.TimeoutExpired:
        stop(f"vvp exceeded {RUN_LIMIT} s with reset_cycles={cycles}")
    output = result.stdout + result.stderr
    log.write_text(output)
    print(output, end="")

    verdicts = [line for line in output.splitlines() if line.startswith("RESULT PASS") or line.startswith("RESULT FAIL")]
    passed   = (result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("RESULT PASS")
                and not any(line.startswith("FAIL") for line in output.splitlines()))
    print(f"reset_four_state: reset_cycles={cycles} {'PASS' if passed else 'FAIL'} in {time.monotonic() - started:.0f} s")
    if not passed:
        failed.append(cycles)

if failed:
    print(f"reset_four_state FAIL {arguments.level}, reset_cycles {' '.join(str(cycles) for cycles in failed)}")
    sys.exit(1)
print(f"reset_four_state PASS {arguments.level}, reset_cycles {' '.join(str(cycles) for cycles in RESET_RUNS)}")
