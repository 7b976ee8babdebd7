# ============================================================================
# abstract_keepout.py : monitor keep-out cut out of the top abstract
# ============================================================================
#
# Usage: openroad -python -exit flow/flamenco_fm/abstract_keepout.py DATABASE LEF
# The LEF, written by views.tcl from DATABASE, is rewritten in place.

import os
import re
import sys

import odb


def fail(message):
    print(f"[ERROR FLOW] abstract_keepout: {message}", flush=True)
    os._exit(1)


database_path, lef_path = sys.argv[1:3]
for path in (database_path, lef_path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def box_text(box):
    return f"({box[0] / unit:.3f}, {box[1] / unit:.3f}) to ({box[2] / unit:.3f}, {box[3] / unit:.3f})"


# ----------------------------------------------------------------------------
# Keep-out in the database
# ----------------------------------------------------------------------------
# The floorplan makes the keep-out, halo included, the one hard placement
# blockage and an obstruction of the same box on each layer it keeps clear.
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
if len(hard) != 1:
    fail(f"{len(hard)} hard placement blockages in {database_path}, expected the keep-out alone")
hole = (hard[0].xMin(), hard[0].yMin(), hard[0].xMax(), hard[0].yMax())

layers = []
for obstruction in block.getObstructions():
    shape = obstruction.getBBox()
    if (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()) == hole and shape.getTechLayer().getType() == "ROUTING":
        layers.append(shape.getTechLayer().getName())
if not layers:
    fail(f"no routing obstruction on the keep-out {box_text(hole)}")

# ----------------------------------------------------------------------------
# Obstructions split around the keep-out
# ----------------------------------------------------------------------------
def to_dbu(text):
    return int(round(float(text) * unit))


def to_text(value):
    return f"{value / unit:.3f}".rstrip("0").rstrip(".")


def split(rect):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if y0 < hy0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    if x0 < hx0:
        pieces.append((x0, max(y0, hy0), hx0, min(y1, hy1)))
    if hx1 < x1:
        pieces.append((hx1, max(y0, hy0), x1, min(y1, hy1)))
    return pieces


lines = open(lef_path).read().split("\n")
layer_line = re.compile(r"^(\s*)LAYER\s+(\S+)\s*;\s*$")
rect_line = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
output = []
in_obs = False
layer = None
split_count = {name: 0 for name in layers}
for number, line in enumerate(lines, 1):
    if re.match(r"^\s*OBS\s*$", line):
        in_obs = True
    elif in_obs and re.match(r"^\s*END\s*$", line):
        in_obs = False
        layer = None
    elif in_obs and layer_line.match(line):
        layer = layer_line.match(line).group(2)
    elif in_obs and layer in split_count:
        match = rect_line.match(line)
        if not match:
            fail(f"{lef_path} line {number} on {layer} not understood: {line.strip()}")
        rect = tuple(to_dbu(value) for value in match.groups()[1:])
        pieces = split(rect)
        if pieces != [rect]:
            split_count[layer] += 1
        for piece in pieces:
            output.append(f"{match.group(1)}RECT  {' '.join(to_text(value) for value in piece)} ;")
        continue
    output.append(line)

uncovered = [name for name, count in split_count.items() if count == 0]
if uncovered:
    fail(f"no obstruction of {lef_path} covers the keep-out on {' '.join(uncovered)}")

with open(lef_path, "w") as lef_file:
    lef_file.write("\n".join(output))
print(f"abstract_keepout: keep-out {box_text(hole)} um cut out of the obstructions on {' '.join(layers)}, "
      f"{sum(split_count.values())} rectangles split", flush=True)
os._exit(0)
