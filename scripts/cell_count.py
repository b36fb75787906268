#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind, with their Liberty area."""
import argparse
import collections
import os
import re
import sys

KINDS = [
    ("pads", re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad)")),
    ("macros", re.compile(r"^(RM_IHPSG13_|tdmon$)")),
    ("registers", re.compile(r"^sg13g2_(s?dfr|dl)")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("buffers", re.compile(r"^sg13g2_(buf|inv|dlygate)")),
    ("ties", re.compile(r"^sg13g2_tie")),
    ("logic", re.compile(r"^sg13g2_")),
]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def instances(netlist):
    text = open(netlist).read()
    text = re.sub(r"//.*", "", text)
    modules = dict(re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S))
    counts = collections.Counter()

    def walk(module, factor):
        body = modules[module]
        for cell, _ in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", body, re.M):
            if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            if cell in modules:
                walk(cell, factor)
            else:
                counts[cell] += factor

    top = [m for m in modules if not any(re.search(rf"^\s*{m}\s", b, re.M) for b in modules.values())]
    for module in top:
        walk(module, 1)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    areas = liberty_areas(args.liberty)
    counts = instances(args.netlist)
    totals = collections.OrderedDict((kind, [0, 0.0]) for kind, _ in KINDS)
    for cell, count in counts.items():
        for kind, pattern in KINDS:
            if pattern.search(cell):
                totals[kind][0] += count
                totals[kind][1] += count * areas.get(cell, 0.0)
                break
        else:
            print(f"unknown cell {cell}", file=sys.stderr)
            return 1
    standard = [k for k in totals if k not in ("pads", "macros")]
    print(f"{'kind':<14}{'cells':>10}{'area_um2':>14}")
    for kind, (count, area) in totals.items():
        print(f"{kind:<14}{count:>10}{area:>14.1f}")
    count = sum(totals[k][0] for k in standard)
    area = sum(totals[k][1] for k in standard)
    print(f"{'standard':<14}{count:>10}{area:>14.1f}")
    print(f"{'logic':<14}{count - totals['registers'][0]:>10}{area - totals['registers'][1]:>14.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
