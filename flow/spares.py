"""Islands of spare cells for changes in metal only, spread over the standard-cell area."""
import fnmatch
import math
import os
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from flow_settings import Settings
from netlist_query import clock_source
from spare_check import spare_name

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
settings = Settings(design, "flow/settings/platform.tcl", "flow/settings/floorplan.tcl", "flow/settings/place.tcl",
                    "flow/settings/spares.tcl")
block = design.getBlock()
db = design.getTech().getDB()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

reach = settings.number("spare_reach")
served_limit = int(settings.number("spare_served_cells"))
tie_fanout = int(settings.number("spare_tie_fanout"))
island_rows = int(settings.number("spare_island_rows"))
high_pins = settings.words("spare_high_pins")
tie_low_master, tie_low_pin = settings.words("tie_low")
tie_high_master, tie_high_pin = settings.words("tie_high")

contents = []
words = settings.words("spare_cells")
for index in range(0, len(words), 3):
    function, master_name, count = words[index:index + 3]
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"spares: no master {master_name}")
    contents.append((function, master, int(count)))

if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    sys.exit("spares: the database already holds spare cells")

# A refit revision keeps the base's netlist, so it may leave out spare
# islands of the base but never add one
island_limit = None
if os.environ.get("BASE_SPARES_DB"):
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, os.environ["BASE_SPARES_DB"])
    island_limit = len({inst.getName().split("_")[1] for inst in base_db.getChip().getBlock().getInsts()
                        if spare_name(inst.getName())})
    if island_limit == 0:
        sys.exit("spares: the base database holds no spare islands")

def um_box(rect):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# Logic cells on a grid of bins
bin_size = 10.0
x0, y0 = core.xMin() / dbu, core.yMin() / dbu
columns = math.ceil((core.xMax() / dbu - x0) / bin_size)
rows = math.ceil((core.yMax() / dbu - y0) / bin_size)
counts = numpy.zeros((rows, columns), dtype=numpy.int64)
cells = []


def add_target(x, y):
    """A cell at (x, y) um that an island must reach"""
    counts[min(rows - 1, max(0, int((y - y0) / bin_size))), min(columns - 1, max(0, int((x - x0) / bin_size)))] += 1
    cells.append((x, y))


# A cell still inside a macro or a full blockage is left to legalization
blocked = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
blocked += [blockage.getBBox() for blockage in block.getBlockages()
            if blockage.getMaxDensity() == 0 or blockage.getMaxDensity() >= 100]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    middle_x = (box.xMin() + box.xMax()) / 2
    middle_y = (box.yMin() + box.yMax()) / 2
    if any(b.xMin() <= middle_x <= b.xMax() and b.yMin() <= middle_y <= b.yMax() for b in blocked):
        continue
    add_target(middle_x / dbu, middle_y / dbu)
# Port buffers, which the next stage puts at the pins. Clock ports get none.
for port in block.getBTerms():
    net = port.getNet()
    if net is None or any(iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms()):
        continue
    for pin in port.getBPins():
        box = pin.getBBox()
        add_target(min(max((box.xMin() + box.xMax()) / 2, core.xMin()), core.xMax() - 1) / dbu,
                   min(max((box.yMin() + box.yMax()) / 2, core.yMin()), core.yMax() - 1) / dbu)
# SRAM pin buffers, which the next stage puts in front of every switching pin
if settings.number("spare_sram_buffers"):
    gap = settings.number("sram_buffer_gap")
    clock_pins = settings.words("sram_clock_pins")
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = um_box(inst.getBBox())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getName() in clock_pins:
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if iterm.isInputSignal() and (not drivers or drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie")):
                continue
            _, x, y = iterm.getAvgXY()
            x, y = x / dbu, y / dbu
            add_target(x, box[1] - gap if y - box[1] < box[3] - y else box[3] + gap)
cells = numpy.array(cells)
centre_x = x0 + (numpy.arange(columns) + 0.5) * bin_size
centre_y = y0 + (numpy.arange(rows) + 0.5) * bin_size
grid_x, grid_y = numpy.meshgrid(centre_x, centre_y)

# Island footprint
row_height = block.getRows()[0].getSite().getHeight() / dbu


def tied_high(function, pin_name):
    return any(fnmatch.fnmatchcase(f"{function}/{pin_name}", pattern) for pattern in high_pins)


def tied_inputs(master):
    return [term.getName() for term in master.getMTerms()
            if term.getIoType() == "INPUT" and term.getSigType() in ("SIGNAL", "CLOCK")]


high_loads = sum(count * sum(tied_high(function, name) for name in tied_inputs(master))
                 for function, master, count in contents)
low_loads = sum(count * len(tied_inputs(master)) for _, master, count in contents) - high_loads
low_ties = math.ceil(low_loads / tie_fanout)
high_ties = math.ceil(high_loads / tie_fanout)


def pack(widths):
    """Lane and offset of each cell, each going to the shortest lane"""
    cursor = [0] * island_rows
    places = []
    for width in widths:
        lane = min(range(island_rows), key=lambda lane_index: (cursor[lane_index], lane_index))
        places.append((lane, cursor[lane]))
        cursor[lane] += width
    return places, max(cursor)


island_masters = [master for _, master, count in contents for _ in range(count)]
island_masters += [db.findMaster(tie_low_master)] * low_ties + [db.findMaster(tie_high_master)] * high_ties
island_width = pack([master.getWidth() for master in island_masters])[1] / dbu
island_height = island_rows * row_height

# Half sizes for the keep-outs, with a site and a row for the snap to the grid
half_width = island_width / 2 + 1.0
half_height = island_height / 2 + row_height


def box_distance(box):
    """Distance from each bin centre to a box (x_low, y_low, x_high, y_high) in um."""
    dx = numpy.maximum(numpy.maximum(box[0] - grid_x, grid_x - box[2]), 0)
    dy = numpy.maximum(numpy.maximum(box[1] - grid_y, grid_y - box[3]), 0)
    return numpy.hypot(dx, dy)


# Sites an island may stand on
edge = settings.number("spare_edge_clearance")
allowed = ((grid_x - half_width >= x0 + edge) & (grid_x + half_width <= core.xMax() / dbu - edge)
           & (grid_y - half_height >= y0 + edge) & (grid_y + half_height <= core.yMax() / dbu - edge))

macro_clearance = settings.number("spare_macro_clearance")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = um_box(inst.getBBox())
        grown = (box[0] - half_width, box[1] - half_height, box[2] + half_width, box[3] + half_height)
        allowed &= box_distance(grown) >= macro_clearance
for blockage in block.getBlockages():
    if blockage.getMaxDensity() == 0 or blockage.getMaxDensity() >= 100:
        box = um_box(blockage.getBBox())
        allowed &= box_distance((box[0] - half_width, box[1] - half_height,
                                 box[2] + half_width, box[3] + half_height)) > 0

# The trunk runs from the clock pin to the middle of the clock's registers,
# where the tree builder puts its root
clock_port = settings.text("clock_corner_pin")
pin_boxes = [um_box(pin.getBBox()) for pin in block.findBTerm(clock_port).getBPins()]
pin_x = sum(box[0] + box[2] for box in pin_boxes) / 2 / len(pin_boxes)
pin_y = sum(box[1] + box[3] for box in pin_boxes) / 2 / len(pin_boxes)
sinks = []
for inst in block.getInsts():
    if inst.findITerm("CLK") is not None and not inst.getMaster().isBlock() and clock_source(inst) == clock_port:
        location = inst.getLocation()
        sinks.append((location[0] / dbu, location[1] / dbu))
if not sinks:
    sys.exit(f"spares: no register on {clock_port}")
root_x = sum(x for x, _ in sinks) / len(sinks)
root_y = sum(y for _, y in sinks) / len(sinks)
trunk = numpy.array([root_x - pin_x, root_y - pin_y])
along = numpy.clip(((grid_x - pin_x) * trunk[0] + (grid_y - pin_y) * trunk[1]) / trunk.dot(trunk), 0, 1)
trunk_distance = numpy.hypot(grid_x - pin_x - along * trunk[0], grid_y - pin_y - along * trunk[1])
allowed &= trunk_distance >= settings.number("spare_trunk_clearance") + math.hypot(half_width, half_height)
print(f"spares: trunk from ({pin_x:.1f}, {pin_y:.1f}) to ({root_x:.1f}, {root_y:.1f}) um, {len(sinks)} registers")
print(f"spares: {allowed.sum()} of {allowed.size} bins allowed")

# Cover every logic cell within reach. Each island goes on the allowed bin
# that reaches the most cells still uncovered.
radius = int(math.floor(reach / bin_size))
offsets = numpy.arange(-radius, radius + 1)
reach_bins = (reach / bin_size) ** 2
row_offsets, column_offsets = numpy.meshgrid(offsets, offsets, indexing="ij")
kernel = (row_offsets ** 2 + column_offsets ** 2 <= reach_bins).astype(numpy.float64)
shape = (rows + 2 * radius, columns + 2 * radius)
kernel_spectrum = numpy.fft.rfft2(kernel, shape)


def reached(weights):
    """Cells within reach of each bin centre."""
    total = numpy.fft.irfft2(numpy.fft.rfft2(weights.astype(numpy.float64), shape) * kernel_spectrum, shape)
    return numpy.rint(total[radius:radius + rows, radius:radius + columns]).astype(numpy.int64)


bin_rows, bin_columns = numpy.meshgrid(numpy.arange(rows), numpy.arange(columns), indexing="ij")
spacing_bins = (settings.number("spare_island_spacing") / bin_size) ** 2


def free(islands, leave_out=None):
    """Allowed bins clear of every island but the one left out"""
    clear = allowed.copy()
    for index, (row, column) in enumerate(islands):
        if index != leave_out:
            clear &= (bin_rows - row) ** 2 + (bin_columns - column) ** 2 >= spacing_bins
    return clear



def near_bins(row, column):
    """The bins that reached() counts for an island on bin (row, column)"""
    return (bin_rows - row) ** 2 + (bin_columns - column) ** 2 <= reach_bins


def cover(islands):
    """Islands added until every logic cell is within reach, each on the
    allowed bin that reaches the most cells still uncovered"""
    uncovered = counts.copy()
    for row, column in islands:
        uncovered[near_bins(row, column)] = 0
    while uncovered.any():
        score = numpy.where(free(islands), reached(uncovered), -1)
        best = int(numpy.argmax(score))
        if score.flat[best] <= 0:
            break
        row, column = divmod(best, columns)
        islands.append((row, column))
        uncovered[near_bins(row, column)] = 0


def nearest(sites):
    points = numpy.array([(centre_x[column], centre_y[row]) for row, column in sites])
    distance = numpy.hypot(cells[:, None, 0] - points[None, :, 0], cells[:, None, 1] - points[None, :, 1])
    return numpy.argmin(distance, axis=1), numpy.min(distance, axis=1)


def free_bin(x, y, islands, leave_out=None):
    """The free bin nearest to (x, y) um"""
    free_rows, free_columns = numpy.nonzero(free(islands, leave_out))
    index = int(numpy.argmin(numpy.hypot(centre_x[free_columns] - x, centre_y[free_rows] - y)))
    return int(free_rows[index]), int(free_columns[index])


islands = []
cover(islands)
covering = len(islands)
if island_limit is not None and covering > island_limit:
    sys.exit(f"spares: {covering} islands needed to cover the logic cells, the base has {island_limit}")



def relax(islands):
    """Each island moved to the middle of the cells it serves"""
    for _ in range(30):
        owner, _ = nearest(islands)
        before = list(islands)
        for number in range(len(islands)):
            mine = cells[owner == number]
            if len(mine):
                islands[number] = free_bin(*mine.mean(axis=0), islands, leave_out=number)
        if islands == before:
            break


# Where the logic is dense, the busiest island gets a neighbour at its
# farthest cell until none serves more than the limit
for _ in range(len(cells)):
    relax(islands)
    cover(islands)
    owner, distance = nearest(islands)
    served = numpy.bincount(owner, minlength=len(islands))
    heavy = int(numpy.argmax(served))
    if served[heavy] <= served_limit or (island_limit is not None and len(islands) >= island_limit):
        break
    mine = numpy.nonzero(owner == heavy)[0]
    far = mine[int(numpy.argmax(distance[mine]))]
    islands.append(free_bin(*cells[far], islands))
# The cover after a move can add islands too
if island_limit is not None and len(islands) > island_limit:
    sys.exit(f"spares: {len(islands)} islands laid, the base has {island_limit}")
print(f"spares: {covering} islands cover the logic cells, {len(islands)} once each serves "
      f"{served_limit} cells at most" + (f" or the base's {island_limit} are laid" if island_limit else ""))

owner, distance = nearest(islands)
served = numpy.bincount(owner, minlength=len(islands))
far = int(numpy.argmax(distance))
print(f"spares: farthest logic cell {distance.max():.1f} um from its island, at "
      f"({cells[far, 0]:.0f}, {cells[far, 1]:.0f}) um; islands serve {served.min()} to {served.max()} cells")

# Islands named from south to north, then west to east
islands.sort(key=lambda site: (site[0], site[1]))
site_width = block.getRows()[0].getSite().getWidth()
rows_by_y = {row.getOrigin()[1]: row for row in block.getRows()}


def row_at(y):
    """Lowest of island_rows rows near y, in DBU."""
    origins = sorted(rows_by_y)
    wanted = y - island_height / 2 * dbu
    return min(origins, key=lambda origin: (abs(origin - wanted), origin))


# The flop stays free of dont_touch, since the tree builder stops on a
# dont_touch register
flop_masters = {master.getName() for _, master, _ in contents if master.isSequential()}
created = 0
for number, (row, column) in enumerate(islands):
    prefix = f"spare_{number:03d}"
    insts = []
    low_pins = []
    high_pins_found = []
    for function, master, count in contents:
        for index in range(count):
            inst = odb.dbInst_create(block, master, f"{prefix}_{function}_{index}")
            insts.append(inst)
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName() in tied_inputs(master):
                    pin_name = iterm.getMTerm().getName()
                    (high_pins_found if tied_high(function, pin_name) else low_pins).append(iterm)

    # Ties, each within the fanout limit
    for kind, master_name, pin_name, pins in (("low", tie_low_master, tie_low_pin, low_pins),
                                              ("high", tie_high_master, tie_high_pin, high_pins_found)):
        for index in range(math.ceil(len(pins) / tie_fanout)):
            tie = odb.dbInst_create(block, db.findMaster(master_name), f"{prefix}_tie{kind}_{index}")
            net = odb.dbNet_create(block, f"{prefix}_{kind}_{index}")
            tie.findITerm(pin_name).connect(net)
            for iterm in pins[index * tie_fanout:(index + 1) * tie_fanout]:
                iterm.connect(net)
            net.setDoNotTouch(True)
            insts.append(tie)

    # Packed in rows at the site and fixed, so that the detailed placer
    # moves the logic around them
    x = round((centre_x[column] - island_width / 2 - x0) * dbu / site_width) * site_width + core.xMin()
    origin_y = row_at(centre_y[row] * dbu)
    ordered = sorted(rows_by_y)
    first_row = ordered.index(origin_y)
    places, _ = pack([inst.getMaster().getWidth() for inst in insts])
    for inst, (lane, offset) in zip(insts, places):
        target_row = rows_by_y[ordered[first_row + lane]]
        inst.setOrient(target_row.getOrient())
        inst.setLocation(x + offset, target_row.getOrigin()[1])
        inst.setPlacementStatus("FIRM")
        created += 1

# Supplies first: global_connect passes over dont_touch cells
design.evalTclString("global_connect")
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and inst.getMaster().getName() not in flop_masters:
        inst.setDoNotTouch(True)
total = len(list(block.getInsts()))
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in block.getInsts() if inst.getName().startswith("spare_")) / dbu / dbu
print(f"spares: {len(islands)} islands of {created // len(islands)} cells, {created} cells, "
      f"{area:.0f} um2, {100.0 * created / total:.2f}% of {total} cells")
for number, (row, column) in enumerate(islands):
    print(f"island spare_{number:03d} at ({centre_x[column]:.0f}, {centre_y[row]:.0f}) um")
design.writeDb(os.environ["OUT_DB"])
