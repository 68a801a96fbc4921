# Congestion map at global route: for each routing cell, the guides that
# cross it on Metal2 to Metal5 over the tracks left there after the layer
# adjustments and the macros' blockages; run as openroad -python -exit
# flow/congestion_png.py (IN_DB, GUIDES, OUT_PNG)
import os
import sys

import numpy
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from flow_settings import Settings
from png import write_png

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
settings = Settings(design, "flow/settings/floorplan.tcl", "flow/settings/grt.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

layers = {"Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical", "Metal5": "horizontal"}
pitch = {"vertical": settings.number("track_pitch_x"), "horizontal": settings.number("track_pitch_y")}
adjustment = dict(zip(settings.words("layer_adjustments")[0::2], map(float, settings.words("layer_adjustments")[1::2])))

# Guides of every net, by layer
guides = []
with open(os.environ["GUIDES"]) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5 and fields[4] in layers:
            guides.append((fields[4], *map(int, fields[:4])))
if not guides:
    sys.exit("congestion_png: no guides on Metal2 to Metal5")
cell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in guides)
columns = -(-die.dx() // cell)
rows = -(-die.dy() // cell)

demand = numpy.zeros((rows, columns))
capacity = numpy.zeros((rows, columns))
blocked = numpy.zeros((rows, columns), dtype=bool)
for layer, direction in layers.items():
    tracks = cell / dbu / pitch[direction] * (1 - adjustment.get(layer, 0))
    layer_capacity = numpy.full((rows, columns), tracks)
    if layer != "Metal5":
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                area = (slice(box.yMin() // cell, -(-box.yMax() // cell)), slice(box.xMin() // cell, -(-box.xMax() // cell)))
                layer_capacity[area] = 0
                blocked[area] = True
    capacity += layer_capacity
for layer, x0, y0, x1, y1 in guides:
    demand[(y0 - die.yMin()) // cell:(y1 - die.yMin()) // cell, (x0 - die.xMin()) // cell:(x1 - die.xMin()) // cell] += 1
usage = numpy.divide(demand, capacity, out=numpy.zeros_like(demand), where=capacity > 0)

# Blue through green and yellow to red at full use; macros grey, shaded by their Metal5 use
stops = numpy.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 30, 30]], dtype=float)
level = numpy.clip(usage, 0, 1) * (len(stops) - 1)
low = numpy.minimum(level.astype(int), len(stops) - 2)
fraction = (level - low)[..., None]
image = (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)
grey = (200 - 120 * numpy.clip(usage, 0, 1)).astype(numpy.uint8)
image[blocked] = numpy.stack([grey, grey, grey], axis=-1)[blocked]
image = numpy.repeat(numpy.repeat(image[::-1], 3, axis=0), 3, axis=1)
write_png(os.environ["OUT_PNG"], image)

routed = usage[capacity > 0]
print(f"congestion: {rows} x {columns} cells of {cell / dbu:.1f} um, mean use {routed.mean():.1%}, "
      f"highest {routed.max():.1%}; {(routed > 0.8).mean():.2%} of cells over 80%, {(routed > 1).mean():.2%} over 100%")
