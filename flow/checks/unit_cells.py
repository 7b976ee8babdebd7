#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : synthesized cells of each unit of one level
# ============================================================================
#
# Usage: unit_cells.py LEVEL --out DIR [--netlist FLAT.v] [--stat JSON]
#
# The flow's synthesis flattens, so the units are synthesized once more with
# the same libraries, dont_use list, flop mapping and ABC script, but with a
# kept hierarchy at the root module of every unit. Modules below a root are
# flattened into it. The sum over the units is held against the flat netlist
# of the flow.

import argparse
import json
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Units of each level
# ----------------------------------------------------------------------------
# Root module, unit name and group. A module of the level that is neither a
# root, a black box nor listed as flattened into a root stops the script, so
# a new module must be placed here first.

UNITS = {
    "fm_slice": [
        ("fm_lane",      "Lanes",                          "Lanes"),
        ("fm_dist_exp",  "Beat exponent",                  "Adder tree"),
        ("fm_dist_tree", "Adder tree",                     "Adder tree"),
        ("fm_dist_acc",  "Beat accumulator",               "Adder tree"),
        ("fm_dist_round", "FP32 rounding",                 "Adder tree"),
        ("fm_bank_read", "Bank read and 4:1 mux",          "Bank mux"),
        ("fm_slice_seq", "Request FIFO and read sequence", "Sequencer"),
        ("fm_slice",     "Port registers and return",      "Slice ports"),
    ],
    "flamenco_fm": [
        ("fm_pqueue",    "Priority queue",                 "Engines"),
        ("fm_key_path",  "Key path",                       "Engines"),
        ("fm_fifo",      "Leaf FIFO and candidate buffers", "Engines"),
        ("fm_engine",    "Control, query register, slots", "Engines"),
        ("fm_xbar",      "Crossbar",                       "Crossbar"),
        ("fm_merge",     "Merge and ratio test",           "Merge"),
        ("fm_load",      "Load path",                      "Load path"),
        ("fm_ring",      "Ring node",                      "Ring"),
        ("fm_regs",      "Registers",                      "Ring"),
        ("flamenco_fm",  "Reset stages and issue stamp",   "Top"),
    ],
}

FLATTENED = {
    "fm_slice": {"fm_clock_gate", "fm_sram_256x128", "fm_sram_64x256", "fm_dist_add", "fm_dist_csa",
                 "fm_dist_square", "fm_dist_mult"},
    "flamenco_fm": {"fm_clock_gate", "fm_sram_256x64", "fm_sram_128x64", "fm_fp16_cmp", "fm_ratio",
                    "fm_sync", "fm_reset_sync"},
}

# Black boxes, counted apart from the standard cells
MACRO_PATTERN = re.compile(r"^(fakeram\w*|fm_slice)$")
CELL_SUFFIX = "_ASAP7_75t_"

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Synthesized cells per unit")
parser.add_argument("level", choices=sorted(UNITS))
parser.add_argument("--out", required=True, help="folder of the run")
parser.add_argument("--netlist", help="flat netlist of the flow to reconcile with")
parser.add_argument("--stat", help="statistics of an earlier run instead of a new synthesis")
parser.add_argument("--design", help="design JSON (default: the level's)")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

level = args.level
os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(f"FAIL unit_cells {level}: {message}")
    sys.exit(1)


def base_name(module):
    # read_slang names a parameterized copy name$path, and hierarchy
    # names it $paramod\name\...
    name = module.lstrip("\\")
    if name.startswith("$paramod"):
        name = name.split("\\")[1]
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Synthesis with kept unit roots
# ----------------------------------------------------------------------------

SCRIPT = r"""
yosys -import
source flow/{level}/settings.tcl
source flow/common/libs.tcl

# Read, as the flow's synthesis of the level
set cell_libs {{}}
foreach lib $lib_files {{
    if {{[info exists slice_views] && [string match $slice_views/* $lib]}} continue
    lappend cell_libs $lib
    read_liberty -lib $lib
}}
set blackboxes {{}}
if {{[info exists synth_blackboxes]}} {{
    foreach module [concat $synth_blackboxes $design_macros] {{
        lappend blackboxes --blackboxed-module $module
    }}
}}
read_slang --keep-hierarchy --top $design_top -j {threads} {{*}}$blackboxes {rtl}
hierarchy -check -top $design_top
chformal -remove

# Unit roots keep their hierarchy, everything else is flattened into them.
# Each instance is a module of its own, named after its path. The flow's
# reader inlines every module, the adders' keep_hierarchy attribute
# included, so that attribute is cleared here too.
setattr -mod -unset keep_hierarchy *
foreach root {{{roots}}} {{
    setattr -mod -set keep_hierarchy 1 "$root\$*"
}}

# Same steps as the flow from here on, without -flatten removing the roots
synth -top $design_top -flatten -noabc
opt -purge
splitnets
dfflegalize -cell {{$_DFF_P_}} 01
yosys rename -wire -suffix _reg t:*DFF*

set dont_use {{}}
foreach pattern $synth_dont_use {{
    lappend dont_use -dont_use $pattern
}}
set flop_lib [lsearch -inline -glob $cell_libs *SEQ_[lindex $flow_vt 0]_*]
dfflibmap -liberty $flop_lib {{*}}$dont_use
opt
setundef -zero

set liberty_args {{}}
foreach lib $cell_libs {{
    if {{[string match *fakeram* $lib]}} continue
    lappend liberty_args -liberty $lib
}}
abc -D $synth_period_ps -script flow/common/abc.script {{*}}$liberty_args {{*}}$dont_use
setattr -unset keep w:*
splitnets
opt_clean -purge
set tie_tag $vt_tag([lindex $flow_vt 0])
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L

tee -o {out}/unit_stat.txt stat {{*}}$liberty_args
tee -q -o {out}/unit_stat.json stat -json
"""

if args.stat:
    stat_file = args.stat
else:
    design = args.design or ("design.json" if level == "flamenco_fm" else f"designs/{level}.json")
    try:
        with open(design) as handle:
            files = json.load(handle)["files"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"design file {design}: {error}")
    # The SRAM models stay out, since the SRAMs are read from Liberty
    if level == "fm_slice":
        files = [name for name in files if not name.startswith("models/")]
    for name in files:
        if not os.path.isfile(name):
            fail(f"missing RTL file {name}")
    roots = " ".join(root for root, _, _ in UNITS[level])
    script = os.path.join(args.out, "unit_synth.tcl")
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(level=level, threads=args.threads, rtl=" ".join(files), roots=roots,
                                   out=args.out))
    log = os.path.join(args.out, "unit_synth.log")
    environment = dict(os.environ, FLOW_LEVEL=level, THREADS=str(args.threads))
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    print(f"unit_cells {level}: yosys, log {log}")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["yosys", "-c", script], stdout=handle, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            fail(f"yosys: {error}")
    if result.returncode != 0:
        fail(f"yosys stopped with code {result.returncode}, log {log}")
    stat_file = os.path.join(args.out, "unit_stat.json")

# ----------------------------------------------------------------------------
# Cells per module
# ----------------------------------------------------------------------------

try:
    with open(stat_file) as handle:
        stat = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"statistics {stat_file}: {error}")
modules = {name.lstrip("\\"): data for name, data in stat.get("modules", {}).items()}
if not modules:
    fail(f"no modules in {stat_file}")

unit_of = {root: (unit, group) for root, unit, group in UNITS[level]}
module_of = {}
for name in modules:
    root = base_name(name)
    if root not in unit_of:
        if root in FLATTENED[level]:
            fail(f"module {name} was kept, but is listed as flattened")
        fail(f"unknown module {name}, which is not the root of a unit")
    module_of[name] = root
for root in unit_of:
    if root not in module_of.values():
        fail(f"unit root {root} is not in the synthesized design")


def classify(cell_type):
    if MACRO_PATTERN.match(cell_type):
        return "macros"
    if cell_type in modules:
        return "children"
    if CELL_SUFFIX not in cell_type:
        fail(f"cell type {cell_type} is neither a kit cell, a macro nor a kept module")
    if re.match(r"(DFF|SDF|DHL|DLL)", cell_type):
        return "flops"
    if cell_type.startswith("ICG"):
        return "gates"
    if cell_type.startswith("TIE"):
        return "ties"
    return "logic"


local = {}
for name, data in modules.items():
    counts = {"flops": 0, "gates": 0, "ties": 0, "logic": 0, "macros": 0, "children": {}}
    for cell_type, count in data.get("num_cells_by_type", {}).items():
        cell_type = cell_type.lstrip("\\")
        kind = classify(cell_type)
        if kind == "children":
            counts["children"][cell_type] = counts["children"].get(cell_type, 0) + count
        else:
            counts[kind] += count
    local[name] = counts

top = [name for name in modules if base_name(name) == level]
if len(top) != 1:
    fail(f"expected one top module {level}, found {top}")

# Copies of each module, from the top down
copies = {top[0]: 1}
pending = [top[0]]
while pending:
    parent = pending.pop()
    for child, count in local[parent]["children"].items():
        copies[child] = copies.get(child, 0) + copies[parent] * count
        pending.append(child)
unused = [name for name in modules if name not in copies]
if unused:
    fail(f"modules outside the hierarchy of {top[0]}: {unused}")

KINDS = ("logic", "flops", "gates", "ties")
rows = {}
for name, counts in local.items():
    unit, group = unit_of[module_of[name]]
    row = rows.setdefault(unit, {"group": group, "copies": 0, **{kind: 0 for kind in KINDS}, "macros": 0})
    row["copies"] += copies[name]
    for kind in KINDS + ("macros",):
        row[kind] += counts[kind] * copies[name]

# ----------------------------------------------------------------------------
# Flat netlist of the flow
# ----------------------------------------------------------------------------

flat = None
if args.netlist:
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"netlist {args.netlist}: {error}")
    body = re.search(rf"^module {level}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {level} in {args.netlist}")
    flat = {kind: 0 for kind in KINDS + ("macros",)}
    for cell_type in re.findall(r"^\s+(\w+)\s+\\?\S+\s*\($", body.group(0), re.M):
        flat[classify(cell_type) if cell_type not in modules else "macros"] += 1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = [f"unit_cells {level}: standard cells per unit (copies included)", ""]
header = f"{'Group':<12} {'Unit':<34} {'Copies':>6} {'Cells':>7} {'Flops':>7} {'Gates':>6} {'Logic':>7} {'Macros':>6}"
lines += [header, "-" * len(header)]
total = {kind: 0 for kind in KINDS + ("macros",)}
groups = {}
for root, unit, group in UNITS[level]:
    row = rows.get(unit)
    if row is None:
        continue
    cells = sum(row[kind] for kind in KINDS)
    groups[group] = groups.get(group, 0) + cells
    for kind in KINDS + ("macros",):
        total[kind] += row[kind]
    lines.append(f"{group:<12} {unit:<34} {row['copies']:>6} {cells:>7} {row['flops']:>7} {row['gates']:>6} "
                 f"{row['logic'] + row['ties']:>7} {row['macros']:>6}")
total_cells = sum(total[kind] for kind in KINDS)
lines.append("-" * len(header))
lines.append(f"{'Sum':<12} {'':<34} {'':>6} {total_cells:>7} {total['flops']:>7} {total['gates']:>6} "
             f"{total['logic'] + total['ties']:>7} {total['macros']:>6}")
lines += ["", "Groups:"]
for group, cells in groups.items():
    lines.append(f"  {group:<12} {cells:>7}")

if flat is not None:
    flat_cells = sum(flat[kind] for kind in KINDS)
    difference = total_cells - flat_cells
    lines += ["", f"Flat netlist {args.netlist}:",
              f"  cells {flat_cells}, flops {flat['flops']}, gates {flat['gates']}, "
              f"logic {flat['logic'] + flat['ties']}, macros {flat['macros']}",
              f"  unit sum less flat: {difference:+d} cells ({100.0 * difference / flat_cells:+.1f}%), "
              f"flops {total['flops'] - flat['flops']:+d}, gates {total['gates'] - flat['gates']:+d}, "
              f"logic {total['logic'] + total['ties'] - flat['logic'] - flat['ties']:+d}"]
    if total["macros"] != flat["macros"]:
        fail(f"{total['macros']} macros in the units against {flat['macros']} in {args.netlist}")

report_file = os.path.join(args.out, "unit_cells.txt")
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(args.out, "unit_cells.json"), "w") as handle:
    json.dump({"level": level, "units": rows, "flat": flat}, handle, indent=1)
print("\n".join(lines))
print(f"PASS unit_cells {level}: {len(rows)} units, {total_cells} cells, report {report_file}")
