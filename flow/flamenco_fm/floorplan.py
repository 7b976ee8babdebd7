# ============================================================================
# floorplan.py : flamenco_fm die, slices, memories, keep-out and pins
# ============================================================================

import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, "flow/common")
from flow import Session, fail  # noqa: E402
import checks  # noqa: E402
import odb  # noqa: E402

session = Session(read_input=False)
session.tcl(f"read_verilog {os.environ['FLOW_NETLIST']}")
session.tcl("link_design $design_top")
block = session.block
database = block.getDataBase()
technology = database.getTech()


def setting(name):
    return session.setting(name)


def words(name):
    return session.words(name)


def to_dbu(value):
    return session.dbu(value)


def snap(value, grid, direction=0):
    if direction > 0:
        return int(math.ceil(value / grid)) * grid
    if direction < 0:
        return int(math.floor(value / grid)) * grid
    return int(round(value / grid)) * grid


dbu = block.getDbUnitsPerMicron()
site = next(lib.findSite(setting("fp_site")) for lib in database.getLibs() if lib.findSite(setting("fp_site")))
site_width, row_height = site.getWidth(), site.getHeight()


# ----------------------------------------------------------------------------
# Masters found by query
# ----------------------------------------------------------------------------

slices = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == setting("fp_slice_master"):
        slices[inst.getName()] = inst
slice_places = words("fp_slices")
slice_plan = {slice_places[i]: slice_places[i + 1:i + 4] for i in range(0, len(slice_places), 4)}
if sorted(slices) != sorted(slice_plan):
    fail(f"slices {sorted(slices)} do not match fp_slices {sorted(slice_plan)}")
slice_master = next(iter(slices.values())).getMaster()
slice_width, slice_height = slice_master.getWidth(), slice_master.getHeight()

engine_pattern = re.compile(setting("fp_engine_pattern"))
engine_places = dict(zip(words("fp_engine_rows")[0::2], words("fp_engine_rows")[1::2]))
srams = {engine: [] for engine in engine_places}
sram_masters = words("design_macros")
for inst in block.getInsts():
    if inst.getMaster().getName() in sram_masters:
        match = engine_pattern.search(inst.getName().replace("\\", ""))
        if not match or match.group(1) not in srams:
            fail(f"memory {inst.getName()} belongs to no engine")
        srams[match.group(1)].append(inst)

# Two stacks per engine, tallest memories first, each into the shorter stack
stacks = {}
for engine, insts in srams.items():
    columns = [[], []]
    for inst in sorted(insts, key=lambda i: (-i.getMaster().getHeight(), i.getName())):
        heights = [sum(m.getMaster().getHeight() for m in column) for column in columns]
        columns[heights.index(min(heights))].append(inst)
    stacks[engine] = columns

stack_widths = [max((inst.getMaster().getWidth() for inst in stacks[engine][side]), default=0)
                for engine in stacks for side in (0, 1)]
stack_heights = [sum(inst.getMaster().getHeight() for inst in column) for engine in stacks for column in stacks[engine]]
stack_width = max(stack_widths)


# ----------------------------------------------------------------------------
# Die from the slices, the centre column and the keep-out
# ----------------------------------------------------------------------------

margin = to_dbu(session.number("fp_core_margin"))
channel = to_dbu(session.number("fp_channel"))
halo = to_dbu(session.number("fp_macro_halo"))
column_min = 2 * stack_width + 2 * halo + to_dbu(session.number("fp_engine_channel"))
spine_min = to_dbu(session.number("fp_spine_min"))
aspect_x, aspect_y = [float(v) for v in words("fp_aspect")]
keepout_x, keepout_y = [to_dbu(float(v)) for v in words("fp_keepout_offset")]
keepout_w, keepout_h = [to_dbu(float(v)) for v in words("fp_keepout_core")]
keepout_halo = to_dbu(session.number("fp_keepout_halo"))
# How far from the die centre the keep-out and its halo reach, with the
# space that the slice pins facing it need for their routes
pin_clearance = to_dbu(session.number("fp_keepout_pin_clearance"))
keepout_reach_x = abs(keepout_x) + keepout_w // 2 + keepout_halo + pin_clearance
keepout_reach_y = abs(keepout_y) + keepout_h // 2 + keepout_halo + pin_clearance

if max(stack_heights) > slice_height:
    fail("an engine's memory stack is taller than a slice")


# A slice moves by up to one step of the site grid and its pin tracks to put
# its pins on the top's tracks, so the outline leaves one step at each side.
steps = {"VERTICAL": site_width, "HORIZONTAL": row_height}
for mterm in slice_master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    for mpin in mterm.getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is not None and layer.getDirection() in steps:
                steps[layer.getDirection()] = math.lcm(steps[layer.getDirection()], layer.getPitch())
step_x, step_y = steps["VERTICAL"], steps["HORIZONTAL"]


def outline(column, spine):
    width = 2 * margin + 2 * slice_width + 2 * channel + column + 2 * step_x
    height = 2 * margin + 2 * slice_height + spine + 2 * step_y
    if width * aspect_y < height * aspect_x:
        width = height * aspect_x / aspect_y
    height = snap(width * aspect_y / aspect_x, 2 * row_height, 1)
    width = snap(height * aspect_x / aspect_y, 2 * site_width, 1)
    column = width - 2 * margin - 2 * slice_width - 2 * channel - 2 * step_x
    spine = height - 2 * margin - 2 * slice_height - 2 * step_y
    return width, height, column, spine


# The keep-out must clear the slice of its quadrant: either the centre column
# reaches past its east edge or the spine past its north edge. Both slices of
# a row stay symmetric about the centre, so every slice sees the same wires.
options = {
    "column": outline(max(column_min, 2 * (keepout_reach_x - channel)), spine_min),
    "spine": outline(column_min, max(spine_min, 2 * keepout_reach_y)),
}
choice = min(options, key=lambda name: options[name][0] * options[name][1])
die_width, die_height, column_width, spine_height = options[choice]
for name, (width, height, column, spine) in options.items():
    print(f"floorplan: keep-out cleared by the {name:6s}: die {width / dbu:.3f} x {height / dbu:.3f} um,"
          f" column {column / dbu:.3f}, spine {spine / dbu:.3f}")
print(f"floorplan: chosen {choice}")

session.tcl(
    f"initialize_floorplan -site {setting('fp_site')}"
    f" -die_area {{0 0 {die_width / dbu} {die_height / dbu}}}"
    f" -core_area {{{margin / dbu} {margin / dbu} {(die_width - margin) / dbu} {(die_height - margin) / dbu}}}")
session.tcl("source $platform_dir/openRoad/make_tracks.tcl")

centre_x, centre_y = die_width // 2, die_height // 2
keepout = (centre_x + keepout_x - keepout_w // 2 - keepout_halo, centre_y + keepout_y - keepout_h // 2 - keepout_halo,
           centre_x + keepout_x + keepout_w // 2 + keepout_halo, centre_y + keepout_y + keepout_h // 2 + keepout_halo)


# ----------------------------------------------------------------------------
# Macro placement on the site grid with pins on tracks
# ----------------------------------------------------------------------------

tracks = {}
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    if grid.getNumGridPatternsX() and grid.getNumGridPatternsY():
        tracks[layer.getName()] = (layer.getDirection(), grid.getGridPatternX(0), grid.getGridPatternY(0))


def placed_centre(inst, x, y):
    box, master = inst.getBBox(), inst.getMaster()
    flip_x, flip_y = {"R0": (0, 0), "MY": (1, 0), "MX": (0, 1), "R180": (1, 1)}[inst.getOrient()]
    return (box.xMin() + (master.getWidth() - x if flip_x else x),
            box.yMin() + (master.getHeight() - y if flip_y else y))


def pins_on_track(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getName() not in tracks:
                    continue
                direction, pattern_x, pattern_y = tracks[layer.getName()]
                x, y = placed_centre(inst, (geometry.xMin() + geometry.xMax()) // 2, (geometry.yMin() + geometry.yMax()) // 2)
                origin, _, step = pattern_x if direction == "VERTICAL" else pattern_y
                centre = x if direction == "VERTICAL" else y
                if (centre - origin) % step:
                    return False
    return True


def inside_core(inst):
    box, core = inst.getBBox(), block.getCoreArea()
    return box.xMin() >= core.xMin() and box.yMin() >= core.yMin() \
        and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()


def overlap(box, other):
    return box.xMin() < other[2] and box.xMax() > other[0] and box.yMin() < other[3] and box.yMax() > other[1]


def blocked(inst):
    box = inst.getBBox()
    taken = [keepout] + [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in
                         (other.getBBox() for other in block.getInsts()
                          if other.isBlock() and other.getPlacementStatus() == "FIRM" and other != inst)]
    return any(overlap(box, other) for other in taken)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    x, y = snap(x, site_width), snap(y, row_height)
    moves = sorted(((dx, dy) for dx in range(-12, 13) for dy in range(-8, 9)),
                   key=lambda move: (abs(move[0] * site_width) + abs(move[1] * row_height), move))
    for dx, dy in moves:
        inst.setLocation(x + dx * site_width, y + dy * row_height)
        if inside_core(inst) and not blocked(inst) and pins_on_track(inst):
            inst.setPlacementStatus("FIRM")
            return
    fail(f"no on-track place for {inst.getName()} near ({x / dbu}, {y / dbu})")


# Slices in the quadrants, port edge on the spine
west_x = centre_x - column_width // 2 - channel - slice_width
east_x = centre_x + column_width // 2 + channel
north_y = centre_y + spine_height // 2
south_y = centre_y - spine_height // 2 - slice_height
for name, (row, side, orient) in slice_plan.items():
    place(slices[name], west_x if side == "west" else east_x, north_y if row == "north" else south_y, orient)

boxes = {name: slices[name].getBBox() for name in slices}
west_edge = max(boxes[n].xMax() for n in boxes if slice_plan[n][1] == "west")
east_edge = min(boxes[n].xMin() for n in boxes if slice_plan[n][1] == "east")
south_edge = max(boxes[n].yMax() for n in boxes if slice_plan[n][0] == "south")
north_edge = min(boxes[n].yMin() for n in boxes if slice_plan[n][0] == "north")
column = (west_edge + channel, margin, east_edge - channel, die_height - margin)
spine = (margin, south_edge, die_width - margin, north_edge)

# Plain channels between the slices and the centre column take no logic from
# the global placer. Soft blockages still let repair put buffers there.
channels = []
for name, inst in slices.items():
    box = inst.getBBox()
    if slice_plan[name][1] == "west":
        gap = (box.xMax(), box.yMin(), column[0], box.yMax())
    else:
        gap = (column[2], box.yMin(), box.xMin(), box.yMax())
    odb.dbBlockage_create(block, *gap).setSoft()
    if slice_plan[name][0] == "south":
        channels.append((gap[0], margin, gap[2], gap[3]))
    else:
        channels.append((gap[0], gap[1], gap[2], die_height - margin))

# Engine memories: west stack mirrored so that both pin edges face the channel.
# Memories in a stack stand stack_gap apart: abutting, a route to a pin at
# the top of one broke M4 spacing against the next (first top layout).
stack_gap = to_dbu(session.number("fp_stack_gap"))
orients = {"north": ("MY", "R0"), "south": ("R180", "MX")}
for engine, side in engine_places.items():
    for index, stack in enumerate(stacks[engine]):
        width = max((inst.getMaster().getWidth() for inst in stack), default=0)
        x = column[0] + halo if index == 0 else column[2] - halo - width
        y = die_height - margin if side == "north" else margin
        for inst in stack:
            if side == "north":
                place(inst, x, y - inst.getMaster().getHeight(), orients[side][index])
                y = inst.getBBox().yMin() - stack_gap
            else:
                place(inst, x, y, orients[side][index])
                y = inst.getBBox().yMax() + stack_gap
        if any(overlap(inst.getBBox(), spine) for inst in stack):
            fail(f"engine {engine} memories reach into the spine")


# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

odb.dbBlockage_create(block, *keepout)
for layer_name in words("fp_keepout_layers"):
    odb.dbObstruction_create(block, technology.findLayer(layer_name), *keepout)

def cut_rows(cut, tag):
    """Rows lose the part of them inside the box cut"""
    for row in list(block.getRows()):
        box = row.getBBox()
        if not overlap(box, cut):
            continue
        name, row_site, orient = row.getName(), row.getSite(), row.getOrient()
        origin_x, origin_y = row.getOrigin()
        width = row_site.getWidth()
        left = (cut[0] - origin_x) // width
        right_x = origin_x + -(-(cut[2] - origin_x) // width) * width
        right = (box.xMax() - right_x) // width
        odb.dbRow_destroy(row)
        if left > 0:
            odb.dbRow_create(block, f"{name}_{tag}w", row_site, origin_x, origin_y, orient, "HORIZONTAL", left, width)
        if right > 0:
            odb.dbRow_create(block, f"{name}_{tag}e", row_site, right_x, origin_y, orient, "HORIZONTAL", right, width)


# Rows stop at the keep-out, so no tap or end cap lands inside it
cut_rows(keepout, "k")

# The plain channels keep no rows, up to the core's edge. Beside an engine
# memory a channel's row would stand alone between the memory's halo and
# the slice, narrower than the strap pitch, and the grid could not reach
# its rails (PSM-0069).
for gap in channels:
    cut_rows(gap, "c")

# The strips between a slice's obstructions and the core's west or east
# edge are narrower than one pitch of the M6 straps: the grid generator
# cannot give them both rails (PDN-0179). They keep no rows, and carry an
# obstruction on the strap layers named, so that they are no channel.
strip_max = to_dbu(session.number("fp_strip_max"))
strip_layers = words("fp_strip_layers")
core_box = block.getCoreArea()
obs_x = [(box.xMin(), box.xMax()) for box in slice_master.getObstructions()
         if box.getTechLayer() is not None and box.getTechLayer().getName() in strip_layers]
if not obs_x:
    fail("the slice abstract has no obstruction on " + " ".join(strip_layers))
obs_low, obs_high = min(x for x, _ in obs_x), max(x for _, x in obs_x)
for name, inst in slices.items():
    box = inst.getBBox()
    flipped = inst.getOrient() in ("MY", "R180")
    west = box.xMin() + (slice_width - obs_high if flipped else obs_low)
    east = box.xMin() + (slice_width - obs_low if flipped else obs_high)
    for strip in ((core_box.xMin(), box.yMin(), west, box.yMax()),
                  (east, box.yMin(), core_box.xMax(), box.yMax())):
        if 0 < strip[2] - strip[0] <= strip_max:
            cut_rows(strip, "s")
            for layer_name in strip_layers:
                odb.dbObstruction_create(block, technology.findLayer(layer_name), *strip)
            print(f"floorplan: strip beside {name} of {(strip[2] - strip[0]) / dbu:.3f} um closed")


# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_group(patterns):
    group = []
    for pattern in patterns:
        names = [b.getName() for b in block.getBTerms()
                 if fnmatch.fnmatchcase(b.getName(), pattern) and b.getSigType() not in ("POWER", "GROUND")]
        group += sorted((n for n in names if n not in group), key=bit_order)
    return group


layer_h, layer_v = setting("fp_pin_layer_h"), setting("fp_pin_layer_v")
pitch_h = technology.findLayer(layer_h).getPitch() * int(setting("fp_pin_tracks"))
pitch_v = technology.findLayer(layer_v).getPitch() * int(setting("fp_pin_tracks"))
placed = set()
for side in session.tcl("dict keys $fp_pin_sides").split():
    names = pin_group(session.tcl(f"dict get $fp_pin_sides {side}").split())
    if not names:
        fail(f"no pin matches the {side} edge")
    if side in ("west", "east"):
        start = centre_y - (len(names) - 1) * pitch_h // 2
        spots = [(0 if side == "west" else die_width, start + i * pitch_h) for i in range(len(names))]
        layer = layer_h
    else:
        # The clock sits at the centre of its edge, the rest to either side
        anchor = names.index("clk") if "clk" in names else len(names) // 2
        spots = [(centre_x + (i - anchor) * pitch_v, 0 if side == "south" else die_height) for i in range(len(names))]
        layer = layer_v
    for name, (x, y) in zip(names, spots):
        session.tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu} {y / dbu}}}"
                    " -force_to_die_boundary -placed_status")
        placed.add(name)

missing = [b.getName() for b in block.getBTerms() if b.getName() not in placed and b.getSigType() not in ("POWER", "GROUND")]
if missing:
    fail(f"pins with no edge: {' '.join(missing[:10])}")


# ----------------------------------------------------------------------------
# Record and write
# ----------------------------------------------------------------------------

def box_text(box):
    return " ".join(f"{value / dbu:.3f}" for value in box)


odb.dbStringProperty_create(block, "fm_spine", box_text(spine))
odb.dbStringProperty_create(block, "fm_column", box_text(column))
odb.dbStringProperty_create(block, "fm_keepout", box_text(keepout))
print(f"floorplan: die {die_width / dbu:.3f} x {die_height / dbu:.3f} um, spine {box_text(spine)},"
      f" column {box_text(column)}, keep-out {box_text(keepout)}")
for name in sorted(slices):
    box = slices[name].getBBox()
    print(f"floorplan: {name} {slices[name].getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")

errors = checks.macro_errors(session)
for error in errors:
    print(f"[ERROR FLOW] {error}")
if errors:
    sys.exit(1)

session.write()
