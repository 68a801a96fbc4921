"""Pin file of a database: one row per pin shape, by edge and then along it."""
import csv
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
digits = len(str(dbu)) - 1


def edge(shape):
    if shape.xMin() == die.xMin():
        return "west"
    if shape.xMax() == die.xMax():
        return "east"
    if shape.yMin() == die.yMin():
        return "south"
    if shape.yMax() == die.yMax():
        return "north"
    return None


# Supply pins are the TopMetal1 straps over the core, not edge pins
rows = []
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in ports:
    shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not shapes:
        sys.exit(f"write_pins: {bterm.getName()} has no pin shape")
    for shape in shapes:
        side = edge(shape)
        if side is None:
            sys.exit(f"write_pins: {bterm.getName()} is not on a die edge")
        along = shape.xMin() if side in ("north", "south") else shape.yMin()
        rows.append((side, along, bterm.getName(), shape))

rows.sort(key=lambda row: (row[0], row[1], row[2]))


def um(value):
    return f"{value / dbu:.{digits}f}"


with open(os.environ["OUT_CSV"], "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["name", "edge", "layer", "x", "y", "width", "height"])
    for side, _, name, shape in rows:
        writer.writerow([name, side, shape.getTechLayer().getName(), um(shape.xMin()), um(shape.yMin()),
                         um(shape.xMax() - shape.xMin()), um(shape.yMax() - shape.yMin())])

print(f"write_pins: {len(rows)} shapes of {len(ports)} ports in {os.environ['OUT_CSV']}")
