"""Pin file of the narrow revision against the base's: python3 flow/compare_pins.py BASE.csv NARROW.csv"""
import csv
import sys

HEADER = ["name", "edge", "layer", "x", "y", "width", "height"]
EDGES = ("north", "east", "south", "west")


def verdict(passed, reason):
    print(f"compare_pins: {'PASS' if passed else 'FAIL'} {reason}")
    sys.exit(0 if passed else 1)


def read(path):
    """Rows by edge, in file order, with the sizes as exact numbers of nanometres."""
    try:
        with open(path, newline="") as handle:
            lines = list(csv.reader(handle))
    except OSError as error:
        verdict(False, f"can't read {path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        verdict(False, f"{path} does not start with the header {','.join(HEADER)}")
    edges = {edge: [] for edge in EDGES}
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != len(HEADER):
            verdict(False, f"{path} line {number} has {len(line)} fields")
        name, edge, layer = line[0:3]
        if edge not in edges or not name or not layer:
            verdict(False, f"{path} line {number} has no name, edge or layer")
        try:
            sizes = [round(float(value) * 1000) for value in line[3:]]
        except (ValueError, OverflowError):
            verdict(False, f"{path} line {number} has a size that is not a number")
        edges[edge].append((name, layer, *sizes))
    if not any(edges.values()):
        verdict(False, f"{path} holds no pins")
    return edges


def show(row):
    name, layer, x, y, width, height = row
    return f"{name} {layer} ({x / 1000:.3f} {y / 1000:.3f}) {width / 1000:.3f} x {height / 1000:.3f}"


if len(sys.argv) != 3:
    verdict(False, "usage: compare_pins.py BASE.csv NARROW.csv")
base = read(sys.argv[1])
narrow = read(sys.argv[2])

# North, south and west unchanged
for edge in ("north", "south", "west"):
    if len(base[edge]) != len(narrow[edge]):
        verdict(False, f"{edge} edge has {len(narrow[edge])} pins, the base {len(base[edge])}")
    for old, new in zip(base[edge], narrow[edge]):
        if old != new:
            verdict(False, f"{edge} pin {show(new)}, the base has {show(old)}")

# East: same order, layer, height and shape, all on the narrow die's east edge
base_edge = max(x + width for edge in base.values() for _, _, x, _, width, _ in edge)
narrow_edge = max(x + width for edge in narrow.values() for _, _, x, _, width, _ in edge)
if narrow_edge >= base_edge:
    verdict(False, f"the narrow east edge {narrow_edge / 1000:.3f} um is not west of the base's {base_edge / 1000:.3f} um")
if [row[0] for row in base["east"]] != [row[0] for row in narrow["east"]]:
    verdict(False, "east pins are not the base's in the base's order")
for old, new in zip(base["east"], narrow["east"]):
    name, layer, x, y, width, height = new
    if (layer, y, width, height) != old[1:2] + old[3:]:
        verdict(False, f"east pin {show(new)}, the base has {show(old)}")
    if x + width != narrow_edge or old[2] + old[4] != base_edge:
        verdict(False, f"east pin {show(new)} is not on the east edge")

# North and south pins inside the narrow die
for edge in ("north", "south"):
    for row in narrow[edge]:
        if row[2] + row[4] > narrow_edge:
            verdict(False, f"{edge} pin {show(row)} lies east of the narrow die")

counts = ", ".join(f"{edge} {len(narrow[edge])}" for edge in EDGES)
verdict(True, f"{counts}; east edge at {narrow_edge / 1000:.3f} um, base {base_edge / 1000:.3f} um")
