"""Holds a placed database and the flow settings to the floorplan and scan targets."""
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from flow_settings import Settings
from netlist_query import clock_source
from spare_check import check_spares, spare_name

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
# Each revision's settings take in the base ones
floorplan_settings = {revision: f"flow/settings/{'floorplan' if revision == 'base' else revision}.tcl"
                      for revision in ("base", "narrow", "compact")}
revision = os.environ.get("REV", "base")
if revision not in floorplan_settings:
    sys.exit(f"check_floorplan: no revision {revision}")
settings = Settings(design, "flow/settings/platform.tcl", floorplan_settings[revision],
                    "flow/settings/scan.tcl", "flow/settings/pdn.tcl", "flow/settings/spares.tcl",
                    "flow/settings/spare_waivers.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def fail(message):
    failures.append(message)


def um(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
macro_boxes = {inst.getName(): box(inst.getBBox()) for inst in macros}
# Full blockages only: a channel under a partial one still takes logic
blockages = [box(blockage.getBBox()) for blockage in block.getBlockages()
             if blockage.getMaxDensity() == 0 or blockage.getMaxDensity() >= 100]

# Utilization
core_box = box(core)
core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
utilization = used / core_area
lowest, highest = (float(value) for value in settings.words("floorplan_utilization"))
if not lowest <= utilization <= highest:
    fail(f"utilization {utilization:.1%} outside {lowest:.0%} to {highest:.0%}")


# Macro orientation: the pin edge faces a logic channel
def pin_side(inst):
    master = inst.getMaster()
    ys = []
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                ys.append((shape.yMin() + shape.yMax()) / 2)
    bottom = sum(ys) / len(ys) < master.getHeight() / 2
    flipped = inst.getOrient() in ("MX", "R180")
    return "south" if bottom != flipped else "north"


depth = round(settings.number("pin_edge_depth") * dbu)
for inst in macros:
    name = inst.getName()
    if inst.getOrient() not in ("R0", "MX"):
        fail(f"{name} is {inst.getOrient()}, its pins must run along a horizontal edge")
        continue
    x0, y0, x1, y1 = macro_boxes[name]
    side = pin_side(inst)
    front = (x0, y1, x1, y1 + depth) if side == "north" else (x0, y0 - depth, x1, y0)
    if front[1] < core_box[1] or front[3] > core_box[3]:
        fail(f"{name} faces its pins ({side}) to the core edge")
    for other, other_box in macro_boxes.items():
        if other != name and overlaps(front, other_box):
            fail(f"{name} faces its pins ({side}) to {other}")
    if any(overlaps(front, blockage) for blockage in blockages):
        fail(f"{name} faces its pins ({side}) to a placement blockage, not a logic channel")

def blocked(region):
    return any(blockage[0] <= region[0] and blockage[1] <= region[1] and blockage[2] >= region[2]
               and blockage[3] >= region[3] for blockage in blockages)


# Non-pin edges abut or keep the gap rule with a placement blockage
gap_rule = round(settings.number("macro_gap") * dbu)
for lower in macros:
    for upper in macros:
        a, b = macro_boxes[lower.getName()], macro_boxes[upper.getName()]
        if lower is upper or not (a[0] < b[2] and b[0] < a[2]) or b[1] < a[3]:
            continue
        between = [m for m in macro_boxes.values() if m[1] >= a[3] and m[3] <= b[1] and m[0] < a[2] and a[0] < m[2]]
        if between:
            continue
        gap = b[1] - a[3]
        if pin_side(lower) == "north" or pin_side(upper) == "south":
            continue
        if gap == 0:
            continue
        if gap < gap_rule:
            fail(f"{lower.getName()} and {upper.getName()} leave {um(gap):.2f} um between non-pin edges")
        region = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
        if not blocked(region):
            fail(f"no placement blockage between {lower.getName()} and {upper.getName()}")

# Side by side, non-pin edges abut, keep the gap rule, or leave a gap that
# holds no row and lies under a placement blockage
for left in macros:
    for right in macros:
        a, b = macro_boxes[left.getName()], macro_boxes[right.getName()]
        if left is right or not (a[1] < b[3] and b[1] < a[3]) or b[0] < a[2]:
            continue
        if any(m[0] >= a[2] and m[2] <= b[0] and m[1] < a[3] and a[1] < m[3] for m in macro_boxes.values()):
            continue
        gap = b[0] - a[2]
        if gap == 0 or gap >= gap_rule:
            continue
        region = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
        if any(overlaps(box(row.getBBox()), region) for row in block.getRows()):
            fail(f"{left.getName()} and {right.getName()} leave {um(gap):.2f} um side by side with rows in it")
        if not blocked(region):
            fail(f"no placement blockage between {left.getName()} and {right.getName()}")

# Keep-out: no row within the halo of a macro
halo = round(settings.number("macro_halo") * dbu)
for row in block.getRows():
    row_box = box(row.getBBox())
    for name, macro_box in macro_boxes.items():
        grown = (macro_box[0] - halo + 1, macro_box[1] - halo + 1, macro_box[2] + halo - 1, macro_box[3] + halo - 1)
        if overlaps(row_box, grown):
            fail(f"row {row.getName()} runs into the halo of {name}")
            break


# Pins
def side_of(bterm):
    pins = list(bterm.getBPins())
    if not pins:
        return None, None, None
    shape = pins[0].getBoxes()[0]
    x, y = (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2
    layer = shape.getTechLayer().getName()
    if shape.xMin() == die.xMin():
        return "west", y, layer
    if shape.xMax() == die.xMax():
        return "east", y, layer
    if shape.yMin() == die.yMin():
        return "south", x, layer
    if shape.yMax() == die.yMax():
        return "north", x, layer
    return "inside", None, layer


def matching(patterns):
    return [bterm for bterm in block.getBTerms()
            if any(fnmatch.fnmatchcase(bterm.getName(), pattern.replace("[", "[[]")) for pattern in patterns)]


table_width = max(inst.getMaster().getWidth() for inst in macros
                  if fnmatch.fnmatchcase(inst.getName(), settings.text("path_table_pattern")))
narrow_column = core.xMax() - round((die.xMax() - die.xMin()) * settings.number("narrow_share")) \
    - round(settings.number("east_offset") * dbu) - table_width
expected = {
    "west": settings.words("west_pins") + [settings.text("clock_corner_pin")],
    "north": settings.words("north_pins"),
    "east": settings.words("east_pins"),
    "south": settings.words("south_test_pins") + settings.words("south_tpc_pins"),
}
seen = set()
for side, patterns in expected.items():
    for bterm in matching(patterns):
        seen.add(bterm.getName())
        found, position, layer = side_of(bterm)
        if found != side:
            fail(f"pin {bterm.getName()} is on the {found} edge, not the {side}")
            continue
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {bterm.getName()} is on {layer}")
        if side in ("north", "south") and position >= narrow_column:
            fail(f"pin {bterm.getName()} lies where the east column stands in the narrow outline")
for bterm in block.getBTerms():
    if bterm.getName() not in seen and bterm.getSigType() not in ("POWER", "GROUND"):
        fail(f"pin {bterm.getName()} has no edge in the settings")
clock_side, clock_y, _ = side_of(block.findBTerm(settings.text("clock_corner_pin")))
west_ys = [side_of(bterm)[1] for bterm in matching(settings.words("west_pins"))]
if clock_side != "west" or clock_y > min(west_ys) or clock_y - core.yMin() > round(10 * dbu):
    fail("the core clock pin is not in the lowest west slot at the southwest corner")
test_xs = [side_of(bterm)[1] for bterm in matching(settings.words("south_test_pins"))]
tpc_xs = [side_of(bterm)[1] for bterm in matching(settings.words("south_tpc_pins"))]
if max(test_xs) > min(tpc_xs):
    fail("test pins are not west of the TPC pins on the south edge")
if revision != "compact" and max(test_xs) > (die.xMin() + die.xMax()) / 2:
    fail("test pins are not in the west part of the south edge")

# Signal layers in the settings and on every wire
for layer in settings.words("signal_layers"):
    if layer not in SIGNAL_LAYERS:
        fail(f"signal tracks on {layer}")
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            if layer not in SIGNAL_LAYERS:
                fail(f"net {net.getName()} is routed on {layer}")
                break
        operation = decoder.next()

# Scan chains
scan_masters = set(settings.words("scan_twins")[1::2])
flops = {inst.getName(): inst for inst in insts
         if inst.getMaster().getName() in scan_masters and not spare_name(inst.getName())}
plain = [inst.getName() for inst in insts if inst.getMaster().getName() in settings.words("scan_twins")[0::2]]
if plain:
    fail(f"{len(plain)} flip-flops without scan, {plain[0]} first")
radio = settings.text("radio_clock_port")


def scan_loads(net, depth=0):
    """Flops whose SCD the net reaches, through the buffers and inverters that repair added."""
    found = []
    for term in net.getITerms():
        inst = term.getInst()
        if term.getMTerm().getName() == "SCD" and inst.getName() in flops:
            found.append(inst)
        elif term.isInputSignal() and term.getMTerm().getName() == "A" and depth < 32:
            outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
            if len(outputs) == 1 and len(list(inst.getITerms())) <= 4:
                found += scan_loads(outputs[0], depth + 1)
    return found


def upstream(net):
    """Names of the net and of those that drive it through buffers."""
    names = set()
    while net is not None and net.getName() not in names:
        names.add(net.getName())
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        inputs = [term for term in drivers[0].getInst().getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() == "A"] if len(drivers) == 1 else []
        net = inputs[0].getNet() if len(inputs) == 1 and len(list(drivers[0].getInst().getITerms())) <= 4 else None
    return names


chained = {}
lengths = []
for number in range(CHAINS):
    scan_in = block.findBTerm(f"{settings.text('scan_in_ports')}[{number}]")
    scan_out = block.findBTerm(f"{settings.text('scan_out_ports')}[{number}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
        fail(f"chain {number} has no scan ports")
        continue
    ends = upstream(scan_out.getNet())
    net, chain = scan_in.getNet(), []
    while net.getName() not in ends:
        loads = scan_loads(net)
        if len(loads) != 1 or loads[0].getName() in chained:
            fail(f"chain {number} breaks after {len(chain)} flops")
            break
        chain.append(loads[0])
        chained[loads[0].getName()] = number
        net = loads[0].findITerm("Q").getNet()
    clocks = {clock_source(inst) for inst in chain}
    if len(clocks) > 1:
        fail(f"chain {number} mixes clocks {sorted(map(str, clocks))}")
    if (number == 0) != (clocks == {radio}):
        fail(f"chain {number} is on {sorted(map(str, clocks))}; only chain 0 takes {radio}")
    if chain and fnmatch.fnmatchcase(chain[-1].getName(), settings.text("sync_first_stage_pattern")):
        fail(f"chain {number} ends on a synchronizer's first stage {chain[-1].getName()}")
    lengths.append(len(chain))
unchained = [name for name in flops if name not in chained]
if unchained:
    fail(f"{len(unchained)} scan flip-flops on no chain, {unchained[0]} first")
if len(lengths) == CHAINS and max(lengths[1:]) - min(lengths[1:]) > 2:
    fail(f"core chains are unbalanced: {lengths[1:]}")

# Spare islands
print(f"check_floorplan: {check_spares(block, settings, fail)}")

print(f"check_floorplan: utilization {utilization:.1%}, {len(macros)} macros, "
      f"{len(block.getBTerms())} pins, chains {lengths}")
for failure in failures:
    print(f"check_floorplan: FAIL {failure}")
if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
