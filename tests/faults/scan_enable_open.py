"""Bad input for verify/scan_shift.py: a copy of a flat netlist in which the
middle flop of one scan chain has its scan enable tied low, so that the chain
is stitched but does not shift through that flop.

Usage: python3 tests/faults/scan_enable_open.py NETLIST CHAIN OUT_NETLIST
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "verify"))
import netlist
import scan_chains

source, number, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
if not os.path.isfile(source):
    sys.exit(f"scan_enable_open: no netlist {source}")
chains, _ = scan_chains.trace(netlist.top_module(netlist.read(source)))
chain = chains[number]
if chain.error or not chain.flops:
    sys.exit(f"scan_enable_open: chain {number} cannot be traced: {chain.error}")
flop = chain.flops[len(chain.flops) // 2]

text = open(source).read()
start = text.find("\\" + flop + " ")
if start < 0:
    match = re.search(r"(?<![\w$\\])" + re.escape(flop) + r"\s*\(", text)
    start = match.start() if match else -1
if start < 0:
    sys.exit(f"scan_enable_open: {flop} not found in the text")
end = text.index(";", start)
statement, count = re.subn(r"\.SCE\s*\([^)]*\)", ".SCE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"scan_enable_open: no SCE connection on {flop}")
with open(target, "w") as handle:
    handle.write(text[:start] + statement + text[end:])
print(f"scan_enable_open: flop {len(chain.flops) // 2 + 1} of {len(chain.flops)} in chain {number}, "
      f"{flop}, has SCE tied to 0 in {target}")
