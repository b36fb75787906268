#!/usr/bin/env python3
"""Copy a sign-off run's supply results, or change them in place, with one strap carrying 1 A, which the supply check must reject."""
import csv
import pathlib
import shutil
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
if source.resolve() != target.resolve():
    (target / "ir").mkdir(parents=True, exist_ok=True)
    shutil.copy(source / "report.json", target / "report.json")
    for net in ("VDD", "VSS"):
        shutil.copy(source / "ir" / f"{net}.voltage.csv", target / "ir" / f"{net}.voltage.csv")
        shutil.copy(source / "ir" / f"{net}.current.csv", target / "ir" / f"{net}.current.csv")

# the TopMetal1 segment nearest the middle of the die, where only straps use that layer
rows = list(csv.reader(open(source / "ir" / "VDD.current.csv", newline="")))
header, body = rows[0], rows[1:]
size = max(max(float(row[1]), float(row[2])) for row in body)
straps = [index for index, row in enumerate(body) if row[0] == row[3] == "TopMetal1"]
if not straps:
    sys.exit("no TopMetal1 segment in VDD.current.csv")
chosen = min(straps, key=lambda index: abs(float(body[index][1]) - size / 2) + abs(float(body[index][2]) - size / 2))
body[chosen][6] = "1.0"
with open(target / "ir" / "VDD.current.csv", "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows([header] + body)
print(f"VDD segment {body[chosen][:6]} set to 1 A")
