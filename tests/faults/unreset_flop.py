"""Bad input for verify/xcheck.py: a copy of a netlist in which one flop in the
fan-in of an output port has its reset pin tied inactive.

Usage: python3 tests/faults/unreset_flop.py NETLIST PORT FLOP_NAME_PART OUT_NETLIST [STAGE]

STAGE 1 (the default) is a flop in front of the port through logic only,
STAGE 2 a flop in front of the D input of a stage-1 flop, and so on.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "verify"))
import netlist

source, port, name_part, target = sys.argv[1:5]
stage = int(sys.argv[5]) if len(sys.argv) > 5 else 1
if not os.path.isfile(source):
    sys.exit(f"unreset_flop: no netlist {source}")
top = netlist.top_module(netlist.read(source))

drivers = {}
for instance in top.instances:
    for pin in ("Q", "X", "Y"):
        for net in instance.pins.get(pin, []):
            drivers[net] = instance
aliases = {}
for left, right in top.assigns:
    if len(left) == len(right):
        aliases.update(zip(left, right))

# Back from the port through the combinational cells in front of it, and
# through the D input of the flops before the stage asked for
flop = None
seen = set()
nets = [(port, 1)]
for _ in range(16 * stage):
    following = []
    for net, level in nets:
        while net in aliases:
            net = aliases[net]
        instance = drivers.get(net)
        if instance is None or instance.name in seen:
            continue
        seen.add(instance.name)
        if "RESET_B" in instance.pins:
            if level == stage and name_part in instance.name:
                flop = instance
            elif level < stage:
                following += [(net, level + 1) for net in instance.pins.get("D", [])]
            continue
        following += [(net, level) for pin, names in instance.pins.items() if pin not in ("X", "Y")
                      for net in names]
    if flop or not following:
        break
    nets = following
if flop is None:
    sys.exit(f"unreset_flop: no stage-{stage} flop named *{name_part}* with a reset in front of {port}")

text = open(source).read()
start = text.find("\\" + flop.name + " ")
if start < 0:
    match = re.search(r"(?<![\w$\\])" + re.escape(flop.name) + r"\s*\(", text)
    start = match.start() if match else -1
if start < 0:
    sys.exit(f"unreset_flop: {flop.name} not found in the text")
end = text.index(";", start)
statement, count = re.subn(r"\.RESET_B\s*\([^)]*\)", ".RESET_B(1'b1)", text[start:end])
if count != 1:
    sys.exit(f"unreset_flop: no RESET_B connection on {flop.name}")
with open(target, "w") as handle:
    handle.write(text[:start] + statement + text[end:])
print(f"unreset_flop: {flop.cell_type} {flop.name}, stage {stage} in front of {port}, has RESET_B tied to 1 "
      f"in {target}")
