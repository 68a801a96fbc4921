# Metal, Activ and GatPoly fill of the streamed layout, in tiles on grids fixed to the die and the rows
import json
import multiprocessing
import os

import klayout.db as db

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
kit_rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
fill_datatype = 22
no_metal_fill = (160, 0)
trans = (26, 0)
tile_um = 250.0

# TopMetal2 belongs to the chip above us and is filled there
metal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

activ = 1
gatpoly = 5

# Within the rows Metal1 fill keeps 0.6 um from other metal, closer than the
# platform's 1.0 um and above the kit's 0.42 um (MFil.c), because the 3.34 um
# between the rails leaves no room for a 2 um shape otherwise.
row_metal1_keep_um = 0.6

with open(os.path.join(platform_dir, "fill.json")) as text:
    metal_rules = json.load(text)["layers"]

layout = None
top = None
die = None
cell_area = None
row_area = None
macro_boxes = {}
work = []


class Pattern:
    """Fill shapes repeated on a grid. A unit is placed where the box around
    its shapes keeps its distance from every obstacle and stays in its area."""

    def __init__(self, name, pitch, origin, shapes, obstacles, margin, area, area_gap=0):
        self.name = name
        self.pitch = pitch
        self.origin = origin
        self.shapes = shapes
        self.extent = db.Box()
        for layer, box in shapes:
            self.extent += box
        self.obstacles = obstacles
        self.keep = max(keep for layers, keep in obstacles)
        self.margin = margin
        self.area = area
        self.area_gap = area_gap


def metal_obstacles(number, keep, trans_keep):
    """Metal of the layer but its fill, no-fill marks, and TRANS, each with its distance."""
    own = [index for index in layout.layer_indexes()
           if layout.get_info(index).layer == number and layout.get_info(index).datatype != fill_datatype]
    no_fill = layout.find_layer(*no_metal_fill)
    if no_fill is not None:
        own.append(no_fill)
    found = [(own, keep)]
    trans_layer = layout.find_layer(*trans)
    if trans_layer is not None:
        found.append(([trans_layer], trans_keep))
    return found


def patterns(rows):
    to_dbu = lambda value: int(round(value / layout.dbu))
    with open(kit_rules) as text:
        rules = json.load(text)["drc_rules"]
    die_origin = die.p1

    # Metal in the platform's shapes. Metal1 goes outside the rows here, so
    # that it stays a fill space away from the row fill below.
    found = []
    for name in metal_layers:
        rule = metal_rules[name]["non-opc"]
        number = metal_rules[name]["layer"]
        width = to_dbu(rule["width"][0])
        height = to_dbu(rule["height"][0])
        space = to_dbu(rule["space_to_fill"])
        shapes = [((number, fill_datatype), db.Box(0, 0, width, height))]
        obstacles = metal_obstacles(number, to_dbu(rule["space_to_non_fill"]), to_dbu(rules["MFil_d"]))
        if name == "TopMetal1":
            # The platform keeps 4.9 um, which is the kit's distance to TRANS
            # (TM1Fil.d). To TopMetal1 the kit asks 3 um (TM1Fil.c), and at 4.9 um
            # too little fits between the straps for TM1.c.
            obstacles = metal_obstacles(number, to_dbu(rules["TM1Fil_c"]), to_dbu(rules["TM1Fil_d"]))
        area = "outside rows" if name == "Metal1" else "die"
        found.append(Pattern(name, (width + space, height + space), die_origin, shapes, obstacles, space // 2, area, space))

    # Metal1 inside the rows, wide shapes centred between the rails
    rule = metal_rules["Metal1"]["non-opc"]
    number = metal_rules["Metal1"]["layer"]
    row_y = min(row.bottom for row in rows)
    row_height = rows[0].height()
    width = to_dbu(rule["height"][0])
    height = to_dbu(rule["width"][0])
    space = to_dbu(rule["space_to_fill"])
    bottom = (row_height - height) // 2
    shapes = [((number, fill_datatype), db.Box(0, bottom, width, bottom + height))]
    obstacles = metal_obstacles(number, to_dbu(row_metal1_keep_um), to_dbu(rules["MFil_d"]))
    found.append(Pattern("Metal1 rows", (width + space, row_height), db.Point(die.left, row_y), shapes,
                         obstacles, space // 2, "rows"))

    # Activ squares with a GatPoly bar across every other one, as in the kit's
    # own filler, clear of every cell
    size = to_dbu(rules["AFil_size_x"])
    space = to_dbu(rules["AFil_space"])
    inset = space // 2
    pitch = size + space
    bar_width = to_dbu(rules["GFil_size_x"])
    bar_height = to_dbu(rules["GFil_size_y"])
    bar_y = inset + (size - bar_height) // 2
    shapes = [((activ, fill_datatype), db.Box(inset, inset, inset + size, inset + size)),
              ((activ, fill_datatype), db.Box(pitch + inset, inset, pitch + inset + size, inset + size)),
              ((gatpoly, fill_datatype), db.Box(0, bar_y, bar_width, bar_y + bar_height))]
    keep = max(to_dbu(rules[key]) for key in ("AFil_c", "AFil_d", "AFil_e", "GFil_d", "GFil_e"))
    found.append(Pattern("Activ", (2 * pitch, pitch), die_origin, shapes, [(None, keep)], keep, "outside cells"))
    return found


def fill_tile(job):
    """Shapes of one pattern whose units start inside one tile."""
    pattern, tile = work[job]
    width, height = pattern.pitch
    extent = pattern.extent
    reach = (tile.enlarged(width, height) & die).enlarged(pattern.keep, pattern.keep)
    nearby = db.Region(reach)

    # The RAMs' outlines count as the pattern's own layer
    blocked = db.Region()
    for position, (layers, keep) in enumerate(pattern.obstacles):
        if layers is None:
            shapes = cell_area & nearby
        else:
            shapes = db.Region(db.RecursiveShapeIterator(layout, top, layers, reach, True))
        if position == 0:
            shapes += macro_boxes.get(pattern.name, db.Region()) & nearby
        blocked += shapes.sized(keep)
    allowed = db.Region(die.enlarged(-pattern.margin, -pattern.margin)) & nearby
    allowed -= blocked
    if pattern.area == "rows":
        allowed &= row_area
    elif pattern.area == "outside rows":
        allowed -= row_area.sized(pattern.area_gap)

    first_x = pattern.origin.x + -(-(tile.left - pattern.origin.x) // width) * width
    first_y = pattern.origin.y + -(-(tile.bottom - pattern.origin.y) // height) * height
    candidates = db.Region()
    candidates.merged_semantics = False
    for x in range(first_x, min(tile.right, die.right), width):
        for y in range(first_y, min(tile.top, die.top), height):
            candidates.insert(extent.moved(x, y))
    kept = candidates.inside(allowed)

    placed = []
    for candidate in kept.each():
        corner = candidate.bbox().p1 - extent.p1
        for layer, box in pattern.shapes:
            moved = box.moved(corner.x, corner.y)
            placed.append((layer, moved.left, moved.bottom, moved.right, moved.top))
    return placed


def fill(final_layout, top_cell, rows, jobs):
    """Fills the top cell; rows are the boxes of the placement rows."""
    global layout, top, die, cell_area, row_area
    layout = final_layout
    top = top_cell
    die = top.bbox()
    die_layer = layout.find_layer(189, 4)
    if die_layer is not None and not top.shapes(die_layer).is_empty():
        die = top.bbox(die_layer)

    # Cell outlines, and the metal that each RAM draws, as keep-outs
    cell_area = db.Region()
    row_area = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        cell_area.insert(instance.bbox())
        if name.startswith("RM_IHPSG13_"):
            for layer in metal_layers:
                index = layout.find_layer(metal_rules[layer]["layer"], 0)
                if index is not None and not instance.cell.bbox(index).empty():
                    macro_boxes.setdefault(layer, db.Region()).insert(instance.bbox())
    cell_area.merge()
    for row in rows:
        row_area.insert(row)
    row_area.merge()
    macro_boxes["Metal1 rows"] = macro_boxes.get("Metal1", db.Region())

    tile = int(round(tile_um / layout.dbu))
    work.clear()
    for pattern in patterns(rows):
        for x in range(die.left, die.right, tile):
            for y in range(die.bottom, die.top, tile):
                work.append((pattern, db.Box(x, y, x + tile, y + tile)))

    counts = {}
    context = multiprocessing.get_context("fork")
    with context.Pool(jobs) as pool:
        for placed in pool.imap_unordered(fill_tile, range(len(work)), chunksize=4):
            for layer, left, bottom, right, top_edge in placed:
                top.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top_edge))
                counts[layer] = counts.get(layer, 0) + 1

    die_area = die.area()
    for (number, datatype), count in sorted(counts.items()):
        area = db.Region(top.shapes(layout.layer(number, datatype))).area()
        print(f"fill: {number}/{datatype} {count} shapes, {100.0 * area / die_area:.1f}% of the die")
