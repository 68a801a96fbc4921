"""Cell count of each top-level unit in a mapped Yosys JSON netlist."""
import json
import sys
from collections import Counter

netlist = json.load(open(sys.argv[1]))
top = sys.argv[2]
modules = {
    name: module
    for name, module in netlist["modules"].items()
    if not int(module.get("attributes", {}).get("blackbox", "0"), 2)
}


def is_buffer(cell_type):
    return cell_type.startswith("sg13g2_buf_") or cell_type in ("sg13g2_tiehi", "sg13g2_tielo")


def is_flop(cell_type):
    return cell_type.startswith("sg13g2_") and "df" in cell_type


def count(module_name):
    """Logic, flop, buffer and macro counts of one module, its submodules included."""
    totals = Counter()
    for cell in modules[module_name]["cells"].values():
        cell_type = cell["type"]
        if cell_type in modules:
            totals += count(cell_type)
        elif cell_type.startswith("RM_IHPSG13_"):
            totals["macros"] += 1
        elif is_buffer(cell_type):
            totals["buffers"] += 1
        else:
            totals["logic"] += 1
            if is_flop(cell_type):
                totals["flops"] += 1
    return totals


rows = []
own = Counter()
for name, cell in sorted(modules[top]["cells"].items()):
    if cell["type"] in modules:
        rows.append((name, count(cell["type"])))
    else:
        single = Counter()
        cell_type = cell["type"]
        key = "macros" if cell_type.startswith("RM_IHPSG13_") else "buffers" if is_buffer(cell_type) else "logic"
        own[key] += 1
        if key == "logic" and is_flop(cell_type):
            own["flops"] += 1
rows.append((f"{top} (own cells)", own))

columns = ("logic", "flops", "buffers", "macros")
print(f"{'unit':<40}" + "".join(f"{column:>10}" for column in columns))
total = Counter()
for name, totals in rows:
    total += totals
    print(f"{name:<40}" + "".join(f"{totals[column]:>10}" for column in columns))
print(f"{'total':<40}" + "".join(f"{total[column]:>10}" for column in columns))
