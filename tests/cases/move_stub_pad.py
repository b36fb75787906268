#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
header, rows = lines[0], [line.split() for line in lines[1:]]
moved = [row for row in rows if row[0] == "stub_data[3]"]
if len(moved) != 1:
    sys.exit(f"no pad stub_data[3] in {source}")

# the pad leaves the east side and ends the west side, one pitch further north
west = [row for row in rows if row[1] == "west"]
pitch = float(west[-1][5]) - float(west[-2][5])
moved[0][1:] = ["west", str(len(west) + 1), moved[0][3], west[-1][4], f"{float(west[-1][5]) + pitch:.2f}"]
rows.remove(moved[0])
rows.insert(rows.index(west[-1]) + 1, moved[0])
east = [row for row in rows if row[1] == "east"]
for order, row in enumerate(east, 1):
    row[2] = str(order)

with open(target, "w") as handle:
    handle.write(header + "\n")
    for row in rows:
        handle.write("  ".join(row) + "\n")
