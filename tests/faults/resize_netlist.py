"""Inputs for verify/size_report.py: a copy of a netlist with logic cells removed,
spread evenly over the file, until exactly LOGIC_CELLS remain.

Usage: python3 tests/faults/resize_netlist.py NETLIST LOGIC_CELLS OUT_NETLIST
"""
import os
import re
import sys

source, wanted, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
if not os.path.isfile(source):
    sys.exit(f"resize_netlist: no netlist {source}")
text = open(source).read()

not_logic = re.compile(r"sg13g2_(buf_|dlygate|tie|fill|decap|antenna|sighold)")
statements = [match for match in re.finditer(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\([^;]*\);[ \t]*\n", text, re.M)
              if not not_logic.match(match.group(1))]
surplus = len(statements) - wanted
if surplus < 0:
    sys.exit(f"resize_netlist: only {len(statements)} logic cells, cannot reach {wanted}")

# Every n-th cell goes, n chosen so that exactly the surplus is removed
removed = {int(index * len(statements) / surplus) for index in range(surplus)} if surplus else set()
pieces = []
position = 0
for index, match in enumerate(statements):
    if index in removed:
        pieces.append(text[position:match.start()])
        position = match.end()
pieces.append(text[position:])
with open(target, "w") as handle:
    handle.write("".join(pieces))
print(f"resize_netlist: {len(statements)} logic cells, {len(removed)} removed, {len(statements) - len(removed)} "
      f"left in {target}")
