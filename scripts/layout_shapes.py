# ----------------------------------------------------------------------------
# layout_shapes.py    Floorplan shapes of a database as JSON
# ----------------------------------------------------------------------------
# Run as: openroad -python -no_splash scripts/layout_shapes.py DB JSON

import argparse
import json
import re
from pathlib import Path

import odb

MESH_LAYERS = ("M8", "M9")

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# Outlines and rows
shapes = {
    "design": block.getName(),
    "stage":  Path(arguments.database).stem,
    "die":   microns(block.getDieArea()),
    "core":  microns(block.getCoreArea()),
    "rows":  [microns(row.getBBox()) for row in block.getRows()],
}

# Macros and placed cells
# Only class CORE is kept, which leaves out taps, fillers, decaps and the tie
# cells that the floorplan stacks at the core origin. A macro is named by its
# wrapper instance, the level above it, because every wrapper calls it u_macro.
macros = []
cells = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        hierarchy = re.split(r"[./]", inst.getName())
        label = hierarchy[-2] if len(hierarchy) > 1 else hierarchy[-1]
        macros.append({"name": label, "master": master.getName(), "box": microns(inst.getBBox())})
    elif master.getType() == "CORE":
        cells.append(microns(inst.getBBox()))
shapes["macros"] = sorted(macros, key=lambda macro: macro["name"])
shapes["cells"] = cells

# Power mesh
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special_wire in net.getSWires():
        for wire in special_wire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() not in MESH_LAYERS:
                continue
            straps.append({
                "net":    net.getName(),
                "ground": net.getSigType() == "GROUND",
                "layer":  wire.getTechLayer().getName(),
                "box":    microns(wire),
            })
shapes["straps"] = straps

with open(arguments.output, "w") as out:
    json.dump(shapes, out)
print(f"{arguments.output}: {len(macros)} macros, {len(cells)} cells, {len(straps)} straps")
