# ============================================================================
# db_facts.py : outline, pins, cells and layers of a final database
# ============================================================================
#
# Usage: openroad -python -exit flow/handoff/db_facts.py DATABASE OUTPUT.json

import collections
import json
import os
import sys

import odb

database_path, output_path = sys.argv[1:3]
if not os.path.isfile(database_path):
    print(f"FAIL missing input {database_path}", flush=True)
    os._exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def um(value):
    return round(value / unit, 4)


def box(shape):
    return [um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax())]


die = block.getDieArea()
width, height = um(die.xMax() - die.xMin()), um(die.yMax() - die.yMin())


def edge(rect):
    x0, y0, x1, y1 = rect
    distances = {"west": x0 - um(die.xMin()), "east": um(die.xMax()) - x1,
                 "south": y0 - um(die.yMin()), "north": um(die.yMax()) - y1}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
pins = []
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            shapes.append({"layer": pin_box.getTechLayer().getName(), "rect": box(pin_box)})
    signal = bterm.getSigType() not in ("POWER", "GROUND")
    pins.append({
        "name": bterm.getName(),
        "direction": bterm.getIoType(),
        "use": bterm.getSigType(),
        "shapes": shapes,
        "edge": edge(shapes[0]["rect"]) if signal and shapes else None,
    })

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
masters = collections.Counter()
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    masters[master.getName()] += 1
    if master.isBlock():
        location = inst.getLocation()
        macros.append({"name": inst.getName(), "master": master.getName(),
                       "origin": [um(location[0]), um(location[1])], "orient": inst.getOrient(),
                       "bbox": box(inst.getBBox())})

# ----------------------------------------------------------------------------
# Layers with shapes
# ----------------------------------------------------------------------------
# Routing of every net, special wiring, port pins and obstructions. A via
# counts on its cut layer and both metal layers.
layers = collections.Counter()


def add_via(via):
    for via_box in via.getBoxes():
        layers[via_box.getTechLayer().getName()] += 1


for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            if code == odb.dbWireDecoder.TECH_VIA:
                add_via(decoder.getTechVia())
            elif code == odb.dbWireDecoder.VIA:
                add_via(decoder.getVia())
            elif code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                layers[decoder.getLayer().getName()] += 1
    for swire in net.getSWires():
        for special in swire.getWires():
            if special.isVia():
                via = special.getTechVia() or special.getBlockVia()
                add_via(via)
            else:
                layers[special.getTechLayer().getName()] += 1
for pin in pins:
    for shape in pin["shapes"]:
        layers[shape["layer"]] += 1
obstructions = []
for obstruction in block.getObstructions():
    obstruction_box = obstruction.getBBox()
    layers[obstruction_box.getTechLayer().getName()] += 1
    obstructions.append({"layer": obstruction_box.getTechLayer().getName(), "rect": box(obstruction_box)})
blockages = [{"rect": box(blockage.getBBox()), "soft": blockage.isSoft()} for blockage in block.getBlockages()]

facts = {
    "design": block.getName(),
    "database": database_path,
    "die": [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())],
    "size": [width, height],
    "pins": pins,
    "masters": dict(sorted(masters.items())),
    "macros": macros,
    "layers": dict(sorted(layers.items())),
    "obstructions": obstructions,
    "blockages": blockages,
}
with open(output_path, "w") as out:
    json.dump(facts, out, indent=1)
signal_pins = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
print(f"facts: {block.getName()} {width} x {height} um, {signal_pins} signal pins, "
      f"{sum(masters.values())} instances of {len(masters)} masters, layers {' '.join(sorted(layers))}", flush=True)
os._exit(0)
