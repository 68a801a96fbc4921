"""Window RAMs in the west column, table RAMs in the east column, with blockages in the gaps."""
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
core = block.getCoreArea()

site_width = 0.48
row_height = 3.78


def microns(value):
    return value / dbu


def snap_x(x, up=False):
    steps = (x - microns(core.xMin())) / site_width
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * site_width * dbu) + core.xMin()


def snap_y(y, down=True):
    steps = (y - microns(core.yMin())) / row_height
    steps = int(steps) if down else round(steps)
    return round(steps * row_height * dbu) + core.yMin()


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find(pattern):
    found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    if len(found) != 1:
        sys.exit(f"place_macros: {pattern} matches {len(found)} macros")
    return found[0]


def place(inst, x, y, orient):
    """Put the lower-left corner at (x, y) in DBU; MX faces the pins up, R0 down."""
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    placed.append(inst)


def blockage(x_low, y_low, x_high, y_high, reason):
    odb.dbBlockage_create(block, x_low, y_low, x_high, y_high)
    print(f"place_macros: blockage {reason} "
          f"({microns(x_low):.2f} {microns(y_low):.2f}) ({microns(x_high):.2f} {microns(y_high):.2f})")


def non_pin_gap(lower_top, upper_bottom, x_low, x_high, reason):
    gap = microns(upper_bottom - lower_top)
    if gap < 0:
        sys.exit(f"place_macros: {reason} overlaps by {-gap:.2f} um")
    if 0 < gap < macro_gap:
        sys.exit(f"place_macros: {reason} leaves {gap:.2f} um, under the {macro_gap} um rule")
    if gap > 0:
        blockage(x_low, lower_top, x_high, upper_bottom, reason)


placed = []
macro_gap = settings.number("macro_gap")
core_height = microns(core.yMax() - core.yMin())

# West column
windows = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), settings.text("window_ram_pattern"))]
windows.sort(key=lambda inst: int(re.findall(r"\d+", inst.getName().split("u_window_ram")[0])[-1]))
window_height = microns(windows[0].getMaster().getHeight())
window_width = microns(windows[0].getMaster().getWidth())
channel = settings.number("window_channel")
column_x = snap_x(microns(core.xMin()) + settings.number("west_lane"), up=True)

# Any height between the pairs that is under the gap rule widens both channels so the pairs abut
pair_height = 2 * window_height + channel
spare = core_height - 2 * pair_height
if 0 < spare < macro_gap:
    channel += spare / 2
    spare = 0.0
if spare < 0:
    sys.exit(f"place_macros: the core is {-spare:.2f} um too short for the west column")

south, north = windows[0:2], windows[2:4]
place(south[0], column_x, core.yMin(), "MX")
if len(south) > 1:
    place(south[1], column_x, snap_y(microns(core.yMin()) + window_height + channel, down=False), "R0")
north_top = snap_y(microns(core.yMax()) - window_height)
if len(north) > 1:
    place(north[1], column_x, north_top, "R0")
    place(north[0], column_x, snap_y(microns(north_top) - channel - window_height), "MX")
elif north:
    place(north[0], column_x, north_top, "R0")
if len(north) > 1:
    non_pin_gap(south[1].getBBox().yMax(), north[0].getBBox().yMin(),
                column_x, south[1].getBBox().xMax(), "between the window pairs")

# A fifth engine's RAM stands at the south edge of the middle, pins up
for extra in windows[4:]:
    place(extra, snap_x(microns(core.xMin() + core.xMax()) / 2 - window_width / 2), core.yMin(), "MX")

# East column, from the east edge
pairs = settings.table("east_pairs")
table_height = microns(find(pairs["user_state"][0]).getMaster().getHeight())
table_width = microns(find(pairs["user_state"][0]).getMaster().getWidth())
east_channel = settings.number("east_channel")
east_x = snap_x(microns(core.xMax()) - settings.number("east_offset") - table_width)
east_x_high = east_x + round(table_width * dbu)
east_pair_height = 2 * table_height + east_channel


def place_pair(patterns, bottom):
    lower, upper = find(patterns[0]), find(patterns[1])
    place(lower, east_x, bottom, "MX")
    place(upper, east_x, snap_y(microns(bottom) + table_height + east_channel, down=False), "R0")

    # Both RAMs' pins face this channel and every net leaves it at the west
    # end, so the placer may fill it only partly
    channel_blockage = odb.dbBlockage_create(block, east_x, lower.getBBox().yMax(), east_x_high, upper.getBBox().yMin())
    channel_blockage.setMaxDensity(settings.number("east_channel_density"))
    print(f"place_macros: channel {patterns[0]} at {settings.number('east_channel_density'):.0f}% "
          f"({microns(lower.getBBox().yMax()):.2f} to {microns(upper.getBBox().yMin()):.2f})")
    return upper.getBBox().yMax()


user_top = place_pair(pairs["user_state"], core.yMin())
path_table = find(settings.text("path_table_pattern"))
path_bottom = snap_y(microns(core.yMax()) - table_height)
place(path_table, east_x, path_bottom, "R0")

# The estimate history is centred on the core, but no higher than leaves
# burst_track a full channel under the path table with the finger table abutting it
middle = microns(core.yMin() + core.yMax()) / 2
highest = microns(path_bottom) - east_channel - 2 * east_pair_height - 2 * row_height
est_bottom = snap_y(min(middle - east_pair_height / 2, highest))
if microns(est_bottom - user_top) < macro_gap:
    est_bottom = user_top
est_top = place_pair(pairs["est_history"], est_bottom)
non_pin_gap(user_top, est_bottom, east_x, east_x_high, "between user_state and est_history")

# The finger table keeps the gap rule above the estimate history where that still leaves the channel
finger_bottom = snap_y(microns(est_top) + macro_gap, down=False)
if microns(path_bottom - finger_bottom) - east_pair_height < east_channel:
    finger_bottom = est_top
finger_top = place_pair(pairs["finger_table"], finger_bottom)
non_pin_gap(est_top, finger_bottom, east_x, east_x_high, "between est_history and finger_table")
burst_channel = microns(path_bottom - finger_top)
if burst_channel < east_channel:
    sys.exit(f"place_macros: burst_track gets only {burst_channel:.2f} um under the path table")

unplaced = [inst.getName() for inst in macros if inst not in placed]
if unplaced:
    sys.exit(f"place_macros: no place for {' '.join(unplaced)}")
for inst in placed:
    box = inst.getBBox()
    print(f"place_macros: {inst.getName()} {inst.getOrient()} "
          f"({microns(box.xMin()):.2f} {microns(box.yMin()):.2f}) ({microns(box.xMax()):.2f} {microns(box.yMax()):.2f})")

design.writeDb(os.environ["OUT_DB"])
