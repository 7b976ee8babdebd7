# ============================================================================
# check_floorplan.py : layout and scan targets of one level
# ============================================================================
#
# Usage: openroad -python -exit flow/checks/check_floorplan.py LEVEL DATABASE [FLOORPLAN]
# or with FLOW_LEVEL, FLOW_INPUT and FLOW_FLOORPLAN set instead. DATABASE is
# a placed or a routed database of the level.

import fnmatch
import os
import re
import subprocess
import sys
import tomllib

import odb
import openroad

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.005
CHANNEL_MAX = 12.0
PIN_CHANNEL_MIN = 4.0
KEEPOUT_CORE = 12.0
KEEPOUT_HALO = 2.0
KEEPOUT_OFFSET = (40.0, 24.0)
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5")
# Least space between the keep-out's halo and a slice pin: room outside the
# halo (M1 to M5) and the slice's M6 obstruction for a via from M6 down to
# the pin's M5 and its spacing. The project's own rule, not the
# specification's; the floorplan leaves 1.62 um.
KEEPOUT_PIN_CLEARANCE = 1.0
SLVT_MAX = 0.32
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLICE_ORIENT = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"}
SRAMS = {"fm_slice": ("fakeram_256x128", "fakeram7_64x256"), "flamenco_fm": ("fakeram_256x64", "fakeram7_128x64")}
PAIRED = {"fm_slice": ("fakeram_256x128",), "flamenco_fm": ()}
CHAINS = {"fm_slice": 2, "flamenco_fm": 8}
PIN_SIDES = {
    "flamenco_fm": {"fill_*": "west", "res_*": "east", "ring_*": "south", "scan_*": "south", "clk": "south", "rst_n": "south"},
    "fm_slice": {"*": "south"},
}
PIN_LAYERS = {
    "flamenco_fm": {"west": "M4", "east": "M4", "south": "M5"},
    "fm_slice": {"south": "M5"},
}
PIN_LAYER_KEYS = {
    "flamenco_fm": {"fp_pin_layer_h": "M4", "fp_pin_layer_v": "M5"},
    "fm_slice": {"fp_pin_layer": "M5"},
}
KEEPOUT_KEYS = {"fp_keepout_core": (KEEPOUT_CORE, KEEPOUT_CORE), "fp_keepout_offset": KEEPOUT_OFFSET,
                "fp_keepout_halo": (KEEPOUT_HALO,)}
SETTINGS_KEYS = ("place_signal_layers", "pdn_pin_layer", "scan_chains", "scan_flop_map", "fp_macro_halo")

failures = 0


def report(passed, name, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    print(f"{'FLOORPLAN PASS' if not failures else f'FLOORPLAN FAIL ({failures})'}", flush=True)
    os._exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

arguments = sys.argv[1:] or [os.environ.get(name, "") for name in ("FLOW_LEVEL", "FLOW_INPUT", "FLOW_FLOORPLAN")]
arguments = [argument for argument in arguments if argument]
if len(arguments) not in (2, 3) or arguments[0] not in CHAINS:
    report(False, "arguments", "usage: check_floorplan.py fm_slice|flamenco_fm PLACED [FLOORPLAN]")
    finish()
level, path = arguments[0], arguments[1]
floorplan_path = arguments[2] if len(arguments) == 3 else None


def tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


settings = {}
settings_path = f"flow/{level}/settings.tcl"
try:
    script = (f"source {settings_path}\n"
              "foreach name [info vars] {\n"
              "  if {![array exists $name]} { puts -nonewline \"$name\\x1f[set $name]\\x1e\" }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = dict(entry.split("\x1f", 1) for entry in result.stdout.split("\x1e") if "\x1f" in entry)
    missing = [key for key in SETTINGS_KEYS if key not in settings]
    report(not missing, "settings", f"{settings_path}" + (f" lacks {' '.join(missing)}" if missing else ""))
except (OSError, subprocess.CalledProcessError) as error:
    report(False, "settings", f"{settings_path} cannot be read: {str(error).strip()}")

limits = {}
limits_path = f"signoff/{level}.limits.toml"
try:
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    report(False, "limits", f"{limits_path} cannot be read: {error}")

if not os.path.isfile(path):
    report(False, "database", f"{path} does not exist")
    finish()
session = openroad.Tech()
design = openroad.Design(session)
design.readDb(path)
block = design.getBlock()
if block is None:
    report(False, "database", f"{path} holds no block")
    finish()
dbu = block.getDbUnitsPerMicron()
tech = block.getDataBase().getTech()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
unplaced = [i.getName() for i in insts if not i.isPlaced()]
report(block.getName() == level and not unplaced, "database",
       f"{path}: block {block.getName()}, {len(insts)} instances, {len(unplaced)} unplaced"
       + (f" ({' '.join(unplaced[:3])} ...)" if unplaced else ""))


def um(value):
    return value / dbu


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def covers(box, area):
    return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]


macros = [i for i in insts if i.isBlock()]
physical = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER", "CORE_ANTENNACELL")
slices = {i.getName(): i for i in macros if i.getMaster().getName() == "fm_slice"}
signal_pins = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def standard_cell(master):
    return not master.isBlock() and master.getType() not in physical and not master.isFiller()


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline_and_utilization():
    if level == "flamenco_fm":
        ratio = die.dx() / die.dy()
        report(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
               f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, ratio {ratio:.4f} against 4:3")
    else:
        report(die.dx() > 0 and die.dy() > 0, "outline", f"rectangle {um(die.dx()):.3f} x {um(die.dy()):.3f} um")

    # Starting utilization: synthesized cell area over the core less macros,
    # halos and placement blockages. The floorplan database holds exactly the
    # synthesized cells. Without it, scan flops count at their twin's area
    # and repair cells are left out.
    source = block
    if floorplan_path:
        if not os.path.isfile(floorplan_path):
            report(False, "utilization", f"{floorplan_path} does not exist")
            return
        source = odb.read_db(odb.dbDatabase.create(), floorplan_path).getChip().getBlock()
    flop_map = tcl_list(settings.get("scan_flop_map", ""))
    twin_of = dict(zip(flop_map[1::2], flop_map[0::2]))
    masters = {m.getName(): m for lib in source.getDataBase().getLibs() for m in lib.getMasters()}
    synthesized = 0
    for inst in source.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in physical or master.isFiller() or inst.getSourceType() == "TIMING":
            continue
        base, _, flavor = master.getName().partition("_")
        if base in twin_of and f"{twin_of[base]}_{flavor}" in masters:
            master = masters[f"{twin_of[base]}_{flavor}"]
        synthesized += master.getWidth() * master.getHeight()

    halo = float(settings.get("fp_macro_halo", 0)) * dbu
    taken = []
    for inst in (i for i in source.getInsts() if i.isBlock()):
        box = inst.getBBox()
        taken.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                      min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    for blockage in source.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            taken.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Union area of the taken rectangles on a compressed grid
    xs = sorted({v for r in taken for v in (r[0], r[2])})
    ys = sorted({v for r in taken for v in (r[1], r[3])})
    taken_area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and r[2] >= x1 and r[1] <= y0 and r[3] >= y1 for r in taken):
                taken_area += (x1 - x0) * (y1 - y0)
    free = source.getCoreArea().area() - taken_area
    utilization = synthesized / free if free > 0 else float("inf")
    if level == "fm_slice":
        report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
               f"{100 * utilization:.1f}% of {um(um(free)):.0f} um2 against {100 * UTILIZATION:.0f}%"
               f" +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    else:
        report(utilization <= UTILIZATION, "utilization",
               f"{100 * utilization:.1f}% of {um(um(free)):.0f} um2, at most {100 * UTILIZATION:.0f}%")


# ----------------------------------------------------------------------------
# Routing shapes
# ----------------------------------------------------------------------------
# Each shape is given as its layer and rectangle. A via is split into its
# layer boxes, so that it is seen on both metals that it joins. Shapes
# outside the area asked for are skipped before that, to keep the supply
# grid quick to scan.

via_cache = {}


def via_boxes(via, x, y):
    key = (type(via).__name__, via.getId())
    if key not in via_cache:
        via_cache[key] = [(box.getTechLayer(), rect(box)) for box in via.getBoxes()]
    for layer, box in via_cache[key]:
        yield layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def wire_shapes(net, area=None):
    wire = net.getWire()
    if wire is None:
        return
    paths, path, item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if area is not None and not overlaps(box, area):
                continue
            if shape.isVia():
                yield from via_boxes(shape.getTechVia() or shape.getVia(), *shape.getViaXY())
            else:
                yield shape.getTechLayer(), box


def special_shapes(net, area=None):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if area is not None and not overlaps(box, area):
                continue
            if sbox.isVia():
                yield from via_boxes(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY())
            else:
                yield sbox.getTechLayer(), box


def pin_shapes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

def check_keepout():
    if level != "flamenco_fm":
        return
    centre_x, centre_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    half = (KEEPOUT_CORE / 2 + KEEPOUT_HALO) * dbu
    keepout = (centre_x + KEEPOUT_OFFSET[0] * dbu - half, centre_y + KEEPOUT_OFFSET[1] * dbu - half,
               centre_x + KEEPOUT_OFFSET[0] * dbu + half, centre_y + KEEPOUT_OFFSET[1] * dbu + half)
    where = " ".join(f"{um(v):.3f}" for v in keepout)
    intruders = [i.getName() for i in insts if overlaps(rect(i.getBBox()), keepout)]
    report(not intruders, "keepout_cells",
           f"{where}: " + (f"{len(intruders)} instances inside ({' '.join(intruders[:3])})" if intruders else "no instance"))

    # Signal and supply wires, vias and port pins on M1 to M5
    inside = []
    for net in block.getNets():
        for kind, shapes in (("wire", wire_shapes(net, keepout)), ("special wire", special_shapes(net, keepout))):
            for layer, box in shapes:
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(box, keepout):
                    inside.append(f"{net.getName()} {kind} {layer.getName()}")
    for bterm in block.getBTerms():
        for layer, box in pin_shapes(bterm):
            if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(box, keepout):
                inside.append(f"pin {bterm.getName()} {layer.getName()}")
    report(not inside, "keepout_routing",
           f"{len(inside)} M1-M5 shapes inside" + (f" ({', '.join(sorted(set(inside))[:3])})" if inside else ""))

    placement = any(not b.isSoft() and covers(b.getBBox(), keepout) for b in block.getBlockages())
    obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
                  if o.getBBox().getTechLayer() is not None and covers(o.getBBox(), keepout)}
    unguarded = [layer for layer in KEEPOUT_LAYERS if layer not in obstructed]
    differing = [key for key, value in KEEPOUT_KEYS.items()
                 if [float(v) for v in tcl_list(settings.get(key, ""))] != list(value)]
    if tuple(tcl_list(settings.get("fp_keepout_layers", ""))) != KEEPOUT_LAYERS:
        differing.append("fp_keepout_layers")
    # Slice pins facing the keep-out need room for their routes
    reach = KEEPOUT_PIN_CLEARANCE * dbu
    grown = (keepout[0] - reach, keepout[1] - reach, keepout[2] + reach, keepout[3] + reach)
    gaps = []
    for name, inst in sorted(slices.items()):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = rect(iterm.getBBox())
            if overlaps(box, grown):
                gap = max(keepout[0] - box[2], box[0] - keepout[2], keepout[1] - box[3], box[1] - keepout[3])
                gaps.append((gap, f"{name}/{iterm.getMTerm().getName()}"))
    gaps.sort()
    report(not gaps, "keepout_pins",
           f"{len(gaps)} slice pins closer than {KEEPOUT_PIN_CLEARANCE:.2f} um to the keep-out's halo"
           + (f" (nearest {gaps[0][1]} at {um(gaps[0][0]):.3f} um)" if gaps else ""))

    report(placement and not unguarded and not differing, "keepout_blockages",
           ("placement blockage" if placement else "no placement blockage")
           + (f", no routing blockage on {' '.join(unguarded)}" if unguarded else ", routing blockage on M1-M5")
           + (f", settings differ in {' '.join(differing)}" if differing else ""))


# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

def side_of(box):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def planned_side(name):
    return next((side for pattern, side in PIN_SIDES[level].items() if fnmatch.fnmatchcase(name, pattern)), None)


def check_pin_sides():
    wrong = []
    for bterm in signal_pins:
        found = {side for bpin in bterm.getBPins() for box in bpin.getBoxes() for side in side_of(box)}
        if planned_side(bterm.getName()) is None or found != {planned_side(bterm.getName())}:
            wrong.append(f"{bterm.getName()}:{'/'.join(sorted(found)) or 'inside'}")
    detail = f"{len(signal_pins)} pins"

    # The flow's own edge assignment must agree
    if level == "flamenco_fm":
        groups = tcl_list(settings.get("fp_pin_sides", ""))
        assigned = {pattern: side for side, patterns in zip(groups[0::2], groups[1::2])
                    for pattern in tcl_list(patterns)}
        for bterm in signal_pins:
            side = next((s for pattern, s in assigned.items() if fnmatch.fnmatchcase(bterm.getName(), pattern)), None)
            if side != planned_side(bterm.getName()):
                wrong.append(f"{bterm.getName()} set to {side or 'no edge'}")
                break
        detail += ", settings agree"
    else:
        def pin_x(prefix):
            return [b.getBBox().xMin() for b in signal_pins if b.getName().startswith(prefix)]
        loads, near = pin_x("ld_"), pin_x("req_") + pin_x("ret_")
        if not loads or not near or min(near) < max(loads):
            wrong.append("req_/ret_ not east of ld_")
        detail += ", req_ and ret_ east of ld_"
    report(bool(signal_pins) and not wrong, "pin_sides", detail + (f"; wrong: {' '.join(wrong[:5])}" if wrong else ""))


def check_pin_layers():
    wrong = []
    for bterm in signal_pins:
        wanted = PIN_LAYERS[level].get(planned_side(bterm.getName()))
        layers = {layer.getName() if layer is not None else "none" for layer, _ in pin_shapes(bterm)}
        if wanted is None or layers != {wanted}:
            wrong.append(f"{bterm.getName()}:{'/'.join(sorted(layers)) or 'no shape'}")
    differing = [f"{key} {settings.get(key)}" for key, value in PIN_LAYER_KEYS[level].items()
                 if settings.get(key) != value]
    planned = ", ".join(f"{side} {layer}" for side, layer in PIN_LAYERS[level].items())
    report(bool(signal_pins) and not wrong and not differing, "pin_layers",
           f"{len(signal_pins)} pins, {planned}" + (f"; wrong: {' '.join(wrong[:5])}" if wrong else "")
           + (f"; settings {' '.join(differing)}" if differing else ""))


# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

def pin_edge(inst):
    # The side of the outline nearest the centre of its signal pins
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    if not xs:
        return None
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    gaps = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(gaps, key=gaps.get)


def ahead(inst, side, depth):
    # The strip in front of an edge, depth um deep
    box, depth = inst.getBBox(), depth * dbu
    return {"west": (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax()),
            "east": (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax()),
            "south": (box.xMin(), box.yMin() - depth, box.xMax(), box.yMin()),
            "north": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth)}[side]


def check_macro_orientation():
    wrong = []
    site = next((row.getSite() for row in block.getRows()), None)
    if level == "flamenco_fm":
        if sorted(slices) != sorted(SLICE_ORIENT):
            wrong.append(f"slices {' '.join(sorted(slices)) or 'none'}")
        centre_x, centre_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
        for name, inst in sorted(slices.items()):
            box = inst.getBBox()
            facing = "south" if box.yMin() >= centre_y else "north"
            if inst.getOrient() != SLICE_ORIENT.get(name) or pin_edge(inst) != facing:
                wrong.append(f"{name}:{inst.getOrient()}")
            if site is None or (box.xMin() - die.xMin()) % site.getWidth() or (box.yMin() - die.yMin()) % site.getHeight():
                wrong.append(f"{name} off the placement grid")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                wrong.append(f"{name} not fixed")
    for inst in macros:
        if inst.getMaster().getName() not in SRAMS[level]:
            continue
        side = pin_edge(inst)
        strip = ahead(inst, side, PIN_CHANNEL_MIN)
        blocked = [o.getName() for o in macros if o != inst and overlaps(rect(o.getBBox()), strip)]
        outside = strip[0] < core.xMin() or strip[1] < core.yMin() or strip[2] > core.xMax() or strip[3] > core.yMax()
        if blocked or outside:
            wrong.append(f"{inst.getName()} pins face {'the edge' if outside else blocked[0]}")
        if inst.getMaster().getName() in PAIRED[level]:
            mates = [o for o in macros if o != inst and o.getMaster().getName() == inst.getMaster().getName()
                     and overlaps(rect(o.getBBox()), ahead(inst, side, die.dx() / dbu))]
            nearest = min(mates, key=lambda o: abs(o.getBBox().xMin() - inst.getBBox().xMin()), default=None)
            opposite = {"west": "east", "east": "west", "north": "south", "south": "north"}[side]
            if nearest is None or pin_edge(nearest) != opposite:
                wrong.append(f"{inst.getName()} has no mirrored mate")
    count = sum(1 for i in macros if i.getMaster().getName() in SRAMS[level])
    report(count > 0 and not wrong, "macro_orientation",
           f"{count} memories" + (", 4 slices" if level == "flamenco_fm" else "")
           + (f"; wrong: {' '.join(wrong[:4])}" if wrong else "; pin edges face open channels"))


# ----------------------------------------------------------------------------
# Plain channels between slices
# ----------------------------------------------------------------------------

def check_channels():
    if level == "flamenco_fm":
        regions = {}
        for name in ("fm_spine", "fm_column"):
            prop = odb.dbStringProperty.find(block, name)
            if prop is not None:
                regions[name] = [float(v) * dbu for v in prop.getValue().split()]
        widths, wrong = [], []
        if len(regions) != 2:
            wrong.append("logic regions not recorded")
        else:
            spine, column = regions["fm_spine"], regions["fm_column"]
            engines = [i for i in macros if i.getMaster().getName() in SRAMS[level]]
            if not all(covers(odb.Rect(*[int(v) for v in column]), (e.getBBox().xMin(), e.getBBox().yMin(),
                                                                      e.getBBox().xMax(), e.getBBox().yMax()))
                       for e in engines):
                wrong.append("engine memories outside the centre column")
            for name, inst in sorted(slices.items()):
                box = inst.getBBox()
                if overlaps(rect(box), spine) or overlaps(rect(box), column):
                    wrong.append(f"{name} inside a logic region")
                across = column[0] - box.xMax() if box.xMax() <= column[0] else box.xMin() - column[2]
                down = spine[1] - box.yMax() if box.yMax() <= spine[1] else box.yMin() - spine[3]
                widths += [across / dbu, down / dbu]
        widest = max(widths, default=float("inf"))
        report(not wrong and widest <= CHANNEL_MAX, "channels",
               f"widest plain channel {widest:.3f} um, at most {CHANNEL_MAX:.0f}" + (f"; {' '.join(wrong)}" if wrong else ""))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_routing_layers():
    routing = limits.get("routing", {})
    wanted = (routing.get("top_layer"), routing.get("top_supply_layer"))
    signal_layers = tcl_list(settings.get("place_signal_layers", ""))
    chosen = (signal_layers[-1] if signal_layers else None, settings.get("pdn_pin_layer"))
    top_level = tech.findLayer(wanted[0]).getRoutingLevel() if wanted[0] and tech.findLayer(wanted[0]) else 0
    high = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            high |= {layer.getName() for layer, _ in wire_shapes(net) if layer.getRoutingLevel() > top_level}
    for bterm in signal_pins:
        high |= {layer.getName() for layer, _ in pin_shapes(bterm) if layer.getRoutingLevel() > top_level}
    report(None not in wanted and chosen == wanted and top_level > 0 and not high, "routing_layers",
           f"settings signal {chosen[0]} supply {chosen[1]}, limits signal {wanted[0]} supply {wanted[1]}"
           + (f"; signal shapes on {' '.join(sorted(high))}" if high else ""))


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# The share counts instances of this level only. Well taps, end caps, fill,
# decaps and antenna cells are physical only and are left out, because the
# platform also has SLVT versions of them.

def check_slvt():
    cells = [i.getMaster().getName() for i in insts if standard_cell(i.getMaster())]
    slvt = sum(1 for name in cells if name.endswith(SLVT_SUFFIX))
    share = slvt / len(cells) if cells else float("inf")
    report(share <= SLVT_MAX, "slvt",
           f"{slvt} of {len(cells)} standard cells ({100 * share:.1f}%), at most {100 * SLVT_MAX:.0f}%")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through buffers and inverters
# to the next scan input: a flop's SI, a lockup latch's D or a slice's own
# chain. Every scan flop of the level must be on exactly one chain.

REPEATERS = ("BUF", "INV", "HB")
LATCHES = ("DLL", "DHL")


def scan_loads(net):
    loads, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        loads += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"
                  and bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            chain = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if inst.isBlock() and chain:
                loads.append(("slice", (inst, int(chain.group(1)))))
            elif master.startswith("SDF") and pin == "SI":
                loads.append(("flop", inst))
            elif master.startswith(LATCHES) and pin == "D":
                loads.append(("lockup", inst))
            elif master.startswith(REPEATERS):
                queue += [o.getNet() for o in inst.getITerms() if o.isOutputSignal()]
    return loads


def check_scan_chains():
    declared = int(settings.get("scan_chains", -1))
    ports_in = sum(1 for b in signal_pins if b.getName().startswith("scan_in"))
    ports_out = sum(1 for b in signal_pins if b.getName().startswith("scan_out"))
    flops = {i.getName() for i in insts if i.getMaster().getName().startswith("SDF")}
    chained, lockups, complete, wrong = set(), 0, 0, []
    for k in range(CHAINS[level]):
        port = block.findBTerm(f"scan_in[{k}]")
        net = port.getNet() if port is not None else None
        slices_passed = []
        top_cells = 0
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                wrong.append(f"chain {k} has {len(loads)} scan loads on {net.getName() if net else 'no net'}")
                break
            kind, item = loads[0]
            if kind == "port":
                if item == f"scan_out[{k}]":
                    complete += 1
                else:
                    wrong.append(f"chain {k} ends at {item}")
                break
            if kind == "slice" and top_cells:
                wrong.append(f"chain {k} reaches a slice after {top_cells} top cells")
                break
            top_cells += kind != "slice"
            if kind == "slice":
                inst, index = item
                if f"{inst.getName()}:{index}" in slices_passed:
                    wrong.append(f"chain {k} meets {inst.getName()}:{index} twice")
                    break
                slices_passed.append(f"{inst.getName()}:{index}")
                net = inst.findITerm(f"scan_out[{index}]").getNet()
                continue
            if item.getName() in chained:
                wrong.append(f"chain {k} meets {item.getName()} twice")
                break
            chained.add(item.getName())
            lockups += kind == "lockup"
            output = item.findITerm("QN") or item.findITerm("Q")
            net = output.getNet()

        # Chain k continues through chain k mod 2 of slice k / 2
        if level == "flamenco_fm" and slices_passed != [f"u_slice{k // 2}:{k % 2}"]:
            wrong.append(f"chain {k} passes {' '.join(slices_passed) or 'no slice'}")
    chained &= flops
    if len(chained) != len(flops):
        wrong.append(f"{len(flops) - len(chained)} scan flops on no chain")
    report(declared == CHAINS[level] == ports_in == ports_out == complete and not wrong, "scan_chains",
           f"{complete} of {CHAINS[level]} chains complete, {len(chained)} of {len(flops)} scan flops,"
           f" {lockups} lockup latches, {declared} declared, {ports_in} scan_in and {ports_out} scan_out ports"
           + (f"; {', '.join(wrong[:3])}" if wrong else ""))


# ----------------------------------------------------------------------------
# Run every check
# ----------------------------------------------------------------------------

checks = (check_outline_and_utilization, check_keepout, check_pin_sides, check_pin_layers, check_macro_orientation,
          check_channels, check_routing_layers, check_slvt, check_scan_chains)
for check in checks:
    try:
        check()
    except Exception as error:
        report(False, check.__name__[6:], f"cannot run: {type(error).__name__}: {error}")

finish()
