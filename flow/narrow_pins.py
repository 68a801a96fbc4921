"""Narrow revision's pins, copied from the base floorplan once its cells and macros match the base's."""
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from flow_settings import Settings

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/narrow.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

base_db = odb.read_db(odb.dbDatabase.create(), os.environ["BASE_DB"])
base = base_db.getChip().getBlock()
base_die = base.getDieArea()


def microns(value):
    return value / dbu


def dbu_of(name):
    return round(settings.number(name) * dbu)


# Cells and nets of the base's stitched netlist, under the same names, less
# the base's placement buffers, which the narrow floorplan removes
stitched = odb.read_db(odb.dbDatabase.create(), os.environ["BASE_NETLIST_DB"]).getChip().getBlock()
cells = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}
base_cells = {inst.getName(): inst.getMaster().getName() for inst in stitched.getInsts()}
differ = sorted(name for name in cells if cells[name] != base_cells.get(name))
if differ:
    sys.exit(f"narrow_pins: {len(differ)} cells differ from the base netlist, {differ[0]} first")
dropped = sorted(name for name in base_cells if name not in cells)
not_buffers = [name for name in dropped if not base_cells[name].startswith("sg13g2_buf_")]
if not_buffers:
    sys.exit(f"narrow_pins: {len(not_buffers)} cells of the base netlist missing, {not_buffers[0]} first")
nets = {net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}
base_nets = {net.getName() for net in stitched.getNets() if net.getSigType() not in ("POWER", "GROUND")}
if not nets <= base_nets or len(base_nets) - len(nets) != len(dropped):
    sys.exit(f"narrow_pins: nets differ from the base netlist beyond the {len(dropped)} removed buffers")
print(f"narrow_pins: {len(cells)} cells and {len(nets)} nets as in the base netlist, "
      f"{len(dropped)} placement buffers removed")

# Base outline as the settings give it, and the narrow one with the same west and south edges
expected = [round(float(value) * dbu) for value in settings.words("base_die")]
if [base_die.xMin(), base_die.yMin(), base_die.xMax(), base_die.yMax()] != expected:
    sys.exit(f"narrow_pins: the base die is not {settings.text('base_die')}")
if (die.xMin(), die.yMin(), die.yMax()) != (base_die.xMin(), base_die.yMin(), base_die.yMax()) \
        or base_die.xMax() - die.xMax() != -dbu_of("east_pin_shift"):
    sys.exit("narrow_pins: the outline is not the base outline less the strip")

# Macros where the base has them, the east column moved west by the strip.
# East pins are copied by height, which holds only while the macros keep the base heights.
macro_shift = dbu_of("east_macro_shift")
window_pattern = settings.text("window_ram_pattern")
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    twin = base.findInst(inst.getName())
    if twin is None:
        sys.exit(f"narrow_pins: {inst.getName()} is not in the base")
    shift = 0 if fnmatch.fnmatchcase(inst.getName(), window_pattern) else macro_shift
    x, y = inst.getLocation()
    base_x, base_y = twin.getLocation()
    if (x, y, inst.getOrient()) != (base_x + shift, base_y, twin.getOrient()):
        sys.exit(f"narrow_pins: {inst.getName()} {inst.getOrient()} at ({microns(x):.2f} {microns(y):.2f}), "
                 f"the base puts it {twin.getOrient()} at ({microns(base_x + shift):.2f} {microns(base_y):.2f})")
    print(f"narrow_pins: {inst.getName()} {inst.getOrient()} at ({microns(x):.2f} {microns(y):.2f}), "
          f"moved {microns(shift):.2f} um")

# Pins: same layer and shape, east ones moved with the edge
pin_shift = dbu_of("east_pin_shift")
moved = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    twin = base.findBTerm(bterm.getName())
    if twin is None or not twin.getBPins():
        sys.exit(f"narrow_pins: {bterm.getName()} has no pin in the base")
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    for base_pin in twin.getBPins():
        bpin = odb.dbBPin_create(bterm)
        for shape in base_pin.getBoxes():
            shift = pin_shift if shape.xMax() == base_die.xMax() else 0
            if shape.xMax() + shift > die.xMax():
                sys.exit(f"narrow_pins: {bterm.getName()} lies outside the narrow die")
            odb.dbBox_create(bpin, block.getDataBase().getTech().findLayer(shape.getTechLayer().getName()),
                             shape.xMin() + shift, shape.yMin(), shape.xMax() + shift, shape.yMax())
            moved += shift != 0
        bpin.setPlacementStatus(base_pin.getPlacementStatus())

ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
base_ports = {bterm.getName() for bterm in base.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
if ports != base_ports:
    sys.exit(f"narrow_pins: ports differ from the base: {sorted(ports ^ base_ports)[:5]}")
print(f"narrow_pins: {len(ports)} pins copied, {moved} on the east edge moved {microns(pin_shift):.2f} um")

design.writeDb(os.environ["OUT_DB"])
