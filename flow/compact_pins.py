"""Compact revision's pins: the base's shapes and order on each edge, placed at this floorplan's gaps and channels."""
import fnmatch
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from flow_settings import Settings

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/compact.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
track = {"x": round(settings.number("track_pitch_x") * dbu), "y": round(settings.number("track_pitch_y") * dbu)}
pitch_tracks = int(settings.number("pin_pitch_tracks"))
clearance = round(settings.number("pin_clearance") * dbu)

base = odb.read_db(odb.dbDatabase.create(), os.environ["BASE_DB"]).getChip().getBlock()
base_die = base.getDieArea()


def microns(value):
    return value / dbu


def edge_of(shape):
    if shape.xMin() == base_die.xMin():
        return "west"
    if shape.xMax() == base_die.xMax():
        return "east"
    if shape.yMin() == base_die.yMin():
        return "south"
    if shape.yMax() == base_die.yMax():
        return "north"
    sys.exit(f"compact_pins: a base pin at ({microns(shape.xMin()):.2f} {microns(shape.yMin()):.2f}) is on no edge")


# Base pins by edge, in order along it (south to north, west to east)
edges = {"west": [], "north": [], "east": [], "south": []}
for bterm in base.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
        sys.exit(f"compact_pins: base pin {bterm.getName()} is not one shape")
    shape = pins[0].getBoxes()[0]
    edge = edge_of(shape)
    along = shape.yMin() if edge in ("west", "east") else shape.xMin()
    edges[edge].append((along, bterm.getName(), shape))
for edge in edges:
    edges[edge].sort()

expected = {
    "west": [settings.text("clock_corner_pin")] + settings.words("west_pins"),
    "north": settings.words("north_pins"),
    "east": settings.words("east_pins"),
    "south": settings.words("south_test_pins") + settings.words("south_tpc_pins"),
}
for edge, patterns in expected.items():
    names = {name for _, name, _ in edges[edge]}
    wanted = {bterm.getName() for bterm in block.getBTerms()
              if any(fnmatch.fnmatchcase(bterm.getName(), pattern.replace("[", "[[]")) for pattern in patterns)}
    if names != wanted:
        sys.exit(f"compact_pins: the base's {edge} edge differs from the settings: {sorted(names ^ wanted)[:4]}")


def on_track(value, step, up=True):
    return (math.ceil(value / step) if up else math.floor(value / step)) * step


def put(name, shape, edge, position):
    """The base pin's shape on this die's edge, its low side at position along the edge."""
    bterm = block.findBTerm(name)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    width, height = shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()
    x, y = {"west": (die.xMin(), position), "east": (die.xMax() - width, position),
            "south": (position, die.yMin()), "north": (position, die.yMax() - height)}[edge]
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, shape.getTechLayer(), x, y, x + width, y + height)
    bpin.setPlacementStatus("FIRM")


def row(edge, pins, start):
    """Pins in base order from start, one every pitch_tracks tracks."""
    step = pitch_tracks * track["y" if edge in ("west", "east") else "x"]
    for index, (_, name, shape) in enumerate(pins):
        put(name, shape, edge, start + index * step)
    return start, start + (len(pins) - 1) * step


def span(pins, edge):
    return (len(pins) - 1) * pitch_tracks * track["y" if edge in ("west", "east") else "x"]


def half(shape, edge):
    return (shape.yMax() - shape.yMin() if edge in ("west", "east") else shape.xMax() - shape.xMin()) // 2


def macro(pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    if len(found) != 1:
        sys.exit(f"compact_pins: {pattern} matches {len(found)} macros")
    return found[0]


placed = {}

# Core clock in the lowest west slot, the rest of the west edge centred
# between the window rows
clock, *west = edges["west"]
if clock[1] != settings.text("clock_corner_pin"):
    sys.exit(f"compact_pins: the base's lowest west pin is {clock[1]}")
placed["clock"] = row("west", [clock], on_track(core.yMin(), track["y"]) - half(clock[2], "west"))
middle = (core.yMin() + core.yMax()) // 2
placed["west"] = row("west", west, on_track(middle - span(west, "west") // 2, track["y"]) - half(west[0][2], "west"))

# Path reports in the north gap, test and TPC pins in the south gap, both
# ending short of the east column
column_x = macro(settings.table("east_pairs")["user_state"][0]).getBBox().xMin()
windows_x = max(inst.getBBox().xMax() for inst in block.getInsts()
                if fnmatch.fnmatchcase(inst.getName(), settings.text("window_ram_pattern")))
for edge in ("north", "south"):
    pins = edges[edge]
    end = on_track(column_x - clearance, track["x"], up=False) - half(pins[-1][2], edge)
    start = end - span(pins, edge)
    if start - half(pins[0][2], edge) < windows_x + clearance:
        sys.exit(f"compact_pins: the {edge} pins do not fit between the window row and the east column")
    placed[edge] = row(edge, pins, start)

# Estimate bus on the east edge, centred on the estimate history channel
lower, upper = (macro(pattern) for pattern in settings.table("east_pairs")["est_history"])
centre = (lower.getBBox().yMax() + upper.getBBox().yMin()) // 2
east = edges["east"]
placed["east"] = row("east", east, on_track(centre - span(east, "east") // 2, track["y"]) - half(east[0][2], "east"))

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"compact_pins: no place for {' '.join(unplaced)}")
for name, (low, high) in placed.items():
    print(f"compact_pins: {name} from {microns(low):.2f} to {microns(high):.2f} um")
print(f"compact_pins: {sum(len(pins) for pins in edges.values())} pins placed in the base's order on each edge")

design.writeDb(os.environ["OUT_DB"])
