# ============================================================================
# floorplan.py : fm_slice outline, SRAM placement and port pins
# ============================================================================

import math
import os
import re
import sys

sys.path.insert(0, "flow/common")
from flow import Session, fail  # noqa: E402
import checks  # noqa: E402

session = Session(read_input=False)
session.tcl(f"read_verilog {os.environ['FLOW_NETLIST']}")
session.tcl("link_design $design_top")
block = session.block

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------
bank_master = session.setting("fp_bank_master")
query_master = session.setting("fp_query_master")
bank_pattern = re.compile(session.setting("fp_bank_pattern"))
pair_order = session.words("fp_bank_pair")

banks = {}
queries = []
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() == bank_master:
        match = bank_pattern.search(inst.getName().replace("\\", ""))
        if not match:
            fail(f"{inst.getName()} does not match fp_bank_pattern")
        banks.setdefault(int(match.group(1)), [None, None])[pair_order.index(match.group(2))] = inst
    elif master.getName() == query_master:
        queries.append(inst)
    elif not master.isBlock():
        cell_area += session.um(master.getWidth()) * session.um(master.getHeight())

if len(queries) != 1 or sorted(banks) != [0, 1, 2, 3] or any(None in pair for pair in banks.values()):
    fail(f"expected four SRAM pairs and one query SRAM, found banks {sorted(banks)} and {len(queries)} query")
query = queries[0]

bank_width = session.um(banks[0][0].getMaster().getWidth())
bank_height = session.um(banks[0][0].getMaster().getHeight())
query_width = session.um(query.getMaster().getWidth())
query_height = session.um(query.getMaster().getHeight())

site = session.setting("fp_site")
site_width = next(session.um(lib.findSite(site).getWidth())
                  for lib in block.getDataBase().getLibs() if lib.findSite(site))

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The SRAM row fixes the width apart from its four channels, and the SRAM
# row over the query SRAM fixes the least height. The channel width is
# solved for the target utilization at that height. Only when the channel
# would have to pass its upper bound does the height grow instead.
utilization = session.number("fp_utilization")
halo = session.number("fp_macro_halo")
west_margin, south_margin, east_margin, north_margin = map(float, session.words("fp_core_margins"))
channel_min = session.number("fp_bank_channel_min")
channel_max = session.number("fp_bank_channel_max")
width_step = session.number("fp_width_step")
width_offset = session.number("fp_width_offset")
height_step = session.number("fp_height_step")


def outline_width(channel):
    width = west_margin + 8 * bank_width + 4 * channel + east_margin
    return math.ceil((width - width_offset) / width_step) * width_step + width_offset


def core_box(width, height):
    # Rows hold whole sites, so the core can end short of its margin.
    right = west_margin + math.floor((width - west_margin - east_margin) / site_width) * site_width
    return west_margin, south_margin, right, height - north_margin


def arrangement(width, height):
    # Bank b takes the b-th pair from the west. The west macro of a pair is
    # mirrored (MY), so that both pin edges face the channel between them.
    # The query SRAM sits in the south-west corner with its pins facing the
    # lanes, and its read data leaves at the south end of that edge.
    left, bottom, right, top = core_box(width, height)
    channel = (right - left - 8 * bank_width) / 4
    boxes = []
    x = left
    for bank in sorted(banks):
        west, east = banks[bank]
        boxes.append((west, "MY", x, top - bank_height, bank_width, bank_height))
        x += bank_width + channel
        boxes.append((east, "R0", x, top - bank_height, bank_width, bank_height))
        x += bank_width
    boxes.append((query, "MY", left, bottom, query_width, query_height))
    return boxes


def free_area(width, height):
    left, bottom, right, top = core_box(width, height)
    grown = [(max(left, x - halo), max(bottom, y - halo), min(right, x + w + halo), min(top, y + h + halo))
             for _, _, x, y, w, h in arrangement(width, height)]
    return (right - left) * (top - bottom) - checks.union_area(grown)


needed = cell_area / utilization
height = south_margin + north_margin
height += math.ceil((bank_height + query_height + 2 * halo) / height_step) * height_step
channel = channel_max
while channel - site_width >= channel_min and free_area(outline_width(channel - site_width), height) >= needed:
    channel -= site_width
width = outline_width(channel)
while free_area(width, height) < needed:
    height += height_step
free = free_area(width, height)
core = core_box(width, height)

print(f"floorplan: standard cells {cell_area:.1f} um2, free area {free:.1f} um2")
print(f"floorplan: outline {width:.3f} x {height:.3f} um, "
      f"SRAM channel {(core[2] - core[0] - 8 * bank_width) / 4:.3f} um")
print(f"floorplan: starting utilization {100 * cell_area / free:.1f}%")

session.tcl(f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
            f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site {site}")
session.tcl("source $platform_dir/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAM pins are 24 nm squares on M4, 0.288 um apart. A macro whose pin
# centres fall between M4 tracks leaves the router off-track access only,
# which failed on some pins, so each macro moves inward by less than one
# track pitch until its pins sit on the tracks.
m4 = block.getDataBase().getTech().findLayer("M4")
m4_grid = block.findTrackGrid(m4)
m4_origin, m4_count, m4_pitch = m4_grid.getGridPatternY(0)


def pin_centres(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is not None and geometry.getTechLayer().getName() == "M4":
                    yield (geometry.yMin() + geometry.yMax()) // 2


for inst, orient, x, y, _, macro_height in arrangement(width, height):
    inst.setOrient(orient)
    step = -1 if y + macro_height / 2 > height / 2 else 1
    centres = set(pin_centres(inst))
    for shift in range(m4_pitch):
        base = session.dbu(y) + step * shift
        if all((base + centre - m4_origin) % m4_pitch == 0 for centre in centres):
            break
    else:
        fail(f"no on-track place for {inst.getName()}")
    inst.setLocation(session.dbu(x), base)
    inst.setPlacementStatus("FIRM")
    print(f"floorplan: {inst.getName()} at y {session.um(base):.3f} um, {len(centres)} M4 pins on track")

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------
# Pins run west to east by group, in bit order inside each group, on M5
# tracks from the query SRAM's halo to the east edge. Tracks under an M5
# supply strap pair are skipped, so that every pin can leave straight north.
pin_layer = session.setting("fp_pin_layer")
groups = session.words("fp_pin_groups")
gap = session.number("fp_pin_gap")
layer = session.tech.getDB().getTech().findLayer(pin_layer)
pitch = session.um(layer.getPitch())
pin_width = session.um(layer.getWidth())
pin_length = 10 * pin_width
track_offset = 0.012

strap_offset = session.number("pdn_m5_offset")
strap_pitch = session.number("pdn_m5_pitch")
strap_span = 2 * session.number("pdn_m5_width") + session.number("pdn_m5_spacing")


def clear_of_straps(x):
    # Two tracks of clearance either side of the pair cover any rounding of
    # the strap offset in the grid generator.
    into_pitch = (x - strap_offset) % strap_pitch
    return 2 * pitch + strap_span < into_pitch < strap_pitch - 2 * pitch


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


signal_ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
ordered = [sorted((name for name in signal_ports if name.startswith(prefix)), key=bit_key) for prefix in groups]
placed = sum(len(members) for members in ordered)
if placed != len(signal_ports):
    fail(f"fp_pin_groups cover {placed} of {len(signal_ports)} signal ports")

start = core[0] + query_width + halo + gap
end = core[2] - gap
tracks = [track_offset + k * pitch for k in range(math.ceil((start - track_offset) / pitch),
                                                     math.floor((end - track_offset) / pitch) + 1)]
tracks = [x for x in tracks if clear_of_straps(x)]
gap_tracks = round(gap / pitch)
step = (len(tracks) - gap_tracks * (len(groups) - 1)) / placed
if step < 1:
    fail(f"{placed} pins do not fit on {pin_layer} between {start:.1f} and {end:.1f} um")

index = 0.0
for members in ordered:
    for name in members:
        x = tracks[int(index)]
        session.tcl(f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x:.3f} {pin_length / 2:.3f}}} "
                    f"-pin_size {{{pin_width:.3f} {pin_length:.3f}}}")
        index += step
    index += gap_tracks

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
errors = checks.macro_errors(session)
for error in errors:
    print(f"[ERROR FLOW] {error}")
if errors:
    sys.exit(1)

session.write()
