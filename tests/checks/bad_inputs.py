# ============================================================================
# bad_inputs.py : layout checks against deliberately broken databases
# ============================================================================
#
# Usage: openroad -python -exit tests/checks/bad_inputs.py [--build DIR]
#            [--stage STAGE] [--out DIR]
#
# Each case edits a copy of a good database of one level and runs
# flow/checks/check_floorplan.py on it. A case passes when exactly its own
# check fails and the script exits non-zero. The unmodified databases must
# pass every check.

import argparse
import os
import re
import subprocess
import sys

import odb

CHECK = "flow/checks/check_floorplan.py"

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--stage", default="3_place")
parser.add_argument("--out", default="build/checks/bad_inputs")
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)


def database(level, stage):
    return os.path.join(options.build, level, f"{stage}.odb")


# ----------------------------------------------------------------------------
# Helpers for the edits
# ----------------------------------------------------------------------------

def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def keepout_centre(block):
    die = block.getDieArea()
    return ((die.xMin() + die.xMax()) // 2 + um(block, 40.0), (die.yMin() + die.yMax()) // 2 + um(block, 24.0))


def move_pin(bterm, dx, dy, layer=None):
    for bpin in bterm.getBPins():
        for box in list(bpin.getBoxes()):
            shape = (layer or box.getTechLayer(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
            odb.dbBox_destroy(box)
            odb.dbBox_create(bpin, *shape)


def draw_wire(block, name, layer_name, start, end, via=None):
    tech = block.getDataBase().getTech()
    wire = odb.dbWire_create(odb.dbNet_create(block, name))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(layer_name), "ROUTED")
    encoder.addPoint(*start)
    if via is not None:
        encoder.addTechVia(via)
    else:
        encoder.addPoint(*end)
    encoder.end()


def swap_to_slvt(block, share):
    db = block.getDataBase()
    cells = [i for i in block.getInsts() if i.getMaster().getType() in ("CORE", "CORE_TIELOW", "CORE_TIEHIGH")]
    wanted = int(share * len(cells)) + 1 - sum(i.getMaster().getName().endswith("_SL") for i in cells)
    for inst in cells:
        if wanted <= 0:
            break
        name = inst.getMaster().getName()
        twin = db.findMaster(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", name))
        if twin is not None and twin.getName() != name:
            inst.swapMaster(twin)
            wanted -= 1


# ----------------------------------------------------------------------------
# Cases: level, name, database edited, check expected to fail, edit
# ----------------------------------------------------------------------------

def wide_channel(block):
    # u_slice1 moves east by whole sites until its channel to the centre
    # column is at least 14 um wide.
    column_east = um(block, float(odb.dbStringProperty.find(block, "fm_column").getValue().split()[2]))
    inst = block.findInst("u_slice1")
    site = block.getRows()[0].getSite().getWidth()
    shift = -(-(um(block, 14.0) - (inst.getBBox().xMin() - column_east)) // site) * site
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + shift, y)
    inst.setPlacementStatus(status)


def cell_in_keepout(block):
    inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("BUF"))
    inst.setLocation(*keepout_centre(block))


def m3_wire_in_keepout(block):
    x, y = keepout_centre(block)
    draw_wire(block, "bad_m3_wire", "M3", (x, y - um(block, 20.0)), (x, y + um(block, 20.0)))


def m5_via_in_keepout(block):
    tech = block.getDataBase().getTech()
    via = next(v for v in tech.getVias() if v.getBottomLayer() is not None
               and v.getBottomLayer().getName() == "M5" and v.getTopLayer().getName() == "M6")
    draw_wire(block, "bad_m5_via", "M6", keepout_centre(block), None, via)


def supply_strap_in_keepout(block):
    x, y = keepout_centre(block)
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(swire, block.getDataBase().getTech().findLayer("M4"),
                      x - um(block, 20.0), y - um(block, 0.1), x + um(block, 20.0), y + um(block, 0.1), "STRIPE")


def m8_signal_wire(block):
    die = block.getDieArea()
    x, y = die.xMin() + um(block, 50.0), (die.yMin() + die.yMax()) // 2
    draw_wire(block, "bad_m8_wire", "M8", (x, y), (x + um(block, 20.0), y))


def result_pin_on_west(block):
    bterm = block.findBTerm("res_tdata[0]")
    move_pin(bterm, block.getDieArea().xMin() - bterm.getBBox().xMin(), 0)


def fill_pin_on_m6(block):
    move_pin(block.findBTerm("fill_tvalid"), 0, 0, block.getDataBase().getTech().findLayer("M6"))


def slvt_share(block):
    swap_to_slvt(block, 0.40)


def square_die(block):
    # The die grows north and south about its centre by whole rows, and the
    # south pins follow the south edge, so that only the aspect ratio
    # changes and the slices stay on the placement grid.
    die = block.getDieArea()
    row_height = next(iter(block.getRows())).getSite().getHeight()
    grow = (die.dx() - die.dy()) // 2 // row_height * row_height
    block.setDieArea(odb.Rect(die.xMin(), die.yMin() - grow, die.xMax(), die.yMax() + grow))
    for bterm in block.getBTerms():
        if bterm.getBPins() and bterm.getBBox().yMin() <= die.yMin():
            move_pin(bterm, 0, -grow)


def return_pin_on_north(block):
    bterm = next(b for b in block.getBTerms() if b.getName().startswith("ret_"))
    move_pin(bterm, 0, block.getDieArea().yMax() - bterm.getBBox().yMax())


def load_pin_on_m4(block):
    bterm = next(b for b in block.getBTerms() if b.getName().startswith("ld_"))
    move_pin(bterm, 0, 0, block.getDataBase().getTech().findLayer("M4"))


def bank_memory_turned(block):
    inst = next(i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x128")
    box, status = inst.getBBox(), inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY" if inst.getOrient() == "R0" else "R0")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus(status)


def scan_flop_off_chain(block):
    inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    scan_input = inst.findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(inst.findITerm("QN").getNet())


def floorplan_blockage(block):
    # 60 x 40 um of the lane area is taken from the free area
    core = block.getCoreArea()
    odb.dbBlockage_create(block, core.xMin() + um(block, 40.0), core.yMin() + um(block, 2.0),
                          core.xMin() + um(block, 100.0), core.yMin() + um(block, 42.0))


CASES = (
    ("fm_slice", "unmodified", None, None, None),
    ("fm_slice", "utilization_76_percent", "floorplan", "utilization", floorplan_blockage),
    ("fm_slice", "slvt_40_percent", "layout", "slvt", slvt_share),
    ("fm_slice", "return_pin_north", "layout", "pin_sides", return_pin_on_north),
    ("fm_slice", "load_pin_m4", "layout", "pin_layers", load_pin_on_m4),
    ("fm_slice", "bank_memory_turned", "layout", "macro_orientation", bank_memory_turned),
    ("fm_slice", "scan_flop_off_chain", "layout", "scan_chains", scan_flop_off_chain),
    ("flamenco_fm", "unmodified", None, None, None),
    ("flamenco_fm", "channel_14um", "layout", "channels", wide_channel),
    ("flamenco_fm", "cell_in_keepout", "layout", "keepout_cells", cell_in_keepout),
    ("flamenco_fm", "m3_wire_in_keepout", "layout", "keepout_routing", m3_wire_in_keepout),
    ("flamenco_fm", "m5_via_in_keepout", "layout", "keepout_routing", m5_via_in_keepout),
    ("flamenco_fm", "supply_strap_in_keepout", "layout", "keepout_routing", supply_strap_in_keepout),
    ("flamenco_fm", "result_pin_west", "layout", "pin_sides", result_pin_on_west),
    ("flamenco_fm", "fill_pin_m6", "layout", "pin_layers", fill_pin_on_m6),
    ("flamenco_fm", "slvt_40_percent", "layout", "slvt", slvt_share),
    ("flamenco_fm", "die_square", "layout", "outline", square_die),
    ("flamenco_fm", "m8_signal_wire", "layout", "routing_layers", m8_signal_wire),
)

# ----------------------------------------------------------------------------
# Run every case
# ----------------------------------------------------------------------------

failures = 0
for level, name, edited, expected, edit in CASES:
    layout, floorplan = database(level, options.stage), database(level, "2_1_floorplan")
    bad = os.path.join(options.out, f"{level}_{name}.odb")
    problem = next((f"{path} does not exist" for path in (layout, floorplan) if not os.path.isfile(path)), None)
    if problem is None and edit is not None:
        db = odb.dbDatabase.create()
        odb.read_db(db, floorplan if edited == "floorplan" else layout)
        edit(db.getChip().getBlock())
        odb.write_db(db, bad)
        odb.dbDatabase.destroy(db)
        if edited == "floorplan":
            floorplan = bad
        else:
            layout = bad

    failed, exit_code = {}, None
    if problem is None:
        command = ["openroad", "-python", "-exit", "-no_splash", "-threads", os.environ.get("THREADS", "1"),
                   CHECK, level, layout, floorplan]
        result = subprocess.run(command, capture_output=True, text=True)
        exit_code = result.returncode
        failed = dict(re.findall(r"^FAIL (\w+): (.*)$", result.stdout, re.MULTILINE))
        if not re.search(r"^FLOORPLAN (PASS|FAIL)", result.stdout, re.MULTILINE):
            problem = f"no verdict from {CHECK} (exit {exit_code})"

    if problem is None and expected is None:
        passed = exit_code == 0 and not failed
        outcome = "every check passes" if passed else f"fails {' '.join(failed)} (exit {exit_code})"
    elif problem is None:
        passed = exit_code != 0 and list(failed) == [expected]
        outcome = (f"{expected} fails as intended: {failed[expected]}" if passed
                   else f"expected only {expected} to fail, got {' '.join(failed) or 'none'} (exit {exit_code})")
    else:
        passed, outcome = False, problem
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {outcome}", flush=True)
    if passed and os.path.exists(bad):
        os.remove(bad)

print(f"{'BAD INPUTS PASS' if not failures else f'BAD INPUTS FAIL ({failures})'}", flush=True)
sys.stdout.flush()
os._exit(1 if failures else 0)
