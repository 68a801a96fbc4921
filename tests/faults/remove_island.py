# Bad input for the spare checks: the database less the spare island whose
# cells are the only ones within reach of some logic, with its tie nets.
# Run as: openroad -python -exit tests/faults/remove_island.py (IN_DB, OUT_DB)
import math
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

islands = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        islands.setdefault(inst.getName().split("_")[1], []).append(inst)
centres = {}
for island, insts in islands.items():
    boxes = [inst.getBBox() for inst in insts]
    centres[island] = (sum(b.xMin() + b.xMax() for b in boxes) / 2 / len(boxes) / dbu,
                       sum(b.yMin() + b.yMax() for b in boxes) / 2 / len(boxes) / dbu)

# Each island's loss: the farthest that one of its cells lies from the next island
loss = dict.fromkeys(centres, 0.0)
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getName().startswith("spare_"):
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
    ranked = sorted((math.hypot(x - cx, y - cy), island) for island, (cx, cy) in centres.items())
    loss[ranked[0][1]] = max(loss[ranked[0][1]], ranked[1][0])
victim = max(sorted(loss), key=lambda island: loss[island])

nets = set()
for inst in islands[victim]:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            nets.add(iterm.getNet().getName())
for name in sorted(nets):
    block.findNet(name).setDoNotTouch(False)
for inst in islands[victim]:
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
for name in sorted(nets):
    odb.dbNet_destroy(block.findNet(name))
print(f"removed island {victim} at ({centres[victim][0]:.0f}, {centres[victim][1]:.0f}) um, "
      f"{len(islands[victim])} cells; its farthest cell then lies {loss[victim]:.0f} um from an island")
design.writeDb(os.environ["OUT_DB"])
