# Final DEF to GDS with the cells' and RAMs' own layouts, then filled
import os
import re
import sys
import time

import klayout.db as db

import gds_fill

design = "cpc_rx"
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
def_path = os.environ["IN_DEF"]
out_path = os.environ["OUT_GDS"]
tech_lef = os.path.join(platform_dir, "lef/sg13g2_tech.lef")
cell_lef = os.path.join(platform_dir, "lef/sg13g2_stdcell.lef")
cell_gds = os.path.join(platform_dir, "gds/sg13g2_stdcell.gds")

# The RAM layouts hold empty placeholder cells of their bit kit
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

failures = []
started = time.time()


def fail(message):
    print(f"stream: FAIL {message}")
    failures.append(message)


def statements(path, section):
    """Token lists of the statements of one DEF section, each up to its ';'."""
    inside = False
    tokens = []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            for token in line.split():
                if token == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)


# Masters of the DEF
masters = {}
for tokens in statements(def_path, "COMPONENTS"):
    masters[tokens[2]] = masters.get(tokens[2], 0) + 1

# Rows, for the Metal1 fill between their rails
row_spans = []
with open(def_path) as text:
    for line in text:
        if line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            row_spans.append((x, y, x + count * step))
        elif line.startswith("COMPONENTS"):
            break
bottoms = sorted({y for x, y, right in row_spans})
row_height = min(upper - lower for lower, upper in zip(bottoms, bottoms[1:]))
rows = [db.Box(x, y, right, y + row_height) for x, y, right in row_spans]

macros = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))
macro_lefs = [os.path.join(sram_dir, "lef", name + ".lef") for name in macros]
print(f"stream: {sum(masters.values())} instances of {len(masters)} masters, macros {' '.join(macros)}")

# DEF with every LEF by absolute path. KLayout looks for the relative LEF paths
# of a .lyt beside the DEF, and without them it drops the LEF vias and moves
# every cell that is not in orientation N, with warnings only.
tech = db.Technology()
tech.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [tech_lef, cell_lef] + macro_lefs
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# The cells read from LEF are emptied and filled again from the GDS libraries.
# The via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [cell_gds] + [os.path.join(sram_dir, "gds", name + ".gds") for name in macros]:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))
layout = None
print(f"stream: merged in {time.time() - started:.0f} s")

# Top cell and masters
top_names = [cell.name for cell in final.top_cells()]
if top_names != [design]:
    fail(f"top cells {top_names}")

empty = 0
placeholders = 0
for cell in final.each_cell():
    if not cell.is_empty():
        continue
    if allowed_empty.match(cell.name):
        placeholders += 1
    else:
        fail(f"empty cell {cell.name}")
        empty += 1
print(f"stream: top cell {top.name}, {empty} empty cells besides {placeholders} RAM placeholders")

if failures:
    unchecked = out_path + ".failed.gds"
    final.write(unchecked)
    print(f"stream: {len(failures)} failures, layout left in {unchecked}")
    sys.exit(1)

# Fill, then the stream
fill_started = time.time()
gds_fill.fill(final, top, rows, int(os.environ.get("FILL_JOBS", "1")))
print(f"stream: filled in {time.time() - fill_started:.0f} s")

layers = sorted((info.layer, info.datatype) for info in final.layer_infos()
                if not top.bbox_per_layer(final.find_layer(info)).empty())
print("stream: layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))
final.write(out_path)

# The file as written
written = db.Layout()
written.read(out_path)
written_top = [cell.name for cell in written.top_cells()]
written_cells = sum(1 for instance in written.top_cell().each_inst() if not instance.cell.name.startswith("VIA_"))
written_empty = [cell.name for cell in written.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if written_top != [design] or written_cells != sum(masters.values()) or written_empty:
    os.replace(out_path, out_path + ".failed.gds")
    print(f"stream: FAIL read back: top {written_top}, {written_cells} instances, empty {written_empty[:5]}")
    sys.exit(1)
print(f"stream: read back, top {written_top[0]}, {written_cells} instances, {written.cells()} cells, "
      "no empty cell besides the RAM placeholders")
print(f"stream: {out_path} {os.path.getsize(out_path) / 1e6:.1f} MB in {time.time() - started:.0f} s")
