"""Logic cells and SRAMs of the synthesized netlist against the planned size.

Usage: size_report.py NETLIST PLAN UNITS_REPORT
"""
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
import netlist

KINDS = (
    ("sram", re.compile(r"RM_IHPSG13_")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("physical", re.compile(r"sg13g2_(fill|decap|antenna|sighold)")),
    ("buffer", re.compile(r"sg13g2_(buf_|dlygate)")),
    ("logic", re.compile(r"sg13g2_")),
)

netlist_path, plan_path, units_path = sys.argv[1:4]


def fail(message):
    print(f"size_report: FAIL {message}")
    sys.exit(1)


# Planned size and tolerance, as written in the plan
plan = re.sub(r"\s+", " ", open(plan_path).read()) if os.path.isfile(plan_path) else ""
estimate = re.search(r"specification estimates about ([\d,]+) standard cells", plan)
planned = re.search(r"planned at about ([\d,]+) logic cells and (\d+) SRAM macros", plan)
tolerance = re.search(r"within (\d+)% of that plan", plan)
if not estimate or not planned or not tolerance:
    fail(f"estimate, planned size or tolerance not found in {plan_path}")
estimated_logic = int(estimate.group(1).replace(",", ""))
planned_logic = int(planned.group(1).replace(",", ""))
planned_srams = int(planned.group(2))
tolerance_pct = int(tolerance.group(1))

if not os.path.isfile(netlist_path):
    fail(f"no netlist {netlist_path}")
modules = netlist.read(netlist_path)
top = netlist.top_module(modules)


def count(module):
    totals = Counter()
    for instance in module.instances:
        if instance.cell_type in modules:
            totals += count(modules[instance.cell_type])
            continue
        kind = next((kind for kind, pattern in KINDS if pattern.match(instance.cell_type)), None)
        if kind is None:
            fail(f"cell type {instance.cell_type} ({instance.name}) is not a kit cell or SRAM")
        totals[kind] += 1
        if kind == "logic" and re.match(r"sg13g2_s?df", instance.cell_type):
            totals["flops"] += 1
        if kind == "logic" and re.match(r"sg13g2_inv_", instance.cell_type):
            totals["inverters"] += 1
    return totals


totals = count(top)
print(f"size_report: {netlist_path}: {totals['logic']} logic cells ({totals['flops']} flops, "
      f"{totals['inverters']} inverters), {totals['buffer']} buffers, {totals['tie']} tie cells, "
      f"{totals['physical']} fillers and other physical cells, {totals['sram']} SRAMs")

# Per unit, as the synthesis stage counted them before flattening
if os.path.isfile(units_path):
    print(f"size_report: per unit from {units_path}")
    for line in open(units_path):
        print(f"  {line.rstrip()}")
else:
    print(f"size_report: no per-unit report {units_path}")

deviation = 100.0 * (totals["logic"] - planned_logic) / planned_logic
figures = (f"{totals['logic']:,} logic cells against the plan of about {planned_logic:,} ({deviation:+.1f}%, "
           f"tolerance {tolerance_pct}%; the specification's estimate {estimated_logic:,}), "
           f"{totals['sram']} SRAMs against {planned_srams}")
problems = []
if abs(deviation) > tolerance_pct:
    problems.append("logic cells outside the tolerance")
if totals["sram"] != planned_srams:
    problems.append("SRAM count differs")
if problems:
    fail(f"{' and '.join(problems)}: {figures}")
print(f"size_report: PASS {figures}")
