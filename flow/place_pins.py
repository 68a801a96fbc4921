"""Block pins on their edges, placed from the macros and the narrow outline."""
import fnmatch
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from flow_settings import Settings

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/floorplan.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = {side: block.getDataBase().getTech().findLayer(settings.text(name))
          for side, name in (("vertical", "pin_layer_vertical"), ("horizontal", "pin_layer_horizontal"))}
pitch_tracks = int(settings.number("pin_pitch_tracks"))
pitch_x = round(pitch_tracks * settings.number("track_pitch_x") * dbu)
pitch_y = round(pitch_tracks * settings.number("track_pitch_y") * dbu)
track_x = round(settings.number("track_pitch_x") * dbu)
track_y = round(settings.number("track_pitch_y") * dbu)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pins(patterns):
    """Block terminals in the order of the patterns, bus bits ascending."""
    found = []
    for pattern in patterns:
        matched = sorted((bterm for bterm in block.getBTerms()
                          if fnmatch.fnmatchcase(bterm.getName(), pattern.replace("[", "[[]"))),
                         key=lambda bterm: natural_key(bterm.getName()))
        if not matched:
            sys.exit(f"place_pins: {pattern} matches no port")
        found += matched
    return found


def macro(pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName(), pattern)]
    if len(found) != 1:
        sys.exit(f"place_pins: {pattern} matches {len(found)} macros")
    return found[0]


def put(bterm, side, position):
    """One pin on the die edge; position is x on north and south, y on east and west."""
    layer = layers["vertical" if side in ("north", "south") else "horizontal"]
    half = layer.getWidth() // 2
    depth = max(layer.getWidth() * 4, math.ceil(layer.getArea() * dbu * dbu / layer.getWidth()))
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    bpin = odb.dbBPin_create(bterm)
    if side == "west":
        odb.dbBox_create(bpin, layer, die.xMin(), position - half, die.xMin() + depth, position + half)
    elif side == "east":
        odb.dbBox_create(bpin, layer, die.xMax() - depth, position - half, die.xMax(), position + half)
    elif side == "south":
        odb.dbBox_create(bpin, layer, position - half, die.yMin(), position + half, die.yMin() + depth)
    else:
        odb.dbBox_create(bpin, layer, position - half, die.yMax() - depth, position + half, die.yMax())
    bpin.setPlacementStatus("FIRM")


def row(terms, side, start):
    pitch = pitch_x if side in ("north", "south") else pitch_y
    for index, bterm in enumerate(terms):
        put(bterm, side, start + index * pitch)
    return start + (len(terms) - 1) * pitch


def on_track(value, track, up=True):
    return (math.ceil(value / track) if up else math.floor(value / track)) * track


def centred(terms, side, centre):
    pitch = pitch_x if side in ("north", "south") else pitch_y
    track = track_x if side in ("north", "south") else track_y
    return row(terms, side, on_track(centre - (len(terms) - 1) * pitch / 2, track))


def ending(terms, side, end):
    pitch = pitch_x if side in ("north", "south") else pitch_y
    return row(terms, side, on_track(end - (len(terms) - 1) * pitch, track_x, up=False))


# Core clock in the lowest slot of the west edge
row(pins([settings.text("clock_corner_pin")]), "west", on_track(core.yMin(), track_y))

# Samples, controller link, radio clock and resets in the middle of the west edge,
# between the window RAM pairs
centred(pins(settings.words("west_pins")), "west", (core.yMin() + core.yMax()) / 2)

# North and south pins stay west of the east column of the narrow outline
table_width = macro(settings.words("path_table_pattern")[0]).getMaster().getWidth()
narrow_east = core.xMax() - round((die.xMax() - die.xMin()) * settings.number("narrow_share"))
narrow_column = narrow_east - round(settings.number("east_offset") * dbu) - table_width
limit = narrow_column - round(settings.number("pin_clearance") * dbu)
ending(pins(settings.words("north_pins")), "north", limit)
ending(pins(settings.words("south_tpc_pins")), "south", limit)

# Scan and test pins at the south edge just east of the window column
window_right = max(inst.getBBox().xMax() for inst in block.getInsts()
                   if fnmatch.fnmatchcase(inst.getName(), settings.text("window_ram_pattern")))
start = on_track(window_right + round(settings.number("pin_clearance") * dbu), track_x)
row(pins(settings.words("south_test_pins")), "south", start)

# Estimate bus on the east edge at the height of the estimate history channel, by y alone
lower, upper = (macro(pattern) for pattern in settings.table("east_pairs")["est_history"])
centred(pins(settings.words("east_pins")), "east", (lower.getBBox().yMax() + upper.getBBox().yMin()) / 2)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"place_pins: no side for {' '.join(unplaced)}")

design.writeDb(os.environ["OUT_DB"])
