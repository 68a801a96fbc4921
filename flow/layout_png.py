# Picture of a placed database, cells coloured by unit and macros in grey,
# run as: openroad -python -exit flow/layout_png.py (IN_DB, OUT_PNG); with
# GRID=1 the Metal5 and TopMetal1 supply straps are drawn over the cells,
# and with SPARES=1 each spare island is marked by a red square
import os
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from png import write_png

units = {
    "g_engine[0]": (230, 80, 60),
    "g_engine[1]": (240, 150, 40),
    "g_engine[2]": (200, 190, 30),
    "g_engine[3]": (120, 180, 50),
    "u_finger_sched": (40, 160, 160),
    "u_burst_track": (50, 110, 210),
    "u_chan_est": (130, 80, 200),
    "u_sir_tpc": (200, 70, 170),
    "u_ctl_decode": (90, 90, 90),
    "u_window_writer": (0, 0, 0),
    "u_smp_capture": (0, 0, 0),
}
other = (185, 185, 185)
macro = (120, 120, 120)
width = 900

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
die = block.getDieArea()

scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
    if x0 < x1 and y0 < y1:
        image[y0:y1, x0:x1] = colour


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), macro)
        continue
    if master.isFiller():
        continue
    name = inst.getName().replace("\\", "")
    colour = other
    for prefix, unit_colour in units.items():
        if name.startswith(prefix):
            colour = unit_colour
            break
    paint(inst.getBBox(), colour)

# Supply straps: Metal5 in blues, TopMetal1 in reds, VDD darker
straps = {
    ("Metal5", "VDD"): (0, 0, 200),
    ("Metal5", "VSS"): (0, 150, 255),
    ("TopMetal1", "VDD"): (200, 0, 0),
    ("TopMetal1", "VSS"): (255, 140, 0),
}
if os.environ.get("GRID") == "1":
    for layer in ("Metal5", "TopMetal1"):
        for net in block.getNets():
            if not net.isSpecial() or (layer, net.getName()) not in straps:
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getName() == layer:
                        paint(shape, straps[(layer, net.getName())])

# Spare islands, each marked larger than it is so that it shows at this scale
if os.environ.get("SPARES") == "1":
    islands = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            islands.setdefault(inst.getName().split("_")[1], []).append(inst.getBBox())
    marker = int(8 / scale)
    for boxes in islands.values():
        x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) // 2
        y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) // 2
        paint(odb.Rect(x - marker, y - marker, x + marker, y + marker), (220, 0, 0))
        paint(odb.Rect(x - marker // 2, y - marker // 2, x + marker // 2, y + marker // 2), (255, 255, 255))

# Die outline
image[0, :] = 0
image[-1, :] = 0
image[:, 0] = 0
image[:, -1] = 0

write_png(os.environ["OUT_PNG"], image)
