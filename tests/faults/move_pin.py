"""Planted fault for compare_pins: one west pin moved up by one track in a copy of a pin file."""
import csv
import sys

TRACK_Y = 0.42

source, target = sys.argv[1:3]
with open(source, newline="") as handle:
    rows = list(csv.reader(handle))

west = [row for row in rows[1:] if row[1] == "west"]
if not west:
    sys.exit(f"move_pin: {source} has no west pin")

# A pin from the middle of the edge, so that it lands on no other pin
row = west[len(west) // 2]
row[4] = f"{float(row[4]) + TRACK_Y:.3f}"
with open(target, "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(rows)
print(f"move_pin: {row[0]} moved to y {row[4]} in {target}")
