# ============================================================================
# check_keepout.py : monitor keep-out hole in the top abstract
# ============================================================================
#
# Usage: openroad -python -exit flow/handoff/check_keepout.py LEF FACTS
# with FLOW_LEVEL set to the top. FACTS is the top's db_LEVEL.json from
# db_facts.py.

import json
import os
import sys

import odb
from openroad import Design, Tech

# Width of the ring around the hole that must stay obstructed (um)
RING = 1.0

failures = 0


def report(passed, name, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    print("KEEPOUT PASS" if not failures else f"KEEPOUT FAIL ({failures})", flush=True)
    os._exit(1 if failures else 0)


lef_path, facts_path = sys.argv[1:3]
level = os.environ["FLOW_LEVEL"]
missing = [path for path in (lef_path, facts_path) if not os.path.isfile(path) or os.path.getsize(path) == 0]
report(not missing, "inputs", f"missing {' '.join(missing)}" if missing else f"{lef_path} {facts_path}")
if missing:
    finish()
facts = json.load(open(facts_path))

# ----------------------------------------------------------------------------
# Keep-out in the final database
# ----------------------------------------------------------------------------
hard = [blockage["rect"] for blockage in facts["blockages"] if not blockage["soft"]]
keepout = hard[0] if len(hard) == 1 else None
layers = sorted({obstruction["layer"] for obstruction in facts["obstructions"] if obstruction["rect"] == keepout})
report(keepout is not None and bool(layers), "keep-out in the database",
       f"{len(hard)} hard placement blockages, obstructed on {' '.join(layers) or 'no layer'}"
       + (f", box {keepout}" if keepout else ""))
if keepout is None or not layers:
    finish()

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
technology = Tech()
design = Design(technology)
if design.evalTclString(f"catch {{source flow/{level}/settings.tcl; source flow/common/libs.tcl}}") != "0":
    report(False, "settings", f"flow/{level}/settings.tcl and flow/common/libs.tcl could not be read")
    finish()
database = odb.dbDatabase.create()
odb.read_lef(database, design.evalTclString("set tech_lef"))
library = odb.read_lef(database, lef_path)
master = library.findMaster(level) if library else None
if master is None:
    report(False, f"abstract {level} read", f"{lef_path} holds no macro {level}")
    finish()
unit = database.getTech().getDbUnitsPerMicron()


def to_dbu(box):
    return tuple(int(round(value * unit)) for value in box)


def clip(rect, window):
    clipped = (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def covered_area(rects, window):
    """Area of window that the union of rects covers"""
    pieces = [piece for piece in (clip(rect, window) for rect in rects) if piece]
    xs = sorted({x for piece in pieces for x in (piece[0], piece[2])})
    ys = sorted({y for piece in pieces for y in (piece[1], piece[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(p[0] <= x0 and x1 <= p[2] and p[1] <= y0 and y1 <= p[3] for p in pieces):
                area += (x1 - x0) * (y1 - y0)
    return area


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


hole = to_dbu(keepout)
die = (0, 0, master.getWidth(), master.getHeight())
ring = clip((hole[0] - int(RING * unit), hole[1] - int(RING * unit),
             hole[2] + int(RING * unit), hole[3] + int(RING * unit)), die)
obstructions = {}
for shape in master.getObstructions():
    if shape.getTechLayer().getType() == "ROUTING":
        obstructions.setdefault(shape.getTechLayer().getName(), []).append(
            (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

# The keep-out layers are open over the keep-out and obstructed in a ring
# around it, so the hole is neither filled nor wider than the keep-out.
problems = []
for name in layers:
    rects = obstructions.get(name, [])
    inside = covered_area(rects, hole)
    ring_open = area(ring) - area(hole) - (covered_area(rects, ring) - inside)
    if not rects:
        problems.append(f"{name} not obstructed")
    elif inside:
        problems.append(f"{name} obstructs {inside / area(hole):.0%} of the keep-out")
    elif ring_open:
        problems.append(f"{name} leaves {ring_open / unit ** 2:.3f} um2 open within {RING} um of the keep-out")
report(not problems, f"abstract {level} keep-out hole",
       "; ".join(problems) if problems else f"open on {' '.join(layers)} over {keepout}, obstructed within {RING} um around it")

# Every other obstructed layer still covers the keep-out
others = sorted(set(obstructions) - set(layers))
open_layers = [name for name in others if covered_area(obstructions[name], hole) != area(hole)]
report(bool(others) and not open_layers, f"abstract {level} above the keep-out",
       f"open on {' '.join(open_layers)}" if open_layers else f"{' '.join(others) or 'no layer'} obstructed over the keep-out")

finish()
