# ============================================================================
# buffer_counts.py : cells added by the layout flow, by kind
# ============================================================================
#
# Usage: openroad -python -exit flow/checks/buffer_counts.py LEVEL FINAL FLOORPLAN REPORT
#
# FLOORPLAN holds exactly the synthesized cells. Every cell of FINAL that it
# lacks was added by a layout step and is sorted by the name that step
# gives it. A name that fits no kind stops the script. Both databases are
# only read.

import collections
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Kinds, by the names the flow's steps give
# ----------------------------------------------------------------------------
# Names from the tool: hold, place (timing-driven global placement),
# rebuffer, wire, load_slew, max_cap, split, clone (repair), input and
# output (buffer_ports), clkbuf_N, clkbuf_leaf, clkbuf_regs, delaybuf and
# clkload (clock tree). Names from the flow's scripts: clktrunk, clkbuf_macro
# clkbuf_split and clkbuf_trim (cts.tcl), clkdelay and clkroot (cts_gates.tcl),
# clksink with a number that insert_buffer appends (clock_sinks.tcl), PORT_buffer (resize.tcl), scan_out_buffer and
# scan_lockup (scan_stitch.py), eco_clkbuf and eco_skewbuf, each with a
# number that insert_buffer appends (eco.tcl), eco_holdbuf and eco_slewbuf
# likewise (eco_route.tcl).

KINDS = [
    ("Hold buffers",                   r"hold\d+"),
    ("Clock tree, builder's buffers",  r"clkbuf_(\d+_|leaf_\d+_|regs_\d+_).+"),
    ("Clock tree, delay buffers",      r"delaybuf_\d+_.+"),
    ("Clock tree, trunk",              r"clktrunk_.+_\d+"),
    ("Clock tree, SRAM branches",      r"clkbuf_macro_\d+_\d+"),
    ("Clock tree, split buffers",      r"clkbuf_split_\d+"),
    ("Clock tree, group delay buffers", r"clkdelay_\d+"),
    ("Clock tree, free root",          r"clkroot_free"),
    ("Clock tree, branch trim buffers", r"clkbuf_trim_\d+_\d+"),
    ("Clock tree, dummy loads",        r"clkload\d+"),
    ("Clock tree, sink buffers",       r"clksink_\d+"),
    ("Placement repair buffers",       r"place\d+"),
    ("Setup and slew repair buffers",  r"(rebuffer|wire|load_slew|max_cap|max_length|split)\d*"),
    ("Repair gate clones",             r"clone\d+"),
    ("Port buffers",                   r"(input|output)\d+|\w+_buffer_?\d*"),
    ("Scan lockup latches",            r"scan_lockup_?\d*"),
    ("Tie cells, one a constant load", r"tie_\d+"),
    ("Routed repair, clock slew",      r"eco_clkbuf_\d+"),
    ("Routed repair, skew delay",      r"eco_skewbuf_\d+"),
    ("Routed repair, boundary hold",   r"eco_holdbuf_\d+"),
    ("Routed repair, boundary slew",   r"eco_slewbuf_\d+"),
]
EXCLUDED = r"(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_.+"
TIE = r"TIE(HI|LO)x\d+_ASAP7_75t_\w+"

if len(sys.argv) != 5:
    sys.exit("usage: openroad -python -exit buffer_counts.py LEVEL FINAL FLOORPLAN REPORT")
level, final_path, floorplan_path, report_path = sys.argv[1:]


def fail(message):
    print(f"FAIL buffer_counts {level}: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing database {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        fail(f"no design in {path}")
    block = database.getChip().getBlock()
    if block.getName() != level:
        fail(f"{path} holds {block.getName()}, not {level}")
    return block


# ----------------------------------------------------------------------------
# Synthesized and added cells
# ----------------------------------------------------------------------------

floorplan = read(floorplan_path)
synthesized = {inst.getName() for inst in floorplan.getInsts()}
if not synthesized:
    fail(f"no cells in {floorplan_path}")
final = read(final_path)

counts = collections.Counter()
masters = collections.defaultdict(collections.Counter)
excluded = 0
kept = 0
ties = collections.Counter()
unknown = []
for inst in final.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    if re.fullmatch(TIE, master):
        ties["synthesized" if name in synthesized else "added"] += 1
    if name in synthesized:
        kept += 1
        continue
    if re.fullmatch(EXCLUDED, name):
        excluded += 1
        continue
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, name):
            counts[kind] += 1
            masters[kind][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
            break
    else:
        unknown.append(f"{name} ({master})")
if unknown:
    fail(f"{len(unknown)} added cells of no known kind, first {unknown[:5]}")
if kept == 0:
    fail(f"no synthesized cell of {floorplan_path} is in {final_path}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

added = sum(counts.values())
lines = [f"buffer_counts {level}: {final_path} against the synthesized cells of {floorplan_path}", ""]
lines.append(f"{'Kind':<34} {'Cells':>7}   Masters")
lines.append("-" * 78)
for kind, _ in KINDS:
    mix = ", ".join(f"{name} {count}" for name, count in masters[kind].most_common())
    lines.append(f"{kind:<34} {counts[kind]:>7}   {mix}")
lines.append("-" * 78)
lines.append(f"{'Added by layout steps':<34} {added:>7}")
lines.append(f"{'Synthesized cells kept':<34} {kept:>7}")
lines.append(f"{'Synthesized cells removed':<34} {len(synthesized) - kept:>7}")
lines.append(f"{'Cells, fill, decap and taps apart':<34} {kept + added:>7}")
lines.append(f"{'Tie cells':<34} {sum(ties.values()):>7}   synthesized {ties['synthesized']}, "
             f"added {ties['added']}")
lines.append(f"{'Fill, decap and tap cells':<34} {excluded:>7}   (not counted above)")

with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"PASS buffer_counts {level}: {added} added cells of known kinds, report {report_path}")
