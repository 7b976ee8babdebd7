# ============================================================================
# check_views.py : read the hand-off abstracts, models and netlists back
# ============================================================================
#
# Usage: openroad -python -exit flow/handoff/check_views.py HANDOFF FACTS
# with SLICE_VIEWS set to HANDOFF/fm_slice. FACTS holds db_LEVEL.json from
# db_facts.py for both levels.

import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, "flow/common")
os.environ["FLOW_LEVEL"] = "flamenco_fm"
from flow import Session  # noqa: E402

TOLERANCE = 0.001
failures = 0


def report(passed, name, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    print("VIEWS PASS" if not failures else f"VIEWS FAIL ({failures})", flush=True)
    os._exit(1 if failures else 0)


handoff, facts_dir = sys.argv[1:3]
files = {
    "slice_lef": f"{handoff}/fm_slice/fm_slice.lef",
    "top_lef": f"{handoff}/flamenco_fm/flamenco_fm.lef",
    "slice_netlist": f"{handoff}/fm_slice/fm_slice.v",
    "top_netlist": f"{handoff}/flamenco_fm/flamenco_fm.v",
    "slice_chains": f"{handoff}/fm_slice/fm_slice_scan_chains.txt",
    "top_chains": f"{handoff}/flamenco_fm/flamenco_fm_scan_chains.txt",
    "slice_facts": f"{facts_dir}/db_fm_slice.json",
    "top_facts": f"{facts_dir}/db_flamenco_fm.json",
}
# Each slice model has an early twin for min paths
for corner in ("ss", "tt", "ff"):
    files[f"slice_lib_{corner}"] = f"{handoff}/fm_slice/fm_slice_{corner}.lib"
    files[f"slice_lib_{corner}_early"] = f"{handoff}/fm_slice/fm_slice_{corner}_early.lib"
    files[f"top_lib_{corner}"] = f"{handoff}/flamenco_fm/flamenco_fm_{corner}.lib"
missing = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
report(not missing, "inputs", f"missing {' '.join(missing)}" if missing else f"{len(files)} files")
if missing:
    finish()
facts = {"fm_slice": json.load(open(files["slice_facts"])), "flamenco_fm": json.load(open(files["top_facts"]))}


def database_pins(level):
    pins = {}
    for pin in facts[level]["pins"]:
        pins[pin["name"]] = pin
    return pins


# ----------------------------------------------------------------------------
# Abstracts against the final databases
# ----------------------------------------------------------------------------
def master_pins(master):
    pins = {}
    for mterm in master.getMTerms():
        shapes = []
        for mpin in mterm.getMPins():
            for pin_box in mpin.getGeometry():
                shapes.append({"layer": pin_box.getTechLayer().getName(),
                               "rect": [pin_box.xMin() / unit, pin_box.yMin() / unit, pin_box.xMax() / unit, pin_box.yMax() / unit]})
        pins[mterm.getName()] = {"direction": mterm.getIoType(), "use": mterm.getSigType(), "shapes": shapes}
    return pins


def same_rects(first, second):
    key = lambda shape: (shape["layer"], *[round(value, 3) for value in shape["rect"]])
    first, second = sorted(first, key=key), sorted(second, key=key)
    return len(first) == len(second) and all(
        a["layer"] == b["layer"] and all(abs(x - y) <= TOLERANCE for x, y in zip(a["rect"], b["rect"]))
        for a, b in zip(first, second))


def check_abstract(level, master, lef_path):
    name = f"abstract {level}"
    if master is None:
        report(False, name, f"{lef_path} holds no macro {level}")
        return {}
    size = [master.getWidth() / unit, master.getHeight() / unit]
    expected = facts[level]["size"]
    report(master.getType() == "BLOCK" and all(abs(a - b) <= TOLERANCE for a, b in zip(size, expected)),
           f"{name} outline", f"class {master.getType()}, {size[0]:.3f} x {size[1]:.3f} um, database {expected[0]} x {expected[1]} um")
    pins = master_pins(master)
    database = database_pins(level)
    missing = sorted(set(database) - set(pins))
    extra = sorted(set(pins) - set(database))
    report(not missing and not extra, f"{name} pin names",
           f"{len(pins)} pins" + (f", not in the abstract {missing[:5]}" if missing else "") + (f", not in the database {extra[:5]}" if extra else ""))
    wrong = []
    for pin_name in sorted(set(pins) & set(database)):
        pin, reference = pins[pin_name], database[pin_name]
        if pin["direction"] != reference["direction"] or pin["use"] != reference["use"]:
            wrong.append(f"{pin_name} {pin['direction']}/{pin['use']}")
        elif reference["use"] not in ("POWER", "GROUND") and not same_rects(pin["shapes"], reference["shapes"]):
            wrong.append(f"{pin_name} shapes")
        elif reference["use"] in ("POWER", "GROUND") and {s["layer"] for s in pin["shapes"]} != {s["layer"] for s in reference["shapes"]}:
            wrong.append(f"{pin_name} layers")
    report(not wrong, f"{name} pin directions, layers and shapes", f"{len(wrong)} differ {wrong[:5]}" if wrong else "as in the database")
    obstructed = sorted({obstruction.getTechLayer().getName() for obstruction in master.getObstructions()
                         if obstruction.getTechLayer().getType() == "ROUTING"})
    report(bool(obstructed), f"{name} obstructions", f"routing layers {' '.join(obstructed)}")
    return pins


session = Session(read_input=False)
session.tcl("source flow/handoff/block_models.tcl")
session.tcl(f"read_block_early_models {session.setting('flow_corner')} none")
database = session.design.getDb()
unit = database.getTech().getDbUnitsPerMicron()
slice_master = database.findMaster("fm_slice")
slice_lef = os.path.abspath(os.environ.get("SLICE_VIEWS", "")) + "/fm_slice.lef"
report(os.path.abspath(files["slice_lef"]) == slice_lef, "slice abstract read", slice_lef)
slice_pins = check_abstract("fm_slice", slice_master, files["slice_lef"])

# The top abstract goes into a database of its own, so that its macro does
# not meet the netlist's module of the same name.
top_database = odb.dbDatabase.create()
odb.read_lef(top_database, session.setting("tech_lef"))
top_library = odb.read_lef(top_database, files["top_lef"])
top_master = top_library.findMaster("flamenco_fm") if top_library else None
unit = top_database.getTech().getDbUnitsPerMicron()
top_pins = check_abstract("flamenco_fm", top_master, files["top_lef"])
unit = database.getTech().getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def verilog_ports(path, module):
    text = open(path).read()
    match = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    ports = {}
    if not match:
        return ports
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", match.group(1), re.M):
        name = name.lstrip("\\")
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def compare_ports(name, ports, pins):
    signal = {pin: value["direction"] for pin, value in pins.items() if value["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signal) - set(ports))
    extra = sorted(set(ports) - set(signal))
    wrong = sorted(pin for pin in set(signal) & set(ports) if signal[pin] != ports[pin])
    report(not missing and not extra and not wrong, name,
           f"{len(ports)} ports" + (f", not in the netlist {missing[:5]}" if missing else "")
           + (f", not in the abstract {extra[:5]}" if extra else "") + (f", direction differs {wrong[:5]}" if wrong else ""))


compare_ports("slice netlist ports against the slice abstract", verilog_ports(files["slice_netlist"], "fm_slice"), slice_pins)
compare_ports("top netlist ports against the top abstract", verilog_ports(files["top_netlist"], "flamenco_fm"), top_pins)

session.tcl(f"read_verilog {files['top_netlist']}")
session.tcl("link_design flamenco_fm")
block = session.block
counts = {}
for inst in block.getInsts():
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
expected = facts["flamenco_fm"]["masters"]
differ = sorted(master for master in counts if counts[master] != expected.get(master, 0))
absent = sorted(master for master in expected if master not in counts)
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
unexplained = [master for master in absent if not physical.match(master)]
report(not differ and not unexplained, "top netlist instances against the database",
       f"{sum(counts.values())} instances of {len(counts)} masters linked; "
       f"only in the database, physical cells: {' '.join(absent) or 'none'}"
       + (f"; counts differ {differ[:5]}" if differ else "") + (f"; missing {unexplained[:5]}" if unexplained else ""))

slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fm_slice"]
unconnected = []
for inst in slices:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getNet() is None:
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
report(len(slices) == 4 and not unconnected, "slice instances linked to the abstract",
       f"{len(slices)} instances of fm_slice, {len(unconnected)} signal pins unconnected {unconnected[:5]}")

# ----------------------------------------------------------------------------
# Scan chain lists
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = []
    for line in open(path):
        match = re.match(r"^chain (\d+) in (\S+) out (\S+) flops (\d+) lockups (\d+)$", line)
        if match:
            chains.append({"index": int(match.group(1)), "flops": int(match.group(4)), "lockups": int(match.group(5)),
                           "items": []})
        elif line.startswith("  ") and chains:
            chains[-1]["items"].append(line.split())
    return chains


def scan_flops(level):
    return sum(count for master, count in facts[level]["masters"].items() if master.startswith("SDF"))


for level, path, chain_count in (("fm_slice", files["slice_chains"], 2), ("flamenco_fm", files["top_chains"], 8)):
    chains = read_chains(path)
    listed = [item[1] for chain in chains for item in chain["items"] if item[0] == "flop"]
    counted = sum(chain["flops"] for chain in chains)
    blocks = sorted(f"{item[1]}:{item[3]}" for chain in chains for item in chain["items"] if item[0] == "block")
    problems = []
    if len(chains) != chain_count:
        problems.append(f"{len(chains)} chains")
    if len(listed) != counted or len(set(listed)) != len(listed):
        problems.append(f"{len(listed)} flops listed, {len(set(listed))} distinct, {counted} counted")
    if counted != scan_flops(level):
        problems.append(f"{counted} flops on chains, {scan_flops(level)} scan flops in the database")
    if level == "flamenco_fm":
        masters = {inst.getName(): inst.getMaster().getName() for inst in session.block.getInsts()}
        unknown = [name for chain in chains for kind, name, *rest in chain["items"]
                   if kind in ("flop", "lockup") and name not in masters]
        if unknown:
            problems.append(f"{len(unknown)} cells not in the netlist, the first {unknown[:3]}")
        if blocks != sorted(f"u_slice{k // 2}:{k % 2}" for k in range(8)):
            problems.append(f"block chains {blocks}")
    report(not problems, f"scan chains {level}", "; ".join(problems) if problems else
           f"{len(chains)} chains, {counted} flops, {sum(chain['lockups'] for chain in chains)} lockup latches"
           + (f", through {len(blocks)} slice chains" if blocks else ""))

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
def liberty_pins(path):
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "flow/handoff/liberty_pins.tcl"],
                            env=dict(os.environ, HANDOFF_LIBERTY=path), capture_output=True, text=True)
    cells = re.findall(r"^cell (\S+)$", result.stdout, re.M)
    pins = dict(re.findall(r"^pin (\S+) (\S+)$", result.stdout, re.M))
    return result.returncode, cells, pins, result.stderr.strip()


models = [("fm_slice", slice_pins, corner) for corner in ("ss", "ss_early", "tt", "tt_early", "ff", "ff_early")]
models += [("flamenco_fm", top_pins, corner) for corner in ("ss", "tt", "ff")]
for level, pins, corner in models:
    path = files[f"{'slice' if level == 'fm_slice' else 'top'}_lib_{corner}"]
    status, cells, model, errors = liberty_pins(path)
    if status != 0 or cells != [level]:
        report(False, f"model {level} {corner}", f"cells {cells}, exit {status} {errors[:200]}")
        continue
    abstract = {pin: value["direction"].lower() for pin, value in pins.items()}
    missing = sorted(set(abstract) - set(model))
    extra = sorted(set(model) - set(abstract))
    wrong = sorted(pin for pin in set(abstract) & set(model)
                   if pins[pin]["use"] not in ("POWER", "GROUND") and abstract[pin] != model[pin])
    report(not missing and not extra and not wrong, f"model {level} {corner} against the abstract",
           f"{len(model)} pins" + (f", not in the model {missing[:5]}" if missing else "")
           + (f", not in the abstract {extra[:5]}" if extra else "") + (f", direction differs {wrong[:5]}" if wrong else ""))

finish()
