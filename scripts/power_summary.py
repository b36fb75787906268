#!/usr/bin/env python3
"""Side-by-side table of power reports of flow/power_report.tcl.

usage: power_summary.py --out FILE NAME=REPORT [NAME=REPORT ...]

Each report's groups, clock levels, register and combinational units and
macro ports become rows, and each run a column, in mW. A report that lacks
its total line, or a line that cannot be read, fails the script.
"""
import argparse
import re
import sys


def read_report(path):
    rows = {}
    header = {}
    ports = {}
    with open(path) as report:
        lines = report.read().splitlines()
    total = None
    section = "head"
    for line in lines:
        if line.startswith("total_mW"):
            fields = line.split()
            total = float(fields[1])
            header["internal"] = float(fields[3])
            header["switching"] = float(fields[5])
            header["leakage"] = float(fields[7])
            continue
        if line.startswith("item "):
            section = "items"
            continue
        if line.startswith("macro ") and "port kind" in line:
            section = "ports"
            continue
        if line.startswith("nets without activity"):
            section = "missing"
            continue
        if not line.strip() or section in ("head", "missing"):
            continue
        if section == "items":
            match = re.match(r"^(.*\S)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$", line)
            if not match:
                sys.exit(f"{path}: line not read: {line}")
            rows[match.group(1)] = (int(match.group(2)), float(match.group(6)))
        elif section == "ports":
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{path}: line not read: {line}")
            ports[f"{fields[0]} {fields[1]} {fields[2]}"] = (float(fields[3]), float(fields[6]))
    if total is None:
        sys.exit(f"{path}: no total line")
    return total, header, rows, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+", help="NAME=REPORT")
    args = parser.parse_args()
    runs = []
    for item in args.reports:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"not NAME=REPORT: {item}")
        runs.append((name, path, *read_report(path)))

    keys = []
    for run in runs:
        for key in run[4]:
            if key not in keys:
                keys.append(key)
    order = {"group": 0, "clock": 1, "register": 2, "combinational": 3, "macro": 4, "pad": 5}
    keys.sort(key=lambda k: (order.get(k.split()[0], 9), k))

    width = max(len(k) for k in keys) + 2
    column = max(10, max(len(run[0]) for run in runs) + 2)
    out = []
    out.append("power in mW at the fast corner, by run (flow/power_report.tcl)")
    for name, path, *_ in runs:
        out.append(f"  {name}: {path}")
    out.append("")
    head = f"{'item':<{width}}" + "".join(f"{name:>{column}}" for name, *_ in runs)
    out.append(head)
    out.append(f"{'total':<{width}}" + "".join(f"{run[2]:>{column}.3f}" for run in runs))
    for part in ("internal", "switching", "leakage"):
        out.append(f"{'  ' + part:<{width}}" + "".join(f"{run[3][part]:>{column}.3f}" for run in runs))
    for key in keys:
        cells = "".join(f"{run[4][key][1]:>{column}.3f}" if key in run[4] else f"{'-':>{column}}" for run in runs)
        out.append(f"{key:<{width}}" + cells)
    port_keys = []
    for run in runs:
        for key in run[5]:
            if key not in port_keys:
                port_keys.append(key)
    if port_keys:
        out.append("")
        out.append("macro ports: enable duty / access power in mW")
        for key in port_keys:
            cells = "".join(f"{run[5][key][0]:>7.3f}/{run[5][key][1]:<7.3f}" if key in run[5] else f"{'-':>15}"
                            for run in runs)
            out.append(f"{key:<{width}}" + cells)
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
