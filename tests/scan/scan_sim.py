# ============================================================================
# scan_sim.py : scan shift simulation of a stitched netlist
# ============================================================================
#
# Usage: python3 tests/scan/scan_sim.py --top MODULE --netlist FILE [--netlist FILE ...]
#            --chains FILE [--block-chains MODULE=FILE ...] --models FILE
#            [--library FILE ...] --work DIR [--jobs N] [--seed N]

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TESTBENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
MIN_OVERLAP = 64
EXTRA_CYCLES = 256
TIED = {"rst_n": "1'b1", "ring_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1"}
CLOCKS = ("clk", "ring_clk")

failures = 0


def report(passed, name, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def stop(name, detail):
    report(False, name, detail)
    finish()


def finish():
    print("SCAN PASS" if not failures else f"SCAN FAIL ({failures})", flush=True)
    sys.exit(1 if failures else 0)


# Netlist names drop the escape of an escaped identifier, and chain file
# names drop OpenDB's backslash before brackets.
def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--block-chains", action="append", default=[])
parser.add_argument("--models", required=True)
parser.add_argument("--library", action="append", default=[])
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=1)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

for path in arguments.netlist + [arguments.chains, arguments.models] + arguments.library + [str(TESTBENCH)]:
    if not Path(path).is_file():
        stop("inputs", f"{path} is missing")
block_chain_files = {}
for item in arguments.block_chains:
    module, _, path = item.partition("=")
    if not path or not Path(path).is_file():
        stop("inputs", f"block chain file {item} is missing")
    block_chain_files[module] = path

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
module_pattern = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\(")
port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_netlist(path, modules):
    current = None
    for line in open(path):
        match = module_pattern.match(line)
        if match:
            current = {"ports": {}, "instances": [], "connected": set()}
            modules[plain(match.group(1))] = current
            continue
        if current is None:
            continue
        if line.strip() == "endmodule":
            current = None
            continue
        match = port_pattern.match(line)
        if match:
            high, low = match.group(2), match.group(3)
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            current["ports"][plain(match.group(4))] = (match.group(1), width)
            continue
        match = instance_pattern.match(line)
        if match and match.group(1) not in KEYWORDS:
            master, name = match.group(1), plain(match.group(2))
            current["instances"].append((master, name))
            if not re.match(r"^\s*\)\s*;", match.group(3)):
                current["connected"].add(master)


modules = {}
for path in arguments.netlist:
    read_netlist(path, modules)
if arguments.top not in modules:
    stop("netlist", f"module {arguments.top} is not in {', '.join(arguments.netlist)}")
top = modules[arguments.top]

defined = set(modules)
for path in [arguments.models] + arguments.library:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

counts = {}


def count(module_name):
    if module_name not in counts:
        module = modules[module_name]
        flops = latches = 0
        for master, _ in module["instances"]:
            if master in modules:
                inner = count(master)
                flops += inner[0]
                latches += inner[1]
            elif FLOP.match(master):
                flops += 1
            elif LATCH.match(master):
                latches += 1
        counts[module_name] = (flops, latches)
    return counts[module_name]


design_flops, design_latches = count(arguments.top)

# Physical-only cells (taps, fillers, decaps) have no pins in the netlist
# and get empty models. A missing model of a connected cell stops the run.
stubs = set()
for module in modules.values():
    for master, name in module["instances"]:
        if master in defined:
            continue
        if master in module["connected"]:
            stop("netlist", f"no model for cell {master} (instance {name})")
        stubs.add(master)

widths = {}
for port in ("scan_in", "scan_out"):
    direction, width = top["ports"].get(port, (None, 0))
    if direction != ("input" if port == "scan_in" else "output") or width == 0:
        stop("netlist", f"{arguments.top} has no {port} bus")
    widths[port] = width
chains = widths["scan_in"]
if widths["scan_out"] != chains or chains > 64:
    stop("netlist", f"scan_in has {chains} bits and scan_out {widths['scan_out']}, at most 64 supported")
for port in ("clk", "scan_en", "scan_mode"):
    if top["ports"].get(port, ("", 0))[0] != "input":
        stop("netlist", f"{arguments.top} has no {port} input")

# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
header_pattern = re.compile(r"^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] flops (\d+) lockups (\d+)$")
flop_pattern = re.compile(r"^  flop (\S+)$")
lockup_pattern = re.compile(r"^  lockup (\S+)$")
block_pattern = re.compile(r"^  block (\S+) chain (\d+) flops (\d+)$")


def read_chains(path):
    result = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        match = header_pattern.match(line)
        if match:
            index, port_in, port_out, flops, lockups = map(int, match.groups())
            if index in result or port_in != index or port_out != index:
                stop("chain file", f"{path}:{number}: chain {index} repeated or on other ports: {line}")
            current = {"flops": flops, "lockups": lockups, "members": []}
            result[index] = current
            continue
        for kind, pattern in (("flop", flop_pattern), ("lockup", lockup_pattern), ("block", block_pattern)):
            match = pattern.match(line)
            if match:
                break
        if not match or current is None:
            stop("chain file", f"{path}:{number}: unparsed line: {line}")
        current["members"].append((kind,) + match.groups())
    if not result:
        stop("chain file", f"{path} holds no chains")
    return result


chain_table = read_chains(arguments.chains)
block_tables = {module: read_chains(path) for module, path in block_chain_files.items()}

if sorted(chain_table) != list(range(chains)):
    stop("chain file", f"chains {sorted(chain_table)} in {arguments.chains}, the netlist has {chains}")

masters = {name: master for master, name in top["instances"]}
seen = set()
blocks_used = set()
expected_latches = 0
for index, chain in sorted(chain_table.items()):
    flops = lockups = 0
    problems = []
    for member in chain["members"]:
        kind, name = member[0], unescape(member[1])
        master = masters.get(name)
        if kind == "flop":
            flops += 1
            if master is None or not FLOP.match(master):
                problems.append(f"flop {name} is not a scan flop of {arguments.top}")
        elif kind == "lockup":
            lockups += 1
            if master is None or not LATCH.match(master):
                problems.append(f"lockup {name} is not a latch of {arguments.top}")
        else:
            block_chain, block_flops = int(member[2]), int(member[3])
            flops += block_flops
            if master not in modules:
                problems.append(f"block {name} is not an instance of a netlist module")
                continue
            blocks_used.add((name, block_chain))
            if block_chain >= modules[master]["ports"].get("scan_in", ("", 0))[1]:
                problems.append(f"block {name} has no chain {block_chain}")
            if master in block_tables:
                inner = block_tables[master].get(block_chain)
                if inner is None or inner["flops"] != block_flops:
                    problems.append(f"block {name} chain {block_chain} has "
                                    f"{inner['flops'] if inner else 'no'} flops in its own chain file")
                else:
                    expected_latches += inner["lockups"]
        if kind != "block":
            if name in seen:
                problems.append(f"{kind} {name} is on more than one chain")
            seen.add(name)
    if flops != chain["flops"] or lockups != chain["lockups"]:
        problems.append(f"header says {chain['flops']} flops and {chain['lockups']} lockups, "
                        f"members give {flops} and {lockups}")
    expected_latches += chain["lockups"]
    for problem in problems[:5]:
        report(False, f"chain file {index}", problem)

block_chains_all = {(name, index) for master, name in top["instances"] if master in modules
                    for index in range(modules[master]["ports"].get("scan_in", ("", 0))[1])}
if blocks_used != block_chains_all:
    missing = sorted(block_chains_all - blocks_used)
    report(False, "block chains", f"not on a top chain: {missing[:8]}")

listed_flops = sum(chain["flops"] for chain in chain_table.values())
report(listed_flops == design_flops, "flops",
       f"{listed_flops} on chains, {design_flops} scan flops in the netlist")
report(expected_latches == design_latches, "lockups",
       f"{expected_latches} on chains, {design_latches} latches in the netlist")

# ----------------------------------------------------------------------------
# Testbench wrapper
# ----------------------------------------------------------------------------
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
connections = []
for port, (direction, _) in top["ports"].items():
    if port in CLOCKS:
        signal = "clk"
    elif port in ("scan_in", "scan_out"):
        signal = port
    elif port in TIED:
        signal = TIED[port]
    elif direction == "input":
        signal = "'0"
    else:
        signal = ""
    connections.append(f"    .{port}({signal})")
wrapper = [
    "// scan_dut.sv : shift-mode ties, generated by tests/scan/scan_sim.py",
    "",
    "module scan_dut (",
    "  input  logic clk,",
    f"  input  logic [{chains - 1}:0] scan_in,",
    f"  output logic [{chains - 1}:0] scan_out",
    ");",
    f"  {arguments.top} u_top (",
    ",\n".join(connections),
    "  );",
    "endmodule",
    "",
]
wrapper += [f"module {name} ();\nendmodule\n" for name in sorted(stubs)]
(work / "scan_dut.sv").write_text("\n".join(wrapper))

longest = max(chain["flops"] for chain in chain_table.values())
cycles = 2 * longest + EXTRA_CYCLES

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------


def execute(command, log):
    start = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            return 127, 0.0, 0, str(error)
        _, status, usage = os.wait4(process.pid, 0)
    return os.waitstatus_to_exitcode(status), time.time() - start, usage.ru_maxrss // 1024, ""


binary = work / "obj" / "scan_shift"
# The model runs for well under a second, so the C++ is compiled without
# optimization, which halves the build of a slice.
build = [
    "verilator", "--binary", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
    f"-GCHAINS={chains}", f"-GCYCLES={cycles}", "--Mdir", str(work / "obj"), "-o", "scan_shift",
    "--x-assign", "unique", "--x-initial", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-CFLAGS", "-O0", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
    arguments.models, *arguments.library, *arguments.netlist, str(work / "scan_dut.sv"), str(TESTBENCH),
]
if binary.exists():
    binary.unlink()
code, build_seconds, build_memory, error = execute(build, work / "build.log")
if code != 0 or not binary.is_file():
    stop("build", f"verilator exit {code} {error}, log {work / 'build.log'}")

trace = work / "trace.txt"
if trace.exists():
    trace.unlink()
# Flops start from random values, so a chain that loses the pattern does not
# shift out a steady level that could pass for it.
run = [str(binary), f"+trace={trace}", f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
code, run_seconds, run_memory, error = execute(run, work / "run.log")
if code != 0 or not trace.is_file():
    stop("simulation", f"exit {code} {error}, log {work / 'run.log'}")

# ----------------------------------------------------------------------------
# Chain lengths and data
# ----------------------------------------------------------------------------
lines = trace.read_text().split("\n")
if lines and lines[-1] == "":
    lines.pop()
if len(lines) != cycles:
    stop("simulation", f"{len(lines)} trace lines for {cycles} cycles")
sample_pattern = re.compile(rf"^([01xXzZ]{{{chains}}}) ([01xXzZ]{{{chains}}})$")
inputs = [[] for _ in range(chains)]
outputs = [[] for _ in range(chains)]
for number, line in enumerate(lines, 1):
    match = sample_pattern.match(line)
    if not match:
        stop("simulation", f"trace line {number} unparsed: {line}")
    for index in range(chains):
        inputs[index].append(match.group(1)[chains - 1 - index])
        outputs[index].append(match.group(2)[chains - 1 - index])

# A chain of N scan flops shows at scan_out the pattern of scan_in N cycles
# later, inverted when N is odd. The measured length is the first delay at
# which either polarity of the pattern matches.
inverse = str.maketrans("01", "10")
for index, chain in sorted(chain_table.items()):
    driven = "".join(inputs[index])
    flipped = driven.translate(inverse)
    observed = "".join(outputs[index])
    expected = chain["flops"]
    wanted = "inverting" if expected % 2 else "non-inverting"
    passed = observed[expected:] == (flipped if expected % 2 else driven)[:cycles - expected]

    measured, parity = None, "no match"
    for delay in range(cycles - MIN_OVERLAP + 1):
        if observed[delay:] == driven[:cycles - delay]:
            measured, parity = delay, "non-inverting"
            break
        if observed[delay:] == flipped[:cycles - delay]:
            measured, parity = delay, "inverting"
            break

    detail = f"{expected} flops expected, {measured if measured is not None else 'none'} measured, {parity}"
    if not passed and measured == expected:
        detail += f" where {wanted} was expected"
    report(passed, f"chain {index}", detail)

print(f"scan_sim: {chains} chains, {cycles} cycles, build {build_seconds:.0f} s {build_memory} MB, "
      f"run {run_seconds:.1f} s {run_memory} MB")
finish()
