"""Compact revision: window RAMs along the south and north edges, table RAMs in the east column."""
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
settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/compact.tcl")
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


def snap_y(y):
    return round(round((y - microns(core.yMin())) / row_height) * row_height * dbu) + core.yMin()


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
placed = []


def find(pattern):
    found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    if len(found) != 1:
        sys.exit(f"compact_macros: {pattern} matches {len(found)} macros")
    return found[0]


def place(inst, x, y, orient):
    """Lower-left corner at (x, y) in DBU; MX faces the pins up, R0 down."""
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    placed.append(inst)


# Window rows
windows = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), settings.text("window_ram_pattern"))]
windows.sort(key=lambda inst: int(re.findall(r"\d+", inst.getName().split("u_window_ram")[0])[-1]))
if len(windows) != 4:
    sys.exit(f"compact_macros: {len(windows)} window RAMs, the rows take four")
window_width = microns(windows[0].getMaster().getWidth())
window_height = windows[0].getMaster().getHeight()
first_x = snap_x(microns(core.xMin()) + settings.number("window_lane"), up=True)
second_x = snap_x(microns(first_x) + window_width + settings.number("window_gap"), up=True)
north_y = core.yMax() - window_height
for inst, x, y, orient in ((windows[0], first_x, core.yMin(), "MX"), (windows[1], second_x, core.yMin(), "MX"),
                           (windows[2], first_x, north_y, "R0"), (windows[3], second_x, north_y, "R0")):
    place(inst, x, y, orient)
window_right = windows[1].getBBox().xMax()
gap_low = windows[0].getBBox().xMax()
for y_low, y_high in ((core.yMin(), core.yMin() + window_height), (north_y, core.yMax())):
    odb.dbBlockage_create(block, gap_low, y_low, second_x, y_high)
    print(f"compact_macros: blockage between the window RAMs ({microns(gap_low):.2f} {microns(y_low):.2f}) "
          f"({microns(second_x):.2f} {microns(y_high):.2f})")

# East column, from the south edge up
path_table = find(settings.text("path_table_pattern"))
table_width = microns(path_table.getMaster().getWidth())
table_height = path_table.getMaster().getHeight()
east_x = snap_x(microns(core.xMax()) - settings.number("east_offset") - table_width)
east_x_high = east_x + path_table.getMaster().getWidth()
pairs = settings.table("east_pairs")
channels = settings.table("east_channels")
bottom = core.yMin()
for name in ("user_state", "est_history", "finger_table"):
    lower, upper = find(pairs[name][0]), find(pairs[name][1])
    upper_y = snap_y(microns(bottom + table_height) + float(channels[name][0]))
    place(lower, east_x, bottom, "MX")
    place(upper, east_x, upper_y, "R0")

    # Both RAMs' pins face this channel, and their unit sits in it at a
    # density that leaves room for the pin wires
    channel = odb.dbBlockage_create(block, east_x, bottom + table_height, east_x_high, upper_y)
    channel.setMaxDensity(settings.number("east_channel_density"))
    print(f"compact_macros: channel {name} {microns(upper_y - bottom - table_height):.2f} um "
          f"at {settings.number('east_channel_density'):.0f}%")
    bottom = upper_y + table_height
path_y = core.yMax() - table_height
place(path_table, east_x, path_y, "R0")
burst = microns(path_y - bottom)
if burst < settings.number("burst_channel_minimum"):
    sys.exit(f"compact_macros: burst_track gets {burst:.2f} um under the path table")
print(f"compact_macros: burst_track channel {burst:.2f} um")
if east_x - window_right < round(2 * settings.number("pin_clearance") * dbu):
    sys.exit("compact_macros: no room for the pins between the window rows and the east column")

unplaced = [inst.getName() for inst in macros if inst not in placed]
if unplaced:
    sys.exit(f"compact_macros: no place for {' '.join(unplaced)}")
for inst in placed:
    box = inst.getBBox()
    print(f"compact_macros: {inst.getName()} {inst.getOrient()} "
          f"({microns(box.xMin()):.2f} {microns(box.yMin()):.2f}) ({microns(box.xMax()):.2f} {microns(box.yMax()):.2f})")

design.writeDb(os.environ["OUT_DB"])
