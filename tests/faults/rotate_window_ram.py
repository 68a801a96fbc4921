# Bad input for flow/check_floorplan.py: the placed database with the second
# window RAM mirrored, so that its pin edge faces away from its channel.
# Run as: openroad -python -exit tests/faults/rotate_window_ram.py (IN_DB, OUT_DB)
import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
rams = sorted(
    (inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_window_ram" in inst.getName()),
    key=lambda inst: inst.getName(),
)
ram = rams[1]
box = ram.getBBox()
x = box.xMin()
y = box.yMin()
ram.setPlacementStatus("PLACED")
ram.setOrient("MX" if ram.getOrient() == "R0" else "R0")
ram.setLocation(x, y)
ram.setPlacementStatus("FIRM")
print("mirrored", ram.getName(), ram.getOrient())
design.writeDb(os.environ["OUT_DB"])
